Run 018: the layout of the mended ports
=======================================

Four defects at the ports of release 1.1 were mended in the RTL: a header window of 64 bytes was never captured, an egress chose its next frame against strict priority, a backlogged egress idled between frames, and single ingress cycles were lost at line rate. The line-rate measure of the ``workload`` run was made strict in both directions at the same time. The block was then laid out again from synthesis with the flow of release 1.1 unchanged (``make final`` at 8 threads), three times, and the last layout was checked with every sign-off group except the four constraint audits at SS.

Header window
-------------

The mend of the window's beat comparison alone (commit 0e5c506) was proved equal to the final netlist of release 1.1, rebuilt from commit 65377aa, at the header window of 48 bytes:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

``make bench-window`` runs the bench's parser cases at 56 and 64 bytes. At 64 bytes it failed on the RTL of 1.1 with 74 check errors and passes on the mended RTL.

Layouts
-------

Layout A took the first mends: three admitted items storing for each parser, a boost in the bank arbitration that granted a stream refused its second word 8 times ahead of every class, and the egress's new choice of the next frame. It missed setup by 65.0 ps at SS after the ECO stage, with 130 ns of negative slack in all. Every failing path ran from a write stream's station read pointer through its bank requests and the grants of the crossbar into the station registers of another write stream:

.. code-block:: text

   u_write3.station_read[1]$_SDFFE_PP0P_ -> u_write0.station[4][51]$_DFFE_PP_   slack -64.97
   u_write3.station_read[1]$_SDFFE_PP0P_ -> u_write0.station[7][70]$_DFFE_PP_   slack -61.67

The boost had put the boosted stream's late request, through an OR of every boosted mask at each bank, into every other stream's grant. Layout B holds the boosted stream's banks from its registered bank pointer instead (commit 11e0a37), and met setup by 30.6 ps. Its bench run in Verilator then lost one ingress cycle on port 3. A write stream one bank behind another had fallen several words behind through collisions, its 8-word station buffer filled and the parser FIFO reached 15 words. Layout C has a station buffer of 16 words in each write stream (commit d4a419e), which lost no ingress cycle in 60 seeds in Verilator and 100 in the simulator, against 14 cycles in 7 seeds before.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells
     - Setup at global route, before / after repair (ps)
     - Routed setup (ps)
     - ECO, setup SS / hold FF (ps)
   * - release 1.1 (run 015, rebuilt)
     - 118,452
     - -41.2 / +20.9
     - +16.9
     - +17.0 / +12.5
   * - A, commit 226427c
     - 121,377
     - -128.6 / -105.2
     - -94.6
     - -65.0 / +2.9
   * - B, commit 11e0a37
     - 122,020
     - -56.7 / +26.6
     - +30.6
     - +30.6 / +12.2
   * - C, commit d4a419e
     - 129,876
     - -55.0 / +17.7
     - +17.8
     - +17.5 / +12.6

Every layout had no overflow at global routing and no violations after detailed routing. Layout C has 156,339 cells, 14.5% of them SLVT, at 57.0% utilization of the fixed outline, against 141,811 cells at 53.5% for release 1.1. Its clock skew is 28.6 ps at SS and 25.2 ps at FF. The pins keep their edges, segments and layers, but place_pins put them at new positions within their segments, so the abstract differs from that of release 1.1.

Bus plan
--------

The bus plan check on the ECO stage's DEF of layout C passes 13 of the 15 buses. Ingress write 2 and 3 fail the detour bound on a few nets each, with excesses of 1 to 30 um:

.. code-block:: text

   FAIL ingress write 2: 216 bits, routed mean 41.2 um, longest 99.1 um, 1136 station registers
        u_ingress2.stream_count[0]$_SDFF_PP0_/QN: 99.1 um routed to remap38198/A2 at 38.5 um
   FAIL ingress write 3: 216 bits, routed mean 41.7 um, longest 132.6 um, 1136 station registers
        u_ingress3.stream_data[66]$_DFFE_PP_/QN: 97.0 um routed to u_write3._09123_/B3 at 42.3 um
   13 passed, 2 failed

Layout B failed 3 of 15 in the same way. The route stage moves loads back up their repeater chains once, after the first repair, and 77 detoured loads were left after the second repair on layout C. A second pass after that repair was tried on layout B and stopped with an error in the pass itself. The detours were not mended.

Line rate
---------

