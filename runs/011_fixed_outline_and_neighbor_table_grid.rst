Run 011: fixed outline, neighbor table grid and the ECO stage
=============================================================

This layout is the flow of commit 556b922 with 8 threads (``make final``), from the synthesis of the frozen RTL (commit f81d2fb). Three things changed against run 007. The floorplan takes the die of 317.628 x 211.680 um as given instead of computing it from the synthesized area, and it comes out the same. The two neighbor tables moved 6 um down, under the top pair of M8 straps, with a power grid of their own. The ECO stage (run 009) now runs between routing and fill. The placement guides are those of run 007 (trial k of run 010).

IR drop at the neighbor tables
------------------------------

The whole sign-off run 008 found 3.02% of static drop on VDD and 3.27% on VSS against 3%, at the two 64x28 neighbor tables (14.6 x 6.0 um) by the north edge. In its voltage map the two tables were the only points below 0.685 V. Cells a few um below them stood at 0.695 V, so the drop sat inside the tables' own grid. Each table lay above the top pair of M8 straps (VDD from 198.4 um, VSS to 202.6 um), where the default SRAM grid gave it one M6 strap of each net on its 6 um height, joined to core M7 straps 10.8 um apart. All of a table's current gathered on that one M6 strap and a few vias.

The tables now sit centred under that M8 pair (``flow/floorplan.tcl`` derives the place from the strap pitch and offset), and the grid ``sram_short`` (``flow/pdn.tcl``) gives them M6 at half the pitch (two straps of each net), and M7 straps of their own at 4.0 um, joined straight up to M8. Over each table there are now 5 M5, 2 M6, 4 M7 and 1 M8 strap of each net.

``signoff run --only ir`` on this layout:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 3582 s
   drop/VDD   1.6933 % (at most 3), 11.9 mV at u_bufmgr.u_link.u_macro (83.042, 41.856)
   drop/VSS   1.25 % (at most 3), 8.75 mV at u_lookup.u_neighbor_hi.u_macro (85.993, 200.256)
   fail pending/*: nothing fails under the pending row mfe:ir: remove the row
   note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 45 pin shapes on M9

Both rails now pass, and the only failed item was the pending row itself, which is removed. The figures per rail, from the voltage maps of the two runs:

.. list-table::
   :header-rows: 1

   * - Point
     - Run 008, VDD
     - Run 011, VDD
     - Run 008, VSS
     - Run 011, VSS
   * - u_lookup.u_neighbor_hi (mV)
     - 21.1
     - 11.1
     - 22.9
     - 8.8
   * - u_lookup.u_neighbor_lo (mV)
     - 20.0
     - 10.6
     - 22.0
     - 8.6
   * - worst point of the rail
     - 21.1 mV, 3.02% (neighbor_hi)
     - 11.9 mV, 1.69% (link memory)
     - 22.9 mV, 3.27% (neighbor_hi)
     - 8.8 mV, 1.25% (neighbor_hi)

The worst VDD point is now the link memory, a 256x64 SRAM in the south row, with 11.9 mV as in run 008. The power of the run is the sign-off's own, from its workload on the final netlist, with the specification's SRAM figures (estimates). The drop is the block's alone, with the M9 pins as ideal sources; the SoC grid adds its own share.

DRC on more windows
-------------------

The sign-off's DRC judges 141 of the die's 704 windows of 10 um, drawn by the run's seed. On this layout the DRC check ran alone with two more seeds (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, 2 cores each):

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Result
     - Markers in rules that stock blocks break (not judged)
     - Time (s)
   * - seed 2
     - 141 of 704
     - PASS, 3 of 3 items
     - 95,860
     - 5,370
   * - seed 3
     - 141 of 704
     - PASS, 3 of 3 items
     - 101,266
     - 5,305

The whole run 008 judged another 141 windows of the layout of run 007 with the default draw and passed. The windows of the three draws may overlap, and the report does not list which windows each drew, so together they cover at most 423 of the 704 windows. The default draw has not yet run on this layout.

Timing and routing
------------------

.. code-block:: text

   timing repaired slow: setup WNS 9.8 TNS 0.0, hold WNS 22.4 TNS 0.0
   global route: overflow 0 tracks
   timing global route repaired slow: setup WNS 29.4 TNS 0.0, hold WNS 25.5 TNS 0.0
   time: detailed route 43 s
   detailed route: no violations
   timing routed slow: setup WNS 36.2 TNS 0.0, hold WNS 25.0 TNS 0.0
   timing routed fast: setup WNS 163.3 TNS 0.0, hold WNS 4.7 TNS 0.0

The ECO stage then found hold at FF 5.3 ps short of its 10 ps margin and added 1,019 hold buffers (most of them on scan inputs) and 158 resizes. Incremental routing ended without violations.

.. code-block:: text

   instances: 146525 before, 147544 after
   cells: 1019 added (1019 buffers), 0 removed, 158 resized, 0 moved
   routing: incremental
   router violations after: 0
   after: slow setup WNS 36.1 TNS 0.0, hold WNS 30.8 TNS 0.0
   after: fast setup WNS 162.7 TNS 0.0, hold WNS 12.4 TNS 0.0
   after: slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 011
   * - Setup WNS at SS after routing (ps)
     - 7.0
     - 36.2 (36.1 after the ECO)
   * - Hold WNS at FF after routing (ps)
     - 9.3
     - 4.7 (12.4 after the ECO)
   * - Cells in the final layout (targets check)
     - 137,410
     - 138,520
   * - SLVT share
     - 12.7%
     - 10.3%
   * - Utilization
     - 53.0%
     - 53.1%
   * - Clock arrival SS (ps)
     - 284 to 303, skew 19.2
     - 289.0 to 323.6, skew 34.6
   * - Clock arrival FF (ps)
     - 171 to 186, skew 14.7
     - 175.8 to 199.5, skew 23.6
   * - Bus plan check
     - 8 of 15 (old rules)
     - 10 of 15 (run 010's rules)

The slacks are the flow's own, on its extraction with the platform's rules. The latest clock pins are now bank SRAMs (``u_xbar.g_bank[3]`` at SS, ``g_bank[5]`` at FF), 20 ps after the latest flop, which the targets check allows (100 ps at SS, 70 ps at FF).

Own checks
----------

``make -k own-checks`` on this layout, each result as printed:

.. code-block:: text

   scan shift: passed                                              (16 chains, 1,408 to 1,409 flops each)
   scan_stuck_enable: the simulation failed as it must
   reset xcheck: passed, edges 3 to 300 after the fall of rst_n checked   (RTL and final netlist)
   xcheck_cut_ack: the simulation failed as it must
   pass SLVT share, utilization, clock skew and insertion delay at SS and FF
   targets_slvt_swap: the check failed as it must
   10 passed, 5 failed                                             (bus plan)
   bus_plan_moved_egress_station: the check failed as it must
   bus_plan_detour: the check failed as it must

The bus plan check fails ingress write 1, 2 and 3, bank write and bank read, as the bus plan document lists with their causes. Its row stays in ``signoff/pending``.

The layout was built a second time with the same flow in an empty build folder (``make final BUILD=...``, from synthesis on). Its final DEF and netlist, and the abstract and timing models of ``make views``, came out the same byte for byte. That rebuild also found that the floorplan stage did not wait for synthesis in an empty folder, which commit 556b922 mends.

Not run
-------

The whole sign-off run on this layout, and with it slack, electrical, LVS, the gate-level simulations and the clock and port checks of the sign-off command. The IR and DRC figures above are from runs of those checks alone.
