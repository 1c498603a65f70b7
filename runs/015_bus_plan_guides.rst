Run 015: the bus plan's guides, through detailed routing
=========================================================

The closing run 013 left two buses of the bus plan failing on the layout of run 012: 290 of the 1,024 bank write multiplexer outputs stood more than 48 um from their bank, and 37 of the 512 read data registers stood outside the spine. The guides that the plan calls for (``banks`` and ``hub`` in ``STATION_GUIDES``) had missed setup at global routing or had not finished detailed routing in run 010. Ten trials were run from the synthesis and floorplan of commit 069573e, each in a build folder of its own. The router now takes about 7 minutes from the floorplan to the ECO stage at 8 threads, so every trial that met setup at global routing went on through detailed routing and the ECO stage, and was judged by the bus plan check on its routed DEF.

Causes
------

Trial a took the guides of run 010 as they stood: each bank's multiplexers in a box 8 um deep under the bank at the middle of the spine, and the read data registers in the rest of the spine above and below that line. It met setup after the repair on global routes and routed without violations after 18 iterations, but the bank read failed its reach (352.5 um against 260). The cells that the guides did not hold had left the spine. Above the north bank row, where run 012 had only taps and repeaters, trial a placed 3,402 cells of the buffer manager, 2,747 of the register port and 3,613 of three read streams, and the crossbar's read multiplexers stood in the south-east corner of the die (2,244 cells at x 280 to 315 um, y 0 to 40 um), 300 um and more from the banks at the west end. The guides are regions of type INCLUSIVE, which should let other cells in, but the placer kept all other cells out of them. A hub over the whole spine therefore fenced the spine off for everything but its own 512 registers.

From trial c on, the hub holds its members in two bands beside the multiplexer line, each only as deep as the members' area at the station density of 0.65 needs (0.8 um for the 512 registers). The rest of the spine stays open to the other units.

Trial c, with the 8 um line of run 010, met setup at global routing but had 10,304 violations after 6 iterations of detailed routing, all at the line between x 120 and 240 um: shorts and spacing on M2, M4 and M6, the layers that run along the line. The four write streams' broadcasts run the whole length of the line, and the other units now crowded up to it. A line 16 um deep (trial e) doubles the tracks along it, and each bank's box still lies within 48 um of its bank, since the box starts at the middle of the spine and grows toward the bank. Trial e routed without violations and passed the bank write and bank read buses.

Trial e failed two other buses. Twelve write station registers of port 0 stood at x 100 um, y 197 to 205 um, above bank 0 and outside the west strip, drawn to the multiplexers that read them as port 2's were in run 012. Port 0 therefore joins ``STATION_PORTS``. Lookup request 2 had 40% of its wire on M4 to M7, against the plan's 50%: the global routes put 31% of it on M2, and detailed routing 55%. The route stage now holds the lookup request nets and their repeaters to M4 to M7 (``BUS_LAYERS``), through a procedure of the router hooks (``tools/README.rst``), before global routing. The plan's layers are then a routing constraint and no longer a chance of the router.

Trials
------

Every trial has the port strip guide. Slacks are the flow's own at the slow corner; the ECO column gives setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Guides and settings
     - Threads
     - Setup at global route, before / after repair (ps)
     - Detailed routing
     - ECO, setup SS / hold FF (ps)
     - Bus plan on the routed DEF
   * - a
     - line 8 um, hub over the rest of the spine, stations of ports 0 to 3
     - 8
     - -169.2 / +14.8
     - 0 violations after 18 iterations
     - +15.4 / +12.3
     - 13 of 15: bank read reach 352.5 um (read multiplexers in the south-east corner), one detoured bit of ingress write 2
   * - b
     - hub over the spine without the line, stations of ports 0 to 3
     - 4
     - -170.8 / -40.1
     - stopped at 91 violations after 14 iterations
     - not run
     - not run
   * - c
     - line 8 um, hub in bands, stations of ports 2 and 3
     - 8
     - -149.0 / +12.5
     - stopped at 10,304 violations after 6 iterations
     - not run
     - 15 of 15 on the global routes
   * - d
     - as c, the crossbar's other cells in the hub too
     - 4
     - -314.1 / -127.2
     - not run
     - not run
     - not run
   * - e
     - as c, line 16 um
     - 8
     - -42.6 / +6.0
     - 0 violations after 13 iterations
     - +13.3 / +12.3
     - 13 of 15: 12 station registers of port 0 outside its strip, lookup request 2 at 40% on M4 to M7
   * - f
     - as d, hub over the rest of the spine
     - 4
     - -207.1 / -1.4
     - stopped at 447 violations after 6 iterations
     - not run
     - not run
   * - g
     - as e, stations of ports 0 to 3
     - 8
     - -41.0 / +15.4
     - stopped at 118 violations after 14 iterations
     - not run
     - 15 of 15 on the global routes
   * - h
     - as e, stations of ports 0, 2 and 3
     - 4
     - -26.3 / not run
     - not run
     - not run
     - not run
   * - i
     - as h, lookup requests held to M4 to M7
     - 8
     - -41.2 / +20.9
     - 0 violations after 16 iterations
     - +17.0 / +12.5
     - 15 of 15
   * - j
     - as h
     - 4
     - -26.3 / +3.8
     - 0 violations after 9 iterations
     - +14.5 / +12.4
     - 15 of 15, lookup request 2 at 61% on M4 to M7

