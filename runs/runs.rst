====
Runs
====

Each row is one run of a flow stage on the committed RTL of its time. Timing is at the slow corner with 5% derates and ideal clocks until a clock tree exists. Records of the runs that decided something are listed below the table.

+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| run                     | stage reached  | WNS (ps) | TNS (ps)  | hold (ps) | overflow | DRC | cell area (um2)     |
+=========================+================+==========+===========+===========+==========+=====+=====================+
| slice, make slice-synth | synthesis      |          |           |           |          |     | 5,069.8 (39,089)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-place | placement      | -37.2    | -3,721.6  | -6.8      | not run  | n/a | 5,706.9 (39,644)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-cts   | clock tree     | +1.2     | 0         | +4.6      | not run  | n/a | 6,249.5 (44,960)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-route | global route,  |          |           |           | not      | n/a |                     |
|                         | stopped        |          |           |           | reported |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-place | placement      | +4.2     | 0         | -9.2      | 1,020 in | n/a | 5,687.5 (39,462)    |
| (SRAM walls moved)      |                |          |           |           | 5 iter.  |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-cts   | clock tree     | +3.3     | 0         | +4.4      | not run  | n/a | 6,168.6 (43,929)    |
| (SLVT clock buffers)    |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-route | global route   | -252.8;  | -37,455.6 | +4.9      | 0        | n/a | 6,217.3 (44,541)    |
| (5_1_global_route)      | and repair     | +0.1     | ; 0       |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-route | detailed route,|          |           |           | 0        | 21, | 6,217.3 (44,541)    |
| DROUTE_END_ITER=0       | first pass     |          |           |           |          | 351 |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-synth     | synthesis      |          |           |           |          |     | 2,693 (15,374)      |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-place     | placement      | +61      | 0         | -9.4      | not run  | n/a | 3,791.0 (22,551)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-cts       | clock tree     | -61.7    | -204.1    | -54.3     | not run  | n/a |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make               | global route   | -67.0    | -480.3    | +4.5      | 0        | n/a |                     |
| top-global-route        |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, route.tcl alone,   | detailed route,|          |           |           | 0        | 2,  | 4,278.6 (29,475)    |
| DROUTE_END_ITER=1       | two passes     |          |           |           |          | 997 |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, frozen RTL, make | synthesis      |          |           |           |          |     | 5,069.9 (39,096)    |
| slice-synth             |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-place | placement      | -47.6    | -4,002.4  | -9.9      | not run  | n/a | 5,711.5 (39,676)    |
| (M5 straps 6.48 um)     |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-cts   | clock tree     | +0.2     | 0         | +4.9      | not run  | n/a | 6,236.0 (44,635)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, global route     | global route   | -225.1 / |           | -7.9 /    | few, pin | n/a |                     |
| stage, congestion       |                | -33.8    |           | +2.8      | channel  |     |                     |
| allowed                 |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-route | detailed       |          |           |           |          | 1,0 |                     |
| DROUTE_END_ITER=4       | route, five    |          |           |           |          | 44  |                     |
|                         | passes         |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-eco   | Vt-swap ECO,   | -20.1 /  |           | +0.8      |          | 1,0 | 6,290.9 (45,354)    |
|                         | extracted      | 0.0      |           |           |          | 44  |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, detailed route   | detailed       |          |           |           |          | 1,3 |                     |
| resumed on the ECO      | route, two     |          |           |           |          | 13  |                     |
| database (trial)        | more passes,   |          |           |           |          |     |                     |
|                         | stopped        |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, frozen RTL, make   | placement      | +29.2    | 0         | -9.0      | not run  | n/a | 3,615.4 (21,903)    |
| top-place               |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-cts (hub  | clock tree     | +1.4     | 0         | +3.1      | not run  | n/a | 4,244.3 (28,936)    |
| bands)                  |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-global-   | global route   | -8.7     | -32.3     | +1.1      | 0        | n/a |                     |
| route                   |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-route     | detailed       |          |           |           |          | 212 | 4,314.3 (29,896)    |
| DROUTE_END_ITER=3       | route, four    |          |           |           |          |     |                     |
|                         | passes         |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan trials | placement and  | record   |           |           | 2,573,   | n/a |                     |
| A, B, C (pins spread)   | global route   |          |           |           | 157, 0,  |     |                     |
|                         |                |          |           |           | 1,388    |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-place | placement      | +17.5    | 0         | -12.0     | not run  | n/a | 5,738.4 (39,793)    |
| (new floorplan)         |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-cts   | clock tree     | +0.8     | 0         | +4.7      | not run  | n/a | (45,158)            |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, global route     | global route   | -279.4 / |           | -37.8     | 0        | n/a |                     |
| stage, new floorplan    | and repair     | -1.5     |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, make slice-route | detailed       | -62.5    |           | -17.1     | 0        | 0   | 6,447.2 (47,247)    |
| no pass limit,          | route, 34      | extracted|           | extracted |          |     |                     |
| floorplan B             | passes, 4:00   |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice ECO trials on the | ECO route, 7   | +2.2     |           | +5.0      |          | 16  | (47,492)            |
| routed floorplan B      | passes, still  | before   |           | before    |          | after|                    |
|                         | running        | routing  |           | routing   |          | pass|                     |
|                         |                |          |           |           |          | 6   |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, make top-synth     | synthesis      |          |           |           |          |     | 2,839.8 (16,304)    |
| (response skid entries) |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | placement      | -37.9    | -3,353.6  | -9.1      | not run  | n/a |                     |
| make slice-place        |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | clock tree     | +1.6     | 0         | +3.1      | not run  | n/a | 6,238.8 (44,448)    |
| SRAMs on leaf nets      |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | global route   | -276.5 / |           | -39.8     | 10 gcells| n/a |                     |
| clock on M4 and M5      | and repair     | -27.3    |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | clock tree     | +1.6     | 0         | +4.7      | not run  | n/a | (44,399)            |
| SRAMs on own buffers    |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | global route   | +1.1     |           | -41.4     | 16 gcells| n/a |                     |
| SRAMs on own buffers    | and repair     | after    |           |           |          |     |                     |
|                         |                | repair   |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | detailed route,|          |           |           |          |5 in |                     |
| make slice-route        | stopped in     |          |           |           |          |pass |                     |
|                         | pass 17        |          |           |           |          |17   |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | clock tree and | -302.3   |           | -0.8      | 6        | n/a |                     |
| clock ribs, trial F3    | global route,  | before   |           | before    |          |     |                     |
|                         | no repair      | repair   |           | repair    |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | clock tree     | +1.9     | 0         | +4.0      | not run  | n/a |                     |
| clock ribs, make        |                |          |           |           |          |     |                     |
| slice-cts (b75d9f3)     |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | global route   | -318.5 / | -44,544.6 | +5.0      | 2 gcells | n/a | (44,365 placed)     |
| clock ribs, make        | and repair     | +0.04    | / 0       | after     |          |     |                     |
| slice-global-route      |                |          |           | repair    |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | detailed route,|          |           |           |          | 18, |                     |
| clock ribs,             | first pass     |          |           |           |          | 783 |                     |
| DROUTE_END_ITER=0 trial | (22.7 min)     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top flow trial on the   | detailed route | -136.5   |           | +5.1      | 0        |2,481| (23,126 placed)     |
| floorplan-B slice views | (2 passes,     | (scan_en)|           |           |          |after|                     |
|                         | stopped)       |          |           |           |          |pass |                     |
|                         |                |          |           |           |          |1    |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | detailed route,| +37.9    | 0         | +2.4      |          | 0   | 6,261.6 (44,545)    |
| clock ribs, make        | 11 passes,     | placement|           |           |          |     |                     |
| slice-route             | 3 h 0 min      | estimate |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | before the ECO | -32.4    |           | 0.0       |          |     |                     |
| clock ribs, extracted   |                |          |           |           |          |     |                     |
| routes (make slice-eco) |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top trunk on M6 and M7, | global route   | -83.1    |           | +2.3      | 0        | n/a |                     |
| trial 2 on the          | and repair     | (scan_en)|           |           |          |     |                     |
| floorplan-B views       |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top trunk on M6 and M7  | global route   | +3.6     |           | +3.9      | 0        | n/a |                     |
| (944e681) on the        | and repair     |          |           |           |          |     |                     |
| floorplan-D route views |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top flow trial on the   | detailed route,| -159.0   | -853.3    | +2.8      |          | 0   | 4,459.4 (28,646)    |
| floorplan-B slice views,| 8 passes,      | placement|           |           |          |     |                     |
| route run again         | 3 h 59 min     | estimate |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | ECO route,     | -32.4    |           | 0.0       |          |1,000|                     |
| clock ribs, make        | retry in the   | before   |           | before    |          |stale|                     |
| slice-eco (36d3b5d)     | same session   |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | ECO route, new | +37.9    |           | +2.4      |          | 0   | 6,276.2 (44,729)    |
| clock ribs, make        | session, 8     | placement|           |           |          |     |                     |
| slice-eco (6acca07)     | passes, 1 h 6  | estimate |           |           |          |     |                     |
|                         | min            |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D,     | ECO route, 6   | -2.1     |           | +4.2      |          | 0   | 6,279.0 (44,755)    |
| second ECO round        | passes, 54 min | before;  |           | before;   |          |     |                     |
| (make slice-eco,        |                | +1.0     |           | +5.0      |          |     |                     |
| c0572ab)                |                | after    |           | after     |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| slice, floorplan D, Vt  | 1 swap, no     | -0.7     |           | +4.3      |          | 0   |                     |
| swap stage (make        | routing        | before;  |           |           |          |     |                     |
| slice-eco, 98826fb)     |                | +1.1     |           |           |          |     |                     |
|                         |                | after    |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the views after  | global route,  | +1.6     |           | +4.4      | 3 nets   | n/a | 4,375.4 (27,849)    |
| the first slice ECO     | stopped        | (clock   |           | (clock    | lost the |     |                     |
| round (make             |                | tree)    |           | tree)     | trunk    |     |                     |
| top-global-route)       |                |          |           |           | rule     |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the signed-off   | global route   | +1.7     |           | +4.6      | 0; 3     | n/a | 4,362.3 (27,665)    |
| slice's views (make     | and repair     |          |           |           | nets     |     | at the tree         |
| top-global-route)       |                |          |           |           | lost the |     |                     |
|                         |                |          |           |           | tool's   |     |                     |
|                         |                |          |           |           | rule     |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the signed-off   | detailed route,| -29.8    | -563.6    | -18.4     |          | 0   | 4,393.1 (27,975)    |
| slice's views (make     | 6 passes (2 h  |          |           |           |          |     |                     |
| top-route)              | 4 min), timed  |          |           |           |          |     |                     |
|                         | on its         |          |           |           |          |     |                     |
|                         | extraction     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the signed-off   | second ECO     | +14.2    | 0         | +3.6      |          | 0   | 4,463.4 (28,754)    |
| slice's views (make     | round, 6       |          |           |           |          |     |                     |
| top-final, 67074ce)     | passes (1 h 38 |          |           |           |          |     |                     |
|                         | min), Vt stage |          |           |           |          |     |                     |
|                         | on its         |          |           |           |          |     |                     |
|                         | extraction     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top, signoff run        | sign-off       | +16.0    |           | +3.6      |          | 0   | 4,463.4             |
| --record (67074ce)      |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the derated      | clock tree,    | -40.8    | -104.9    | +4.7      | not run  | n/a | 4,381.2 (28,052)    |
| slice views (make top-  | stopped        |          |           |           |          |     |                     |
| final, a09a6a6)         |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the derated      | placement      | +114.8   | 0         | -10.1     | not run  | n/a | 3,837.2 (23,188)    |
| slice views, scan_en    |                |          |           |           |          |     |                     |
| whole cycle (make top-  |                |          |           |           |          |     |                     |
| final, afbc1c7)         |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | clock tree     | +8.3     | 0         | +4.7      | not run  | n/a | 4,379.6 (28,111)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | global route   | -26.1;   | ; 0       | -8.6;     | 0        | n/a |                     |
|                         | and repair     | +5.2     |           | +4.9      |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | detailed       | -20.5    | -204.8    | -29.1     |          | 0   |                     |
|                         | route, seven   |          |           |           |          |     |                     |
|                         | passes (2 h 2  |          |           |           |          |     |                     |
|                         | min), timed    |          |           |           |          |     |                     |
|                         | extracted      |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | first ECO      | +9.5     | 0         | -5.0      |          | 0   |                     |
|                         | round, route   |          |           |           |          |     |                     |
|                         | clean at its   |          |           |           |          |     |                     |
|                         | third attempt  |          |           |           |          |     |                     |
|                         | (resumed       |          |           |           |          |     |                     |
|                         | outside make at|          |           |           |          |     |                     |
|                         | the second),   |          |           |           |          |     |                     |
|                         | timed          |          |           |           |          |     |                     |
|                         | on placement   |          |           |           |          |     |                     |
|                         | parasitics     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | second ECO     | +19.2    | 0         | -13.6     |          |     |                     |
|                         | round, timed   |          |           |           |          |     |                     |
|                         | extracted      |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| top on the mended       | synthesis      |          |           |           |          |     | 2,841.0 (16,309)    |
| AXI4-Lite RTL (make     |                |          |           |           |          |     |                     |
| top-final, c50accd to   |                |          |           |           |          |     |                     |
| e1f88f8)                |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | placement      | +151.4   | 0         | -9.7      | not run  | n/a | 3,867.8 (23,308)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | clock tree     | +34.4    | 0         | +4.8      | not run  | n/a | 4,356.0 (27,621)    |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | global route   | -4.0     | -5.0      | +4.4      | 0        | n/a |                     |
|                         | and repair     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | detailed       | -3.4     | -8.1      | -7.3      |          | 0   | 4,391.5 (27,922)    |
|                         | route, twelve  |          |           |           |          |     |                     |
|                         | passes (1 h 19 |          |           |           |          |     |                     |
|                         | min), timed    |          |           |           |          |     |                     |
|                         | extracted      |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | first ECO      | +25.2    | 0         | -6.4      |          | 0   |                     |
|                         | round, route   |          |           |           |          |     |                     |
|                         | clean at its   |          |           |           |          |     |                     |
|                         | third attempt, |          |           |           |          |     |                     |
|                         | timed on       |          |           |           |          |     |                     |
|                         | placement      |          |           |           |          |     |                     |
|                         | parasitics     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | first ECO      | +4.4     | 0         | +3.8      |          |     |                     |
|                         | round, timed   |          |           |           |          |     |                     |
|                         | extracted      |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run                | second ECO     | +4.3     | 0         | +4.9      |          | 0   | 4,414.9 (28,191)    |
|                         | round, 6       |          |           |           |          |     |                     |
|                         | passes (50     |          |           |           |          |     |                     |
|                         | min), Vt stage |          |           |           |          |     |                     |
|                         | on its         |          |           |           |          |     |                     |
|                         | extraction     |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run, signoff run   | sign-off,      | +5.5     |           | +5.0      |          | n/a | 4,414.9             |
| --only                  | first part     |          |           |           |          |     |                     |
| timing,layout,logic     |                |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+
| same run, signoff run   | SIGNOFF PASS,  | +5.5     |           | +5.0      |          | 0   | 4,414.9             |
| --record                | 29 checks      |          |           |           |          |     |                     |
+-------------------------+----------------+----------+-----------+-----------+----------+-----+---------------------+

