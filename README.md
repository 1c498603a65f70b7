# Rosella-MFE

Rosella-MFE is the mesh backhaul forwarding engine of a tri-band Wi-Fi 7 access point SoC. It takes 802.11 mesh data frames from the 2.4 GHz and 5 GHz access radios, the 6 GHz backhaul radio and the host processor, splits each A-MSDU into subframes, looks up each subframe's next hop, buffers it in 32 KB of packet banks and sends it on re-aggregated towards that hop. The block `mfe` is one hardened ASAP7 level at 1.0 GHz with 23 SRAMs.

![Routed block](doc/images/mfe_routed.png)

The picture shows the final layout of run 023: two rows of SRAMs about the spine, the 16 packet banks in facing pairs with their write multiplexers on a line at the middle of the spine, the neighbor tables under the top M8 straps by the north edge, each port's logic in a strip along its pins (ports 0 and 1 west, port 2 east, port 3 south) with its write station, but for port 1's, which stands in a band beside the array's west side, and the signal wiring on M2 to M7 under the M8 and M9 grid. `doc/images/mfe_placed.png` is the placed block.

## Status

The RTL at the head of main keeps every port at line rate for subframes and MSDUs of 64 bytes or more, also while the register port reads table entries one after another. A radio egress keeps three frame records and chooses its next frame while a collected frame waits behind the one being sent, and receiver addresses for its MAC headers read the neighbor table outside the lookup's rotation, in the cycles that the lookup leaves free (Rosella-MFE specification, sections Ingress parser to lookup and Read stream to egress). The lookup's rotation holds a parser's wait to 4 cycles. A held ingress `tready` stays bounded at 246 cycles (same, section Throughput). On this RTL every entry of the testbench passes, and so do the sign-off command's groups on the sources (lock, design, bench, coverage and mutants, run on commit `4f070cd`).

Its layout (run 023, record "Run 023: header answers under register traffic, and the layout of the bus plan flow") meets setup and hold in the flow after the ECO stage, +2.9 ps at SS and +12.4 ps at FF, and the project's bus plan check passes all 15 buses. The whole sign-off command has not yet run on it, so the layout is not signed off. Its slack and electrical groups alone (`signoff run --only slack,electrical`) passed on it, 36 of 36 and 13 of 13 items, with a worst setup slack of +10.2 ps and a worst hold slack of +12.2 ps over both modes and every corner. Of the project's own checks on this layout the bus plan check, the scan shift and the reset simulations pass, and the targets check fails on the final utilization (60.7% against its bound of 60%). The abstract and timing models in `views/` are those of run 023.

The layout of run 021, on the RTL before the header path mend, went through the whole sign-off command (record "Run 021: line rate at every port, its layout and the whole sign-off"), with the verdict SIGNOFF PASS, 29 groups passed, the line-rate goal among them at 100%, while its bus plan check passed 10 of 15 buses. The sign-off figures below are those of run 021. Two items stand in `signoff/pending`, both from the cells that the mends added to the outline fixed at RTL freeze: the starting utilization (56.3% against 50.0%), which the floorplan check reports apart as listed, and the final utilization.

Release 1.1 (commit `dc48ecc`, tag `v1.1`, release run 017) is the last signed-off release: SIGNOFF PASS in both modes at every corner with every own check passing. Release 1.0 (commit `d184066`, tag `v1.0`, release run 014) holds the earlier layout of run 012.

## Targets and results

