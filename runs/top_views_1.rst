=======================================
Top rebuilt on the derated slice views
=======================================

The record Top sign-off on the signed-off slice found that the slice's timing views read better than flat timing at the slice pins, and a trial outside the flow showed views that agree with it. This run writes the views that way in the flow (commit a09a6a6) and rebuilds the top on them from placement with ``make top-final`` at eight threads, on the signed-off slice's final database, which did not change. A release run from a fresh clone shared the machine from the top's placement on (eight threads as well). The run had not ended when this record was written; it stands in the second ECO round.

Views
-----

``flow/lib/timing_model.tcl`` writes each view in a session of its corner alone, as before, and now:

- gives the clock port the top's clock slew at the slice clock pin, measured on the eight slice clock pins of the signed-off top (largest late and smallest early slew, rounded outwards): 41 and 30 ps at the slow corner, 34 and 24 at the typical one, 31 and 22 at the fast one;
- keeps the slice constraints' driving cell off the data inputs while it reads them (a driving cell cannot be taken off once set, and a later input transition does not replace it), and refuses a view whose clock port has a driver, which ``make handoff-bad`` checks as before;
- measures each data input's setup and hold margin in the slice alone with the constraints' derates in place, no clock uncertainty, the pin at the clock edge and no output constraint, at input slews of 5, 10, 20, 40, 80, 160, 320 and 640 ps, and ``flow/lib/view_checks.py`` writes them into the view as tables over the pin's slew, with a ``max_transition`` of 320 ps on every data input. A margins file that misses a value is refused, and ``make handoff-bad`` checks that.

All three views came out with 10,528 check values for 329 inputs. At the slow corner the margins agree with the trial's within 0.73 ps (its early clock slew was 35 ps against 30 here) and at the fast corner within 0.09 ps. Each view took about 3 minutes. The top's constraints derate the slice instances' cell delays by 0.915 early and 1.07 late, for the views' clock-to-output arcs.

A first look at the signed-off top's database with the new views and constraints, in a plain OpenSTA session of the fast corner alone (not a project check), found no hold miss at the slice pins, but it counted the port budgets from a register clocked at 301.8 ps, where the flat check's resolved constraints of that top use one at 282.4 ps; most likely the new derate, which also stretches the views' clock-tree arcs, moved the mean clock arrival that picks the register. That was not examined further, and the session's figures were not compared with flat timing, which waits for the rebuilt top and ``make flat-timing``.

Scan enable at the clock tree
-----------------------------

The first start of the rebuild read, after the clock tree:

.. code-block:: text

   wns_ps -40.8
   tns_ps -104.9
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk)
                     -438.0  953.7   library setup time
                             -40.8   slack (VIOLATED)

Four paths failed, all from ``scan_en`` into slices 7, 6, 4 and 2. The new view asks 438 to 467 ps of setup on ``scan_en`` at the slow corner (the old scalar view 408 ps), since the slice's own enable tree reaches every scan flop and clock gate with the derates in place. The top's functional constraints gave ``scan_en`` 250 ps of outside delay, so its 1,250 ps cycle left the top's own tree about 220 ps. The path exists only in the flow, which leaves the enable free so that shift paths get hold repair: sign-off holds ``scan_en`` low by case analysis in the functional mode and times it at 10 ns in shift. The enable changes only while the shift clock runs at 10 ns, and the slice's constraints already give it the whole cycle. The top's functional constraints now do the same (commit afbc1c7, ``-max 0`` on ``scan_en``), and the build was started again from placement.

Placement to detailed route
---------------------------

+-------------------+------------------------------------------------------------+-------------------------------------------+
| stage             | this run                                                   | signed-off top, old views                 |
+===================+============================================================+===========================================+
| placement         | 23,188 cells, 3,837.2 um2; setup +114.8 ps, hold -10.1 ps  | 23,044 cells, 3,843.2 um2; setup +24.1 ps |
|                   | (ideal clocks)                                             | hold -10.0 ps                             |
+-------------------+------------------------------------------------------------+-------------------------------------------+
| clock tree        | setup +8.3 ps, hold +4.7 ps; 3,742 hold buffers (7.47% of  | setup +4.5 ps, hold +4.6 ps; 3,425 (6.87%)|
|                   | cell area); flat insertion 452.9 to 506.7 ps slow (53.9 ps | flat insertion 446.7 to 507.4 ps slow     |
|                   | skew), 287.7 to 338.3 ps fast (50.6 ps)                    | (60.7 ps), 281.9 to 334.6 ps fast (52.7)  |
+-------------------+------------------------------------------------------------+-------------------------------------------+
| global route      | 0 overflow, 620,047 um; setup -26.1 ps and hold -8.6 ps    | 0 overflow, 627,455 um in 26 min 47 s     |
|                   | before repair, +5.2 ps and +4.9 ps after (270 hold         |                                           |
|                   | buffers); 41 min 11 s of routing, 2,730 s for the stage    |                                           |
+-------------------+------------------------------------------------------------+-------------------------------------------+
| detailed route    | 0 violations after seven passes (14,753, 3,320, 2,568,     | 0 after six passes                        |
|                   | 113, 3, 3, 0) in 2 h 2 min; 556,279 um, 365,966 vias;      |                                           |
|                   | 7,738 s for the stage, peak 16.8 GB                        |                                           |
+-------------------+------------------------------------------------------------+-------------------------------------------+
| routed, extracted | setup -20.5 ps (TNS -204.8 ps), hold -29.1 ps, 35 slew     | setup -29.8 ps (TNS -563.6 ps), hold      |
| (first ECO round  | violations                                                 | -18.4 ps, 42 slew violations              |
| reads)            |                                                            |                                           |
+-------------------+------------------------------------------------------------+-------------------------------------------+

