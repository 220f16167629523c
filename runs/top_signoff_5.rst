=====================================
Top sign-off on the signed-off slice
=====================================

The top of record Top route on the signed-off slice was taken through its second ECO round again with the fixes of commit e98093b, then through the Vt stage, the final stage and GDS, and signed off. ``make top-final`` reran every stage from the first round's database, at eight threads.

Second ECO round
----------------

With the constraints read after the extracted parasitics, the round (``5_4_eco``, 6,538 s, peak 18.8 GB) read on the first round's routes:

.. code-block:: text

   first round: setup 13.6 ps, tns 0.0 ps, hold -12.8 ps, slew violations 18
   eco: 9 drivers over the slew limit buffered
   eco: 3 buffer drivers sized up, 0 nets split at their loads over the slew limit
   [INFO RSZ-0032] Inserted 116 hold buffers.
   eco: 129 cells added or moved, 0 swapped in place, 130 nets cleared for routing
   eco: route clean, 0 markers

The first run of this round had cleared no nets (record Top route on the signed-off slice); this one cleared the 130 nets of the changed cells. The route converged in six passes and 1 h 38 min. The stage took 6,538 s against 4,562 s in the first run, since a slice route and sign-off runs shared the machine during passes 0 and 1.

+------+------------+----------+
| pass | violations | time     |
+======+============+==========+
| 0    | 901        | 30.9 min |
+------+------------+----------+
| 1    | 327        | 32.9 min |
+------+------------+----------+
| 2    | 298        | 13.6 min |
+------+------------+----------+
| 3    | 6          | 9.6 min  |
+------+------------+----------+
| 4    | 6          | 1.8 min  |
+------+------------+----------+
| 5    | 0          | 10.8 min |
+------+------------+----------+

The routed top has 563,906 um of wire and 375,222 vias. On placement estimates for the changed nets the round ended at setup +14.8 ps, hold +5.0 ps and 4 pins over the slew limit. These 4 pins are nets whose drivers were buffered, and they still carry the extracted wire of the whole net until the route.

Vt stage and the slew limit
---------------------------

On the second round's extraction the Vt stage read setup +14.2 ps and hold +3.6 ps with ``scan_en`` held low, so it made no setup swap. A first sign-off run of that final database (killed once the checks below had reported) passed slack and lvs. It found one pin over the slew limit in both modes at SS:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst place13320/A 0.3201 ns (at most 0.32)

The pin is one of five loads of an LVT BUFx2 (``place13321``), 0.06 ps over the limit. The Vt stage now swaps the driver of a net over the slew limit to its faster twin of the same footprint, after its setup swaps and with the same hold floor, so no routing is needed (commit 67074ce). On the same extraction it made one swap:

.. code-block:: text

   vt slew: place13321 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for place13320/A
   after 1 slew swaps: 0 pins over the slew limit, setup 14.2 ps, hold 3.6 ps

The final stage (186 s) and GDS (24 s, 0 errors) followed. The final database holds 28,754 top cells beside the slices, not counting taps and fill.

Sign-off
--------

``signoff run signoff/baltrum_top.toml --record`` (eight jobs, 64 min) on that final database passed every check. It failed only on the pending rows of the checks that now pass, each with "nothing fails under the pending row: remove the row": routing, ir, drc, lvs, slack, clocks, electrical and levels. Slack read setup +16.0 ps at SS and hold +3.6 ps, and the run wrote 30 figures to ``runs/signoff.csv``. The rows were removed, and the run was repeated with ``--record``:

.. code-block:: text

   SIGNOFF PASS baltrum_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 66 min at eight jobs, the DRC alone 3,930 s, while the landing checks of a clean clone ran beside it. Its figures:

