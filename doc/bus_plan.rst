Bus plan
========

The wide buses of the block run between the port strips at the edges, the lookup tables by the north edge and the bank array about the spine. Each bus carries its bits in one clock cycle from a register or an SRAM output to the registers or SRAM pins at its far end. Each bus is given a width, its stations, the place of its registers and multiplexers, the reach that one cycle allows and the layers it should use. The bus plan check (``make check-bus-plan``, the script ``scripts/check_bus_plan.py``) reads the DEF of the final wires and holds each bus to these figures.

Places
------

The spine is the box between the two bank rows, as wide as the array (99.5 to 279.8 um in x and 62.7 to 149.0 um in y on the fixed outline).

.. list-table::
   :header-rows: 1

   * - Place
     - Members
     - Where
   * - port strip
     - each port's ingress and egress, and the station registers of its write stream (``u_write*.station``)
     - along the port's pins, on the port's side of the bank array
   * - edge station
     - the egress FIFO registers (``u_egress*.fifo_data``)
     - within 60 um of the port's edge
   * - spine
     - the read data registers (``u_xbar.read_data``)
     - between the bank rows, held in two bands along the multiplexer line
   * - multiplexer line
     - each bank's write multiplexers (``u_xbar.g_bank[i].u_bank``)
     - under the bank at the middle of the spine, the north row's above the centre line and the south row's below it

A write station counts as in its port strip when it lies west of the array for a west port, east of it for an east port, and below the spine for the south port. The multiplexers of a bank lie at most 48 um from the bank, the sum of half the spine height (43 um) and half a channel (5 um).

The placement guides (``STATION_GUIDES`` in ``flow/layout.mk``) find their members by name and hold them to a region during global placement. The flow uses all three: the port strips (``ports``), the multiplexer line (``banks``) and the read data bands (``hub``), from run 015 on. The strips of the ports in ``STATION_PORTS`` (0, 2 and 3) also hold their write station registers. Left free, some station registers of these ports settle outside their strip, drawn to the multiplexers that read them (runs 012 and 015). The write station of port 1 (``STATION_BAND_PORTS``) stands in a band of its own beside the array's west side over the spine's height, 5 um short of it (``BAND_MARGIN``), because in port 1's strip it crowded the wires that leave the strip (run 022). A west or east strip and the read data bands stop 2 um short of the array's side (``STRIP_MARGIN``), so that legalization leaves no member on the wrong side of it (run 021). Legalization after the clock tree still pushes a few station registers of the west and east ports toward the bank grants that load them, up to 9.4 um into the array (run 023). The clock tree stage therefore moves any such register back to 2 um short of the array's side and then holds every station register of those ports in place.

Each bank's multiplexers are held in a box 16 um deep that starts at the middle of the spine and reaches toward the bank, as wide as the bank and half the channel on its pin side (``BANK_MUX_DEPTH``). The read data registers are held in two bands along the line, one each side, each only as deep as their area at the station density of 0.65 needs (0.8 um). The placer keeps all other cells out of a guide's region. With the read data registers held in the whole spine, as run 010 had it, the other units of the spine moved out of the array, and the crossbar's read multiplexers went to the south-east corner, 350 um from the far banks. With a line 8 um deep, the broadcasts along it did not finish detailed routing (run 015).

Timing budget
-------------

The reach of a bus is what one clock cycle leaves for wire at the slow corner (SS, 0.63 V, 100 C), where setup is signed off. The figures were measured with ``make bus-budget`` on the routed layout of run 015, before the ECO stage, as the release run 017 rebuilt it (the same routed DEF byte for byte). Times include the derate unless given as library values. An earlier version of this table came from the routed layout of run 007, at 1.1 ps per um.

.. list-table::
   :header-rows: 1

   * - Cost
     - Value (ps)
   * - clock period
     - 1000
   * - setup uncertainty
     - 30
   * - late derate
     - 5% on cells and wires, 10% on the SRAMs
   * - clock to Q of an SDFHx1 register
     - 65 in the library, 69 as timed (up to 165 on the heavily loaded read data registers)
   * - register setup
     - 17 to 39
   * - SRAM setup (``wd_in``, ``addr_in``)
     - 50
   * - SRAM access (``clk`` to ``rd_out``)
     - 218 in the library, 240 as timed

Because the SRAMs have a typical view only, the access of 218 ps is the same at both corners. The 10% derate (240 ps) stands in for the slow corner and is not a characterized figure.

Long nets are driven by repeaters about every 80 um. A stage of at least 60 um with 80% of its wire on one pair of layers costs 106 ps per 100 um on M4 and M5 (143 stages, 30 ps standard deviation) and 80 ps per 100 um on M6 and M7 (289 stages, 31 ps). On run 007 these were 111 and 85 ps. Because most bus wire lies on M4 and M5, the budget takes 1.06 ps per um. The RC of the wire itself is only 15 ps of the 109 ps of an unbuffered 100 um on M4 and M5, and the repeaters, not the wire, therefore set the delay per length. The SLVT repeaters that the repair uses on critical nets average 63 ps per 100 um on M6 and M7.

