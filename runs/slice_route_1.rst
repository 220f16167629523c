======================================
Slice clock tree and first route trial
======================================

``make slice-cts`` built the slice's clock tree from the spine-edge clock pin with 8 threads. The six SRAM clock pins were taken off the clock net before the tree was built and hung on the nearest register-tree leaf afterwards, 6 to 8 um from its buffer. The functional SDC was then read again with propagated clocks, setup was repaired at the slow corner and hold with the slow and fast libraries loaded.

.. code-block:: text

   late  flop pins  7599  insertion  249.7 to  342.2 ps  spread  92.5 ps
   late  sram pins     6  insertion  201.0 to  314.9 ps  spread 114.0 ps
   early flop pins  7599  insertion  127.6 to  170.1 ps  spread  42.5 ps
   cells 44960, utilization_pct 57.5, cells_SL 126 (0.3%)
   wns_ps 1.2, tns_ps 0.0, hold_wns_ps 4.6
   hold buffers 3,951 BUFx2, 288 um2, 4.6% of cell area

Setup and hold are met on placement parasitics. The tree misses its own budget: insertion reaches 342 ps against the plan's 200 ps inside the slice, and the spread at the flops is 92.5 ps against 40 ps. The tree has 910 buffers and 449 dummy loads, and the gated branches were not balanced against the free ones.

``make slice-route`` was stopped. Global routing on M2 to M5 ran 28 minutes, kept its overflow through 50 extra iterations, and then started to drop the clock nets' wider rule one net at a time.

.. code-block:: text

   M2  Horizontal  394843  188027  52.38%
   M3  Vertical    520490  354378  31.91%
   M4  Horizontal  413711  312986  24.35%
   M5  Vertical    374848  278955  25.58%
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_regs

Two trials with lower layer adjustments (0.25, 0.15 and 0.1) and a short run with congestion allowed behaved the same and were stopped too, so no overflow figure was printed. The cause is routing supply, not the adjustments: the M2 rails and the SRAM blockages take half of M2, and the power grid has M5 straps at a 2.16 um pitch with no M4 straps, which takes a quarter of M5, while 45,000 cells sit at 57.5% after the tree and hold buffers. The next run takes the M5 strap pitch out to that of the top's grid, restores M4 straps, lowers the placement density with routability-driven placement, and is judged at global route with congestion allowed and a few iterations. If that is not enough, the outline must grow before RTL freeze.

No detailed routing, fill or GDS was produced.
