Run 007: port buffers and setup margin on global routes
=======================================================

The flow of commit 839ef28 took the netlist of the frozen RTL (commit f81d2fb) from synthesis to GDS with 8 threads (``make final``). This is the layout of the second whole sign-off run.

Cause and fix
-------------

A sign-off run of the parasitics, slack and electrical checks on the layout of run 006 passed setup and hold in both modes at every corner, but the electrical check failed on port buffers:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2975 s
           fail port_buffers: 49 ports meet logic with no buffer or pad between: m1_axis_tready, m2_axis_tready, reg_addr[0], reg_addr[10], reg_addr[11] and 44 more
   PASS  parasitics   3 of 3 items passed, 2999 s
   PASS  slack        36 of 36 items passed, 3004 s

The place stage never buffered its ports. Most inputs met a hold buffer or a repair buffer by chance, and the 49 others drove logic directly. The place stage now runs ``buffer_ports`` on every input and output ahead of global placement, which added 367 input and 397 output buffers. The scan inputs are unconnected at that point, so the scan stitching puts a buffer at each ``scan_in`` pin. In the final netlist every one of the 842 port bits meets only buffers.

Run 006 had 0.8 ps of setup in hand at SS after routing, so the repair on global routes now keeps 15 ps (``ROUTE_SETUP_MARGIN``). With the new buffers, global routing at an adjustment of 0.05 left one track of overflow on M4 at (132, 96) um, in the free map's logic in the middle of the spine, while 24% of all tracks were used. At an adjustment of 0.0 it left none, and detailed routing converged without violations.

Results
-------

.. code-block:: text

   [INFO CTS-0901]  Latency 288.7 - 303.1 ps, skew 14.4 ps, largest slew at a register 45.7 ps, wire 28257 um
   timing repaired slow: setup WNS 8.7 TNS 0.0, hold WNS 25.4 TNS 0.0
   Total         11504357       2521204           21.92%             0 /  0 /  0
   timing global route repaired slow: setup WNS 11.8 TNS 0.0, hold WNS 26.2 TNS 0.0
   timing global route repaired fast: setup WNS 153.2 TNS 0.0, hold WNS 10.1 TNS 0.0
   detailed route: no violations
   timing routed slow: setup WNS 7.0 TNS 0.0, hold WNS 24.7 TNS 0.0
   timing routed fast: setup WNS 148.3 TNS 0.0, hold WNS 9.3 TNS 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Ports that meet logic with no buffer
     - 49
     - 0
   * - Setup WNS, routed, SS (ps)
     - 0.8
     - 7.0
   * - Hold WNS, routed, FF (ps)
     - 9.0
     - 9.3
   * - Clock skew after the tree (ps)
     - 23.0
     - 14.4
   * - Cells, final
     - 136,321
     - 137,410
   * - SLVT share (targets check)
     - 9.8%
     - 12.7%
   * - Skew SS / FF (targets check, ps)
     - 35 / 27
     - 19 / 15
   * - Utilization, final
     - 52.9%
     - 53.0%

The slacks are the flow's own, on its extraction with the platform's rules. The repair on global routes reached +11.8 ps of the 15 ps it aimed for. The scan shift of the final netlist passes through all 16 chains with the new input buffers. The bus plan check still fails 7 of 15 buses, listed in the bus plan document.

Sign-off
--------

The whole sign-off run on this layout (``make signoff``, 3 jobs, with ``--record``) was stopped after 2 hours 45 minutes, at the end of the session, with mutants, IR drop, routing, macros, DRC (65 windows done), clocks, sdc, constrained and exceptions not ended. It gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 101 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 157 s
   PASS  placement    4 of 4 items passed, 1801 s
   PASS  equiv        6 of 6 items passed, 1932 s
   PASS  crossings    2 of 2 items passed, 2196 s
   PASS  lvs          7 of 7 items passed, 5092 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 6027 s
   PASS  coverage     3 of 3 items passed, 6207 s
   PASS  bench        15 of 15 items passed, 6296 s
   PASS  power        3 of 3 items passed, 7056 s
   PASS  rtl          7 of 7 items passed, 8357 s
   PASS  gatesim      24 of 24 items passed, 8896 s
   PASS  electrical   13 of 13 items passed, 9361 s
   PASS  parasitics   3 of 3 items passed, 9370 s
   PASS  slack        36 of 36 items passed, 9377 s
           note: paths that touch fakeram7_256x32, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 9379 s

Its static timing reports in the func mode give a worst setup slack of +5.1 ps at SS and a worst hold slack of +8.7 ps at FF, with the worst slew at SS 211 ps against the 320 ps limit. Slacks on paths through the SRAMs are estimates, as their timing views are typical only. Its DRC windows took about 3 minutes each on one job, so a whole run at this size needs more jobs or more than the 3 hours that this one had.

The next whole run on this layout, with 6 jobs, ended after about 4 hours; it is recorded as run 008.