The reach that one cycle allows is (1000 - 30 - launch - setup - logic) / 1.06 ps per um. Launch is the clock to Q or the SRAM access, and logic is the delay of the gates of the bus on its worst path. Clock skew (2 to 38 ps on these paths) is not counted.

.. list-table::
   :header-rows: 1

   * - Bus
     - Worst slack (ps)
     - Launch (ps)
     - Logic (ps, levels)
     - Run, pin to pin (um)
     - Reach allowed (um)
     - Cycle in the cut-through latency
   * - ingress write 0 to 3
     - 77 to 129
     - 69 to 112
     - 374 to 412 (10 to 11)
     - 235 to 313
     - 405 to 438
     - 10 and on, shared with the bank write
   * - bank write
     - 47
     - 55
     - 455 (10)
     - 352
     - 386
     - shared with the ingress write
   * - bank read
     - 166
     - 240
     - 181 (3)
     - 321
     - 480
     - one
   * - egress read 0 to 3
     - 148 to 348
     - 147 to 165
     - 141 to 450 (3 to 10)
     - 138 to 179
     - 330 to 618
     - one
   * - lookup request 0 to 3
     - 116 to 181
     - 89 to 111
     - 447 to 458 (9)
     - 155 to 341
     - 330 to 361
     - 6
   * - table read, path ways
     - 208
     - 240
     - 312 (7)
     - 111
     - 347
     - 7
   * - table read, neighbor table
     - 523
     - 240
     - 147 (2)
     - 61
     - 522
     - 8

The die is 317.6 x 211.7 um, and its longest run in x plus y is therefore about 530 um. Every bus reaches 330 um or more in one cycle, which covers any run from a port strip to the far end of the array. The lookup request has the least reach at the mean delay, since its logic takes 447 to 458 ps, and the longest runs: its longest path runs 341 um with 116 ps to spare, because the repair gives it SLVT repeaters (73 ps per 100 um on that path, and a reach of 560 to 612 um at the SLVT mean). The check's reach of 400 um for the lookup request rests on those repeaters. The path tables stay beside the lookup logic (111 um runs), since the tag compare takes most of the path-way read's cycle.

Each bus crossing takes one cycle of the 17 in the cut-through latency, against the bound of 18 in the Specification, section Cut-through latency. The testbench measures 17 cycles (``cut_through_cycles``, the host egress) on the RTL and on the final netlist of the layout of run 021, in each of the four seeds of the gate-level runs of its sign-off run, as it did on the layouts of runs 012, 015, 018 and 020. On the RTL at the head a radio egress takes 16. The lookup request is taken in cycle 6, the path ways are read and their tags compared in cycle 7, and the neighbor table answers in cycle 8. The data words cross three buses after admission: the ingress write and the bank write share one cycle through the bypass of an empty station, the bank read carries a word to its read data register, and the egress read carries it to the egress. Because no bus needs a second cycle for reach, no station adds a cycle.

Stations
--------

The write station is not needed for reach. The bypass already takes a word from the stream register at the port edge to the bank pin in one cycle, over up to 313 um, with 77 to 129 ps of slack before the ECO stage. The station buffer holds the words that lose bank arbitration and paces the parser by credits. It stands in the strip of its port, next to the ingress logic whose words it takes, because its outputs then start from the same place as the bypass. An earlier plan put the write stations in the spine. With the stations held there and the multiplexers beside their banks, the layout missed setup by 427 ps at global routing before repair, against 269 ps with the stations in the strips (run 010).

The bank write multiplexers are not needed near their banks for reach either, since the path from a write station through the multiplexer to the bank pin has 386 um of reach. What sets their place is the broadcast of the four write streams to sixteen banks. With the multiplexers in the channels beside their banks or in bands along the bank edges, every stream bit had to reach sixteen places spread over two rows, and global routing missed setup by 85 to 115 ps after repair (run 010). On one line at the middle of the spine, under their banks, the broadcasts reach all sixteen banks along that line, and each multiplexer drives the pins of its bank up to 48 um away. Without the guide, the placer packs the multiplexers at the middle of the spine, up to 100 um from their bank (run 012). The line is 16 um deep, which gives the broadcasts twice the tracks of the 8 um line of run 010; the layout with it met setup after the ECO stage with 17.0 ps to spare (run 015).

The read data registers are the station of the bank read and stand in the spine, in the two bands along the multiplexer line, where each is at most half the spine's height from the banks of both rows. The egress FIFO registers are the station of the egress read and stand within 60 um of their port's edge.

Buses
-----

Width counts data bits. The check also counts the control bits that travel with them. Reach is the largest distance in x plus y between the pins of a source and its farthest bus load. The loads of a bus are the cells of the unit at its far end (the write stream and crossbar for an ingress write, the egress for an egress read, the lookup for a lookup request or a table read), with any top-level glue cells that the path reaches. Loads in the unit of the source, where that unit uses its own registers, are not bus loads, and neither are the scan inputs (``SI``, ``SE``), which the chains reach after placement. A bit that reaches no cell of its far unit fails.