Global routing left no overflow in any trial. Trials b, f and g were stopped while detailed routing still fell slowly, to free their cores; trial a, which looked the same at that stage, went on and finished, so b and g might have finished too. Trial h was stopped for trial i, which has the same placement. Trial d was stopped after its first timing at global routing. Trials at 4 threads do not repeat at 8, and their figures only compare with each other.

Result
------

The flow keeps trial i from commit 73187fd on (``STATION_GUIDES = ports banks hub``, ``BANK_MUX_DEPTH = 16``, ``STATION_PORTS = 0 2 3``, ``HUB_CELLS`` the read data registers, ``BUS_LAYERS = M4-M7``). ``make final views`` of that commit from an empty build folder gave the ECO stage's DEF of trial i byte for byte. Its route stage held 710 nets to M4 to M7, moved 1,791 near loads up their repeater chains and added 196 inverters. The ECO stage added 738 buffers and resized 71 cells, and routed them without violations:

.. code-block:: text

   before: slow setup WNS 16.9 TNS 0.0, hold WNS 25.3 TNS 0.0
   before: fast setup WNS 151.9 TNS 0.0, hold WNS 9.9 TNS 0.0
   after: slow setup WNS 17.0 TNS 0.0, hold WNS 30.3 TNS 0.0
   after: fast setup WNS 151.9 TNS 0.0, hold WNS 12.5 TNS 0.0

The bus plan check on the ECO stage's DEF:

.. code-block:: text

   pass ingress write 0: 216 bits, routed mean 11.9 um, longest 50.1 um, layers M4 32%, M2 29%, M6 24%, M3 11%, 568 station registers
   pass ingress write 1: 216 bits, routed mean 28.7 um, longest 89.3 um, layers M4 29%, M5 25%, M2 16%, M3 15%, M6 11%, 568 station registers
   pass ingress write 2: 216 bits, routed mean 15.5 um, longest 56.6 um, layers M4 32%, M2 24%, M3 19%, M6 15%, M5 10%, 568 station registers
   pass ingress write 3: 216 bits, routed mean 19.0 um, longest 90.1 um, layers M3 26%, M5 22%, M4 21%, M2 15%, M7 8%, M6 8%, 568 station registers
   pass bank write: 1024 bits, routed mean 36.3 um, longest 45.7 um, layers M7 47%, M5 42%, M3 7%
   pass bank read: 1024 bits, routed mean 122.5 um, longest 240.0 um, layers M6 32%, M5 23%, M7 19%, M3 11%, M4 9%, M2 6%, 512 station registers
   pass lookup request 2: 49 bits, routed mean 240.7 um, longest 306.2 um, layers M6 54%, M4 36%, M5 7%
   15 passed, 0 failed

The targets check passes on the final layout: 141,811 cells, 14.0% SLVT, 53.5% utilization, clock skew 22.1 ps at SS and 19.3 ps at FF. Against run 012 the layout has about 4,000 more cells and 25 ps less setup slack. The five worst paths at SS after the ECO stage run from inputs of port 2 (``s2_axis_tvalid``, ``s2_axis_tdata``) into its ingress registers, at +17.0 to +20.3 ps, and not along a bus of the plan; they were not traced further. The abstract of ``make views`` is unchanged, and the timing models were written again. The whole sign-off run on this layout is run 016.
