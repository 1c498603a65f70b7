Run 004: port strips and a taller spine
=======================================

Run 003 stopped at global route because the placer had put the port logic far from its pins and the crossbar behind the bank rows. This run put each port's logic at its edge and gave the spine the room that the specification's floorplan asks of it. Every attempt used the netlist of run 003 and stopped at global route, which takes under a minute, so that the floorplan could be judged before detailed routing.

Regions for every unit did not legalize. The flow made one strip for each ingress and each egress, centred on that unit's pins. Ingress and egress of one port share their pins' stretch of edge, so their strips overlapped, and port 3's pins were spread over the whole south edge, which gave its ingress a strip 9 um deep and 314 um long. Detailed placement stopped:

.. code-block:: text

   stations: ingress0 holds 9302 cells in 2.16 70.468 31.473 170.468
   stations: egress0 holds 5319 cells in 2.16 71.108 19.826 171.108
   [ERROR DPL-0036] Detailed placement failed, 89068 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

A port now has one strip for its ingress and egress together. Two ports on the west edge split it half-way between their pins, ports 2 and 3 keep their pins to the middle half and the middle 80% of their edges, and ports 0 and 1 to the middle of their halves. With the write and read streams also held in the two halves of the 49 um spine, global routing was far worse (76,701 tracks, 15.6% of the die over capacity). The crossbar (1,492 um2) found no room in the spine and sat above the north row and below the south row, so all 2,048 bank data nets crossed the rows.

The spine was then made 65% of the height between the rows (SPINE_SHARE from 0.4 to 0.65, 80 um), and the write and read streams were left free in it. With the port strips the overflow fell to 382 tracks. Holding the streams in their halves of the taller spine cost 141 ps of setup after the tree and was stopped.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS SS after tree, repaired (ps)
     - Hold WNS SS / FF (ps)
     - Overflow (tracks)
     - Over capacity
   * - run 003 (write and port 2 regions, spine 49 um)
     - 6.9
     - 22.8 / 9.4
     - 3,159
     - 4.9%
   * - port strips, streams held in a 49 um spine
     - -2.2
     - 14.6 / 10.0
     - 76,701
     - 15.6%
   * - port strips, free 80 um spine
     - 0.8
     - 14.2 / 8.6
     - 382
     - 1.8%
   * - the same, placement density 0.5
     - 4.3
     - 18.6 / 5.9
     - 442
     - 1.1%

The remaining overflow is horizontal (M4 234, M6 111 and M2 35 of the 382 tracks), in a column of gcells in the spine at x = 165 to 172 um. There the crossbar's bank muxes of all sixteen banks sit together, pulled to the middle of the array by their common inputs, and their outputs leave side by side along the spine. Holding each pair's muxes at the mouth of its own pin channel made it worse (726 tracks), because every bank then needs all 512 write data bits brought to it. Run 005 continues from the free spine.

Not checked: detailed routing and timing on extracted wires.
