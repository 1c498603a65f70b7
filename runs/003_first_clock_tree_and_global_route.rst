Run 003: first clock tree and global route
==========================================

The flow as committed in 0cd59e7 was run past placement for the first time on the real netlist (119,541 cells after synthesis, 22,541 flip-flops), with 4 threads: ``make synth place cts route`` in a build folder of its own. Placement took 75 s, the clock tree stage 48 s and global routing 55 s.

The tree met its limit of 30 ps by the builder's own count and needed little repair. The SRAM clock pins were taken off before the tree and joined to the register tree after it, each by a buffer fed from the net above the nearest register leaf. Latency runs from 260 to 333 ps at SS and from 158 to 209 ps at FF (propagated, derates included). Setup at SS was met after the tree without repair (13.2 ps), and hold repair at both corners added 1,634 buffers.

.. code-block:: text

   [INFO CTS-0901]  Latency 285.2 - 317.4 ps, skew 32.2 ps, largest slew at a register 75.4 ps, wire 29357 um
   timing tree slow: setup WNS 13.2 TNS 0.0, hold WNS -57.4 TNS -5036.8
   timing tree fast: setup WNS 140.8 TNS 0.0, hold WNS -40.2 TNS -8480.1
   timing repaired slow: setup WNS 6.9 TNS 0.0, hold WNS 22.8 TNS 0.0
   timing repaired fast: setup WNS 139.3 TNS 0.0, hold WNS 9.4 TNS 0.0

Global routing then ended with 3,159 tracks of overflow after 60 rounds, and the flow stopped before detailed routing, as it must.

.. code-block:: text

   Total          8296416       2747374           33.12%            10 / 10 / 3159
   [INFO GRT-9011] Tightest area (167.6, 128.8) (169.9, 131.1) um: 143% of what detailed routing can fill; 4.9% of the die is above 100%.

Cause
-----

The overflow lies over and beside bank pair 1 of both rows (x from 150 to 180 um), on the horizontal layers. The placement shows why. Only the write streams and port 2 had regions, so the placer put the host ingress (port 3, pins on the south edge) along the north edge, the access egresses (ports 0 and 1, pins on the west edge) along the south edge, and the crossbar's bank logic and read hub above the north row and below the south row. The 128-bit ingress buses and the bank data therefore crossed the bank rows over the macros, where only M5 to M7 are free. The spine was 49 um tall, too small for what the specification puts there (write and read streams, crossbar, buffer manager), which is what drove the crossbar out of it.

The slew report after the tree also listed 25 pins at 570 ps against the 320 ps limit. They are the inverted ``scan_en`` (one INVx2 driving the 23 memory wrappers), which placement's design repair did not see because the constraints hold ``scan_en`` at 0.

Fix
---

The clock tree stage now runs ``repair_design`` once ``scan_en`` is freed. The floorplan changes are the subject of runs 004 and 005.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Cells
     - Utilization
   * - placed
     - 0 (51 worst slack)
     -
     -
     - 118,168 + repair
     - 52.3%
   * - clock tree, repaired
     - 6.9
     - 22.8 / 9.4
     -
     - 135,523
     - 52.5%
   * - global route
     -
     -
     - 3,159
     - 135,523
     - 52.5%

Not checked: detailed routing, extracted timing and the scan mode, none of which were reached.
