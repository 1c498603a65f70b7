Run 021: line rate at every port, its layout and the whole sign-off
====================================================================

On the RTL of run 020 a backlogged egress idled at frame changes and inside frames, and ingress ``tready`` fell with back-to-back 68-byte subframes. Traces of the crossbar showed three causes. Write streams formed platoons one bank apart behind a read stream that moved one word a cycle, so that each of them stored about one word a cycle against the 1.06 that 68-byte subframes need. Read streams lost whole cycles at banks that other read streams, boosted streams or urgent write streams took, with only two or three words of slack in the 8-word egress input buffer. The egress chose its next frame 7 cycles before the last word of the frame before, which left a header answer behind the other egress ports too little time, and a queue's next head came 4 to 12 cycles after a pop.

Commit 8215eee mends them together. A write stream opens each item on a bank of its own class (bank mod 4 equal to its port), the first from its pointer whose neighbors no other stream holds. A read stream with at most 5 words on their way to its egress is ranked ahead of the other read streams and of a boosted stream's held banks. Each queue reads its second descriptor ahead. The egress input buffer holds 12 words, and the egress chooses its next frame once at most 14 words of the frame before are left in the read stream and the input buffer (10 while a MAC header goes out), 15 to 18 cycles before the last word while the port streams. The Specification, sections Bank arbitration, Bank schedule, Buffer manager to egress and Read stream to egress, and the Interface, sections Admission and Order, describe the result.

The testbench gained a case for each defect, each seen to fail on the RTL of run 020 in Verilator (commits fecee7e and e625e07):

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - RTL of run 020, seeds 1 to 5
     - RTL of this run
   * - 48 rounds of 68-byte subframes and 8 of mixed sizes from an empty block
     - ``workload``
     - 5, 10, 15, 0 and 6 cycles of ``tready`` low
     - none lost
   * - stored frames released together on egress 0 to 2
     - ``aggregation``
     - 8, 11, 9, 6 and 8 cycles lost between frames
     - none lost
   * - A-MSDUs of 64 to 214 bytes at full rate
     - ``aggregation``
     - 18, 14, 37, 29 and 18 cycles lost
     - none lost
   * - MSDUs of 64 to 400 bytes at full rate
     - ``aggregation``
     - 25, 21, 5, 15 and 17 cycles lost
     - none lost

On this RTL the three cases of ``aggregation`` lost no cycle at seeds 1 to 6 with the simulator, the rounds of ``workload`` lost none at seeds 1 to 8, and ``workload`` gave ``line_rate_pct`` 100.000 at seeds 1 to 8. The crossbar proof passes with the new inputs (``make formal``), and its negative case fails as it must.

Layout
------

The block was laid out again from synthesis with the flow of run 020 unchanged (``make final THREADS=8``), and the views were regenerated and committed (commit 05166f5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - synthesized cells / flops
     - 134,036 / 25,098
     - 140,359 / 27,154
   * - utilization at the floorplan
     - 53.6%
     - 55.7%
   * - route stage, setup SS (ps)
     - +14.3
     - -76.0
   * - ECO stage, setup SS / hold FF (ps)
     - +19.3 / +12.3
     - +9.2 / +11.9
   * - routing violations after the ECO
     - 0
     - 0

The 2,056 new flops are the four 12-word input buffers (4 x 4 words) and the second descriptor of each of the 16 queues. The route stage's worst paths ran from ``m2_axis_tready`` into the skid of egress 2 through hold buffers on that input, and the ECO stage repaired them.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on commit dd9b7e2, whose layout and views are those of this run (``rebuilt``, 3 of 3). The sign-off command took 15,154 s.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 814 s
   PASS  bench        15 of 15 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 2550 s
   PASS  mutants      2 of 2 items passed, 2875 s
   PASS  power        3 of 3 items passed, 5515 s
   PASS  electrical   13 of 13 items passed, 6046 s
   PASS  slack        36 of 36 items passed, 6058 s
   PASS  lvs          7 of 7 items passed, 10463 s
   PASS  drc          3 of 3 items passed, 11201 s
   PASS  exceptions   3 of 3 items passed, 14323 s
   PASS  ir           2 of 2 items passed, 14455 s
   PASS  macros       15 of 15 items passed, 14601 s
   PASS  routing      5 of 5 items passed, 15154 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The line-rate goal, open since run 018, passed at 100%, and every group passed. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - synthesized cells
     - 134,013
     - 140,359
   * - cell area (um2)
     - 22,853
     - 24,406
   * - signal wire (um)
     - 1,823,430
     - 1,897,280
   * - setup slack, func, SS (ps)
     - +16.7
     - +9.0
   * - hold slack, FF (ps)
     - +12.0
     - +11.7
   * - power at TT (mW)
     - 213.2
     - 216.7
   * - IR drop, VDD / VSS
     - 1.68% / 1.25%
     - 1.67% / 1.25%
   * - line rate (%)
     - 99.780
     - 100
   * - cut-through latency (cycles)
     - 17
     - 17

DRC judged 141 windows with the default draw and found no violation, and 108,963 markers in the 15 rules that stock blocks also break were not judged. LVS passed.

Mutants
-------

The mutant check caught 29 of 30 mutants drawn over all modules and 18 of 20 in control logic. Survivor 3 is the known survivor of the parser. Survivors 103 and 105 are new and change only the bank on which a write stream opens an item (Rosella-MFE testbench plan, section Surviving mutants). No test that fails on them was found, and they stay listed as weaknesses of the bench.

Own checks
----------

On the layout of this run the floorplan check passed apart from the listed utilization (55.74% at the floorplan, 58.44% placed), and the bus plan check failed 5 of 15 buses, one more than on run 020 (Bus plan, section Routed result). The remedies tried are in the record "Run 022: bus plan trials on the layout of run 021". The other own checks ran after the sign-off command in the same make call. The scan shift through all 16 chains of 1,697 and 1,698 flops, the four-state reset simulation of the RTL and of the final netlist (ports ready 260 cycles after ``rst_n`` rose) and the targets check (169,425 cells, SLVT 13.4%, utilization 59.9%, skew 19.0 ps at SS and 17.6 ps at FF) passed, and each negative case failed as it must. The bus plan check ended make with an error, as listed.

Not run
-------

DRC ran with the default draw only. The release bars were not applied. The timing of the header path was not proven: the choice lead covers a header answer that waits up to 10 cycles, and the cases of the bench saw no idle cycle, but a bound of the wait for a lookup slot was not derived.
