Run 006: port strips removed after global placement, slew repair on global routes
==================================================================================

The flow of commit 31b123e took the netlist of the frozen RTL (commit f81d2fb) from synthesis to GDS with 8 threads (``make final``). Placement to routing took under 4 minutes, detailed routing 43 s of it.

Cause and fix
-------------

Run 005 left two misses in the layout. The port strips' placement regions stayed in the database after global placement, and 279 repair and tree buffers stood inside them without being members, which sign-off's placement check rejects. The route stage ran no ``repair_design``, and 9 pins were over the 320 ps slew limit after extraction (worst 719 ps).

The regions and their groups are now removed right after global placement, so they guide the port logic to its pins and constrain nothing later. The repair on global routes starts with ``repair_design`` at a margin of 20% of the slew and load limits.

With the regions gone, legalization and the tree placed cells differently, and global routing at an adjustment of 0.1 left one track of overflow on M4 at (137, 95) um, in the read stream of port 1. An adjustment of 0.05 left none, and detailed routing then ended without violations, so 0.05 was kept.

Results
-------

.. code-block:: text

   [INFO CTS-0901]  Latency 277.5 - 300.5 ps, skew 23.0 ps, largest slew at a register 37.0 ps, wire 29145 um
   timing repaired slow: setup WNS 8.2 TNS 0.0, hold WNS 25.8 TNS 0.0
   Total         10437035       2533116           24.27%             0 /  0 /  0
   timing global route slow: setup WNS -32.7 TNS -113.1, hold WNS 6.3 TNS 0.0
   timing global route repaired slow: setup WNS 2.4 TNS 0.0, hold WNS 26.0 TNS 0.0
   timing global route repaired fast: setup WNS 143.2 TNS 0.0, hold WNS 10.2 TNS 0.0
   detailed route: no violations
   timing routed slow: setup WNS 0.8 TNS 0.0, hold WNS 25.7 TNS 0.0
   timing routed fast: setup WNS 146.4 TNS 0.0, hold WNS 9.0 TNS 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Clock skew after the tree (ps)
     - 56.8
     - 23.0
   * - Setup WNS, routed, SS (ps)
     - 18.6
     - 0.8
   * - Hold WNS, routed, FF (ps)
     - 1.9
     - 9.0
   * - Pins over the slew limit, routed
     - 9
     - 0
   * - Cells, final
     - 139,117
     - 136,321
   * - SLVT share (targets check)
     - 7.3%
     - 9.8%
   * - Skew SS / FF (targets check, ps)
     - 55 / 38
     - 35 / 27

The slacks are the flow's own, on its extraction with the platform's rules. Setup at the slow corner has less than 1 ps in hand by that extraction. The repair on global routes met setup at +2.4 ps on estimated wires, and detailed routing lost 1.6 ps of it.

Own checks
----------

``make own-checks`` on this layout: the scan shift of the final netlist passes through all 16 chains, and the four-state reset passes on the RTL and on the final netlist. The targets check passes. Each of the four checks fails as it must on its bad input. The bus plan check fails 7 of 15 buses:

.. code-block:: text

   FAIL ingress write 0: 216 bits, routed mean 22.0 um, longest 85.3 um, layers M4 46%, M2 29%, M3 18%, 568 station registers
        station u_write0.station[0][0]$_DFFE_PP_ at 44.5 170.0 is not in the spine
   FAIL bank write: 1024 bits, routed mean 35.1 um, longest 93.2 um, layers M6 46%, M7 27%, M5 18%, M4 6%
        u_xbar.g_bank[0].u_bank._0541_ drives u_xbar.g_bank[0].u_bank.u_macro/wd_in[0] from 68.0 um
   FAIL bank read: 1024 bits, routed mean 120.8 um, longest 211.7 um, layers M5 34%, M6 24%, M3 16%, M4 12%, M7 8%, M2 7%, 512 station registers
        station u_xbar.read_data[449]$_DFF_P_ at 163.9 54.1 is not in the spine
   FAIL table read: 184 bits, routed mean 25.8 um, longest 108.0 um, layers M5 41%, M3 27%, M4 15%, M7 13%
        u_lookup.u_neighbor_hi.u_macro/rd_out[23] drives nothing
   8 passed, 7 failed

The write stations of ports 0 and 1 follow their ingress logic to the west strip, since nothing holds them in the spine once only the port strips guide placement.

Sign-off
--------

A whole sign-off run on this layout (``make signoff``) was stopped after 1 hour 55 minutes, once a separate run of the parasitics, slack and electrical checks had found ports without buffers (run 007). Before it was stopped it gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 112 s
   PASS  size         2 of 2 items passed, 129 s
   PASS  structure    7 of 7 items passed, 187 s
           note: unread inputs that are listed: 44
   PASS  placement    4 of 4 items passed, 1152 s
   PASS  crossings    2 of 2 items passed, 2488 s
   PASS  equiv        6 of 6 items passed, 4088 s
           note: not a full proof: 7 of 69605 compare points rest on 20000 random cycles (u_bufmgr.u_admission.shared_used[4], u_bufmgr.u_admission.shared_used[5], u_bufmgr.u_admission.shared_used[6] and 4 more)
   PASS  bench        15 of 15 items passed, 6935 s

The separate run gave:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2975 s
           fail port_buffers: 49 ports meet logic with no buffer or pad between: m1_axis_tready, m2_axis_tready, reg_addr[0], reg_addr[10], reg_addr[11] and 44 more
   PASS  parasitics   3 of 3 items passed, 2999 s
   PASS  slack        36 of 36 items passed, 3004 s
           note: paths that touch fakeram7_256x32, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only

Gate-level simulation, power, IR drop, DRC and LVS were not reached on this layout.