A bit is followed along its routed wires from the source pin to each bus load, and through each repeater onto the next net. That path may be at most 1.5 times the distance between the two pins plus 30 um. The detour is judged for each load because on a net with many loads the whole wire counts the branches to the other loads. A load that the wires of its net do not reach fails the bus.

Upper layers are M4 to M7. Signals use M2 to M7 only. The route stage holds the lookup request nets and their repeaters to M4 to M7 (``BUS_LAYERS``), since they cross the die without a station and the router had put 55% of one of them on M2 (run 015). The other buses are not held to layers.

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
     - the ingress stream registers
     - the write stream's station registers, in the port strip
     - 320
     - 50%
   * - bank write
     - 64 for each of 16 banks
     - the bank's write multiplexers
     - none, on the multiplexer line under the bank
     - 48
     - none
   * - bank read
     - 64 for each of 16 banks
     - the bank's read data pins
     - the read data registers, in the spine
     - 260
     - 50%
   * - egress read 0 to 3
     - 128 each
     - the read data registers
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
     - 161 (110 + 51)
     - the path-table ways' and neighbor table's read pins
     - none
     - 200
     - none

The table read bus counts the read bits that the RTL uses: bits 0 to 47, 56 to 61 and 63 of each path-table way, all 28 bits of the low neighbor half and bits 0 to 22 of the high half. The other 23 read bits drive nothing and are reported as unread. An earlier plan counted all 184 bits.

The check can also run on the global-route guides (``--guides``). Each guide box then counts its long side less its short side, which on the layout of run 007 came within 2% of the routed wire length. Places, widths, reach, layers and upper-layer shares are judged on this estimate, but detours are not.

Routed result
-------------

The table compares the final layout of run 023 (the RTL of commit 448081e, after the ECO stage) with the plan. The figures are the output of the check on the DEF of the ECO stage, and all 15 buses pass. Every station register and hub register stands on its side of the array. The clock tree stage moved 1 station register of a west or east port back out of the array. The route stage pulled detoured loads back up their repeater chains with the bus plan's bound, and the ECO stage pulled those of the ingress write buses with a bound 15 um tighter, hanging loads whose nearest fit was a register's own net on a new repeater beside that register. The record "Run 023: header answers under register traffic, and the layout of the bus plan flow" gives the trials that led there.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width (bits, with control)
     - Routed mean / longest (um)
     - Layers (share of wire)
     - Result
   * - ingress write 0
     - 216
     - 33 / 109
     - M4 26%, M2 20%, M6 19%, M5 17%, M3 16%
     - pass
   * - ingress write 1
     - 216
     - 90 / 197
     - M5 29%, M6 20%, M7 17%, M4 15%, M3 10%, M2 9%
     - pass
   * - ingress write 2
     - 216
     - 23 / 64
     - M3 24%, M4 22%, M2 21%, M5 15%, M6 12%, M7 5%
     - pass
   * - ingress write 3
     - 216
     - 45 / 159
     - M6 23%, M3 20%, M5 19%, M4 19%, M2 13%, M7 5%
     - pass
   * - bank write
     - 1024
     - 35 / 46
     - M7 51%, M5 39%, M3 6%
     - pass
   * - bank read
     - 1024
     - 129 / 284
     - M5 26%, M6 24%, M3 14%, M4 13%, M7 12%, M2 10%
     - pass
   * - egress read 0
     - 128
     - 152 / 222
     - M4 33%, M2 26%, M6 17%, M3 11%, M5 10%
     - pass
   * - egress read 1
     - 128
     - 129 / 196
     - M4 38%, M2 31%, M6 14%, M3 10%, M5 6%
     - pass
   * - egress read 2
     - 128
     - 65 / 163
     - M4 34%, M5 24%, M3 15%, M2 14%, M6 11%
     - pass
   * - egress read 3
     - 128
     - 110 / 169
     - M5 51%, M3 21%, M7 12%, M4 7%
     - pass
   * - lookup request 0
     - 49
     - 88 / 126
     - M5 56%, M6 23%, M4 12%, M7 8%
     - pass
   * - lookup request 1
     - 49
     - 101 / 140
     - M5 58%, M6 19%, M7 13%, M4 9%
     - pass
   * - lookup request 2
     - 49
     - 221 / 305
     - M4 51%, M6 34%, M5 10%
     - pass
   * - lookup request 3
     - 49
     - 101 / 127
     - M5 78%, M7 13%, M4 6%
     - pass
   * - table read
     - 161
     - 26 / 96
     - M5 42%, M3 29%, M4 15%, M7 10%
     - pass

The detours of run 011 were not routing detours. The repair on global routes had hung loads beside the source on the far end of a repeater chain, and the path to them therefore ran out to the far loads and back. The route stage now moves such loads back up their chains (run 012).


Bad inputs
----------

``make check-bus-plan-negative`` moves the egress station of port 0 to the east edge, and ``make check-bus-plan-detour-negative`` loops one net of egress read 2 100 um out and back on M4. The check must fail on both.
