# Rosella-MFE

Rosella-MFE is the mesh backhaul forwarding engine of a tri-band Wi-Fi 7 access point SoC. It takes 802.11 mesh data frames from the 2.4 GHz and 5 GHz access radios, the 6 GHz backhaul radio and the host processor, splits each A-MSDU into subframes, looks up each subframe's next hop, buffers it in 32 KB of packet banks and sends it on re-aggregated towards that hop. The block `mfe` is one hardened ASAP7 level at 1.0 GHz with 23 SRAMs.

![Routed block](doc/images/mfe_routed.png)

The picture shows the final block of run 011: two rows of SRAMs about the spine, the 16 packet banks in facing pairs, the neighbor tables under the top M8 straps by the north edge, each port's logic in a strip along its pins (ports 0 and 1 west, port 2 east, port 3 south), and the signal wiring on M2 to M7 under the M8 and M9 grid. `doc/images/mfe_placed.png` is the placed block of run 011.

## Targets and results

Figures come from the layout of the flow of commit `556b922` (run 011, RTL of commit `f81d2fb`) unless a row names another run. Nothing is signed off: no whole sign-off run has been made on this layout yet. The last whole run (run 008, on the layout of run 007) passed every check but IR drop, which run 011 fixes. The bus plan check fails 5 of 15 buses and stays in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup WNS +36.1 ps, TNS 0 at SS after the ECO stage (the flow's extraction); sign-off's slack check not yet run on this layout (run 008 on the old one: worst setup +5.1 ps) | 011 |
| Hold at SS and FF | 8 ps uncertainty | hold WNS +30.8 ps at SS, +12.4 ps at FF after the ECO stage (the flow's extraction) | 011 |
| Cells | about 50,000; the limits plan 118,000, the size of the frozen synthesis | 118,452 cells, 22,541 flops after synthesis; 138,520 in the final layout | 001, 011 |
| Header window | 48 to 64 bytes, nearest 50,000 cells | 48 bytes (116,736 cells; 118,168 at 56, 117,784 at 64) | 001 |
| Outline and utilization | 3:2 at 50% starting utilization, fixed at RTL freeze | die 317.628 x 211.680 um (67,236 um2), fixed; 50.0% at the floorplan, 52.0% placed, 53.1% final | 011 |
| Routing | no overflow, no violations, signals on M1 to M7 | global route 0 tracks of overflow, detailed route and ECO 0 violations | 011 |
| Clock tree | skew and insertion delay measured at every corner | SS 289.0 to 323.6 ps (skew 34.6 ps), FF 175.8 to 199.5 ps (skew 23.6 ps) over 22,564 clock pins | 011 |
| Line rate | 100% on every port | 100.0 (`line_rate_pct`), RTL | sign-off bench at 94f6e99 |
| Cut-through latency | at most 18 cycles | 17 cycles (`cut_through_cycles`), RTL; every run also passed on the final netlist of run 007 (gatesim) | sign-off bench at 94f6e99, run 008 |
| SLVT share | at most 35% of cells | 10.3% of the final layout's cells | 011 |
| IR drop | at most 3% per rail | 1.69% VDD (11.9 mV, link memory), 1.25% VSS (8.8 mV, neighbor table), static, `signoff run --only ir` | 011 |
| DRC and LVS | no error class beyond a stock block's | DRC alone with seeds 2 and 3: 0 judged violations on 141 of 704 windows each; LVS passed on run 007's layout | 011, 008 |
| Bus plan | every bus between the port edges, tables and bank array checked against the layout | 10 of 15 buses pass; bank write, bank read and ingress write 1 to 3 fail (`doc/bus_plan.rst`) | 010, 011 |

Closed: the specification, the Murphi models of the sequence remap, the RTL of every unit, the testbench and reference model, the constraints in both modes, synthesis, floorplan and placement with 16 stitched and balanced scan chains and a scan enable buffer tree, the clock tree with the SRAM clock pins on the register tree and the constraints read again after it, global and detailed routing, the GDS, equivalence of the placed netlist with the RTL, and coverage of 98.7% of lines and 99.1% of branches in CI. Open: the items in `signoff/pending`.

RTL freeze: the RTL is frozen at commit `f81d2fb`. Its synthesis has 16,622 um2 of cells and 13,910 um2 of macros; at 50% utilization and 3:2 it gave the die of 317.628 x 211.680 um (67,236 um2), core 64,968 um2 (run 005), which the floorplan now takes as fixed.

The block has one level, so flat timing across a hierarchy does not apply.

## Using the repository

The project needs the sign-off command `signoff` and the tools named in `tools/README.rst`, which also says which tool runs each step. `make check` runs what CI runs: the sign-off groups on the sources (lock, design, bench, coverage, mutants), synthesis, the floorplan and placement, the floorplan check and its negative case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design.

| Command | Result |
|---|---|
| `make check` | the CI checks, ending with a line `N passed, N failed` |
| `make synth` | `build/mfe/synth/mfe_synth.v` and its cell report |
| `make place` | floorplan and placement in `build/mfe/place` |
| `make picture` | pictures of the placed block |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | `signoff run signoff/mfe.toml --early` on the placed DEF |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make scan-sim` | shifts patterns through the 16 scan chains of the placed netlist (`SCAN_NETLIST` picks another) |
| `make xcheck-sim` | resets the RTL from an unknown start and requires every control output known (`XCHECK_NETLIST` runs a netlist) |
| `make cts route eco final` | clock tree, routing, the post-route ECO (repair on extracted wires, incremental routing, extraction again, with a report of what it changed), fill, the final DEF, netlist and GDS in `build/mfe/final` |
| `make views` | the hand-off views in `build/mfe/views` (LEF abstract, timing models at SS and FF, each mode's constraints as timed after the clock tree, SPEF for each corner, GDS, netlist and DEF), read back in a fresh session; the abstract and models are committed in `views/` |
| `make bench` | every run of the testbench on the RTL, one for each entry of the bench in `design.json`, ending with `bench: N passed, N failed` |
| `make bus-budget` | the timing budget of the long buses at SS on the routed layout |
| `make help` | every target with one line on what it does |
| `make route-picture` | pictures of the routed block |
| `make signoff` | rebuilds to the GDS, runs `signoff run signoff/mfe.toml` in both modes at every corner, then the project's own checks |
| `make own-checks` | the scan shift simulation of the final netlist, the four-state reset simulation of the RTL and of the final netlist, the targets check (SLVT share, utilization, clock skew and insertion delay at SS and FF) and the bus plan check of the bus plan document, each with its case on a bad input: a scan flop whose enable is tied low, a `reg_ack` without a driver, every RVT cell turned SLVT, port 0's egress station moved to the east edge, and a bit of port 2's egress read bus routed through a 200 um loop |

The scan shift simulation traces each chain in the netlist from `scan_out` back to `scan_in`, then shifts a walking one, an alternating run and a pseudo-random run through every chain at the 10 ns shift period. Each bit must appear one chain length later, inverted once for each scan flop (whose only output is QN), and no SRAM may be enabled while `scan_en` is 1. The reset simulation runs in the simulator's four-state mode: from the third edge after `rst_n` falls, through the table walk, every `tready`, `tvalid`, `tlast` and `reg_ack` must be known.

Each stage is redone only when the content of its inputs changes. `build/` may be a symbolic link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with memories, unit interfaces, schedules, latency, floorplan and sizing.
- `doc/interface.rst`: ports, frame formats, tuser layout, register map and the order where requests meet.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/sequence_model.rst`: the Murphi models and what they found.
- `tb/test_plan.rst`: the testbench runs.
- `doc/bus_plan.rst`: the wide buses, their stations, layers and routed lengths.
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures of the last whole sign-off run, generated by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`) and compared by its record check.