Cell counts are in parentheses. The top's figures leave out the slices, which are timed through the slice's Liberty view, written from its placed database up to top placement and from its clock-tree database after it. Hold is before hold repair at placement and after it from the clock tree on. Overflow is a global-route figure. The slice's first global route was stopped before it printed one. At global route the slice's figures are before and after the repair on the routes, and at the ECO they are on extracted parasitics, before and after the Vt swaps. The top's setup figures leave ``scan_en`` free, as the flow does, and its worst path starts there.

Records:

- Slice first synthesis and replay depth
- Slice first placement
- Top first placement
- Slice clock tree and first route trial
- Slice SRAM walls and clock buffers
- Slice route, first pass
- Top clock tree and route, first pass
- First sign-off run, both levels
- Slice sign-off verdict, first routed pass
- Slice on the frozen RTL, routed to GDS
- Top on the frozen RTL, routed to GDS
- Slice sign-off on the frozen RTL
- Top sign-off on the frozen RTL
- Slice detailed route resumed on the ECO database
- Slice floorplan from its flow
- Slice route on the new floorplan
- Workload bound, host response ready and mutant review (with Top mutant 104)
- Slice on floorplan B routed clean, ECO and clock tree
- Top flow trial on the routed slice's views
- Slice floorplan D: clock wire at the global route
- Slice clock ribs between the SRAM columns
- Slice route with the clock ribs
- Top spine trunk on M6 and M7
- Slice ECO on floorplan D
- Slice sign-off on floorplan D
- Top global route on the floorplan-D slice views
- Top route on the signed-off slice
- Top sign-off on the signed-off slice
- Top rebuilt on the derated slice views
- AXI4-Lite handshake under the core reset, and other traffic
- Top laid out on the mended AXI4-Lite RTL

Pictures: ``slice_place.png``, ``top_place.png``, ``slice_route.png``, ``top_route.png`` and ``top_clock.png`` (``make pictures``); the three top pictures are of the record Top laid out on the mended AXI4-Lite RTL, at placement and on its final database.
