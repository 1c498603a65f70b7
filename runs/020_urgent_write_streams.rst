Run 020: urgent write streams, their layout and the whole sign-off
==================================================================

The bank wait of a write word had no bound, because a bank could be kept from a write stream by read streams, by write streams of higher rank and by held banks that a boosted write stream did not use. The Interface therefore gave no bound on a held ingress ``tready``. Commit cd4b676 makes a write stream urgent once its word 0 has been refused 4 cycles in a row. An urgent stream takes its bank ahead of every other request, boosts included, and urgent streams at one bank follow the rotation. A boosted write stream now holds only the banks of the words in its request slots (``write_request_held``, a register), so a boosted stream takes every bank it holds. The Specification, section Throughput, then adds every wait of a held beat to a bound of 246 cycles, which the Interface states.

The block was laid out again from synthesis with the flow of run 018 unchanged (``make final THREADS=8``), the views were regenerated and committed, and ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on commit e453f7d.

Crossbar proof
--------------

``make formal`` proves on ``mfe_bank_xbar``, with empty banks, that a write stream's word 0 is refused at most 7 cycles in a row and that no bank is granted twice in a cycle (Rosella-MFE testbench plan, section Crossbar proof). The proof (PDR) takes 6 s. With urgency one refusal later it fails the refusal bound at step 17, which ``make formal-negative`` requires. Both run in the landing checks.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018/019
     - Run 020
   * - synthesized cells / flops
     - 129,876 / 25,086
     - 134,036 / 25,098
   * - utilization at the floorplan
     - 53.2%
     - 53.6%
   * - ECO stage, setup SS / hold FF (ps)
     - +17.5 / +12.6
     - +19.3 / +12.3
   * - routing violations after the ECO
     - 0
     - 0

Synthesis added 4,160 cells and 12 flops (the four refusal counters). Where the cells went was not broken down by unit.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on commit e453f7d took 14,440 s for the sign-off command. The build folder held the stages of this layout, and the views it held matched the committed ones (``rebuilt``, 3 of 3). The constraint audits at SS again ran one after the other on one thread and set the length of the run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 672 s
   PASS  bench        15 of 15 items passed, 1543 s
   PASS  mutants      2 of 2 items passed, 3001 s
   PASS  slack        36 of 36 items passed, 6274 s
   PASS  exceptions   3 of 3 items passed, 13775 s
   PASS  routing      5 of 5 items passed, 14440 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_line_rate_pct: 99.78 (at least 100) [open: ...]
   SIGNOFF OPEN mfe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The 28 groups of run 019 passed again, and the one open item is the line-rate goal, which ``signoff/pending`` lists. The goal's pending row still quoted the figure of run 019 during this run, and it now holds this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - synthesized cells
     - 129,876
     - 134,013
   * - cell area (um2)
     - 22,554
     - 22,853
   * - signal wire (um)
     - 1,794,598
     - 1,823,430
   * - setup slack, func, SS (ps)
     - +13.0
     - +16.7
   * - hold slack, FF (ps)
     - +12.0
     - +12.0
   * - scan setup slack, SS (ns)
     - 5.49
     - 5.48
   * - power at TT (mW)
     - 213.7
     - 213.2
   * - IR drop, VDD / VSS
     - 1.69% / 1.25%
     - 1.68% / 1.25%
   * - line rate (%)
     - 99.740
     - 99.780
   * - cut-through latency (cycles)
     - 17
     - 17

The host egress lost 11 of 5,000 cycles in the ``workload`` run (10 inside frames, 1 between frames), egress 1 lost 3 and egress 2 lost 1, and every ingress port took every word. DRC judged 141 windows with the default draw and found no violation, and 111,994 markers in the 15 rules that stock blocks also break were not judged. LVS passed.

Mutants
-------

The mutant check drew 30 mutants over all modules and 20 in control logic and caught 28 and 20. Survivor 4 is the known one (Rosella-MFE testbench plan, section Surviving mutants). Survivor 11 was new:

.. code-block:: text

   survivor 11 (all): rtl/mfe_bank_arbiter.sv:42: '~reserved' stuck at 0, in the logic of
   u_xbar.g_bank[6].u_arbiter.grant_write_first

It leaves word 0 of a write stream at bank 6 to urgency, 4 cycles late, and no item of the ``latency`` run had its first word at bank 6. Commit b80f1a1 adds 16 items on each ingress port whose first words fall on all 16 banks. A run of the sign-off groups on the sources on that commit (``make signoff-sources``) caught survivor 11 in ``latency`` and left survivor 4 alone, 29 of 30 and 20 of 20, with the line rate at 99.78% and the latency at 17 cycles. The layout is the same RTL, so the whole run was not repeated for the new bench.

Held ingress tready
-------------------

A random search outside the bench, with the probe of the earlier search bound into the parsers, ran 18,600 cases of 12,000 cycles on the RTL of this layout: the 400 cases with the longest runs of the earlier search at three seeds each, and a random search and hill climb of 17,400 more. The longest run was 19 cycles (5 cases), against 19 on the RTL before and the bound of 246. In 24 cases the search's own scoreboard reported mismatched egress addresses, and the RTL before the change gave the same mismatches in the 6 of them that were run on it. They were not traced further.

Own checks
----------

The own checks ran after the sign-off command in the same make call. The scan shift through all 16 chains of 1,568 and 1,569 flops, the four-state reset simulation of the RTL and of the final netlist (ports ready 260 cycles after ``rst_n`` rose) and the targets check (SLVT 16.5%, utilization 57.5%, skew 20.6 ps at SS and 20.9 ps at FF) passed, and each negative case failed as it must. The bus plan check failed 4 of 15 buses, two more than on the layout of run 018, and make therefore ended with an error:

.. code-block:: text

   FAIL ingress write 0: 216 bits, routed mean 30.4 um, longest 94.1 um, ...
        u_ingress0.stream_bytes[6]$_DFFE_PP_/QN: 47.3 um routed to u_write0._08582_/B1 at 11.1 um
   FAIL ingress write 1: 216 bits, routed mean 67.5 um, longest 148.4 um, ...
        u_ingress1.stream_count[1]$_SDFF_PP0_/QN: 109.9 um routed to u_write1._05385_/A3 at 15.6 um
   FAIL ingress write 2: 216 bits, routed mean 36.6 um, longest 82.4 um, ...
        station u_write2.station[0][0]$_DFFE_PP_ at 279.7 145.9 is not in the east strip
   FAIL ingress write 3: 216 bits, routed mean 36.4 um, longest 196.2 um, ...
   11 passed, 4 failed

Not run
-------

DRC ran with the default draw only. The release bars were not applied, since the line rate is open. The whole sign-off was not repeated on the bench of commit b80f1a1. The parts of the 246-cycle bound other than the bank wait are derived and not proven. A change of the head fetch and of the moment of the frame choice, tried on a copy of the RTL, raised the ``workload`` figure to 99.96% (bench in Verilator, 16 seeds from 99.90 to 100.000%) and was not taken, because it needs a layout of its own.
