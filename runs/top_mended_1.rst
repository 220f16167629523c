=========================================
Top laid out on the mended AXI4-Lite RTL
=========================================

This run lays out the top on the RTL of commit 1454e9a, in which the AXI4-Lite slave takes core ready through a two-flop synchronizer on ``axi_clk`` (record AXI4-Lite handshake under the core reset, and other traffic). It is the first top built to the end on the slice views with derated checks over input slew (commit a09a6a6, record Top rebuilt on the derated slice views) and on the slice rebuilt from committed files, whose final database is identical to the signed-off slice's (record Slice sign-off on floorplan D). ``make top-final`` ran at eight threads; the first ECO round reads the constraints after the extracted parasitics from commit e1f88f8. Synthesis and placement ran from commit c50accd and were not redone, since none of their inputs changed after it. Wall times are from ``build/stage_times.txt``. The last sections give its sign-off, flat timing, idle power and hand-off.

Placement to detailed route
---------------------------

+--------------------------+----------------------------------------------------------------------+----------------+
| stage                    | this run                                                             | wall time      |
+==========================+======================================================================+================+
| synthesis                | 16,309 cells, 2,841.0 um2                                            | 22 s           |
+--------------------------+----------------------------------------------------------------------+----------------+
| floorplan                | 338.958 x 412.830 um, as before                                      | 42 s           |
+--------------------------+----------------------------------------------------------------------+----------------+
| placement                | 23,308 cells, 3,867.8 um2; setup +151.4 ps, hold -9.7 ps (ideal      | 328 s          |
|                          | clocks)                                                              |                |
+--------------------------+----------------------------------------------------------------------+----------------+
| clock tree               | 27,621 cells, 4,356.0 um2; setup +34.4 ps, hold +4.8 ps              | 219 s          |
+--------------------------+----------------------------------------------------------------------+----------------+
| global route             | 0 overflow after five rounds of overflow removal (197 extra          | 1,280 s        |
|                          | iterations; the non-default rule turned off on four clock nets),     |                |
|                          | 621,001 um, 19 min 1 s of routing; repair resized 14 cells and       |                |
|                          | inserted 257 hold buffers; setup -4.0 ps (TNS -5.0 ps), hold +4.4 ps |                |
+--------------------------+----------------------------------------------------------------------+----------------+
| detailed route           | 0 violations after twelve passes (14,531, 3,175, 2,719, 171, 43, 33, | 4,910 s        |
|                          | 21, 3, 1, 1, 1, 0) in 1 h 18 min 42 s; 556,408 um, 366,970 vias;     |                |
|                          | peak 16.7 GB; 27,922 cells, 4,391.5 um2                              |                |
+--------------------------+----------------------------------------------------------------------+----------------+
| extraction of the routes | setup -3.4 ps (TNS -8.1 ps), hold -7.3 ps, 18 slew violations        | 24 s           |
+--------------------------+----------------------------------------------------------------------+----------------+

Against the top built on the same views from the earlier RTL (record Top rebuilt on the derated slice views), the routed and extracted design starts the ECO rounds with 17.1 ps less setup miss, 21.8 ps less hold miss and about half the slew misses.

Flat timing before the ECO rounds
---------------------------------

``make flat-timing`` with ``FLAT_TOP_NETLIST`` set to a netlist written from ``5_route.odb``, ``FLAT_TOP_SPEF`` to the extraction ``5_3_routed.spef`` and an output folder of its own (not a project result) gave 2 failures in 68 checks: setup -2.4 ps at the slow corner (``host3_req_data[71]`` into ``u_host_port3`` entries, 3 endpoints) and hold -7.3 ps at the fast corner (``u_host_port*`` entries into ``u_request_xbar.lane_request``, 28 endpoints), both inside the top and both the misses that the top's own extracted timing reads and the ECO rounds repair. All 28 comparisons of the top timed through the slice views against flat timing were within the 6 ps margin, at both corners and in both modes: through the views the top read at most 1.9 ps better than flat, and up to 25.3 ps worse. ``make clock-arrivals`` on the same sessions read 550.2 ps of insertion and 72.0 ps of skew at the slow corner, against 590 and 100 ps. That run also printed ``PASS hold shift FF flat: WNS -0.0 ps, 1 failing endpoints``: the check took a slack rounded to -0.0 as met, and from commit bf2ef93 it fails.

First ECO round
---------------

.. code-block:: text

   routed: setup -3.4 ps, tns -8.1 ps, hold -7.3 ps, slew violations 18
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 207 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 216 hold buffers.
   eco: 228 cells added or moved, 0 swapped in place, 218 nets cleared for routing

The route stopped twice on a pin without an access point, both times in pass 2 and on the D pin of a response-buffer flop that the round did not touch, as in the earlier runs; ``flow/lib/eco_attempts.sh`` cleared the cell's nets and resumed each time:

