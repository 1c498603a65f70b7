Bus plan
========

This plan names the wide buses of the block, their width, the stations where each is registered, the layers it should use and how far it may run. The bus plan check (``make check-bus-plan``, the script ``scripts/check_bus_plan.py``) reads the routed DEF and holds each bus to the figures below; ``make check-bus-plan-negative`` shows it failing on a DEF in which the write station of port 0 was moved to the south edge.

Places
------

- The spine is the box between the two bank rows, as wide as the array. The check takes it from the placed banks.
- An edge station lies within 60 um of its port's edge.
- A bank station drives the bank's pins from within 15 um of the bank.

Buses
-----

Width counts data bits; the check also counts the control bits that travel with them. Reach is the largest distance, in x plus y, from a source register to its farthest load. A bit may be routed at most 1.5 times its reach plus 30 um. Upper layers are M4 to M7; signals use M2 to M7 only.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width (bits)
     - Source
     - Station
     - Reach (um)
     - Least share on M4 to M7
   * - ingress write 0 to 3
     - 128 each
     - the ingress stream registers at the port's edge
     - the write stream's station registers, in the spine
     - 320
     - 50%
   * - bank write
     - 64 for each of 16 banks
     - the crossbar's bank multiplexer
     - at the bank
     - 15
     - none
   * - bank read
     - 64 for each of 16 banks
     - the bank's read data pins
     - the crossbar's read registers, in the spine
     - 260
     - 50%
   * - egress read 0 to 3
     - 128 each
     - the crossbar's read registers
     - the egress FIFO registers, at the port's edge
     - 320
     - 50%
   * - lookup request 0 to 3
     - 48 each
     - the ingress lookup request registers
     - none
     - 400
     - 50%
   * - table read
     - 128 + 56
     - the path-table ways' and neighbor table's read pins
     - none
     - 200
     - none

Routed result
-------------

Run 007 (routed layout of commit 839ef28) against the plan. The figures are the check's output on the routed DEF. Eight buses pass and seven fail.

.. list-table::
   :header-rows: 1

   * - Bus
     - Routed mean / longest (um)
     - Layers (share of wire)
     - Result
   * - ingress write 0
     - 23 / 95
     - M4 43%, M2 27%, M3 17%, M6 10%
     - fails: all 568 station registers at the west edge, outside the spine, and detours (95 um routed for a reach of 41 um)
   * - ingress write 1
     - 40 / 118
     - M4 31%, M5 23%, M2 18%, M3 14%, M6 13%
     - fails: all 568 station registers outside the spine, and detours (118 um routed for a reach of 41 um)
   * - ingress write 2
     - 36 / 141
     - M4 41%, M2 28%, M6 18%, M3 8%
     - fails: 17 station registers just above the spine, and detours (141 um routed for a reach of 69 um)
   * - ingress write 3
     - 33 / 110
     - M5 24%, M3 24%, M4 21%, M6 15%, M2 13%
     - fails: all 568 station registers outside the spine, and detours
   * - bank write
     - 32 / 92
     - M6 46%, M7 27%, M5 18%, M4 5%
     - fails: 680 bank multiplexer outputs more than 15 um from their bank, up to 56 um among those listed
   * - bank read
     - 118 / 205
     - M5 36%, M6 24%, M4 13%, M3 13%, M7 8%, M2 7%
     - fails: 5 read registers of the south row below the spine
   * - egress read 0 to 3
     - 69 to 177 / 100 to 229
     - mostly M4, then M6 and M2
     - pass
   * - lookup request 0 to 3
     - 64 to 131 / 104 to 232
     - mostly M4 and M5
     - pass
   * - table read
     - 26 / 111
     - M5 39%, M3 28%, M4 16%, M7 12%
     - fails: 23 read bits of the tables drive nothing

Open points
-----------

- The write stations of ports 0, 1 and 3 follow their ingress logic into the port strips, since only the port strips guide placement (``STATION_GUIDES = ports``). Holding the write and read streams in halves of the spine cost 141 ps of setup after the tree in run 004, and no other placement was tried.
- The table read misses name memory bits that the RTL never reads (the upper bits of the neighbor table and of each path-table way), and the plan's width of 184 bits counts them. Whether the plan or the check is wrong there is not settled.
- The negative case moves port 0's egress station to the east edge, on a bus that the routed design passes, and the check then fails on it.
