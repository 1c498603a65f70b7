Run 017: the release run of 1.1
===============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit dc48ecc, which holds the record of run 016 and the layout flow of run 015 (commit 73187fd) unchanged. The build folder was empty, so make ran synthesis, the floorplan, placement, the clock tree, routing, the ECO stage, fill, the GDS and the views before the sign-off command started. The routed, ECO and final DEFs equal those of the build of run 015 byte for byte, and the views built matched the committed ones (``rebuilt``, 3 of 3). The release bars allow nothing open, and the sign-off command refuses ``--record`` together with ``--release``; the record check therefore compared this run with the figures of run 016 in ``runs/signoff.csv``, and all 16 items were within their bounds.

The whole make took 13,230 s (220.5 minutes) on the 15 cores of the build machine: 11,815 s of sign-off checks, and the rest for the rebuild and the own checks (``make -k own-checks``, exit 0). The constraint audits at SS ran on one thread each and set the length: the exceptions, constrained, clocks and sdc checks ended at 10,876 to 10,879 s. ``make views`` afterwards found every view up to date and read them back. Commit dc48ecc carries the annotated tag ``v1.1``, whose message gives the verdict line.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  structure    7 of 7 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 600 s
   PASS  equiv        6 of 6 items passed, 628 s
   PASS  bench        15 of 15 items passed, 1099 s
   PASS  coverage     3 of 3 items passed, 1788 s
   PASS  gatesim      24 of 24 items passed, 1837 s
   PASS  crossings    2 of 2 items passed, 1950 s
   PASS  mutants      2 of 2 items passed, 2061 s
   PASS  rtl          7 of 7 items passed, 3812 s
   PASS  power        3 of 3 items passed, 3933 s
   PASS  grid         7 of 7 items passed, 4649 s
   PASS  parasitics   3 of 3 items passed, 5631 s
   PASS  electrical   13 of 13 items passed, 5631 s
   PASS  slack        36 of 36 items passed, 5635 s
   PASS  corners      11 of 11 items passed, 5636 s
   PASS  macros       15 of 15 items passed, 5827 s
   PASS  lvs          7 of 7 items passed, 5968 s
   PASS  drc          3 of 3 items passed, 6483 s
   PASS  ir           2 of 2 items passed, 8282 s
   PASS  exceptions   3 of 3 items passed, 10876 s
   PASS  constrained  19 of 19 items passed, 10878 s
   PASS  clocks       10 of 10 items passed, 10878 s
   PASS  sdc          20 of 20 items passed, 10879 s
   PASS  routing      5 of 5 items passed, 11815 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mfe: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL SLVT share 85.0% over 35%
   FAIL egress read 0: 128 bits, routed mean 146.4 um, longest 210.6 um, layers M2 35%, M4 32%, M6 20%, M3 10%, 512 station registers
   FAIL egress read 2: 128 bits, routed mean 63.7 um, longest 301.6 um, layers M4 38%, M6 22%, M5 21%, M3 10%, M2 9%, 512 station registers

Figures
-------

The figures come from the sign-off report of this run and equal those of run 016.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, both modes, every corner
     - +13.5 ps (func, SS)
   * - Worst hold slack, both modes, every corner
     - +12.0 ps (FF)
   * - Routing
     - 0 router violations, 0 opens of 144,569 signal nets, 0 shorts, 1,590,681 um of signal wire, 1,813,378 vias
   * - Power, workload run at TT
     - 210.5 mW, of which 149.3 mW in the SRAMs (estimates), 29.0 mW sequential, 21.2 mW combinational, 11.0 mW clock
   * - IR drop, static
     - 1.68% VDD (11.8 mV at the link memory), 1.25% VSS (8.75 mV at a neighbor table), limit 3%
   * - DRC
     - 0 violations, 103,139 markers in 15 rules that stock blocks break too (not judged), 141 of 704 windows
   * - Latency on the final netlist
     - ``FIGURE cut_through_cycles 17`` in each of the four seeds of ``+test=latency`` (1, 2, 3 and all ones)
   * - Record
     - 16 of 16 items within their bounds of run 016

Own checks
----------

.. code-block:: text

   scan shift: passed                                              (16 chains, 1,408 to 1,409 flops each, final netlist)
   scan_stuck_enable: the simulation failed as it must
   reset xcheck: passed, edges 3 to 300 after the fall of rst_n checked   (RTL and final netlist)
   xcheck_cut_ack: the simulation failed as it must
        141811 cells, SLVT 14.0%, utilization 53.5%
        SS: 22564 clock pins, arrival 302.1 to 324.2 ps (mean 311.7), skew 22.1 ps, latest u_ingress1.window[146]$_DFFE_PP_/CLK
        FF: 22564 clock pins, arrival 181.4 to 200.8 ps (mean 189.5), skew 19.3 ps, latest u_xbar.g_bank[6].u_bank.u_macro/clk
   pass SLVT share, utilization, clock skew and insertion delay at SS and FF
   targets_slvt_swap: the check failed as it must
   15 passed, 0 failed
   bus_plan_moved_egress_station: the check failed as it must
   bus_plan_detour: the check failed as it must

The own checks gave the same lines as in run 016. Every check passes, each fails on its bad input, and ``signoff/pending`` is empty.

Bus budget
----------

On the routed database of this build, the script of ``make bus-budget`` (``flow/bus_budget.tcl``) first stopped on a repeater stage whose pins no clock reaches (an infinite arrival). Such stages are now left out and counted (one on this layout), and the budget in the bus plan, section Timing budget, was measured again from its report. The summary lines:

.. code-block:: text

   pair   stages     mean   spread    least     most  length um   SLVT its mean  commonest driver
   M4/M5     143    106.1     29.8     58.2    171.2       78.1     25     87.6  INVx2_ASAP7_75t_R
   M6/M7     289     79.6     30.5     35.7    187.7       81.9    129     62.6  INVx2_ASAP7_75t_SL
   M2/M3     153    113.6     30.1     44.8    177.9       85.0     29     86.6  INVx2_ASAP7_75t_R

   bus                     slack             length           reach
   ingress write 0 to 3    77.0 to 128.5     235.3 to 312.8   405 to 438
   bank write              46.8              351.5            386
   bank read               166.4             320.9            480
   egress read 0 to 3      147.6 to 347.9    138.1 to 178.8   330 to 618
   lookup request 0 to 3   115.9 to 181.2    154.7 to 340.5   330 to 361
   table read, path ways   207.9             110.5            347
   table read, neighbors   522.7             60.6             522

The second block is a shortened copy of the report's per-bus table (slack in ps, length and reach in um).

Not run
-------

The DRC check with other seeds was not repeated. The layout is that of run 015, on which run 016 records seeds 2 and 3. No ``--record`` run was made, so ``runs/signoff.csv`` keeps the figures of run 016.