+-------------+---------------------------------------------------------------------------------------+
| check       | figure                                                                                |
+=============+=======================================================================================+
| slack       | setup +16.0 ps at SS, hold +3.6 ps, in both modes                                     |
+-------------+---------------------------------------------------------------------------------------+
| electrical  | no pin over a limit; worst slew 319.6 ps at SS (``_23308_/Y``) against 320 ps         |
+-------------+---------------------------------------------------------------------------------------+
| clocks      | skew 79.8 ps, port skew 39.2 ps at SS against 62.5 ps, clock slew 28.7 ps at TT,      |
|             | mean register clock 469.3 ps at SS and 303.0 ps at FF                                 |
+-------------+---------------------------------------------------------------------------------------+
| routing     | 0 violations, 0 opens, 0 shorts of 31,400 signal nets; 563,906 um of wire, 375,222    |
|             | vias                                                                                  |
+-------------+---------------------------------------------------------------------------------------+
| drc         | 0 markers of the judged rules on 286 of 1,428 windows; 478,006 markers in 17 rules    |
|             | that stock blocks break too                                                           |
+-------------+---------------------------------------------------------------------------------------+
| lvs         | 0 shorts, 0 opens (metal and vias traced to the cells' pins)                          |
+-------------+---------------------------------------------------------------------------------------+
| ir          | 0.74471% (5.21 mV) on VDD and 0.67086% on VSS against 1.6%, an estimate on the        |
|             | SRAMs' typical views; with the slice's 0.39971%, 1.14% on VDD for both levels         |
+-------------+---------------------------------------------------------------------------------------+
| power       | 405.5 mW on the top bench's workload at TT, of which 14.8 mW in the top's own cells,  |
|             | each slice at the 48.84 mW of its own run (an estimate)                               |
+-------------+---------------------------------------------------------------------------------------+
| levels      | the slice's sign-off report says PASS on the same GDS and RTL                         |
+-------------+---------------------------------------------------------------------------------------+

A partial run (``--only drc,lvs,ir``, two jobs, its own output folder) on the final database before this round had passed lvs and ir too. Its DRC was stopped after 98 of 286 windows, since the full runs check it at eight jobs.

Own checks on the final databases
---------------------------------

+-------------------+----------------------------------------------------------------------------+---------+
| check             | figure                                                                     | verdict |
+===================+============================================================================+=========+
| ``hold-area``     | slice 4.10% (3,534 hold cells), top 8.76% (4,471 cells, 391.1 of 4,463.4   | pass    |
|                   | um2), whole design 4.48% (the top once and the slice eight times)          |         |
+-------------------+----------------------------------------------------------------------------+---------+
| ``slvt-share``    | slice 3.71%, top 3.85%, whole design 3.72% of 386,794 cells                | pass    |
+-------------------+----------------------------------------------------------------------------+---------+
| ``clock-arrivals``| 461.8 to 553.9 ps at SS (92.1 ps of skew), 286.9 to 372.4 ps at FF         | pass    |
|                   | (85.5 ps); the latest sinks are the map SRAMs' read clocks                 |         |
+-------------------+----------------------------------------------------------------------------+---------+
| ``flat-timing``   | 28 of 72 checks fail: hold -4.6 ps at FF in the functional mode (33        | fail    |
|                   | endpoints) and -11.6 ps at FF in shift (276), and 24 comparisons in which  |         |
|                   | top alone reads better than flat by more than 6 ps; setup +1.1 ps at SS    |         |
+-------------------+----------------------------------------------------------------------------+---------+
| ``scan-shift``    | 4 slice chains (7,589 flops) and 36 top chains (65,987 flops) shift        | pass    |
+-------------------+----------------------------------------------------------------------------+---------+
| ``idle-power``    | 1.95% of the workload (2.48 against 127.2 mW, typical corner), top 10.21%  | pass    |
+-------------------+----------------------------------------------------------------------------+---------+

The flat hold misses are at the link response data, link credit and ``scan_in`` inputs of the slices, where the top's path from the block pin through the edge-strip buffer meets the slice's own hold buffers. In shift, 262 of the 276 endpoints are link response data bits at the D pins of slice scan flops, which the shift mode times as well.

Flat timing against the slice's timing view
-------------------------------------------

Sign-off times the top through the slice's Liberty view, and the flat check compares that with both netlists and both SPEFs. On the final database of record Top route on the signed-off slice the view read better than flat by up to 17.1 ps for hold at FF (``link5_req_credit[3]``, +0.3 ps against -16.8 ps) and by 80.7 ps for setup at SS into the slices from ports. A probe of the slice alone, adding one missing item at a time, gave the causes:

- ``write_timing_model`` sets every derate aside while it writes the view (OpenSTA's model maker), so the view's checks carry no OCV on the slice's clock or data paths; the top derates only the view's clock-to-output arcs.
- The view is written with an ideal clock port, while the slice's ``clk`` pin sees 23 to 30 ps of slew at FF and 36 to 41 ps at SS in the top.
- Its checks were computed with the BUFx4 driving cell, whose delay into the slice's input net the top's own driver covers again.
- Its checks have one value for every input slew. The 80.7 ps is slew: the top net to ``u_slice6/scan_in[1]`` arrives with 592 ps of slew at FF, and the slice's first buffer then takes 76.4 ps instead of about 15 ps. The view sets no input transition limit, so the top never sees such slews (11 slice pins over 320 ps at FF and 32 at SS on that layout).
- Its clock-to-output arcs are the late paths, which the top also uses for hold.

+------------------------------------+-------+------+---------+---------+----------+----------+
| pin, check, corner                 | view  | clock| data    | clock   | input    | top less |
|                                    | (ps)  | OCV  | OCV     | slew    | drive,   | flat     |
|                                    |       |      |         |         | slew     |          |
+====================================+=======+======+=========+=========+==========+==========+
| ``link_req_credit[3]``, hold, FF   | 120.1 | 8.9  | 3.2     | 3.6     | 1.3      | 17.1     |
+------------------------------------+-------+------+---------+---------+----------+----------+
| ``link_rsp_data[37]``, hold, FF    | 136.7 | 9.2  | 2.6     | 3.7     | 1.0      | 16.4     |
+------------------------------------+-------+------+---------+---------+----------+----------+
| ``link_req_credit[3]``, hold, SS   | 137.8 | 13.4 | 6.8     | 7.8     | 3.8      | 30.9     |
+------------------------------------+-------+------+---------+---------+----------+----------+
| ``scan_in[1]``, setup, SS          | -122.7| 13.1 | 6.1     | -6.7    | 95.5     | 110.2    |
+------------------------------------+-------+------+---------+---------+----------+----------+

A trial on the same layout, outside the flow, wrote the view again with derated margins taken over eight input slews as constraint tables, the top's clock slew at the slice pin and no driving cell, and added an early/late derate of 0.915 and 1.07 on the view's clock-to-output arcs to the top's constraints. All 16 comparison groups then came within 6 ps of flat in both modes (worst +2.0 ps), and 181 top endpoints at FF fell under 5 ps of hold (45 under 0), close to the 162 (39) that flat timing itself finds. Derating the view's checks alone (``set_timing_derate -cell_check``) or adding uncertainty at the slice clock pins left three groups failing and cannot follow slew. The slew figures and the two derates are fitted to this top's clock tree. The views are to be written this way and the top rebuilt on them, after which its ECO repairs the hold misses that the view now hides.

Not run
-------

``make signoff`` from a fresh clone ran from an empty build folder through the slice's global route, where every database (synthesis netlist, floorplan, placement, clock tree, global route and repair) was identical to the signed-off slice's, and its detailed route was killed when the machine ran out of memory. The release run has not been made.
