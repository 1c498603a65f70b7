Run 002: placement of the fixed RTL
===================================

Synthesis and placement at commit 94f6e99, after the ingress hang fix, the line-rate fix and the latency cuts, with the header window at 48 bytes and 4 threads. This is the run that the README's figures and picture come from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - cells after synthesis
     - 118,168
     - 119,541
   * - flip-flops
     - 22,553
     - 22,541
   * - cell area after synthesis (um2)
     - 16,624
     - 16,778
   * - SLVT share
     - 7.4%
     - 6.8%
   * - die (um)
     - 317.682 x 211.680
     - 318.330 x 212.220
   * - utilization after placement
     - 51.49%
     - 51.66%
   * - setup WNS / TNS at SS, ideal clock (ps)
     - 0 / 0
     - 0 / 0
   * - worst setup slack (ps)
     - 42.9
     - 51.2
   * - nets over the slew limit
     - 4
     - 0

The cells grew by 1,400 for the write station bypass and the read stream's early requests, and the narrower window saved about 1,400. The worst path now starts at ``m2_axis_tready``, whose 650 ps of outside delay leave 350 ps to reach the 267 skid and output registers of egress 2 that it selects.

.. code-block:: text

   Startpoint: m2_axis_tready (input port clocked by clk)
   Endpoint: u_egress2.u_skid.skid0[50]$_DFFE_PP_
    650.00  650.00 v input external delay
     19.88  669.88 v m2_axis_tready (in)
     57.13  727.01 v remap19645/Y (AND2x4_ASAP7_75t_SL)
      0.02  888.84 v u_egress2.u_skid.skid0[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            939.99   data required time
             51.15   slack (MET)

The floorplan check passed all 11 of its checks (16 chains of 1,408 or 1,409 flops) and failed, as it must, on the same DEF with bank 0 turned from FN to N. The clock tree, hold and routing were not run in this record.
