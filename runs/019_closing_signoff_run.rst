Run 019: the closing sign-off run on the layout of run 018
==========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on commit e076891 in both modes at every corner. That commit holds the RTL and layout flow of commit d4a419e (run 018) and a bench with the aggregation case for survivor 26. The build folder held the stages of run 018, whose inputs were unchanged, so make redid no stage, and the views it held matched the committed ones (``rebuilt``, 3 of 3). The sign-off command took 14,778 s. The constraint audits at SS ran one after the other on one thread, the scan mode's for 53 minutes and the func mode's for about 70, and set the length of the run.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 749 s
   PASS  bench        15 of 15 items passed, 760 s
   PASS  placement    4 of 4 items passed, 771 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  gatesim      24 of 24 items passed, 2370 s
   PASS  mutants      2 of 2 items passed, 2545 s
   PASS  rtl          7 of 7 items passed, 3435 s
   PASS  lvs          7 of 7 items passed, 4438 s
   PASS  drc          3 of 3 items passed, 5027 s
   PASS  power        3 of 3 items passed, 5804 s
   PASS  grid         7 of 7 items passed, 5945 s
   PASS  crossings    2 of 2 items passed, 6043 s
   PASS  electrical   13 of 13 items passed, 6942 s
   PASS  parasitics   3 of 3 items passed, 6948 s
   PASS  slack        36 of 36 items passed, 6951 s
   PASS  corners      11 of 11 items passed, 6952 s
   PASS  macros       15 of 15 items passed, 7152 s
   PASS  ir           2 of 2 items passed, 7287 s
   PASS  exceptions   3 of 3 items passed, 14249 s
   PASS  constrained  19 of 19 items passed, 14250 s
   PASS  clocks       10 of 10 items passed, 14250 s
   PASS  sdc          20 of 20 items passed, 14251 s
   PASS  routing      5 of 5 items passed, 14778 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mfe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The only open item is the line-rate goal, which ``signoff/pending`` lists:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_line_rate_pct: 99.74 (at least 100) [open: 99.740% (workload run, host egress, 13 of 5,000 cycles lost), ...]

Every other group passed. The slack check gave +13.0 ps of setup at SS and +12.0 ps of hold at FF in the func mode, and the scan mode has 5.49 ns of setup at SS. The gate-level runs on the synthesized and the final netlist printed ``FIGURE cut_through_cycles 17`` in all four seeds. The mutant check caught 29 of the 30 mutants drawn over all modules and all 20 in control logic. Survivor 4 remains (Rosella-MFE testbench plan, section Surviving mutants), and survivor 26 of run 018 is now caught by the ``aggregation`` run. Equivalence rests 10 of 77,240 compare points, all in ``u_bufmgr.u_admission.shared_used``, on 20,000 random cycles, as in earlier runs.

Figures
-------

``--record`` wrote the 14 figures of ``runs/signoff.csv``, which the sign-off command generates and later runs compare against. Against run 016 on the layout of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 019
   * - synthesized cells
     - 118,452
     - 129,876
   * - cell area (um2)
     - 20,293
     - 22,554
   * - signal wire (um)
     - 1,590,681
     - 1,794,598
   * - setup slack, func, SS (ps)
     - +13.5
     - +13.0
   * - hold slack, FF (ps)
     - +12.0
     - +12.0
   * - timed endpoints
     - 94,055
     - 104,235
   * - power at TT (mW)
     - 210.5
     - 213.7
   * - IR drop, VDD
     - 1.68%
     - 1.69%
   * - line rate (%)
     - 100 (ingress only, one decimal)
     - 99.74 (both directions, three decimals)

The power splits into 149.3 mW of SRAMs (an estimate), 31.6 mW sequential, 19.8 mW combinational and 13.0 mW of clock. The IR drop is 1.69% (11.8 mV) on VDD at the link memory and 1.25% (8.75 mV) on VSS at the neighbor table. DRC judged 141 windows with the default draw and found no violation, and 111,712 markers in the 15 rules that stock blocks also break were not judged.

Line rate
---------

A trace of every lost egress cycle of the ``workload`` run, on a copy of the RTL, found 94% of the link memory's read slots taken by head fetches, and a queue's next head valid 3 to 8 cycles after a pop. The host read stream therefore starts at most about one item each 8 cycles, against items of 8 to 9 words, and cannot work off a shortfall. A read stream also waits 2 cycles at each host frame change, and one bank behind another stream is refused word 1 until its boost. Holding only the banks that a boosted write stream's registered count can reach (design review, P2) left the figure unchanged over 140 seeds (mean about 99.79%), and the change was not taken.

Own checks
----------

The own checks ran after the sign-off command in the same make call (``make -k own-checks``) on the same final layout. The scan shift through all 16 chains of 1,567 and 1,568 flops, the four-state reset simulation of the RTL and of the final netlist (ports ready 260 cycles after ``rst_n`` rose) and the targets check passed, and each negative case failed as it must. The bus plan check failed as in run 018, and make therefore ended with an error:

.. code-block:: text

   pass SLVT share, utilization, clock skew and insertion delay at SS and FF
   FAIL ingress write 2: 216 bits, routed mean 41.2 um, longest 99.1 um, ...
   FAIL ingress write 3: 216 bits, routed mean 41.7 um, longest 132.6 um, ...
   13 passed, 2 failed

Not run
-------

DRC ran with the default draw only. The release bars were not applied, since the line rate is open. A bound on how long an ingress port holds ``tready`` low is not derived (Specification, section Throughput). A random search of 14,718 cases outside the bench found runs of up to 19 cycles, which the Interface states.
