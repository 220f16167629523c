======================
Slice first placement
======================

``make slice-place`` placed the scan-inserted slice in an outline of 143.424 by 95.040 um (1.5:1, short edge on the spine), sized from the synthesized area and the six SRAMs at 53% utilization. Global placement was timing driven, followed by repair_design and detailed placement, with 4 threads.

.. code-block:: text

   cells 39644
   cell_area_um2 5706.9
   macro_area_um2 1591.7
   utilization_pct 53.5
   wns_ps -37.2
   tns_ps -3721.6
   hold_wns_ps -6.8
   u_issue   -37.2  124  lookup_set[1]_reg/QN -> u_issue.decision_tags[2][27]_reg/D
   u_merge    -1.6    1  u_merge.write_entry[7]_reg/QN -> u_merge.operand_sram0.macro/wdata_in[56]

Timing is at the slow corner with ideal clocks, 5% derates and 35 ps setup uncertainty. Every failing endpoint but one lies on the set-index compare that selects the bypassed tag word in cycle 4. About 30 logic levels sit between the registered set index and the decision register. The miss is inside the bar set for placement (about 60 ps) and is left open. The change proposed for it is to compare the set indices of the two older requests one cycle earlier, in cycle 3, and to register the match.

An earlier run of the same stage mapped the merge unit's 64-bit adder as a ripple chain under Yosys's default ABC script and missed by 1,577 ps. The delay-oriented ABC script in the flow library removed that path for about 10% more cell area.

The clock tree, routing and sign-off of the slice were not run in this pass.
