=========================================
Slice clock ribs between the SRAM columns
=========================================

The record Slice floorplan D: clock wire at the global route found that floorplan D's clock nets detour round the SRAM columns, since no wire crosses a column from west to east outside the channel between y = 33.6 and 61.4 um, and that the flop clock pins then spread over 151.0 ps at the slow corner at the global route, against 44.7 ps on the tree's estimate. This record gives the trials made on floorplan D's placed database (``3_place.odb`` of ``make slice-place``) to remove that cause, and the change taken into the flow (commit b75d9f3).

How the trials were run and read
--------------------------------

Each trial ran the clock-tree stage (``flow/lib/cts.tcl`` with the trial's change, eight threads), then a global route with the stage's layer range and adjustments and no repair, in a build folder of its own. The readings, taken on the global-route parasitics with the stage's constraints:

- spread: the latest minus the earliest clock arrival over all register clock pins, flops and SRAMs, the later of the two corners (the slow one);
- crossing nets: clock nets with pins on both sides of a column and at least one pin outside that column's channel, counted apart for leaf nets (those that drive a register) and upper nets;
- setup and hold: the worst slack at the global route before any repair.

The committed tree's figures come from floorplan D's own ``5_1_global_route.odb``, read in the same way.

Results
-------

+-----------------------------------+------------------+--------------+----------+--------------+--------------------+-------------+--------+
| trial                             | spread at the    | global route | overflow | crossing     | spread at the      | setup (ps)  | hold   |
|                                   | tree (ps, flops) | time         |          | nets (leaf / | global route (ps)  |             | (ps)   |
|                                   |                  |              |          | upper)       |                    |             |        |
+===================================+==================+==============+==========+==============+====================+=============+========+
| committed tree                    | 44.7             | 26.0 min     | 17       | 61 / 13      | 151.0 (233.3 to    | -276.3      | -101.9 |
|                                   |                  |              |          |              | 384.3)             |             |        |
+-----------------------------------+------------------+--------------+----------+--------------+--------------------+-------------+--------+
| C1: leaf cluster diameter 10 um   | not read         | 22.8 min     | 11       | 59 / 10      | 151.4 (216.0 to    | -252.2      | -83.9  |
| in place of 16                    |                  |              |          |              | 367.5)             |             |        |
+-----------------------------------+------------------+--------------+----------+--------------+--------------------+-------------+--------+
| C1 with global-route adjustments  | not read         | 1 h 36.9 min | 790      | 59 / 10      | 208.4 (216.0 to    | -468.7      | -118.1 |
| of 0.5 on M2 and 0.3 on M3        |                  |              |          |              | 424.4)             |             |        |
+-----------------------------------+------------------+--------------+----------+--------------+--------------------+-------------+--------+
| F2: clock ribs and clock gates    | 32.7             | 9.4 min      | 5        | 0 / 0        | 79.8 (293.1 to     | -285.2      | +0.8   |
| copied per strip                  |                  |              |          |              | 372.8)             |             |        |
+-----------------------------------+------------------+--------------+----------+--------------+--------------------+-------------+--------+
| F3: F2 with a buffer at each SRAM | 34.0             | 9.7 min      | 6        | 0 / 1        | 53.2 (318.1 to     | -302.3      | -0.8   |
| clock pin below a flop leaf       |                  |              |          |              | 371.2)             |             |        |
+-----------------------------------+------------------+--------------+----------+--------------+--------------------+-------------+--------+

C1 changed nothing. The tree builder scales x and y by the span of the sinks in each direction and compares distances against the diameter over the shorter span, so on the 143.4 um by 95.0 um slice a gap of 10.5 um across a column reads as about 7 um; and most crossing leaves were not on the register tree at all but below the clock gates (the vault's entry gates beside the west column, the replay slots' and the ingress entries' gates beside the east one), whose trees the diameter does not shape. Raising the global-route adjustments on C1 overflowed 790 times and was not pursued, as the stage's comment had found on an earlier floorplan.

Three placement trials tried to keep registers out of the outer pockets beside the edge columns, where 1,298 of the 7,638 registers and clock gates stood:

- an inclusive region for all registers and clock gates, outside the pockets: neither the global nor the detailed placer applied it, and the placement came out unchanged (WNS -37.9 ps);
- each pocket register mirrored out after global placement (1,300 moved, 21.6 um on average), then an incremental placement: the placer skipped it (GPL-0156, every instance placed), so the other cells stayed in the pockets; its global route was still in its third round of 50 congestion iterations after more than 70 min and was stopped;
- all registers held where they stood while the other cells were placed again: the global placer diverged (GPL-0305).

In the committed tree the late pins were those of the pockets themselves: leaves in the north-west pocket received their clock at 268 to 270 ps at the slow corner, against about 232 ps in the core, because the upper nets that feed them detour as well.

The change
----------

Ahead of the tree builder, ``flow/lib/clock_ribs.tcl``:

- splits the slice into four strips between and beside the three SRAM columns;
- gives each clock gate whose registers lie in more than one strip a copy on the same enable for each strip but its largest (37 copies; two gates moved to their largest group);
- gives each sink of the clock port, registers and clock gates, to a rib buffer in the channel for its strip and its half of the slice (eight ribs, from 100 to 1,402 sinks).

The tree builder then builds a tree below each rib and each gate, and balances them (36 delay buffers). The upper nets run along the channel and the ribs' trees stay inside their strips. In F2 the SRAMs' six shared clock buffers, hung below the nearest leaf of any kind, came at both ends of the spread: two below the clock gates' balancing buffers came 60 ps early, and one with 30 um of wire to its farther pin came last. F3 gives each SRAM clock pin a buffer at the pin, below the nearest leaf that clocks flops. Its global route read the flops at 318.1 to 355.0 ps (36.9 ps) and the SRAM pins at 347.0 to 371.2 ps. The last SRAM pin, ``u_release.data_sram`` at 371.2 ps, hung below a leaf in the west pocket across its column, the one upper net that crossed; the committed flow keeps each SRAM buffer to a leaf in its pin's strip.

Cost: the tree's estimate puts the flops at 306.1 to 340.1 ps at the slow corner, against 223.1 to 267.8 ps before, since the ribs add a level and the builder balances the smaller ribs to the largest. At the global route the latest pin comes at 371.2 ps, against 384.3 ps before. The clock-tree stage inserted 3,152 hold buffers (3.69% of cell area), against 3,222 (3.77%). The setup slack before repair, -302.3 ps, is of the same kind as before (signal nets that cross the columns, repaired at the stage); the hold slack before repair rose from -101.9 to -0.8 ps.

In the flow
-----------

``make slice-global-route`` on commit b75d9f3, eight threads, from floorplan D's placement, which the change leaves as it was:

+----------------------------+---------------------------------------------------------------+
| stage                      | figures                                                       |
+============================+===============================================================+
| clock tree (6 min)         | 37 gate copies, eight ribs of 100 to 1,402 sinks, 36          |
|                            | balancing buffers; flops 306.1 to 340.1 ps (34.0 ps) and SRAM |
|                            | pins 327.5 to 349.0 ps on the tree's estimate; setup +1.9 ps  |
|                            | and hold +4.0 ps at the stage's end; 3,170 hold buffers       |
|                            | (231.1 um2, 3.71%)                                            |
+----------------------------+---------------------------------------------------------------+
| global route (10.9 min of  | 2 gcells over capacity (total overflow 4, against 17); usage  |
| the stage's 22 min)        | M2 53.1%, M3 59.3%, M4 37.0%, M5 18.8%; 419,335 um of wire,   |
|                            | against 430,467 um                                            |
+----------------------------+---------------------------------------------------------------+
| repair on the routes       | setup -318.5 ps before (TNS -44,544.6 ps), +0.04 ps after;    |
|                            | hold -0.7 ps before, +5.0 ps after with 170 hold buffers in   |
|                            | one call (floorplan D before: -41.4 ps, RSZ-0064); 49 slew    |
|                            | buffers, 323 cells resized (273 Vt swaps)                     |
+----------------------------+---------------------------------------------------------------+
| clock at the global route  | flops 318.4 to 353.5 ps (35.1 ps) and SRAM pins 339.2 to      |
| (slow corner, after        | 362.4 ps, 44.0 ps over all register clock pins, against       |
| repair)                    | 151.0 ps before the ribs; no clock net crosses a column       |
|                            | outside its channel                                           |
+----------------------------+---------------------------------------------------------------+

A first pass of detailed route on the stage's database (``flow/lib/route.tcl`` with ``DROUTE_END_ITER=0`` in a build folder of its own, eight threads) took 22.7 min and left 18,783 violations, against 27.2 min and 19,976 for floorplan D's first pass before the ribs. Most are end-of-line keep-outs on M2 (4,566), rechecks, M3 spacing (2,014) and M2 shorts (1,344): the ribs take the clock out of the detours, but M2 stays the crowded layer.

Insertion
---------

The latest register clock pin comes at 362.4 ps at the slow corner at the global route, against 384.3 ps with the stock tree on the same floorplan, but against 295.4 ps on the frozen-RTL layout, whose slice the last flat run used. That flat run read 572.7 ps to the latest pin, so the top added about 277 ps; with this slice in its place the flat insertion would come near 640 ps against the specification's 590 ps (an estimate from global-route parasitics). The ribs add a level, and the builder delays the shallower trees to the deepest one, that of the 1,398 registers of the west core's north half. One more trial (F4) cut the strips into twelve ribs of at most 26 um, the largest of 749 sinks: its global route read 297.6 to 354.1 ps (56.6 ps), against 318.4 to 362.4 ps (44.0 ps) for the committed ribs before repair. It gained 8.3 ps at the latest pin for 12.6 ps more spread, and was not taken. The slice's insertion stays open under the flat clock limits.

Floorplan D's detailed route on the tree before the ribs was stopped in its 17th pass, after 4 h 50 min at eight threads, with five markers, and no routed database was kept. The database of this stage has not been routed yet.
