Rosella-MFE integration
=======================

The ``mfe`` block is the mesh backhaul forwarding engine of the tri-band Wi-Fi 7 access point SoC. It is one hardened ASAP7 level of 317.628 x 211.680 um with one clock at 1.0 GHz, one supply pair and 23 SRAMs. Its final layout (run 023, RTL of commit 448081e and flow of commit c8926a2) contains 174,571 cells and 27,483 flops. Each figure below names the run it comes from.

The layout of run 023 holds the mends of the ports made after release 1.1 and the mend of the egress header path (three frame records, and receiver addresses read outside the lookup's rotation), and passes the project's bus plan check on all 15 buses. The whole sign-off command has not yet run on it. The sign-off figures below (views, power, IR drop, DRC, LVS and equivalence) are those of the layout of run 021, on the RTL before the header path mend, whose whole sign-off ended SIGNOFF PASS with the line-rate goal at 100%, and they name that run. It is not released, because the project's bus plan check passes only 10 of its 15 buses, and that and the starting utilization (55.7% of the fixed outline) stand in ``signoff/pending``. Its pins keep the edges and segments of release 1.1 and moved within their segments, so a top level must read the new abstract and timing models. Its egress input buffers hold 12 words, so an egress holds up to 15 words ahead of its port. Release 1.1 (tag ``v1.1``, commit dc48ecc, release run 017) is the last signed-off release, and release 1.0 (tag ``v1.0``, commit d184066, release run 014) the one before it.

The abstract and the two timing models are committed. ``make views`` writes the rest to ``build/mfe/views`` from the final layout and reads the abstract and models back in a fresh session.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/mfe.lef``
     - abstract of class BLOCK, 317.628 x 211.680 um, 842 signal pins, supply pins on M8 and M9, obstructions on M1 to M7
   * - ``views/mfe_slow.lib``
     - timing model at SS (0.63 V, 100 C), library ``mfe_slow``
   * - ``views/mfe_fast.lib``
     - timing model at FF (0.77 V, 0 C), library ``mfe_fast``
   * - ``mfe_func.sdc``, ``mfe_scan.sdc``
     - each mode's constraints as timed after the clock tree
   * - ``mfe_slow.spef``, ``mfe_fast.spef``
     - parasitics of the final layout, one extraction for both corners
   * - ``mfe.gds``, ``mfe.v``, ``mfe.def``
     - layout, netlist and DEF of the final layout

The timing models are written in the func mode, with ``scan_en`` at 0, and each in a session with its corner alone. They leave out the driving cell that the constraints put on every input, because the model would otherwise count that driver into each arc, including those from ``clk``, and the top level would count its real driver a second time. The sign-off run 021 on the layout of run 021 found them equal to the views that ``make views`` built (``rebuilt``, 3 of 3).

Pins
----

Signal pins lie on the die edge, on M4 and M6 at the west and east edges and on M5 and M7 at the north and south edges. Positions are given from the south-west corner of the block, as y on the west and east edges and as x on the north and south edges. Pins on M4 and M5 are 0.024 um wide and those on M6 and M7 0.032 um, each 0.069 to 0.084 um deep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - 188
   * - west
     - M6
     - 176
   * - east
     - M4
     - 91
   * - east
     - M6
     - 91
   * - south
     - M5
     - 90
   * - south
     - M7
     - 92
   * - north
     - M5
     - 61
   * - north
     - M7
     - 53

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Inputs
     - Outputs
     - Layers
     - Position (um)
   * - port 0 (``s0_axis_*``, ``m0_axis_*``), 2.4 GHz access radio
     - west
     - 91
     - 91
     - 94 on M4, 88 on M6
     - 127.07 to 148.43
   * - port 1 (``s1_axis_*``, ``m1_axis_*``), 5 GHz access radio
     - west
     - 91
     - 91
     - 94 on M4, 88 on M6
     - 52.24 to 84.59
   * - port 2 (``s2_axis_*``, ``m2_axis_*``), 6 GHz backhaul radio
     - east
     - 91
     - 91
     - 91 on M4, 91 on M6
     - 67.09 to 140.03
   * - port 3 (``s3_axis_*``, ``m3_axis_*``), host
     - south
     - 91
     - 91
     - 90 on M5, 92 on M7
     - 109.31 to 262.91
   * - ``clk``
     - north
     - 1
     -
     - M7
     - 148.75
   * - ``rst_n``
     - north
     - 1
     -
     - M5
     - 64.91
   * - register port (``reg_*``)
     - north
     - 46
     - 33
     - 41 on M5, 38 on M7
     - 61.71 to 79.38
   * - ``scan_en``
     - north
     - 1
     -
     - M7
     - 138.00
   * - ``scan_in``
     - north
     - 16
     -
     - 10 on M5, 6 on M7
     - 2.03 to 315.41
   * - ``scan_out``
     - north
     -
     - 16
     - 9 on M5, 7 on M7
     - 19.79 to 297.95

The ports, their widths and the frame formats are given in the Interface, section Ports. Each switching pin meets a buffer just inside the block, so that its load and drive are known to the SoC. ``clk`` and ``scan_en`` are the exceptions, because each drives a separate tree. ``scan_en`` therefore presents 19.0 fF at SS and 19.5 fF at FF, and ``clk`` 2.53 fF at SS and 2.99 fF at FF (``views/mfe_slow.lib``, ``views/mfe_fast.lib``).

The block reads 44 of its inputs nowhere: bit 0 of every ingress ``tkeep``, bits 15 to 8 of ``s0_axis_tuser``, ``s1_axis_tuser`` and ``s2_axis_tuser``, and all of ``s3_axis_tuser``. These pins have no connection inside the block and stand apart from the rest of their port, and they are therefore left out of the positions above.

Port budgets
------------

The budgets are the SoC's share of each port path. An input budget is the latest time after the clock edge at which data may reach the pin. An output budget is the time that the SoC needs between the pin and its capturing register. Both count from the clock edge as it arrives at the registers of the block (see `Clock`_). All minimums are 0 ps. The SoC must therefore cover its hold times, and any clock skew between its registers and the block's, with delay on its side.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Input budget (ps)
     - Output budget (ps)
   * - ports 0 and 1
     - func
     - 450
     - 450
   * - port 2
     - func
     - 650
     - 650
   * - port 3
     - func
     - 400
     - 400
   * - ``reg_*``, ``rst_n``, ``scan_*``
     - func
     - 500
     - 500
   * - every pin
     - scan
     - 4,000
     - 4,000

In both modes each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output carries 5 fF. Both modes have 30 ps of setup and 8 ps of hold uncertainty, and derate cells and nets by 5% early and late. The SRAMs are derated by 10% instead, because they have a typical view only.

The constraints hold no false path, multicycle path or path delay. Besides the budgets they contain two unusual items:

* ``scan_en`` is held at 0 in the func mode and at 1 in the scan mode, because shifting is timed in the scan mode alone.
* The SRAM cells carry the wider derate named above.

Clock
-----

``clk`` enters at the north edge on M7. It runs at 1.0 GHz in the func mode and at 100 MHz (10 ns) while the scan chains shift. The clock tree reaches all registers and the clock pins of all SRAMs. Clock gates are ICG cells whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Clock pins
     - Run
   * - SS
     - 287.4
     - 319.9
     - 32.5
     - 27,506
     - 023
   * - FF
     - 173.0
     - 196.2
     - 23.2
     - 27,506
     - 023

The insertion delays are the late arrivals at all register and SRAM clock pins, with the clock gates left out. The earliest pin is a register of ingress 0 (``u_ingress0.u_fifo.even_words[305]``) at both corners, and the latest a register of ingress 3 (``u_ingress3.window[159]``) at SS and of write stream 1 (``u_write1.station[3][4]``) at FF.

The port budgets count from the mean clock arrival at the registers, taken midway between early and late and without the SRAMs and clock gates. The constraints of ``make views`` stand for that mean with the register nearest to it, which is ``u_egress2.fifo_data[346]`` on the layout of run 023.

Reset and table walk
--------------------

``rst_n`` is active low and synchronous, and must reach the block already synchronized to ``clk``. Because no flop of the block has an asynchronous reset, ``clk`` must run while ``rst_n`` is low. ``rst_n`` is registered at the north edge and passes one more register stage. The block therefore takes its reset state at the third edge at which ``rst_n`` is sampled low and leaves reset at the third edge at which it is sampled high again. ``rst_n`` must be held low for at least three edges.

After reset a table walk writes all path, neighbor and sequence table words to zero in 256 cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Outputs
   * - third edge with ``rst_n`` low
     - every ``tready``, ``tvalid`` and ``reg_ack`` low
   * - third edge with ``rst_n`` high
     - the block leaves reset and the table walk runs, while ``tready`` and ``reg_ack`` stay low
   * - by the 262nd edge after the last edge at which ``rst_n`` is sampled low
     - all ``sP_axis_tready`` outputs and the register port ready, and ``STATUS.READY`` reads 1

A reset in the middle of traffic discards all stored frames. A frame partly sent on an egress is not completed, and the receiving MAC or host sees it end without ``tlast``. The packet banks and the link memory are not cleared. The Interface, section Reset, gives the rules in full.

A simulation in four-state mode starts the final netlist of run 023 from an unknown state and requires all ``tready``, ``tvalid``, ``tlast`` and ``reg_ack`` outputs to be known from the third edge after ``rst_n`` falls to the 300th. This simulation passed, with the ports ready 260 cycles after ``rst_n`` rose.

Register port
-------------

The register port is a request and acknowledge port on the north edge with a 12-bit word address, 32-bit write data and 32-bit read data. A request is held with ``reg_req`` until a cycle in which ``reg_ack`` is high and completes in 2 to 12 cycles. ``reg_ack`` stays low until the table walk ends. The ``ID`` register at address 0x000 reads 0x4D464501, which the SoC can read as a first check of the connection. The protocol and the register map are given in the Interface, section Register port.

Scan
----

The block has 16 scan chains of mux-D scan flops. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched by placement and hold all 27,483 flops of the block and no SRAM.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in each
     - Value at ``scan_out``
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15
     - 1,718
     - as shifted in
   * - 0, 3, 6, 9, 12
     - 1,717
     - inverted

The only output of each scan flop is QN, and a bit is therefore inverted once for each flop it passes. The lengths and polarities are those of the final netlist of run 023.

To shift, ``scan_en`` is held at 1 for the whole shift and ``clk`` runs at 100 MHz. The scan mode gives every pin 4,000 ps (40% of the shift period) outside the block. While ``scan_en`` is 1 each SRAM wrapper holds its macro's enable low, so that shifting writes no table. Capture cycles run with ``scan_en`` at 0, which the func mode times. Each ``scan_out`` is the last flop of its chain. Because that flop can be a data register without reset, the output is defined only while shifting.

The shift simulation of the final netlist of run 023 traced each chain and then shifted a walking one, an alternating run and a pseudo-random run through all 16 at a 10 ns period. All chains passed.

Supply pins and grid
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. Both have pin shapes on M9 and M8, taken from the grid of the block. The M8 and M9 straps of the block are joined inside the block.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Strap positions (um)
     - Extent (um)
   * - ``VDD``
     - M9, vertical
     - 15
     - 1.6
     - 21.6
     - x 7.96 to 9.56, then every 21.6 up to 310.36 to 311.96
     - y 0 to 211.68
   * - ``VSS``
     - M9, vertical
     - 15
     - 1.6
     - 21.6
     - x 5.36 to 6.96, then every 21.6 up to 307.76 to 309.36
     - y 0 to 211.68
   * - ``VDD``
     - M8, horizontal
     - 10
     - 1.6
     - 21.6
     - y 7.96 to 9.56, then every 21.6 up to 202.36 to 203.96
     - x 5.452 to 311.96
   * - ``VSS``
     - M8, horizontal
     - 10
     - 1.6
     - 21.6
     - y 5.36 to 6.96, then every 21.6 up to 199.76 to 201.36
     - x 4.588 to 309.36
   * - ``VDD``
     - M8, horizontal
     - 1
     - 0.8
     -
     - y 206.036 to 206.836
     - x 48.652 to 103.196
   * - ``VSS``
     - M8, horizontal
     - 1
     - 0.8
     -
     - y 207.396 to 208.196
     - x 47.788 to 102.332

The IR drop below was measured with all 15 M9 straps of each net held at the supply. The SoC grid must therefore connect to all of them, either with SoC M9 straps laid on the block straps at the same pitch or at their ends on the north and south edges, where each reaches the boundary. Because the M8 straps stop short of the west and east edges, an SoC M8 strap cannot join them from the side. Because they are pins, an SoC M9 strap that crosses them may also drop vias onto them.

The abstract obstructs M1 to M7 over the whole block and leaves M8 and M9 free apart from the supply pins. SoC wires may cross the block on M8 and M9 in the 17.4 um between neighboring strap pairs.

IR drop
-------

The share of the block in the IR-drop budget is 3% of static drop on each rail, measured with ideal supplies at its M9 pins. The drop of the SoC grid on the way to those pins comes on top of it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's share
     - Measured
     - Worst point
     - Run
   * - ``VDD``
     - 3%
     - 1.67% (11.7 mV)
     - link memory (``u_bufmgr.u_link``), at x 83.0, y 41.9 um
     - 021
   * - ``VSS``
     - 3%
     - 1.25% (8.75 mV)
     - neighbor table (``u_lookup.u_neighbor_hi``), at x 86.0, y 200.3 um
     - 021

The analysis is static. Its power comes from the workload of the sign-off command on the final netlist, with the SRAM power figures below. The drop is therefore an estimate as well.

Power
-----

The sign-off adds a fixed figure at 1 GHz for each SRAM to what the SRAM libraries state. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram_256x64``
     - packet banks, link memory, path table
     - 19
     - 4.0
     - 76.0
   * - ``fakeram7_256x32``
     - received and send sequence tables
     - 2
     - 2.5
     - 5.0
   * - ``fakeram7_64x28``
     - neighbor table
     - 2
     - 1.0
     - 2.0

The split below is that of the sign-off run 021 on the layout of run 021, from its workload at TT in the func mode.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAMs (estimate)
     - 149.4
   * - sequential
     - 33.9
   * - combinational
     - 20.2
   * - clock
     - 13.2
   * - total
     - 216.7

The SRAM group holds the fixed figures above and what the SRAM libraries state, and both it and the total are therefore estimates. The activity comes from a simulation without cell delays, and glitch power is therefore left out.

Timing results
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup WNS, func, SS
     - +2.9 ps, TNS 0
     - 023
   * - hold WNS, func, SS
     - +31.3 ps
     - 023
   * - hold WNS, func, FF
     - +12.4 ps
     - 023
   * - slew and capacitance violations
     - 0
     - 023
   * - worst setup slack of the sign-off's slack group run alone
     - +10.2 ps
     - 023
   * - worst hold slack of the sign-off's slack group run alone
     - +12.2 ps
     - 023
   * - worst setup slack of the whole sign-off, func, SS
     - +9.0 ps
     - 021
   * - worst hold slack of the whole sign-off, func, FF
     - +11.7 ps
     - 021

The flow's figures are those of the router's extraction after the post-route ECO stage of run 023. The sign-off figures are the worst over both modes and every corner, from the slack group run alone on the layout of run 023 and from the whole sign-off of run 021, on the RTL before the header path mend.

Figures on typical SRAM models
------------------------------

The SRAMs have a timing view at the typical corner only, and the same view serves SS and FF. The following figures therefore rest on it and are estimates:

* every setup and hold slack of a path that starts or ends at an SRAM, at SS and FF
* the clock arrival at the SRAM clock pins, among them the latest pins of the clock tree
* the SRAM power and the total power of run 021
* the IR drop of run 021, which uses the same SRAM figures

Not checked
-----------

* DRC judges 141 of the 704 windows of 10 um of the die for each seed. Run 021 used the default draw only and found no judged violation. Markers in the rules that stock ASAP7 blocks also break (108,963 in run 021) are not judged.
* The PDK has no LVS deck and no antenna rules. LVS traced the metal and vias to the cell pins without extracting devices, with the SRAMs as black boxes taken from their LEF pins (run 021).
* One set of RC rules serves the slow and the fast corner, and ``mfe_slow.spef`` and ``mfe_fast.spef`` are therefore one extraction.
* Power and IR drop are estimates, and IR drop is static only. Dynamic drop was not analyzed.
* No timing model is delivered at TT.
* A change of ``scan_en`` between shift and capture is timed in neither mode, because each mode holds it constant.
* No test patterns were generated, and the fault coverage of the scan chains is therefore not measured. Only the shift was simulated.
* Equivalence of the netlist with the RTL was checked with ``scan_en`` at 0, and ``scan_out`` was not compared (run 021).
