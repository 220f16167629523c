=====================
Top first placement
=====================

``make top-place`` placed the top logic around the eight slices, each taken as a block from the abstract and Liberty views of the placed slice. The slices came out at 143.424 by 95.040 um, so the die grew from the plan's estimate of 290 by 365 um to 338.958 by 412.830 um: two 6 um link-buffer strips, two slice widths and the 40 um spine across, and the 20 um hub band, four slice heights and three 4 um channels up.

.. code-block:: text

   die 338.958 x 412.830 um
   cells 22551, cell area 3791.0 um2, taps and end caps 293.2 um2, slices 109048.1 um2
   utilization 81.3% of the core (cells, taps and slices), 16.8% of the top's rows
   setup WNS 27.2 ps, TNS 0.0 ps, hold WNS -9.4 ps (ideal clocks)

The flow's own run leaves scan_en free so that the shift paths are repaired too, and its worst path (+27.2 ps) is the scan_en fanout to the response buffers' scan-enable pins. With scan_en held low as in the functional mode, the worst slack is +61 ps, from the host ports into the response-buffer read pointers. Paths to and from the far pair have room: requests reach ``u_slice7`` at 640 ps against the slice's 800 ps input budget.

Of the 22,551 placed cells, 7,184 are buffers (2,683 of them port buffers). Repair added about 4,500 buffers, mostly on the scan_en and reset fanout and the spine nets, far above the plan's 8% for placed buffers. The top's cell count still lies inside the specification's 36,000.

The first early sign-off run on the synthesized top failed the constraint check on 104 link request bits (127:117 and 65:64 of each link) that the slice ties low and whose timing view has no arc. Those ports are now held at their constant by case analysis in both modes, with the reason written beside it, and the early run gives PARTIAL.

No clock tree, hold repair, global routing or IR-drop analysis was run in this pass.
