# Rosella-MFE

Rosella-MFE is the mesh backhaul forwarding engine of a tri-band Wi-Fi 7 access point SoC. It takes 802.11 mesh data frames from the 2.4 GHz and 5 GHz access radios, the 6 GHz backhaul radio and the host processor, splits each A-MSDU into subframes, looks up each subframe's next hop, buffers it in 32 KB of packet banks and sends it on re-aggregated towards that hop. The block `mfe` is one hardened ASAP7 level at 1.0 GHz with 23 SRAMs.

![Routed block](doc/images/mfe_routed.png)

The picture shows the routed block of run 007: two rows of SRAMs about the spine, the 16 packet banks in facing pairs, each port's logic in a strip along its pins (ports 0 and 1 west, port 2 east, port 3 south), and the signal wiring on M2 to M7 under the M8 and M9 grid. `doc/images/mfe_placed.png` is the placed block of run 007.

## Targets and results

Figures come from the layout of commit `839ef28` (run 007, RTL of commit `f81d2fb`) unless a row names another run. Nothing is signed off. The whole sign-off run on this layout (`make signoff`, 6 jobs, run 008) ended after about 4 hours in both modes at every corner, and every check passed but IR drop, which is 3.27% against 3% at two small SRAMs by the north edge. Its verdict was SIGNOFF FAIL only because five pending rows named checks that then passed (macros, routing, DRC, clocks, record); with those rows removed, IR drop is the one check of that run that fails. `signoff/pending` lists what is open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | routed setup WNS +7.0 ps, TNS 0 at SS (the flow's extraction); sign-off's slack check passes in both modes at every corner, worst setup +5.1 ps at SS | 007, 008 |
| Hold at SS and FF | 8 ps uncertainty | routed hold WNS +24.7 ps at SS, +9.3 ps at FF (the flow's extraction); sign-off: +23.7 ps at SS, +8.7 ps at FF | 007, 008 |
| Cells | about 50,000; the limits plan 118,000, the size of the frozen synthesis | 118,452 cells, 22,541 flops after synthesis (118,168 at the first synthesis, window 56); 137,410 in the final layout | 001, 007 |
| Header window | 48 to 64 bytes, nearest 50,000 cells | 48 bytes (116,736 cells; 118,168 at 56, 117,784 at 64) | 001 |
| Utilization | 50% at the floorplan, 3:2 | 52.3% placed, 53.0% final; die 317.6 x 211.7 um | 007 |
| Routing | no overflow, no violations, signals on M1 to M7 | global route 0 tracks of overflow, detailed route 0 violations; sign-off's routing check: 0 violations, opens or shorts, no net above M7 | 007, 008 |
| Clock tree | skew and insertion delay measured at every corner | SS 284 to 303 ps (skew 19 ps), FF 171 to 186 ps (skew 15 ps) over 22,564 clock pins; sign-off's clocks check passes, with a mean arrival at the port registers of 274.7 ps SS, 207.7 ps TT and 169.8 ps FF | 007, 008 |
| Line rate | 100% on every port | 100.0 (`line_rate_pct`), RTL | sign-off bench at 94f6e99 |
| Cut-through latency | at most 18 cycles | 17 cycles (`cut_through_cycles`), RTL; every run also passes on the synthesized and final netlists (gatesim) | sign-off bench at 94f6e99, gatesim on run 007 |
| SLVT share | at most 35% of cells | 12.7% of the final layout's cells | 007 |
| IR drop | at most 3% per rail | 3.02% VDD (21.1 mV), 3.27% VSS (22.9 mV), static, at the two neighbor table SRAMs; every other point within 1.7%; open in `signoff/pending` | 008 |
| DRC and LVS | no error class beyond a stock block's | DRC: 0 judged violations on 141 of 704 windows (95,600 markers in 15 rules that stock blocks also break are not judged); LVS passes (metal and vias traced to the cells' pins, SRAMs as their LEF pins) | 008 |

Closed: the specification, the Murphi models of the sequence remap, the RTL of every unit, the testbench and reference model, the constraints in both modes, synthesis, floorplan and placement with 16 stitched and balanced scan chains and a scan enable buffer tree, the clock tree with the SRAM clock pins on the register tree and the constraints read again after it, global and detailed routing, the GDS, equivalence of the placed netlist with the RTL, and coverage of 98.7% of lines and 99.1% of branches in CI. Open: the items in `signoff/pending`.

RTL freeze: the RTL is frozen at commit `f81d2fb`. Its synthesis has 16,622 um2 of cells and 13,910 um2 of macros; at 50% utilization and 3:2 the floorplan gives a die of 317.6 x 211.7 um (67,236 um2), core 64,968 um2 (run 005).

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
