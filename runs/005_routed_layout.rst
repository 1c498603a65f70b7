Run 005: first routed layout
============================

The flow of commit dbb8f54 took the netlist of commit f81d2fb (118,452 cells after synthesis, 22,541 flip-flops) from synthesis to GDS with 8 threads: ``make final THREADS=8``. Synthesis took 17 s, placement to routing 2 minutes, fill and the GDS under 2 minutes.

Settings
--------

Run 004 left 382 tracks of overflow in a column of gcells in the middle of the spine, where the crossbar's bank multiplexers of all sixteen banks sat together. Two changes were judged at global route, each in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS SS after tree, repaired (ps)
     - Hold WNS SS / FF (ps)
     - Overflow (tracks)
   * - crossbar cells padded by 2 sites a side, density 0.6
     - -0.4
     - 21.7 / 10.0
     - 1
   * - no padding, density 0.5
     - 1.3
     - 24.1 / 10.0
     - 4
   * - padding 3, density 0.6
     - 0.9
     - 1.3 / -23.2
     - 1
   * - padding 4, density 0.6
     - 1.0
     - 7.2 / -8.8
     - 1
   * - padding 2, density 0.55
     - 3.2
     - 14.9 / 10.0
     - 0

The last row was kept (``CROSSBAR_PADDING = 2``, ``PLACE_DENSITY = 0.55``), with a global-route adjustment of 0.1 on M2 to M7. The same settings at 4 and at 8 threads gave the same slacks at every stage.

Results
-------

.. code-block:: text

   [INFO CTS-0901]  Latency 301.1 - 357.9 ps, skew 56.8 ps, largest slew at a register 104.3 ps, wire 31330 um
   timing repaired slow: setup WNS 3.2 TNS 0.0, hold WNS 14.9 TNS 0.0
   Total          9861039       2590999           26.28%             0 /  0 /  0
   timing global route repaired slow: setup WNS 16.3 TNS 0.0, hold WNS 26.1 TNS 0.0
   timing global route repaired fast: setup WNS 149.4 TNS 0.0, hold WNS 10.1 TNS 0.0
   [INFO DRT-0199]   Number of violations = 0.
   timing routed slow: setup WNS 18.6 TNS 0.0, hold WNS 15.3 TNS 0.0
   timing routed fast: setup WNS 158.0 TNS 0.0, hold WNS 1.9 TNS 0.0

The slacks are the flow's own, on its extraction of the routed wires with the platform's rules; sign-off's figures are in the sign-off record. Utilization was 52.8% after the tree and 53.5% after repair on global routes. The signal wire (global route) is 1.43 m, 24% of it on M4.

Misses seen in the flow's reports
---------------------------------

- Nine pins over the 320 ps slew limit after routing (worst 719 ps at ``u_egress0._4032_/A``), on nets that the repair on global routes did not revisit; the route stage runs no ``repair_design``.
- The placement regions that guide each port's logic to its pins stay in the database. Buffers added later by the tree and by repair are not members, and sign-off's legality check lists 279 of them as standing in a region of which they are not members.
- The bus plan check fails 10 of its 15 buses (see the bus plan in the documents).

Not checked here: timing in the scan mode, which only sign-off ran.

Sign-off excerpt
----------------

The first whole sign-off run on this layout (``signoff run signoff/mfe.toml -j 3``, with the configuration of commit 8ca5b08) gave, for the checks it had finished when this record was written:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   OPEN  structure    5 of 6 items passed, 91 s
           fail unread_input: 44 unread inputs not listed under [[allow]] what = "unread_input": s0_axis_tkeep[0], s0_axis_tuser[10], s0_axis_tuser[11], s0_axis_tuser[12], s0_axis_tuser[13] and 39 more [
   FAIL  antenna      0 of 1 items passed, 96 s
           fail pending/*: nothing fails under the pending row mfe:antenna: remove the row
           note: the kit has no antenna rules
   PASS  design       14 of 14 items passed, 101 s
   FAIL  equiv        6 of 7 items passed, 539 s
           fail pending/*: nothing fails under the pending row mfe:equiv: remove the row
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   FAIL  lvs          7 of 8 items passed, 973 s
           fail pending/*: nothing fails under the pending row mfe:lvs: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   OPEN  placement    3 of 4 items passed, 1570 s
           fail legal: check_placement: region placement (279): hold47718, rebuffer1756 and 277 more [open: no routed layout yet; the early run on the placed DEF passes the tap rule (run 002)]
   PASS  bench        15 of 15 items passed, 2714 s
   FAIL  grid         7 of 8 items passed, 2780 s
           fail pending/*: nothing fails under the pending row mfe:grid: remove the row
   FAIL  rtl          7 of 8 items passed, 3261 s
           fail pending/*: nothing fails under the pending row mfe:rtl: remove the row
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 9 of 69605 compare points rest on 20000 random cycles (u_bufmgr.u_admission.shared_used[4], u_bufmgr.u_admission.shared_used[5], u_bufmgr.u_admission.shared_used[6] and
   PASS  coverage     3 of 3 items passed, 3312 s
   FAIL  crossings    2 of 3 items passed, 3707 s
           fail pending/*: nothing fails under the pending row mfe:crossings: remove the row
           note: mode scan only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   OPEN  gatesim      12 of 24 items passed, 4135 s
   OPEN  power        0 of 1 items passed, 5428 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: CHECK ERROR at 23000: scan_out ffff is not tied low; see /var/cache/mfe-build/signoff/full/activity/run.log
   OPEN  ir           0 of 1 items passed, 5428 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: CHECK ERROR at 23000: scan_out ffff is not tied low; see /var/cache/mfe-build/signoff/full/activity/run.log
   FAIL  drc          3 of 4 items passed, 5879 s
           fail pending/*: nothing fails under the pending row mfe:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64
           note: the deck ran on 141 of the die's 704 windows; --seed draws others
           note: 101981 markers lie in 15 rules that stock blocks break too, and are not judged

The mutant check then passed (2 of 2 items, three survivors listed in the test plan). The timing checks had not finished when this record was written.

The gatesim items fail alike for all twelve tests (``CHECK ERROR at 23000: scan_out e858 is not tied low``). Rows marked 'nothing fails under the pending row' are checks that passed while ``signoff/pending`` still listed them; those rows are removed.
