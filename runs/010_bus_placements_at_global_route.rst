Run 010: bus station and multiplexer placements at global route
===============================================================

The bus plan check failed 7 of 15 buses on the layout of run 007. Four of the failures concern places: the write stations of ports 0, 1 and 3 stood in their port strips and not in the spine, 17 of port 2's stood just above the spine, 680 bank write multiplexer outputs lay more than 15 um from their bank, and 12 read data registers stood below the spine. Thirteen placements were judged at global route, each from the same synthesis and floorplan (the fixed outline and the new grid of the neighbor tables, run 011), with 8 threads. Every one adds guides that find their members by name (``flow/place.tcl``) and hold them during global placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Write streams
     - Bank write multiplexers
     - Read data registers
     - Setup WNS at SS, global route (ps)
     - After repair on global routes (ps)
   * - run 007
     - not guided (ports 0, 1 and 3 in their strips)
     - not guided (packed at the middle of the spine)
     - not guided
     - -32.7
     - +11.8
   * - a
     - in the port strips
     - in their pair's channel, beside the pins
     - in the spine
     - -316.6
     - -115.0
   * - b
     - in the port strips
     - in their half of the channel and in a band of 8.9 um along the bank's edge
     - in the spine
     - -269.4
     - -85.7
   * - c
     - in the upper half of the spine
     - as in b
     - in the lower half of the spine
     - -427.0
     - not run
   * - d
     - in the port strips
     - on a line at the middle of the spine, under their banks and half their channel, 8 um deep
     - in the spine above and below that line
     - -99.0
     - +17.0
   * - e
     - as d, the south strip starting and ending where the side strips end
     - as d
     - as d
     - -128.5
     - -10.7
   * - f
     - as e
     - as d, 14 um deep
     - as d
     - -106.2
     - -37.9
   * - g
     - as d
     - as d, 14 um deep
     - as d
     - -105.2
     - -35.4
   * - h
     - as d
     - as d, under the bank alone
     - as d
     - -207.8
     - -74.9
   * - i
     - as d
     - not guided
     - as d
     - -146.6
     - -47.8
   * - j
     - as d
     - as d, padded by 4 sites a side in place of 2
     - as d
     - -124.0
     - -43.9
   * - k
     - not guided
     - not guided
     - not guided
     - -8.7
     - +29.4
   * - l
     - not guided
     - not guided
     - in the spine
     - -101.4
     - +16.2
   * - m
     - in the port strips
     - not guided
     - not guided
     - -155.6
     - +15.2

The slacks are the flow's own, at the slow corner on global-route parasitics. Global routing left no overflow in any trial. Trials c and j were stopped after their first timing reports, and m during detailed routing. Trial k has the guides of run 007 alone, with the new outline and grid.

In trials a and b every missed path ran from a write stream's station pointer through its station select logic and a long repeater chain to a bank's multiplexer beside the bank. The worst of trial a, re-estimated on its repaired database:

.. code-block:: text

   Startpoint: u_write1.station_read[2]$_SDFFE_PP0P_
   Endpoint: u_xbar.g_bank[14].u_bank.u_macro
        4.45   50.33   28.93  433.30 ^ rebuffer59949/Y (INVx1_ASAP7_75t_SL)
       16.84   82.72   64.34  976.74 v load_slew31029/Y (BUFx2_ASAP7_75t_L)
       25.96  292.12  134.58 1111.32 ^ rebuffer75100/Y (INVx1_ASAP7_75t_SL)
       28.76  222.05  164.18 1275.50 v rebuffer75101/Y (INVx2_ASAP7_75t_L)
        0.66   25.91  114.93 1390.42 v u_xbar.g_bank[14].u_bank._0607_/Y (AO32x1_ASAP7_75t_SL)
        7.16   64.81   61.86 1452.29 v u_xbar.g_bank[14].u_bank._0608_/Y (OR4x1_ASAP7_75t_SL)
                               -206.14   slack (VIOLATED)

Each bit of the four write streams feeds the multiplexers of all sixteen banks. With the multiplexers beside their banks, each such net reaches eight channels across two rows, and the repeaters on it arrive with slews near 300 ps. In run 007 the multiplexers packed at the middle of the spine, so the broadcasts stayed short and each multiplexer output ran alone to its bank. Trial d keeps the broadcasts on one line at the middle of the spine and each multiplexer under its own bank, at most 48 um from it, and met setup on global routes. Run again from scratch it gave the same figures.

Detailed routing of trial d did not converge. It stayed at 140 to 180 violations from the 10th iteration on (twice, 15 and 20 iterations), 130 of them spacing and end-of-line rules on M2. A separate run of six iterations on its repaired database placed 196 of its violations in the spine at y 100 to 120 um, right below the four pair channels (x 120, 167, 212 and 258 um), where the multiplexer line meets the channel through which the write data of four banks goes up or down to their pins and their read data comes back:

.. code-block:: text

   Lef58EolKeepOut M2 167.39 109.22 net:net3120 net:net3238
   Lef58EolKeepOut M2 168.36 109.49 net:u_xbar.g_bank\[3\].u_bank._0045_ net:net24195
   Cut Spacing V3 168.43 111.77 net:u_xbar.g_bank\[3\].u_bank._0045_ net:net38590
   Corner Spacing M4 170.1 105.58 net:u_xbar.g_bank\[11\].u_bank._0004_ net:VDD

Cell density there was below 50%, so the cause is the wiring of the channel ends and not the cells. The variants that spread the line (f, g, h, j) lost 35 to 75 ps of setup at global routing, and the hot spot at the south-west corner of trial e (strips of ports 1 and 3 overlapping, up to 98% cell density) was removed there without helping timing.

Trials l and m each add one guide to k, and both met setup on global routes. Trial l also routed without violations (+17.1 ps), but its placement moved the write stations of port 0 to the north edge, and bank read bits reached up to 271 um against a plan of 260. Trial m was stopped in detailed routing. Together, in trial i, the two guides missed setup by 47.8 ps.

The flow keeps the guides of k (``STATION_GUIDES = ports``), which routes without violations and leaves +36.2 ps of setup after detailed routing (run 011). The multiplexer line and the read data guide stay in the flow as settings. The bus plan keeps the places that the timing budget gives, and the bank write, bank read and port 2's write station stay open against it.

Not run: detailed routing of trials a, b, c, f, g, h, i, j, a placement with the multiplexers within 15 um of their bank and the broadcasts on M6 and M7 only, and a placement that guides only the station registers of port 2 into its strip.