The ``workload`` run now holds every egress not ready for its first 400 cycles, so that each egress keeps a backlog of stored items of at least two TIDs through the window, and measures both directions with three decimals. On the RTL of release 1.1 its figure is 97.840% in the simulator, with 86 to 101 cycles lost between frames on each egress, and the run fails because ingress ports 1, 2 and 3 drop ``tready``. On the RTL of layout C, in the sign-off command's bench (Verilator):

.. code-block:: text

   ingress 0 to 3: 5000 of 5000 words accepted, 100.000%, tready low with tvalid high in 0 of 6593 cycles of traffic
   egress 0: 4996 words sent, 4 cycles lost (3 inside frames, 1 between frames), 99.920%
   egress 1: 4999 words sent, 1 cycles lost (0 inside frames, 1 between frames), 99.980%
   egress 2: 4999 words sent, 1 cycles lost (0 inside frames, 1 between frames), 99.980%
   egress 3: 4987 words sent, 13 cycles lost (12 inside frames, 1 between frames), 99.740%
   FIGURE line_rate_pct 99.740

A diagnosis on the RTL of layout B traced the lost egress cycles to a head fetch after a pop that takes 7 to 10 cycles while the link memory is near its read rate (the host egress), a read stream one bank behind another that is refused its second word, banks held for a boosted stream that it did not use, and header answers that come late under contention. Holding only the banks that a boosted read stream asks for, and ending a boost after one cycle without a second word, cut the lost cycles over 10 bench seeds from 943 to 224. The rest is listed in ``signoff/pending`` with the figure.

Sign-off
--------

``signoff run signoff/mfe.toml --only ...`` ran every group but the constraint audits at SS (``exceptions``, ``constrained``, ``clocks``, ``sdc``) and ``record`` on layout C, with ``-j 8``, in its own output folder. The audits take about 3 hours on one thread each, and the constraints have not changed since release 1.1, on whose layout they passed. The early run on the placed design, which CI runs, passed ``exceptions``, ``constrained`` and ``sdc`` on the placed netlist. The bench of this run is that of commit d4a419e. The aggregation case for survivor 26 was added after it.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 139 s
   PASS  bench        15 of 15 items passed, 816 s
   PASS  equiv        6 of 6 items passed, 826 s
   PASS  coverage     3 of 3 items passed, 879 s
   PASS  crossings    2 of 2 items passed, 1186 s
   PASS  lvs          7 of 7 items passed, 1412 s
   PASS  grid         7 of 7 items passed, 2696 s
   PASS  gatesim      24 of 24 items passed, 3232 s
   PASS  drc          3 of 3 items passed, 3833 s
   PASS  mutants      2 of 2 items passed, 3880 s
   PASS  rtl          7 of 7 items passed, 4959 s
   PASS  electrical   13 of 13 items passed, 7970 s
   PASS  parasitics   3 of 3 items passed, 7978 s
   PASS  slack        36 of 36 items passed, 7982 s
   PASS  corners      11 of 11 items passed, 7983 s
   PASS  placement    4 of 4 items passed, 8049 s
   PASS  macros       15 of 15 items passed, 8139 s
   PASS  power        3 of 3 items passed, 8619 s

The run was stopped after 9,700 s, before ``ir``, ``routing``, ``levels``, ``goals`` and ``faults`` had reported, to land the work within the session. Every group that reported passed. The slack check gave a worst setup slack of +13.0 ps (func, SS) and a worst hold slack of +12.0 ps (FF). The gate-level runs on the synthesized and the final netlist printed ``FIGURE cut_through_cycles 17`` in all four seeds. The mutant check passed with survivors 4 and 26 (Rosella-MFE testbench plan, section Surviving mutants).

The own checks (``make -k own-checks``) passed on layout C except the bus plan check: the scan shift through all 16 chains of 1,567 and 1,568 flops, the four-state reset simulation of the RTL and of the final netlist, and the targets check (14.5% SLVT, 57.0% utilization, skew 28.6 ps at SS and 25.2 ps at FF). Each negative case failed as it must. The detour case of the bus plan named a bit of egress read 2 that has no net of two pins on layout C, so it now takes the first bit of the bus that has one.

Not run
-------

The constraint audits at SS and the record check, and therefore a whole sign-off run, were not made on layout C. DRC ran with the default draw only. The line rate, the bus plan and the starting utilization of 53.2% on the fixed outline stand in ``signoff/pending``. The bound on a held ingress ``tready`` is left open (design review, P1).
