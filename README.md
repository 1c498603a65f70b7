# Rosella-MFE

Rosella-MFE is the mesh backhaul forwarding engine of a tri-band Wi-Fi 7 access point SoC. It takes 802.11 mesh data frames from the 2.4 GHz and 5 GHz access radios, the 6 GHz backhaul radio and the host processor, splits each A-MSDU into subframes, looks up each subframe's next hop, buffers it in 32 KB of packet banks and sends it on re-aggregated towards that hop. The block `mfe` is one hardened ASAP7 level at 1.0 GHz with 23 SRAMs.

![Routed block](doc/images/mfe_routed.png)

The picture shows the final layout of run 015, which the closing run 016 and the release run 017 rebuilt unchanged: two rows of SRAMs about the spine, the 16 packet banks in facing pairs with their write multiplexers on a line at the middle of the spine, the neighbor tables under the top M8 straps by the north edge, each port's logic and write station in a strip along its pins (ports 0 and 1 west, port 2 east, port 3 south), and the signal wiring on M2 to M7 under the M8 and M9 grid. `doc/images/mfe_placed.png` is the placed block.

## Status

Release 1.1 is commit `dc48ecc`, tagged `v1.1`. The whole sign-off run with the release bars on a clean checkout of it (run 017, `make signoff SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS for `mfe` in both modes at every corner (30 checks passed, 4 not applicable), and every check of the project's own (`make own-checks`) passed, the bus plan check with all 15 buses. The block is signed off, and `signoff/pending` is empty. The layout is that of run 015; the closing run 016 on commit `b058a6e` first signed it off and wrote the figures in `runs/signoff.csv`, which run 017 matched.

Release 1.0 (commit `d184066`, tag `v1.0`, release run 014) holds the earlier layout of run 012, whose bus plan check failed 2 of its 15 buses. Release 1.1 replaces it with the same pins, abstract and budgets, and new timing models.

## Targets and results

Each figure names its run and commit. The release run 017 rebuilt the whole flow from an empty build folder at commit `dc48ecc`, whose layout flow is that of commit `73187fd` (run 015). The RTL is frozen at commit `f81d2fb`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable (frozen, antenna, levels, faults), the record check within its bounds of run 016 | 017 | `dc48ecc` |
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | worst setup slack +13.5 ps in the sign-off's slack check (36 of 36 items), and +17.0 ps at SS in the flow after the ECO stage | 017 | `dc48ecc` |
| Hold at SS and FF | 8 ps uncertainty | worst hold slack +12.0 ps in the sign-off, and +30.3 ps at SS and +12.5 ps at FF in the flow after the ECO stage | 017 | `dc48ecc` |
| Cells | about 50,000, with 118,000 planned in the limits as the size of the frozen synthesis | 118,452 cells and 22,541 flops after synthesis, 141,811 in the final layout | 017 | `dc48ecc` |
| Header window | 48 to 64 bytes, nearest 50,000 cells | 48 bytes (116,736 cells, against 118,168 at 56 and 117,784 at 64) | 001 | `18ad0d8` |
| Outline and utilization | 3:2 at 50% starting utilization, fixed at RTL freeze | die 317.628 x 211.680 um (67,236 um2), fixed, at 50.0% at the floorplan and 53.5% final | 017 | `dc48ecc` |
| Routing | no overflow, no violations, signals on M1 to M7 | 0 tracks of overflow at global route, 0 violations after detailed route and the ECO, routing check 5 of 5, 1,590,681 um of signal wire | 017 | `dc48ecc` |
| Clock tree | skew and insertion delay measured at every corner | SS 302.1 to 324.2 ps (skew 22.1 ps), FF 181.4 to 200.8 ps (skew 19.3 ps) over 22,564 clock pins | 017 | `dc48ecc` |
| Line rate | 100% on every port | 100.0% (`line_rate_pct`) on the RTL and on the final netlist | 017 | `dc48ecc` |
| Cut-through latency | at most 18 cycles | 17 cycles (`cut_through_cycles`) on the RTL, and 17 in each of the four seeds of `+test=latency` on the final netlist (gate-level run of the release sign-off) | 017 | `dc48ecc` |
| SLVT share | at most 35% of cells | 14.0% of the cells of the final layout | 017 | `dc48ecc` |
| IR drop | at most 3% per rail | 1.68% VDD (11.8 mV, link memory), 1.25% VSS (8.75 mV, neighbor table), static | 017 | `dc48ecc` |
| DRC and LVS | no error class beyond a stock block's | DRC passed on 141 of 704 windows with the default draw (run 017) and with seeds 2 and 3 (run 016, same layout), LVS passed | 017 | `dc48ecc` |
| Bus plan | every bus between the port edges, tables and bank array checked against the layout | 15 of 15 buses pass (`doc/bus_plan.rst`) | 017 | `dc48ecc` |

## Closed and open

Closed: the specification, the Murphi models of the sequence remap, the RTL of every unit, the testbench and reference model, the constraints in both modes, synthesis, the fixed outline, floorplan and placement with 16 stitched and balanced scan chains and a scan enable buffer tree, the clock tree with the SRAM clock pins on the register tree, global and detailed routing, the post-route ECO stage, fill and the GDS, the hand-off views, equivalence of the placed netlist with the RTL, coverage of 98.7% of lines and 99.1% of branches in CI, the bus plan, whose 15 buses all pass on the layout of run 015 (`doc/bus_plan.rst`), and release 1.1 of that layout (run 017).

Open: nothing in `signoff/pending`. The SRAMs have typical timing views only, so every path that touches them is an estimate, and power and IR drop rest on estimated SRAM figures (`doc/integration.rst`).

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

The project needs the sign-off command `signoff` and the tools named in `tools/README.rst`, which also says which tool runs each step. `make check` runs what CI runs: the sign-off groups on the sources (lock, design, bench, coverage, mutants), the parser cases at header windows of 56 and 64 bytes (`make bench-window`), synthesis, the floorplan and placement, the floorplan check and its negative case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design. Every tool runs with 8 threads (`THREADS`), since the layout repeats exactly only at a fixed count. `build/` may be a symbolic link to a cache folder, and each stage is redone only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make check` | the CI checks, ending with a line `N passed, N failed` |
| `make synth` | `build/mfe/synth/mfe_synth.v` and its cell report |
| `make place` | floorplan and placement in `build/mfe/place` |
| `make cts route eco final` | clock tree, routing, the post-route ECO (repair on extracted wires, incremental routing, extraction again, with a report of what it changed), fill, the final DEF, netlist and GDS in `build/mfe/final` |
| `make views` | the hand-off views in `build/mfe/views`, read back |
| `make signoff` | rebuilds to the GDS and the views, runs `signoff run signoff/mfe.toml` in both modes at every corner, then the project's own checks (3.7 hours from an empty build folder with `SIGNOFF_JOBS=8` on 15 cores in run 017, most of it in the constraint audits at SS, which run on one thread each). `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | the scan shift simulation of the final netlist, the four-state reset simulation of the RTL and of the final netlist, the targets check (SLVT share, utilization, clock skew and insertion delay at SS and FF) and the bus plan check, each with its case on a bad input |
| `make bench` | every run of the testbench on the RTL, ending with `bench: N passed, N failed` |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | `signoff run signoff/mfe.toml --early` on the placed DEF |
| `make scan-sim`, `make xcheck-sim` | the scan shift and reset simulations on the placed netlist or the RTL (`SCAN_NETLIST`, `XCHECK_NETLIST` pick another) |
| `make bus-budget` | the timing budget of the long buses at SS on the routed layout |
| `make picture`, `make route-picture` | pictures of the placed and routed block |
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
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures of the closing run 016, generated by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`) and compared by its record check in every later run.