Global route ran five rounds of overflow removal (246 extra iterations, against 148 for the old views) and turned off the non-default rule on more clock nets, but ended with no overflow on any layer and less wire. The routed hold miss is 10.7 ps deeper than on the old views, as expected where the views now show the derated slice paths and slow input slews; the ECO rounds repair hold, setup and slew on the extracted routes as before.

First ECO round
---------------

.. code-block:: text

   routed: setup -20.5 ps, tns -204.8 ps, hold -29.1 ps, slew violations 35
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 12 nets.
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   [INFO RSZ-0051] Resized 21 instances: 0 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0046] Found 647 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 953 hold buffers.
   eco: 972 cells added or moved, 12 swapped in place, 978 nets cleared for routing

The round found 647 endpoints under hold and inserted 953 hold buffers, against 639 in the same round on the old views. Its detailed route left 2,053 and then 652 violations after passes 0 and 1 (2,052 and 653 on the old views) and stopped in pass 2 on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_host_port1.entries\[50\]_reg/D does not have access point
   eco: route stopped with DRT-1231, 5 nets on 1 pins' cells cleared

The stage's second attempt cleared the wires of the five nets on that cell as well and started the route again from the repaired database. The machine stopped while it routed, so the stage stood unfinished. It was resumed with the same command that ``flow/lib/eco_attempts.sh`` gives its second attempt (``ECO_RESUME=1``, from the database that the first attempt saved), run outside make in place of a new first attempt; ``make top-final`` then took the finished stage as up to date and went on with the second round. A run of ``make`` from a clean build runs the first attempt itself. The resumed attempts:

+---------+-----------------------------------------------+---------------------------------------------------------------+
| attempt | passes                                        | end                                                           |
+=========+===============================================+===============================================================+
| 2       | 1,905 and 650 violations after passes 0 and 1 | DRT-1231 in pass 2 at                                         |
|         | (34 min for pass 1)                           | ``u_response_xbar.slice_lane[0].u_buffer.entries[53]_reg/D``; |
|         |                                               | its cell's five nets cleared                                  |
+---------+-----------------------------------------------+---------------------------------------------------------------+
| 3       | 1,913, 650, 625, 12, 5, 5 and 0 violations    | clean after seven passes, 2 h 4 min of routing; 557,291 um,   |
|         | after passes 0 to 6                           | 371,183 vias; peak 17.5 GB                                    |
+---------+-----------------------------------------------+---------------------------------------------------------------+

Attempts 2 and 3 took 12,986 s together, against 70 minutes for the first. Neither stopped pin is on a net that the round changed: the net of ``entries[53]_reg/D`` runs straight from slice 0's ``rsp_data[53]`` to four buffer entries, and neither flop has a cell abutting it in its row (read from the database that attempt 2 saved). The cause inside the router was not found. The round ended with:

.. code-block:: text

   eco: route clean, 0 markers
   after the eco (placement parasitics): setup 9.5 ps, tns 0.0 ps, hold -5.0 ps, slew violations 0

Second ECO round
----------------

Extracted again, the first round's routes read:

.. code-block:: text

   first round: setup 19.2 ps, tns 0.0 ps, hold -13.6 ps, slew violations 5
   SS  flat      insertion  459.0 to  533.6 ps  skew  74.6 ps (slice view 248.2 to 301.3 ps inside)
   FF  flat      insertion  282.8 to  357.6 ps  skew  74.8 ps (slice view 162.1 to 197.0 ps inside)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: 56 cells added or moved, 0 swapped in place, 56 nets cleared for routing

The worst hold endpoint before repair was ``u_axi_config.response_events[2]_reg/D`` (-13.6 ps at the fast corner). The round's route was still running when this record was written.

Flat timing of scan flops in shift
----------------------------------

ASAP7's scan flops give their D setup and hold checks under ``when : "(!SE * SI)"`` and ``"(!SE * !SI)"``, their SI checks under conditions with ``SE``, and each beside an unconditional check of the same kind. OpenSTA uses the unconditional check in every state of ``SE`` unless ``sta_cond_default_arcs_enabled`` is off. In a test netlist of one ``SDFHx1`` with ``se`` held by case analysis, the default setting timed both D and SI in either state; with the variable off, only SI was timed with ``se`` at 1 and only D with ``se`` at 0; ``set_disable_timing -from CLK -to D`` on the flop also removed the D checks. The variable would change every cell with conditional arcs (the kit's AO and OA files hold over 19,000 ``when`` lines each), so the flat session (commit b91423c) disables, on each scan flop whose ``SE`` the mode's case analysis holds, the checks of the input that the mux does not pass, counts them, and fails where a scan flop's ``SE`` is not held (a new fault in ``make flat-timing-bad``, a top scan flop whose ``SE`` comes from a data input).

