# Baltrum-AOS

Baltrum-AOS is the near-memory atomic offload scheduler between a graph-analytics host's network-on-chip and two 16-vault memory cubes. It takes reads and atomic operations on four host ports, folds posted atomics to one address while they wait, holds back requests that must follow an earlier one to the same address, and sends the rest over one credited cube link per slice. It is built in ASAP7 at 800 MHz from eight copies of one hardened slice (`baltrum_slice`), placed in mirrored pairs beside a central spine, and a top level (`baltrum_top`) with the host ports, both crossbars and the AXI4-Lite configuration port.

![Top level after routing](runs/top_route.png)

Both levels are signed off: `signoff run` gives SIGNOFF PASS for the slice on floorplan D (commit 98826fb, run record Slice sign-off on floorplan D) and for the top built on that slice's views (commit a7ad919, run record Top laid out on the mended AXI4-Lite RTL). Flat timing across both levels passes on the final netlists and parasitics, and so do the clock arrivals, hold-buffer area, SLVT share, scan shift and idle power. The slice is signed off against port budgets that the routed top does not keep, so the slice's own sign-off does not cover those crossings (Baltrum-AOS integration notes, Slice port budgets); flat timing judges them. Release 1.0 has not been made, because two items are still open (section Closed and open). The picture above is the routed top (`make pictures`; `runs/top_clock.png` shows its clock wires with the hub's units in colour).

The RTL was frozen at commit c7e9a91, and from there on every RTL change needs a reason from a report, a design review finding or a failing test. Two changes have been made since. For a setup miss of the routed top, the host response ports take ready into a register with a skid entry (commit 0b94ce2, run record Workload bound, host response ready and mutant review). For an AXI4-Lite transfer lost when `rst_n` is asserted during its handshake, the slave takes core ready through a two-flop synchronizer on `axi_clk` (commit 1454e9a, run record AXI4-Lite handshake under the core reset, and other traffic). The open items stand with their figures in `signoff/pending`, and the way to the present floorplans is told in the run records under runs/.

## Targets and results

Each row names the run that gave its figure and the commit of the files that run was made from. Figures that rest on the SRAMs' typical-only views, or on the slice's Liberty view where flat timing has not judged them, are estimates.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| requests accepted per cycle, workload generator's traffic (no word used again while its entry is in flight, every set, vault queue and cube-tag pool below full, at most two of a cycle's four requests to one slice) | 4.00 | 4.000 at each of seeds 1 to 20, and with one slice held at the admissible bound at seeds 1 to 4 | `make workload-seeds` | 99c356f |
| requests accepted per cycle, uniformly hashed | 4.00 | not met: 3.93 | top bench, `test=random`, in `signoff run --only bench` | c50accd |
| requests accepted per cycle, words used again while in flight | 4.00 | not met: 4.000 at 17 of seeds 1 to 20, and 3.972, 3.973 and 3.938 at seeds 7, 10 and 17 | `tb/top/workload_seeds.sh --seeds 1-20 -- +workload_mixed` | c50accd |
| same-address merges per cycle | 1.00 | 1.00 | top bench, `test=merge`, in the top's sign-off | a7ad919 |
| host port to cube link, no contention | at most 10 cycles | 10 cycles, every pair | top bench, `test=idle`, in the top's sign-off | a7ad919 |
| line and branch coverage | 90% each | slice 100% and 100%, top 99.8% and 99.3% | `make ci`, and the sign-off runs at both levels | slice 99c356f, top a7ad919 |
| mutants caught (sign-off's draw) | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 20 of 20 (survivors 17 and 23 are equivalent), top 30 of 30 and 19 of 20 (survivor 104, the lost reset of slice 2's issue decision, seen only in link request data while valid is low, which the interface does not define) | `make ci` (sign-off mutants at both levels) | slice 99c356f, top a7ad919 |
| ordering at a takeover (DR-25) | no request passes an older one to its word | passes, three rounds | slice bench, `test=parked_takeover` | 99c356f |
| control outputs known after reset | no X or Z | 21 outputs known for 288 cycles | `make four-state` (in `make ci`) | 99c356f |
| slice outline | 1.5:1 at 53% | 143.424 x 95.040 um = 13,631.0 um2 at 52.9% (floorplan) | `make slice-place` | 98826fb |
| top die | plan estimate 290 x 365 um | 338.958 x 412.830 um = 139,932.0 um2 | `make top-floorplan` | c50accd |
| channels between slices | at most 12 um, no cells | 4 um, no cells in the final database | `make top-floorplan` (placement blockages), and the final database read in OpenROAD | c50accd, e1f88f8 |
| slice routing | no violation | 0 after 11 passes (3 h 0 min), and 0 after each of its two ECO rounds (run records Slice route with the clock ribs, Slice ECO on floorplan D, Slice sign-off on floorplan D) | `make slice-route`, `make slice-eco` | 98826fb |
| top routing | no violation | 0 after twelve passes (1 h 19 min at eight threads), and 0 after each of its two ECO rounds (run record Top laid out on the mended AXI4-Lite RTL) | `make top-route`, `make top-eco` | e1f88f8 |
| clock insertion, skew | 590 ps flat, 100 ps | flat on the final netlists and parasitics: 478.5 to 550.8 ps at the slow corner (72.3 ps of skew) and 299.5 to 369.1 ps at the fast corner (69.6 ps) | `make clock-arrival-table` (in `make handoff`) | a7ad919 |
| setup and hold, flat across both levels | 0 ps | setup +1.1 ps (slow, functional); hold +5.2 ps (fast, functional) and +4.3 ps (fast, shift); 0 of 68 checks fail, and the top timed through the slice views reads within 6 ps of flat timing in every comparison | `make flat-timing` | a7ad919 |
| scan shift through every chain | every chain shifts | 4 slice chains (7,589 flops) and 36 top chains through all eight slices (65,989 flops) shift, 2,026 cycles at 10 ns | `make scan-shift` on the final netlists | e1f88f8 |
| hold buffers | under 10% of cell area | slice 4.10% (3,534 cells), top 7.28% (3,675 cells), whole design 4.36% | `make hold-area` on the final databases | e1f88f8 |
| SLVT share | at most 28% of cells | slice 3.71%, top 3.74%, whole design 3.71% | `make slvt-share` on the final netlists | e1f88f8 |
| slice cells | plan 26,000 placed | 39,090 synthesized, 39,632 placed and 44,755 routed on floorplan D (run record Slice sign-off on floorplan D) | `make slice-synth`, `make slice-place`, `make slice-eco`, and `make slice-unit-cells` for the units | 98826fb |
| top cells | plan 18,000 synthesized | 16,309 synthesized, 28,191 in the final database beside the slices | `make top-synth`, `make slvt-share` | c50accd, e1f88f8 |
| idle standard-cell power | at most 15% of workload | 1.94% (2.47 mW idle against 127.0 mW, typical corner; top 10.28%, each slice about 0.84%) | `make idle-power` on the final netlists and parasitics | a7ad919 |
| static IR drop | 2% (0.4% slice, 1.6% top) | slice 0.39971% VDD and 0.37286% VSS at `u_issue.tag_sram0`; top 0.60314% VDD and 0.59371% VSS, 1.00% on VDD for both levels together (estimates) | `signoff run` at each level | 98826fb, a7ad919 |
| design power, workload | reported | 405.3 mW at the typical corner, each slice at the 48.84 mW of its own run (an estimate, on the SRAMs' typical views) | `signoff run signoff/baltrum_top.toml --record` | a7ad919 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS on floorplan D: setup +1.1 ps and hold +4.3 ps, no slew miss, port skew 14.9 ps, 0 route and DRC violations; the IR drop passes by 0.0003 points | `signoff run signoff/baltrum_slice.toml --record`, again on the same database rebuilt from commit 2404ac0 on another machine (sha1 identical, every recorded figure unchanged) | 98826fb, 2404ac0 |
| slice port budgets | kept by the routed top | not met: `req_credit` 980.3 ps against 850 ps and `req_data` 896.4 ps against 800 ps; link inputs up to 659.2 ps against 440 ps and -8.3 ps against 0 ps; link outputs up to 468.1 ps against 440 ps; `rsp_data`, `reset_done`, `merge_event` and `busy` down to -38.4 ps against 0 ps; in shift `scan_in`, `scan_out` and the link groups up to 2,316.9 ps against 2,000 ps, and the link inputs down to -9.7 ps against 0 ps | `make port-budgets` (in `make handoff`) | a7ad919 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; setup +5.5 ps and hold +4.95 ps, no slew miss, clock skew 52.7 ps and port skew 31.1 ps, 0 route violations (556,645 um of wire), 0 judged DRC markers on 286 of 1,428 windows, LVS and levels pass | `signoff run signoff/baltrum_top.toml --record` | a7ad919 |

The design holds 386,231 standard cells after routing: eight slices of 44,755 and the top's 28,191 (`make slvt-share` on the final netlists). That is 1.72 times the requirement's estimate of about 224,000 placed cells. Most of the excess is in the slice, which synthesizes to 39,090 cells against the plan's 24,000, because the in-flight table and the vault queues carry the state that the ordering rules need (the specification derives the size from its units). Placement, the clock tree, routing and the ECO rounds add 5,665 cells a slice, most of them 3,534 hold buffers and 1,514 clock-tree cells (the specification, section Cells from synthesis to routing). `REPLAY_DEPTH` stays at 8 because smaller depths lower the uniformly hashed rate (run record Slice first synthesis and replay depth).

## Closed and open

Met: function, coverage and mutants at both levels, the workload rate on the generator's traffic and the four-state simulation (`make ci`); sign-off of both levels with every check passing; and, on the final netlists and databases, flat timing across both levels, the clock arrivals, hold-buffer area, SLVT share, scan shift and idle power.

Open:

- Slice port budgets (`signoff/pending`, row slice_port_budgets). The routed top takes the port groups in the table above outside the slice's budgets, and neither the slice's constraints nor the top has been changed to close them. Flat timing, which passes, judges these crossings.
- Four requests a cycle (`signoff/pending`, row requests_per_cycle). Only the workload generator's traffic reaches it. Uniformly hashed addresses give 3.93, and words used again while in flight fall below 4.00 at 3 of 20 seeds.
- Release 1.0. `signoff run --release` fails while either item is open. `make signoff` from a fresh clone has not run end to end: the longest such run, from commit afbc1c7, rebuilt the slice to its final database and views, identical to the build of its time but for about 0.001 ps in a few view check values, and the top through its clock tree (run record Top rebuilt on the derated slice views). `make handoff` builds the hand-off views from the final databases.

## Hand-off views

`make handoff` writes these views to `build/handoff` from the final databases of both levels, with a manifest of their hashes, and writes the port-budget and clock-arrival tables of the integration notes to `doc/generated`. None of the views is committed.

| view | file under `build/handoff` |
|---|---|
| slice abstract | `slice/baltrum_slice.lef` |
| slice timing models, slow, typical and fast corners | `slice/baltrum_slice_slow.lib`, `_typical.lib`, `_fast.lib` |
| slice netlist, parasitics of each corner, constraints of each mode, layout | `slice/baltrum_slice.v`, `slice/baltrum_slice_*.spef`, `slice/baltrum_slice.func.sdc`, `.shift.sdc`, `slice/baltrum_slice.gds` |
| top layout with all eight slices, abstract | `top/baltrum_top.gds`, `top/baltrum_top.lef` |
| top netlist, parasitics of each corner, constraints of each mode | `top/baltrum_top.v`, `top/baltrum_top_*.spef`, `top/baltrum_top.func.sdc`, `.shift.sdc` |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, clock gate, reset synchronizer, SRAM wrappers), `slice/`, `top/` |
| `tb/`, `model/` | slice and top testbenches, cube link model, SRAM simulation models, reference model, Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and the setup, floorplan, power grid, placement, clock tree and routing scripts of each level |
| `checks/`, `tests/cases/` | the project's own checks and the faulty inputs that each must reject |
| `scripts/` | the landing checks, the full sign-off sequence, the floorplan and scan target check |
| `signoff/` | sign-off configuration of each level, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD, OpenSTA, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make model` needs Debian's `rumur`. `make pictures` needs `xvfb-run` (Debian's `xvfb`) and ImageMagick.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbench, coverage and mutants at both levels, the slice through placement, early constraint runs at both levels, floorplan and scan targets, the four-state simulation, and the project's own checks and hand-off scripts on their bad inputs. This is the test command. |
| `make slice-place`, `make top-place` | a level through placement, each stage saved and rerun only when its inputs change |
| `make slice-cts`, `make slice-global-route`, `make slice-route`, `make slice-eco`, `make slice-final` | the slice's clock tree, global route with repair on the routes, detailed route, the ECO on the extracted routes in three stages (5_3_eco: setup, hold and slew repair, with the nets of the added and moved cells routed again, resumed in a new OpenROAD session after a DRT-1231 stop; 5_4_eco: the slew misses that repair_design's estimate does not see, taken from the extracted timing; 5_5_vt: Vt swaps of the same footprint for the last setup misses, with no routing; run records Slice ECO on floorplan D and Slice sign-off on floorplan D), and fill, extraction and GDS |
| `make top-cts`, `make top-global-route`, `make top-route`, `make top-eco`, `make top-final` | the same stages of the top, with the same three ECO stages (5_3_eco, 5_4_eco, 5_5_vt); its GDS holds the slices' GDS |
| `make slice-views` | the slice's Liberty views for the top, one corner a session at one thread (the only count at which they repeat exactly), and its abstract with the supply pins in 5.4 um pieces, all from the final database |
| `make handoff` | the hand-off views of both levels in `build/handoff` from the final databases, and the port-budget and clock-arrival tables of the integration notes (`make port-budgets`, `make clock-arrival-table`) |
| `make workload-seeds` | the top bench's workload at seeds 1 to 20 and at the admissible bound, one line a seed |
| `make slice-unit-cells` | the slice's cells by unit, for the specification's size table |
| `make signoff` | every level rebuilt to GDS, `signoff run` at both levels, then the project's own checks; a miss counts as open only where `signoff/pending` lists it |
| `make four-state`, `make scan-shift` | the four-state simulation of the top in Icarus, and the scan shift simulation through every chain of the final netlists |
| `make flat-timing`, `make clock-arrivals`, `make hold-area`, `make slvt-share`, `make idle-power` | flat timing across both levels at both corners (each scan flop's D or SI checks off where the mode's scan enable deselects that input, as the cell's Liberty conditions say), the clock-arrival table with insertion and skew, hold-buffer area, SLVT share, and idle standard-cell power against the workload |
| `make model` | the Murphi protocol models (outside CI, a few minutes) |
| `tb/top/run.sh`, `tb/slice/run.sh` | the testbench runs in Verilator, one line a run |
| `make pictures` | the layout pictures in runs/ |

Every flow stage adds a line with its wall time to `build/stage_times.txt`.

Each own check has a `-bad` target that runs it on a faulty input from `tests/cases/` and passes only when the check rejects it for that fault, and so do the hand-off scripts (`make handoff-bad`, `make port-budgets-bad`, `make clock-arrival-table-bad`), the workload seeds (`make workload-seeds-bad`, outside CI) and the unit count (`make slice-unit-cells-bad`, outside CI). These checks cover what `signoff` does not measure: flat timing across the hierarchy, clock arrivals, hold-buffer area, SLVT share, idle power, the four-state simulation and the scan shift simulation.

`signoff run signoff/baltrum_slice.toml` and `signoff run signoff/baltrum_top.toml` judge each level. Items not met yet are listed with their figures in `signoff/pending`.
