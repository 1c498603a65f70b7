Run 023: header answers under register traffic, and the layout of the bus plan flow
===================================================================================

On the RTL of run 021 a backlogged radio egress idled 1 to 4 cycles between 12-word frames while the register port read table entries. A 12-word frame (4 words of MAC header and one 64-byte subframe) was chosen only when the frame two ahead of it ended, because the egress held two frame records, so its header answer had 12 cycles to arrive in. The send table took the request after up to 6 cycles behind the other radio egress ports and the register port, and the lookup took the receiver address after up to 5 more behind the four parsers, the register port and the other egress ports' addresses, so the answer came up to 13 cycles after the choice. The same traffic also lowered ingress ``tready`` for a cycle: with the register port and the header addresses in its rotation, a parser waited 5 cycles for a lookup, one more than its 64-byte subframes allow.

Commits 6ad5453 and 448081e mend both. A radio egress keeps three frame records and chooses its next frame while a collected frame waits behind the one being sent, once 14 words of the frame before are left. Header addresses leave the lookup's rotation, which now holds the four parsers and a shared turn. They read the neighbor table in any cycle that the request of the cycle before leaves free, and a shared turn that the register port does not take grants nothing, so that a waiting address gets the table in the next cycle. The answer comes a cycle sooner, 3 cycles after the send table takes the request when the table is free. The Specification (Ingress parser to lookup, Read stream to egress, Egress to lookup and sequence remap, Cut-through latency) and the Interface (Order) describe the result, and the bound on the choice of the next frame rose from 18 to 22 cycles with ``tready`` high.

The first form of the mend (6ad5453) also let an egress raise a header request before the answer to the one before. The review of the mend (Design review, section Review of the header path) broke it with A-MSDUs of 6-byte subframes on all four ports: a late answer let the third record's choice come up to 147 cycles before the last beat of the frame before, and the parsers' lookups held the neighbor table so that an address waited up to 102 cycles. Commit 448081e keeps one header request at a time and adds the shared turn.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - RTL of run 021
     - 6ad5453
     - 448081e
   * - 12-word frames with register reads of SEND, RECEIVED and neighbor entries (commit 05cf80b)
     - ``aggregation``
     - fails at seeds 1 to 5: 3 to 5 idle cycles on egress 2, and at seed 2 one cycle of ingress 0 ``tready`` low
     - passes at seeds 1 to 5
     - passes at seeds 1 to 5
   * - choice of every frame against the 22-cycle bound, with 6-byte and 48-byte subframes (commit 65fb0f1)
     - ``aggregation``
     - passes the choice check at seeds 1 to 3 (at most 16 cycles)
     - fails at seeds 1 to 5, frames chosen up to 152 cycles early
     - passes at seeds 1 to 5 (at most 16 cycles)

All runs were in the simulator, and Verilator gave the same outcome at the seeds that were run in it (seed 1 on the RTL of run 021 and seeds 1 to 3 otherwise). Every other entry of the bench passes on 448081e at its sign-off seed. The cut-through latency on a radio egress fell from 17 to 16 cycles, and the host egress stays at 17. With the reviewer's probe inside the RTL, an address waited at most 9 cycles with 6-, 20-, 34- and 50-byte subframes and register neighbor reads, a parser at most 3 and a register access at most 11 cycles.

The sign-off command's groups on the sources (lock, design, bench, coverage and mutants) passed on commit 4f070cd: line rate 100%, cut-through latency 17 cycles (the host egress), 98.8% of lines and 98.9% of branches covered, and 28 of 30 mutants caught over all modules and 18 of 20 in control logic. Survivors 3, 103 and 105 are those of run 021. Survivor 8 holds ``third_record`` of egress 1 at 0. With that change in every radio egress the case with register reads fails on egress 2, but with it in egress 0 or egress 1 alone no case tried catches it, also with the routes rotated among the radio egress ports, because the send table's rotation starts again at egress 0 after each register access and leaves egress 2 the longest waits. It is listed in the Rosella-MFE testbench plan as a survivor without a test.

Layout
------