+----------+----------------------------------------------+--------------------------------------------------------+
| attempt  | passes                                       | end                                                    |
+==========+==============================================+========================================================+
| 1        | 1,312 and 636 violations after passes 0 and  | DRT-1231 in pass 2 at u_response_xbar.slice_lane[0].u_ |
|          | 1                                            | buffer.entries[217]_reg/D; its cell's five nets        |
|          |                                              | cleared (40 min)                                       |
+----------+----------------------------------------------+--------------------------------------------------------+
| 2        | 1,319 and 636                                | DRT-1231 in pass 2 at u_response_xbar.slice_lane[6].u_ |
|          |                                              | buffer.entries[286]_reg/D; four nets cleared (39 min)  |
+----------+----------------------------------------------+--------------------------------------------------------+
| 3        | 1,325, 636, 612, 25, 10, 4, 4 and 0 after    | clean, 52 min of routing; 556,608 um, 368,466 vias;    |
|          | passes 0 to 7                                | peak 17.6 GB (55 min)                                  |
+----------+----------------------------------------------+--------------------------------------------------------+

The stage took 8,069 s. The session that finished the route estimates parasitics from placement, and read ``setup 25.2 ps, tns 0.0 ps, hold -6.4 ps, slew violations 0`` after it.

Second ECO round
----------------

Extracted again, the first round's routes read:

.. code-block:: text

   first round: setup 4.4 ps, tns 0.0 ps, hold 3.8 ps, slew violations 0
   SS  flat      insertion  478.5 to  537.0 ps  skew  58.5 ps (slice view 248.2 to 301.3 ps inside)
   FF  flat      insertion  299.4 to  359.4 ps  skew  60.0 ps (slice view 162.1 to 197.0 ps inside)
   eco: 0 drivers over the slew limit buffered
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   eco: 44 cells added or moved, 0 swapped in place, 0 nets cleared for routing

With hold under the round's 5 ps threshold, the round inserted 44 hold buffers. It cleared no wires, since none of the nets on the added cells held one when the round counted them after legalization. A session outside make read both databases: each net that a hold buffer split (eight looked at) held a wire in ``5_3_eco.odb`` and none in ``5_4_eco_placed.odb``, so the round's repair had already removed them, which is what the count would have done; which command removed them was not examined. The router routes those nets from the incremental global route's guides.


The route left 381, 305, 299, 9, 7 and 0 violations after passes 0 to 5, in 50 min 30 s of routing (peak 19.2 GB), with no DRT-1231 stop: 556,644 um of wire and 368,698 vias. The stage took 3,271 s, and its session read ``after the second round: setup 4.4 ps, tns 0.0 ps, hold 5.0 ps, slew violations 0``.

Vt stage, final database and GDS
--------------------------------

On the second round's extraction the Vt stage read setup +4.3 ps and hold +4.9 ps with no pin over the slew limit, and swapped nothing (89 s). The final stage (116 s) read setup +4.3 ps, TNS 0, hold +4.9 ps on its own extraction, and the GDS (14 s) held 179 cells with 0 errors. The clock reached the top's flops at 478.5 to 533.7 ps at the slow corner and the slice clock pins at 231.1 to 236.0 ps (flat insertion 478.5 to 537.3 ps through the slice views, 58.8 ps of skew).

Own checks on the final databases
---------------------------------

Run with make on the final netlists, parasitics and databases of both levels:

- ``make flat-timing`` (three sessions at a time): 0 of 68 checks failed. Flat WNS, functional mode: setup +1.1 ps at the slow corner, hold +33.0 ps at the slow and +5.2 ps at the fast corner; shift: hold +18.5 ps (slow) and +4.3 ps (fast), setup over 7.3 ns. Every comparison of the top timed through the slice views was within 6 ps of flat: through the views the top read at most 1.9 ps better than flat, and up to 25.2 ps worse. The closest crossing is hold into the slices from ports at the fast corner, +6.6 ps (slice 4).
- ``make hold-area``: slice 4.10% (3,534 hold cells), top 7.28% (3,675), whole design 4.36%, against 10%.
- ``make slvt-share``: slice 3.71%, top 3.74% (28,191 own cells), whole design 3.71% of 386,231 cells, against 28%.
- ``make clock-arrivals`` (on flat sessions that it ran again): latest sink 550.8 ps at the slow corner (the map SRAMs' read clock in slice 2), skew 72.3 ps, against 590 and 100 ps.
- ``make four-state`` (the top's RTL, unchanged since commit 1454e9a): passes, 0 unknown samples and 0 response errors.
- ``make scan-shift``: the slice's 4 chains (7,589 flops) and the top's 36 chains through all eight slices (65,989 flops) shift, 2,026 cycles at 10 ns; the top keeps 4 flops without scan, its reset synchronizers' flops.

Sign-off, first part
--------------------

``signoff run signoff/baltrum_top.toml --only timing,layout,logic`` at eight jobs, with an output folder of its own, on the final database: SIGNOFF PARTIAL (not signed off), 19 checks passed and none failed in 618 s; frozen and antenna were not applicable, and lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults and record were not run. Its figures: setup +5.5 ps at the slow corner and hold +4.95 ps at the fast corner in both modes, clock skew 52.7 ps and port skew 31.1 ps, 0 router violations, 556,645 um of wire and 368,698 vias, 28,191 placed top cells (4,414.9 um2), static drop 0.603%, and 405.3 mW of design power at the typical corner (an estimate, on the SRAMs' typical views and each slice at the 48.84 mW of its own run).

Sign-off
--------

``signoff run signoff/baltrum_top.toml --out build/signoff/baltrum_top -j 8 --record`` on the final database, from commit a7ad919 (whose flow, constraints and RTL are those of e1f88f8): SIGNOFF PASS, 29 checks passed in 2,069 s; frozen, antenna, rebuilt, faults and record were not applicable. The slice's own report of its sign-off (record Slice sign-off on floorplan D) was read by the levels check. Its figures:

- slack at the slice views: setup +5.5 ps at the slow corner (``host3_req_data[96]`` into ``u_host_port3``), hold +4.95 ps at the fast corner (a response-buffer scan input), the same in shift;
- clocks: 5,289 clock pins, skew 52.7 ps, port skew 31.1 ps (``clk``, slow corner) and 13.4 ps (``axi_clk``), clock slew 29.1 ps at the typical corner, mean register clock 476.8 ps at the slow and 303.2 ps at the fast corner;
- electrical: no pin over a slew or capacitance limit, worst slew 318.6 ps against 320 ps;
- routing: 0 violations, 0 opens and shorts, 556,645 um of wire and 368,698 vias; 28,191 placed top cells, 4,414.9 um2; 16,301 synthesized cells and 5,281 registers;
- drc: 0 judged markers, on 286 of the die's 1,428 windows that the deck drew; lvs: 0 opens and shorts of 30,890 nets, 0 ports without their label;
- ir: 0.60314% on VDD and 0.59371% on VSS, both at clock buffers of the hub's first band (estimates);
- power: 405.3 mW at the typical corner on the ``workload`` run, 14.6 mW of it in the top's own cells and each slice at the 48.84 mW of its own run (an estimate, on the SRAMs' typical views);
- function: bench 16 of 16, coverage 99.76% of lines and 99.34% of branches, mutants 30 of 30 and 19 of 20 in control logic (survivor 104 as before), gate-level simulation of the synthesized and the final netlists passes every test at four seeds.

Flat timing and idle power on the signed-off databases
------------------------------------------------------

``make flat-timing`` on the same final netlists and parasitics: 0 of 68 checks failed, the same figures as the run above: flat WNS setup +1.1 ps at the slow corner, hold +5.2 ps (functional) and +4.3 ps (shift) at the fast corner; every comparison through the slice views within 6 ps, at most 1.9 ps better than flat; the closest crossing hold into the slices from ports at the fast corner, +6.6 ps (slice 4). With this, the pending row flat_timing is removed.

``make idle-power`` (compile at five jobs): 1.94% of the workload, 2.47 mW idle against 127.0 mW at the typical corner; the top's own cells 10.28% (1.52 against 14.83 mW), each slice 0.83 to 0.85%; 99.1% of leaf pins annotated in both runs. The gate-level bench took 1,437 s to build in Verilator and the whole check 1,762 s.

Hand-off
--------

``make handoff`` wrote the views of both levels to ``build/handoff`` (manifest at commit a7ad919) and the two generated tables of the integration notes. The clock-arrival table reads 478.5 to 550.8 ps at the slow corner (72.3 ps of skew, the host port 0 entries to the map SRAMs' read clock of slice 2) and 299.5 to 369.1 ps at the fast corner (69.6 ps). The port-budget table still finds the groups of the pending row slice_port_budgets outside their budgets: ``req_credit`` 980.3 ps and ``req_data`` 896.4 ps at the slow corner against 850 and 800 ps, the link inputs up to 659.2 ps and the link outputs up to 468.1 ps against 440 ps, and ``rsp_data``, ``reset_done``, ``merge_event`` and ``busy`` down to -38.4 ps against the 0 ps minimum. ``scan_in`` in the functional mode, short by 24.4 ps on the top of commit 67074ce, now meets its minimum (+2.2 ps at the fast corner).

``make pictures`` redrew ``top_place.png``, ``top_route.png`` and ``top_clock.png`` from this layout; the slice pictures came out pixel for pixel as before.

Open
----

The rows slice_port_budgets and requests_per_cycle of ``signoff/pending`` stay open, so ``signoff run --release`` cannot pass yet. Row flat_timing is closed by this top.