Each figure names its run and commit. Run 023 laid out the RTL of the header path mend (commit `448081e`) with the flow of commit `c8926a2`, and the sign-off command has not yet run on it. Run 021 laid out the RTL before that mend and ran the whole sign-off on it (commit `dd9b7e2`). Release 1.1 (run 017) holds the last released figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at every corner | not run on the layout of run 023; SIGNOFF PASS with 29 groups passed and the line-rate goal at 100% on the layout of run 021 | 023, 021 | `c8926a2`, `dd9b7e2` |
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | worst setup slack +10.2 ps in the sign-off's slack group run alone (36 of 36 items), and +2.9 ps at SS in the flow after the ECO stage | 023 | `c8926a2` |
| Clock, signed off | as above | worst setup slack +9.0 ps (func, SS) in the sign-off's slack check (36 of 36 items) | 021 | `dd9b7e2` |
| Hold at SS and FF | 8 ps uncertainty | worst hold slack +12.2 ps in the sign-off's slack group run alone, and +31.3 ps at SS and +12.4 ps at FF in the flow after the ECO stage | 023 | `c8926a2` |
| Cells | about 50,000, with 118,000 planned in the limits as the size of the frozen synthesis | 144,680 cells and 27,483 flops after synthesis, 24,962 um2 of cells in the final layout | 023 | `c8926a2` |
| Header window | 48 to 64 bytes, nearest 50,000 cells | 48 bytes (116,736 cells at the first synthesis, against 118,168 at 56 and 117,784 at 64); the parser cases pass at 56 and 64 (`make bench-window`) | 001, 018 | `18ad0d8`, `d4a419e` |
| Outline and utilization | 3:2 at 50% starting utilization, fixed at RTL freeze | die 317.628 x 211.680 um (67,236 um2), fixed at RTL freeze at 50.0%; the present RTL fills it to 56.3% at the floorplan and 60.7% final. Both listed in `signoff/pending` | 023 | `c8926a2` |
| Routing | no overflow, no violations, signals on M1 to M7 | no overflow, 0 violations after detailed route and the ECO | 023 | `c8926a2` |
| Clock tree | skew and insertion delay measured at every corner | SS 287.4 to 319.9 ps (skew 32.5 ps), FF 173.0 to 196.2 ps (skew 23.2 ps) over 27,506 clock pins | 023 | `c8926a2` |
| SLVT share | at most 35% of cells | 15.1% of the 174,571 cells of the final layout | 023 | `c8926a2` |
| Line rate | 100% on every port, in each direction | 100% (`bench_line_rate_pct`) in the sign-off's bench on the RTL, and the bench's cases of lost cycles at the ports pass, those with register reads among them | 023 | `4f070cd` |
| Cut-through latency | at most 18 cycles | 17 cycles (`cut_through_cycles`) on the RTL and on the final netlist, in the sign-off's gate-level runs from seeds 1 to 3 and from all ones; on the RTL at the head, 16 cycles on a radio egress and 17 on the host egress | 021, 023 | `dd9b7e2`, `448081e` |
| IR drop | at most 3% per rail | 1.67% VDD (11.7 mV) and 1.25% VSS (8.75 mV), static, at 216.7 mW | 021 | `dd9b7e2` |
| DRC and LVS | no error class beyond a stock block's | DRC passed on 141 of 704 windows with the default draw, LVS passed | 021 | `dd9b7e2` |
| Bus plan | every bus between the port edges, tables and bank array checked against the layout | 15 of 15 buses pass (Bus plan, section Routed result) | 023 | `c8926a2` |

## Closed and open

Closed: the specification, the Murphi models of the sequence remap, the model check of the bank crossbar, the RTL of every unit, the testbench and reference model, the constraints in both modes, synthesis, the fixed outline, floorplan and placement with 16 stitched and balanced scan chains and a scan enable buffer tree, the clock tree with the SRAM clock pins on the register tree, global and detailed routing, the post-route ECO stage, fill and the GDS, the hand-off views, equivalence of the placed netlist with the RTL, and release 1.1 (run 017).

Open: the whole sign-off of the layout of run 023, the two rows of `signoff/pending` (starting and final utilization), and a release. The header answer of a radio egress has no bound that holds for every arrival pattern (Rosella-MFE specification, section Read stream to egress). The bound of 246 cycles on a held ingress `tready` is a sum of worst cases, of which the crossbar proof covers the bank wait only; the longest run seen is 19 cycles. The SRAMs have typical timing views only, so every path that touches them is an estimate, and power and IR drop rest on estimated SRAM figures (`doc/integration.rst`).

## Hand-off views

`make views` builds the views that a top level reads, from the final database, into `build/mfe/views`, and reads them back in a fresh session. The abstract and the timing models are committed in `views/`, and the sign-off run holds them equal to the views just built. `doc/integration.rst` gives the pins, clock, reset, scan, supplies and budgets that the SoC needs.

| File | Contents | Committed |
|---|---|---|
| `mfe.lef` | abstract: 317.628 x 211.680 um, signal pins on their edges and layers, obstructions on M1 to M7, VDD and VSS pins on M8 and M9 | `views/mfe.lef` |
| `mfe_slow.lib`, `mfe_fast.lib` | timing models at SS and FF from the routed, extracted layout, one session for each corner | `views/` |
| `mfe_slow.spef`, `mfe_fast.spef` | parasitics of the final wires (one set of RC rules serves both corners) | no |
| `mfe_func.sdc`, `mfe_scan.sdc` | each mode's constraints as timed after the clock tree, with propagated clocks | no |
| `mfe.gds`, `mfe.v`, `mfe.def` | layout, final netlist and DEF | no |