On the signed-off top's final database with the new slice views (the top's constraints resolved on the new views), shift at the fast corner:

+-------------------------------------+---------------------------------+--------------------------------------+
|                                     | before (record Top sign-off on  | flat session of commit b91423c       |
|                                     | the signed-off slice)           |                                      |
+=====================================+=================================+======================================+
| D checks off (``SE`` held at 1)     | none                            | 65,987 scan flops, ``SE`` free on 0  |
+-------------------------------------+---------------------------------+--------------------------------------+
| flat hold, fast corner              | -11.6 ps, 276 endpoints         | -11.6 ps, 6 endpoints                |
+-------------------------------------+---------------------------------+--------------------------------------+
| worst endpoints                     | 262 of 276 link data at D pins  | ``scan_in[4]``, ``[6]``, ``[7]`` into|
|                                     |                                 | slice 0 and ``scan_in[8]``, ``[10]``,|
|                                     |                                 | ``[11]`` into slice 1, at SI pins    |
+-------------------------------------+---------------------------------+--------------------------------------+

The spine's data into the slices then has no path left in flat timing in shift, since all of it ends at D pins; the check reports that crossing with the top-alone figure (23.5 ps of hold through the views) and passes it only where the mode deselects D checks and no SI checks. The remaining ``scan_in`` misses read -11.8 ps through the new views as well, so the rebuilt top's repair sees them.

A sign-off run of the timing group alone (``signoff run --only timing``, its own output folder) on the same old database with the new views and constraints passed the sdc, exceptions, clocks, constrained, corners and parasitics checks, so the derate on the slice instances is accepted, and failed slack (hold -5.3 ps at the fast corner, ``scan_in[4]`` into ``u_slice0/scan_in[0]``, 41 endpoints) and electrical (22 pins over 320 ps at the slow corner, worst 609.6 ps at ``u_slice6/scan_in[1]``), both at the slice inputs that the new views now limit and the rebuilt top repairs.

Release run beside it
---------------------

A release run, ``make signoff`` in a fresh clone of commit afbc1c7 with an empty build folder, shared the machine with this build at eight threads. It was stopped after the slice's detailed route once and resumed by ``make`` from there. Wall times of its stages so far, from its ``build/stage_times.txt``:

+------------------------------------------+----------------------------+-----------------------------------------------+
| level                                    | stage and wall time (s)    | against this build                            |
+==========================================+============================+===============================================+
| slice                                    | 1_synth 73, 2_floorplan 22,| every database identical (sha1), from the     |
|                                          | 3_place 449, 4_cts 225,    | synthesized netlist to ``6_final.odb`` and the|
|                                          | 5_1_global_route 995,      | final netlist; the GDS and SPEF differ in     |
|                                          | 5_route 10,570, 5_3_extract| their dates                                   |
|                                          | 40, 5_3_eco 7,604,         |                                               |
|                                          | 5_4_extract 57, 5_4_eco    |                                               |
|                                          | 5,572, 5_5_extract 54,     |                                               |
|                                          | 5_5_vt 175, 6_final 72,    |                                               |
|                                          | 6_gds 18                   |                                               |
+------------------------------------------+----------------------------+-----------------------------------------------+
| slice views                              | slow 187, typical 194, fast| abstract identical; the Liberty views differ  |
|                                          | 201, abstract 9            | in 4 check values of the slow view, 2 of the  |
|                                          |                            | typical and 228 of the fast one (of 10,528    |
|                                          |                            | each), by at most about 0.001 ps              |
+------------------------------------------+----------------------------+-----------------------------------------------+
| top                                      | 1_synth 38, 2_floorplan 88,| identical (sha1) through the clock tree       |
|                                          | 3_place 750, 4_cts 591     |                                               |
+------------------------------------------+----------------------------+-----------------------------------------------+

So the views' margin measurement, at four threads in each corner's session, does not repeat to the last digit, although the databases it reads are identical; the top's placement and clock tree did not change with it. Two further sessions of the fast view on the present build's final database, written to a scratch folder, differed from each other in 220 lines at four threads and in none at one thread, so the measurement's threads are the cause. The flow still writes the views at four threads, since a change would rebuild the top and part the release run from its commit. The release run was at the top's global route when this record was written.

Open
----

The second ECO round, the Vt stage, the final database, sign-off of the top and ``make flat-timing`` are still to run on this build; ``make top-final`` resumes from the last finished stage, the first ECO round. The figures of the README and of the sign-off records remain those of the signed-off top built on the old views (flow of commit 67074ce).