The new RTL was laid out with the flow of the bus plan trials of run 022 and the changes that followed them: the strip margins and port 1's station band, the near-load pull of the ECO stage with repeaters beside top drivers and up to three passes, a last slew repair after the hold repair, up to three setup rounds on the extracted wires, and the repair's price of area at the ECO stage. All trials ran with 8 threads, each from the stage that changed, in build folders of their own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - the flow of run 022's trials as above, with ``CROSSBAR_PADDING`` 2
     - detailed routing left 227 violations, 131 of them on M2, in the middle of the spine (x 200 to 220 um, y 100 to 130 um), where global routing asked for 150% of the tracks and about 2,400 repair cells stood beside 1,200 crossbar cells in 1,000 um2
   * - 2
     - as 1, with a layer adjustment of 0.1 in global routing
     - global route overflow of 192 tracks, stopped there
   * - 3
     - as 1, with ``CROSSBAR_PADDING`` 3
     - routed clean; ECO stage -11.0 ps at SS; 13 of 15 buses: the clock tree stage's legalization moved a band register of write stream 1 9.4 um into the array, and ``u_ingress0.stream_truncated[0]`` ran 59.9 um to a load 19.2 um away
   * - 4, 5
     - as 3, with port 0's write station in a second band beside the array and the band registers held from placement on
     - global route overflow of 1 track at the band's west side; with a band density of 0.5, -250 ps after repair on global routes, stopped
   * - 6
     - as 3, with port 1's band registers held from placement on and an area price of 20
     - ECO stage -42.7 ps at SS, from ``u_write1.held`` to the station of write stream 2, since the held registers could no longer follow the grants
   * - 7
     - as 3, with an area price of 20, and band registers moved back out of the array and held at the clock tree stage (band margin 2 um)
     - ECO stage -0.3 ps; 14 of 15 buses, since station registers of write stream 2 in the east strip were pushed into the array
   * - 8
     - as 7, with a band margin of 5 um
     - ECO stage -8.8 ps (-8.5 with five rounds), 15 of 15 buses
   * - 9
     - as 7, with every station register of the west and east ports moved back and held
     - ECO stage -11.1 ps; 14 of 15 buses (``u_xbar.read_data[237]`` ran 155.3 um to an egress 1 load 69.0 um away)
   * - 10
     - as 9, with a band margin of 5 um (commit c8926a2)
     - routed clean; ECO stage +2.9 ps at SS and +12.4 ps hold at FF, no slew, capacitance or router violation; 15 of 15 buses

The worst paths of every trial ran from a read or write stream's bank requests through the bank grants into the write station registers of another port (``u_read1.request[29]`` to ``u_write3.station[5][21]`` in trial 8, 36 cells deep at SS), and the repair left them where the placement put their ends. Trial 10 is the layout of this run. ``make final`` on the head of main, with the build folder of trial 10, redoes no stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 023
   * - synthesized cells / flops
     - 140,359 / 27,154
     - 144,680 / 27,483
   * - utilization at the floorplan / final
     - 55.7% / 59.9%
     - 56.3% / 60.7%
   * - route stage, setup SS after repair on global routes (ps)
     - -76.0
     - -15.2
   * - ECO stage, setup SS / hold FF (ps)
     - +9.2 / +11.9
     - +2.9 / +12.4
   * - final cells, cell area
     - 169,425, 24,406 um2
     - 174,571, 24,962 um2
   * - bus plan check
     - 10 of 15
     - 15 of 15

Own checks
----------

On the final layout of this run the bus plan check passed 15 of 15 buses and its two cases on bad inputs failed as they must. The reset simulation passed on the RTL and on the final netlist (ports ready 260 cycles after ``rst_n`` rose), and its case on a bad input failed. The scan shift first stopped, because the chain trace did not know the library's clock inverter (``CKINVDCx16``) that the repair had put into chain 11. With the trace mended (commit 07fa2e8) all 16 chains passed, 5 of 1,717 flops and 11 of 1,718, and the case with a stuck enable failed as it must. The targets check gave 174,571 cells, SLVT 15.1%, a clock skew of 32.5 ps at SS and 23.2 ps at FF, and a final utilization of 60.7%, above its bound of 60%, which stands in ``signoff/pending`` as ``final-utilization``.

.. code-block:: text

   15 passed, 0 failed
   scan shift: passed
   reset xcheck: passed, edges 3 to 300 after the fall of rst_n checked
        174571 cells, SLVT 15.1%, utilization 60.7%
   FAIL utilization 60.7% outside 48 to 60%

Not run
-------

The slack and electrical groups of the sign-off command ran alone on this layout (``signoff run signoff/mfe.toml --only slack,electrical``, 3,347 s with 8 jobs) and passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3345 s
   PASS  slack        36 of 36 items passed, 3347 s
   figures: period_ns=1 setup_slack_ns=0.010197 hold_slack_ns=0.012197

The whole sign-off command did not run on this layout, so DRC, LVS, power, IR drop, equivalence of the final netlist, the gate-level bench on it, the views check and the other groups are unknown for it.
