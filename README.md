# Rosella-MFE

Rosella-MFE is the mesh backhaul forwarding engine of a tri-band Wi-Fi 7 access point SoC. It takes 802.11 mesh data frames from the 2.4 GHz and 5 GHz access radios, the 6 GHz backhaul radio and the host processor, splits each A-MSDU into subframes, looks up each subframe's next hop, buffers it in 32 KB of packet banks and sends it on re-aggregated towards that hop. The block `mfe` is one hardened ASAP7 level at 1.0 GHz with 23 SRAMs.

![Placed block](doc/images/mfe_placed.png)

The picture shows the placed block of run 002: two rows of SRAMs about the spine, the 16 packet banks in facing pairs, and the standard cells around them.

## Targets and results

Figures come from commit `94f6e99` unless a row names another run. Nothing is signed off yet: the block has been placed but not routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | placed WNS 0 ps, TNS 0 ps, worst slack +51 ps (ideal clock) | 002 |
| Cells | about 50,000 (lock: 108,000 planned) | 119,541 cells, 22,541 flops after synthesis (118,168 at the first synthesis) | 002 |
| Header window | 48 to 64 bytes, nearest 50,000 cells | 48 bytes (116,736 cells; 118,168 at 56, 117,784 at 64) | 001 |
| Utilization | 50% at the floorplan, 3:2 | 51.7% after placement, die 318.3 x 212.2 um | 002 |
| Line rate | 100% on every port | 100.0 (`line_rate_pct`) | sign-off bench at 94f6e99 |
| Cut-through latency | at most 18 cycles | 17 cycles (`cut_through_cycles`) | sign-off bench at 94f6e99 |
| SLVT share | at most 35% of cells | 6.8% after synthesis | 002 |
| Hold at SS and FF | 8 ps uncertainty | not run (no clock tree yet) | |
| IR drop | at most 3% per rail | not run | |
| DRC and LVS | no error class beyond a stock block's | not run | |

Closed: the specification, the Murphi models of the sequence remap, the RTL of every unit, the testbench and reference model, the constraints in both modes, synthesis, floorplan and placement with 16 stitched scan chains, and equivalence of the placed netlist with the RTL. Open: the clock tree, routing and the rest of sign-off, coverage and mutants, and the items in `signoff/pending`.

## Using the repository

The project needs the sign-off command `signoff` and the tools named in `tools/README.rst`, which also says which tool runs each step. `make check` runs what CI runs: the sign-off groups on the sources (lock, design, bench), synthesis, the floorplan and placement, the floorplan check and its negative case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design.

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
| `make cts route final` | clock tree, routing and GDS (not yet run on this design) |
| `make signoff` | the whole sign-off run |

The scan shift simulation traces each chain in the netlist from `scan_out` back to `scan_in`, then shifts a walking one, an alternating run and a pseudo-random run through every chain at the 10 ns shift period. Each bit must appear one chain length later, inverted once for each scan flop (whose only output is QN), and no SRAM may be enabled while `scan_en` is 1. The reset simulation runs in the simulator's four-state mode: from the third edge after `rst_n` falls, through the table walk, every `tready`, `tvalid`, `tlast` and `reg_ack` must be known.

Each stage is redone only when the content of its inputs changes. `build/` may be a symbolic link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with memories, unit interfaces, schedules, latency, floorplan and sizing.
- `doc/interface.rst`: ports, frame formats, tuser layout, register map and the order where requests meet.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/sequence_model.rst`: the Murphi models and what they found.
- `tb/test_plan.rst`: the testbench runs.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.
