Run 001: first synthesis and placement
======================================

The first synthesis of the whole RTL (commit 18ad0d8 with ``design.json`` as committed in 9f81e0f, header window 56 bytes) and its placement on the designed floorplan, with 4 threads.

Synthesis gave 118,168 cells, 22,553 flip-flops, 6 clock gates and 23 macros, with 16,624 um2 of cells and 7.4% SLVT. This is 2.4 times the plan's estimate of about 50,000 cells. The flip-flops are 28% over the plan's 17,600, and the combinational logic is about 2.6 times its estimate. The largest units are the buffer manager (12,800 cells), the crossbar (10,000), each ingress parser (about 9,000), each egress (about 5,600) and each write stream (about 4,800).

.. code-block:: text

   cells                        118168
   flops                         22553
   clock_gates                       6
   macros                           23
   cell_area_um2              16623.63
   slvt_share_pct                  7.4

The header window was then synthesized at 48 and 64 bytes. The flip-flop count did not move, because the parser reads the fast-path fields as the beats pass and synthesis removes the window bytes that no rule reads. The window therefore moves the block by about 1% only, not as the plan expected.

.. list-table::
   :header-rows: 1

   * - Window (bytes)
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 48
     - 116,736
     - 22,553
     - 16,533
   * - 56
     - 118,168
     - 22,553
     - 16,624
   * - 64
     - 117,784
     - 22,553
     - 16,564

48 bytes comes nearest 50,000 cells and was set. At 48 bytes, A-MSDUs with HT Control go to the host whole.

The floorplan made a die of 317.682 x 211.680 um (aspect 1.5008) from the synthesized area with every flip-flop counted at its scan size. After the scan swap, global placement, chain stitching and timing repair, the floorplan check read 51.49% utilization (19,238 um2 of cells, 14,220 um2 of macros, 64,979 um2 of core), and passed all 11 of its checks. The 22,553 flip-flops form 16 chains of 1,409 or 1,410.

Timing at SS with ideal clocks, 5% derates and 30 ps of uncertainty had no violation. The worst path (42.9 ps of slack) runs from the header window of ingress 2 through the frame decision to a held word of its FIFO, 29 cells deep. Four nets exceed the 320 ps slew limit by up to 58 ps, in the buffer manager's admission and the sequence remap.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack max 42.86
   Design area 33720 um^2 52% utilization.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 (95 s), and the early sign-off run on the placed DEF passed lock, placement (taps), sdc, constrained and exceptions in both modes. Hold, the clock tree and routing were not run.
