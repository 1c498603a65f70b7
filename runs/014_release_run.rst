Run 014: the release run of 1.0
===============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit d184066, which holds the record of run 013 and the layout flow of run 012 unchanged since commit 1737803. The build folder was empty, so make ran synthesis, the floorplan, placement, the clock tree, routing, the ECO stage, fill, the GDS and the views before the sign-off command started. The views built matched the committed ones, which come from the layout of run 012, byte for byte, and every figure that the record check compares equalled that of run 013. A second build of the same sources in another folder on the same machine gave the same final DEF, netlist and ECO database byte for byte, and a GDS that differs only in the creation times of its structures. The release bars allow nothing open, and the run could not also take ``--record``, because the sign-off command refuses the two together. The figures of run 013 in ``runs/signoff.csv`` therefore stand, and the record check compared this run with them.

The whole make took 8,121 s on the 15 cores of the build machine: the rebuild, 7,104 s of sign-off checks and the own checks (``make -k own-checks``). ``make views`` afterwards found every view up to date and read them back. Commit d184066 carries the annotated tag ``v1.0``, whose message gives the verdict line.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 107 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  coverage     3 of 3 items passed, 660 s
   PASS  crossings    2 of 2 items passed, 721 s
   PASS  bench        15 of 15 items passed, 1686 s
   PASS  lvs          7 of 7 items passed, 1850 s
   PASS  gatesim      24 of 24 items passed, 2004 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2709 s
   PASS  power        3 of 3 items passed, 3296 s
   PASS  placement    4 of 4 items passed, 3307 s
   PASS  grid         7 of 7 items passed, 3388 s
   PASS  electrical   13 of 13 items passed, 3498 s
   PASS  parasitics   3 of 3 items passed, 3501 s
   PASS  slack        36 of 36 items passed, 3506 s
   PASS  corners      11 of 11 items passed, 3506 s
   PASS  rtl          7 of 7 items passed, 3674 s
   PASS  macros       15 of 15 items passed, 5754 s
   PASS  exceptions   3 of 3 items passed, 5816 s
   PASS  constrained  19 of 19 items passed, 5817 s
   PASS  clocks       10 of 10 items passed, 5817 s
   PASS  sdc          20 of 20 items passed, 5818 s
   PASS  ir           2 of 2 items passed, 6346 s
   PASS  routing      5 of 5 items passed, 7104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mfe: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, both modes, every corner
     - +42.0 ps (func, SS)
   * - Worst hold slack, both modes, every corner
     - +12.0 ps (FF)
   * - Routing
     - 0 router violations, 1,424,475 um of signal wire, 1,699,967 vias
   * - Power, workload run at TT
     - 208.4 mW, of which 149.3 mW in the SRAMs (estimates)
   * - IR drop, static
     - 1.69% VDD (11.9 mV at the link memory), 1.25% VSS (8.75 mV at a neighbor table), limit 3%
   * - DRC
     - 0 violations, 97,370 markers in 15 rules that stock blocks break too (not judged), 141 of 704 windows
   * - Cut-through latency, final netlist
     - 17 cycles in each of the four seeds of ``+test=latency`` (gate-level run)
   * - Record
     - 16 of 16 items within their bounds of run 013

Own checks
----------

.. code-block:: text

   scan shift: passed                                              (16 chains, 1,408 to 1,409 flops each, final netlist)
   scan_stuck_enable: the simulation failed as it must
   reset xcheck: passed, edges 3 to 300 after the fall of rst_n checked   (RTL and final netlist)
   xcheck_cut_ack: the simulation failed as it must
        137837 cells, SLVT 12.7%, utilization 53.1%
        SS: 22564 clock pins, arrival 289.1 to 320.4 ps (mean 297.3), skew 31.3 ps, latest u_xbar.g_bank[5].u_bank.u_macro/clk
        FF: 22564 clock pins, arrival 172.6 to 196.8 ps (mean 181.0), skew 24.2 ps, latest u_xbar.g_bank[5].u_bank.u_macro/clk
   pass SLVT share, utilization, clock skew and insertion delay at SS and FF
   targets_slvt_swap: the check failed as it must
   FAIL bank write: 1024 bits, routed mean 31.3 um, longest 90.3 um, layers M6 46%, M7 30%, M5 15%, M4 7%
   FAIL bank read: 1024 bits, routed mean 118.1 um, longest 200.3 um, layers M5 35%, M6 22%, M3 15%, M4 14%, M2 7%, M7 7%, 512 station registers
   13 passed, 2 failed
   bus_plan_moved_egress_station: the check failed as it must
   bus_plan_detour: the check failed as it must

The own checks gave the same lines as in run 013. The bus plan check still fails bank write and bank read, the row ``bus-plan`` stays in ``signoff/pending``, and the block is therefore not signed off. The release goes on from this layout, which is the best routed database so far (run 010 records the 12 trials of the guides for those two buses).

Not run
-------

The DRC check with other seeds was not repeated. The layout is that of run 012, on which run 013 records seeds 2 and 3. No new ``--record`` run was made.
