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

Run 005 (routed layout of commit dbb8f54) against the plan; the figures are the check's output on ``build/mfe/route/mfe_routed.def``. Five buses pass and ten fail.

.. list-table::
   :header-rows: 1

   * - Bus
     - Routed mean / longest (um)
     - Layers (share of wire)
     - Result
   * - ingress write 0
     - 22.7 / 132.4
     - M4 42%, M2 30%, M3 17%, M6 6%
     - fails: detours (132 um routed for a reach of 41 um)
   * - ingress write 1
     - 45.8 / 160.0
     - M4 31%, M5 21%, M6 16%, M2 15%, M3 15%
     - fails: detours
   * - ingress write 2
     - 38.2 / 202.9
     - M4 44%, M2 28%, M6 15%, M3 9%
     - fails: detours; station registers of port 2 outside the spine
   * - ingress write 3
     - 36.9 / 218.0
     - M3 28%, M4 23%, M5 21%, M2 14%, M6 12%
     - fails: detours
   * - bank write
     - 35.3 / 93.3
     - M6 45%, M7 32%, M5 14%, M4 7%
     - fails: bank multiplexers up to 68 um from their bank
   * - bank read
     - 121.1 / 214.3
     - M5 34%, M6 23%, M3 18%, M4 12%, M2 7%, M7 6%
     - fails: read registers of the south row below the spine
   * - egress read 0
     - 182.7 / 297.2
     - M4 50%, M6 23%, M2 19%
     - fails: detours
   * - egress read 1
     - 170.0 / 292.8
     - M4 46%, M2 25%, M6 22%
     - fails: detours
   * - egress read 2
     - 69.3 / 95.9
     - M4 48%, M2 27%, M3 16%, M6 7%
     - passes
   * - egress read 3
     - 142.7 / 358.3
     - M5 31%, M2 26%, M4 15%, M3 14%, M6 9%, M7 5%
     - fails: detours
   * - lookup request 0 to 3
     - 69.8 to 140.3 / 96.8 to 238.6
     - mostly M4 and M5
     - pass
   * - table read
     - 25.9 / 106.0
     - M5 45%, M3 27%, M4 15%, M7 9%
     - fails: 23 read bits of the tables drive nothing

Open points
-----------

- The table read misses name memory bits that the RTL never reads (the upper bits of the neighbor table and of each path-table way); the plan's width of 184 bits counts them. Whether the plan or the check is wrong there is not settled.
- The detours on the ingress and egress buses come from the crossbar padding and port strips of run 005; no placement was tried against them yet.
- The negative case fails on a moved station, but the routed design already fails the same bus, so the case does not yet show that the check tells a good station from a moved one.
