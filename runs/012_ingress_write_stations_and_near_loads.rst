Run 012: ingress write stations and near loads
===============================================

The bus plan check failed ingress write 1 to 3 on run 011. Port 2's 568 write station registers stood at x 247 to 266 um, west of the array's east side (279.8 um), and four bits reached a load 5 to 22 um from their source over 64 to 114 um. Four trials were run from the synthesis and floorplan of run 011 with 8 threads, each judged first on the route stage's figures after the repair on global routes.

Causes
------

The port strip guide matches ``u_ingress<port>*`` and ``u_egress<port>*`` only, so no guide held the station registers of any port. Those of ports 0, 1 and 3 settled in their strips by themselves. Port 2's east strip (x 285.5 to 315.5 um) had room for them, but the placer drew them toward the bank multiplexers at the middle of the spine that read them.

The four detours came from the repair on global routes. On a net with critical far loads it drives those loads from a strong repeater next to the source, and hangs the loads with slack to spare on the far end of the chain, wherever they stand. In three of the four bits the near load sat on the last net of a chain that ran out to the far loads and back; in the fourth (port 2), a synthesized inverter next to the source took its input from such a chain:

.. code-block:: text

   u_ingress2.stream_first[0]/QN  285.1 121.6
     rebuffer3310  INVx4   284.8 121.6
       rebuffer33750 BUFx3   231.2 121.9
         rebuffer33751 INVx1   244.0 121.4
           _18493_ INVx1   283.4 121.6  ->  u_write2._3752_/B  280.7 121.9

The route stage now moves such loads back (``flow/near_loads.tcl``). A load counts when the chain to it is longer than 1.5 times its distance plus 30 um, and it moves to the nearest net up the chain that carries its value, or, where only the inverse passes near, through a new inverter beside it. Setup is then repaired again with the nets that took loads held, since a free repair rebuffered the same nets and hung the same loads back (trial a).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS, global route, before / after repair (ps)
     - Routed (ps)
     - ECO, setup SS / hold FF (ps)
     - Result
   * - a
     - near loads within 25 um, same value only, second repair free
     - -8.7 / +28.7
     - +32.2
     - not run
     - 138 near loads left by its own count, 2 of the 4 bits still detoured
   * - b
     - as a, the nets that took loads held in the second repair
     - -8.7 / +25.4
     - +31.7
     - not run
     - 13 near loads left by its own count
   * - c
     - b, and port 2's station registers in its strip
     - -22.7 / +4.5
     - +2.9
     - +15.5 / +12.4
     - 10 of 15 pass: ingress write 2 passes, port 3's stations moved into the spine, and three bits of ingress write 0, 1 and 3 are still detoured
   * - d
     - c with the stations of ports 2 and 3, near loads within 40 um and through an inverter where needed
     - -19.0 / +34.9
     - +41.9
     - +41.9 / +12.3
     - 13 of 15 pass

Global routing left no overflow and detailed routing no violations in any trial. In trial c, the detours left were a load 26.4 um from the source and two loads that only the inverse of the source's value passed near, which trial d covers. Its worst routed path ran from the input ``s2_axis_tvalid`` through two hold buffers to ``u_ingress2.head_keep[7]``. Trial c went on to the ECO stage without a stop at global route.

Trial d moved 1,603 loads, added 133 inverters and removed 53 idle repeaters; 110 near loads were left after the second repair. The ECO stage added 826 buffers, all routed without violations. The check on its DEF:

.. code-block:: text

   pass ingress write 0: 216 bits, routed mean 11.8 um, longest 55.6 um, layers M4 44%, M2 30%, M3 17%, M6 6%, 568 station registers
   pass ingress write 1: 216 bits, routed mean 26.7 um, longest 87.0 um, layers M4 31%, M5 19%, M2 18%, M3 16%, M6 13%, 568 station registers
   pass ingress write 2: 216 bits, routed mean 13.8 um, longest 60.0 um, layers M4 32%, M2 24%, M6 20%, M3 16%, M5 8%, 568 station registers
   pass ingress write 3: 216 bits, routed mean 18.2 um, longest 88.7 um, layers M4 28%, M3 23%, M2 17%, M5 15%, M6 14%, 568 station registers
   FAIL bank write: 1024 bits, routed mean 31.3 um, longest 90.3 um, layers M6 46%, M7 30%, M5 15%, M4 7%
   FAIL bank read: 1024 bits, routed mean 118.1 um, longest 200.3 um, layers M5 35%, M6 22%, M3 15%, M4 14%, M2 7%, M7 7%, 512 station registers
   13 passed, 2 failed

Bank write still has 290 multiplexer outputs more than 48 um from their bank (293 in run 011). Bank read now has 37 read data registers outside the spine, against 19, among them a group below the spine near x 165 um.

Since the route stage now rewires loads after placement, the final netlist of trial d was checked against the RTL as the placed netlist is, and proved equivalent. The targets check passes on it: 137,837 cells, 12.7% SLVT, 53.1% utilization, clock skew 31.3 ps at SS and 24.2 ps at FF.

The flow keeps trial d (``STATION_PORTS = 2 3``, ``PULL_NEAR_LOADS = 1``) from commit dd26625 on. ``make final views`` of that commit gave the same ECO and final DEF as trial d byte for byte, and the views of ``views/`` come from it. The whole sign-off run on this layout, with the simulations of its final netlist, is run 013.