## Using the repository

The project needs the sign-off command `signoff` and the tools named in `tools/README.rst`, which also says which tool runs each step. The crossbar proof runs on SymbiYosys and Yosys. `make check` runs what CI runs: the sign-off groups on the sources (lock, design, bench, coverage, mutants), the crossbar proof and its case on a bad input, the parser cases at header windows of 56 and 64 bytes (`make bench-window`), synthesis, the floorplan and placement, the floorplan check and its negative case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design. Every tool runs with 8 threads (`THREADS`), since the layout repeats exactly only at a fixed count. `build/` may be a symbolic link to a cache folder, and each stage is redone only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make check` | the CI checks, ending with a line `N passed, N failed` |
| `make synth` | `build/mfe/synth/mfe_synth.v` and its cell report |
| `make place` | floorplan and placement in `build/mfe/place` |
| `make cts route eco final` | clock tree, routing, the post-route ECO (repair on extracted wires, incremental routing, extraction again, with a report of what it changed), fill, the final DEF, netlist and GDS in `build/mfe/final` |
| `make views` | the hand-off views in `build/mfe/views`, read back |
| `make signoff` | rebuilds to the GDS and the views, runs `signoff run signoff/mfe.toml` in both modes at every corner, then the project's own checks (3.7 hours from an empty build folder with `SIGNOFF_JOBS=8` on 15 cores in run 017, and 4.0 to 4.1 hours for the sign-off command alone in runs 019 and 020 on the larger layouts since run 018, most of it in the constraint audits at SS, which ran one after the other on one thread each). `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | the scan shift simulation of the final netlist, the four-state reset simulation of the RTL and of the final netlist, the targets check (SLVT share, utilization, clock skew and insertion delay at SS and FF) and the bus plan check, each with its case on a bad input |
| `make bench` | every run of the testbench on the RTL, ending with `bench: N passed, N failed` |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | `signoff run signoff/mfe.toml --early` on the placed DEF |
| `make scan-sim`, `make xcheck-sim` | the scan shift and reset simulations on the placed netlist or the RTL (`SCAN_NETLIST`, `XCHECK_NETLIST` pick another) |
| `make bus-budget` | the timing budget of the long buses at SS on the routed layout |
| `make picture`, `make route-picture` | pictures of the placed and routed block |
| `make formal` | the model check of the bank crossbar: a write word 0 refused at most 7 cycles in a row, and one grant for each bank (`make formal-negative` is its case on a bad input) |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make help` | every target with one line on what it does |

The scan shift simulation traces each chain in the netlist from `scan_out` back to `scan_in`, then shifts a walking one, an alternating run and a pseudo-random run through every chain at the 10 ns shift period. Each bit must appear one chain length later, inverted once for each scan flop (whose only output is QN), and no SRAM may be enabled while `scan_en` is 1. The reset simulation runs in the simulator's four-state mode: from the third edge after `rst_n` falls, through the table walk, every `tready`, `tvalid`, `tlast` and `reg_ack` must be known. The bad inputs are a scan flop whose enable is tied low, a `reg_ack` without a driver, every RVT cell turned SLVT, port 0's egress station moved to the east edge, and a bit of port 2's egress read bus routed through a 200 um loop.

## Documents

- `doc/specification.rst`: the specification, with memories, unit interfaces, schedules, latency, floorplan and sizing.
- `doc/interface.rst`: ports, frame formats, tuser layout, register map and the order where requests meet.
- `doc/integration.rst`: what the SoC needs to place, connect, time and test the block.
- `doc/bus_plan.rst`: the wide buses, their timing budget, stations, layers and routed lengths.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/sequence_model.rst`: the Murphi models and what they found.
- `tb/test_plan.rst`: the testbench runs.
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures of the sign-off run 021, generated by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`) and compared by its record check in every later run. `runs/022_bus_plan_trials.patch` holds the last bus plan trial of run 022 as a change to the flow of commit `dd9b7e2` (`git apply` there); the flow of the head holds it and what followed, so it stays outside the build and CI.
