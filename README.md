# Baltrum-AOS

Baltrum-AOS is the near-memory atomic offload scheduler between a graph-analytics host's network-on-chip and two 16-vault memory cubes. It takes reads and atomic operations on four host ports, folds posted atomics to one address while they wait, holds back requests that must follow an earlier one to the same address, and sends the rest over one credited cube link per slice. It is built in ASAP7 at 800 MHz from eight copies of one hardened slice (`baltrum_slice`), placed in mirrored pairs beside a central spine, and a top level (`baltrum_top`) with the host ports, both crossbars and the AXI4-Lite configuration port.

![Top level after placement](runs/top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size, and the slice has a first clock tree. The slice's first global route did not converge (runs/, slice clock tree and first route trial), so routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures come from commit 8c6dd3e, from the run named in each row. Timing figures before a clock tree use ideal clocks and rest on the SRAMs' typical-only views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| requests accepted per cycle, workload | 4.00 | 4.00 | top bench, `test=workload` |
| requests per cycle, uniformly hashed | reported | 3.92 | top bench, `test=random` |
| same-address merges per cycle | 1.00 | 1.00 | top bench, `test=merge` |
| mutants caught (sign-off's draw) | 26 of 30, and 14 of 20 in control logic | slice 27 of 30 and 20 of 20, top 27 of 30 and 17 of 20 | `make ci` (sign-off mutants at both levels) |
| host port to cube link, no contention | at most 10 cycles | 10 cycles, every pair | top bench, `test=idle` |
| slice setup slack at 1.25 ns, slow corner | 0 ps | -37.2 ps (estimate, placement) | `make slice-place` |
| top setup slack at 1.25 ns, slow corner | 0 ps | +61 ps (estimate, placement) | `make top-place` |
| slice outline | 1.5:1 at 53% | 143.424 x 95.040 um at 53.5% | `make slice-place` |
| top die | plan estimate 290 x 365 um | 338.958 x 412.830 um | `make top-floorplan` |
| channels between slices | at most 12 um, no cells | 4 um, no cells | `make top-place` |
| SLVT share | at most 28% of cells | 0% slice, 17 cells top | `make slice-place`, `make top-place` |
| slice cells | plan 26,000 placed | 39,644 placed | `make slice-place` |
| top cells | plan 18,000 synthesized | 15,374 synthesized, 22,551 placed | `make top-synth`, `make top-place` |
| clock insertion, skew | 590 ps flat, 100 ps; slice share about 200 ps and 40 ps | slice alone: 249.7 to 342.2 ps, spread 92.5 ps (estimate, placement parasitics) | `make slice-cts` |
| hold buffers | under 10% of cell area | slice 4.6% (estimate, placement parasitics) | `make slice-cts` |
| idle standard-cell power | at most 15% of workload | not yet measured | |
| static IR drop | 2% (0.4% slice, 1.6% top) | not yet measured | |

The slice is about 1.6 times the plan's synthesized estimate. The in-flight table and the vault queues carry the function that the ordering rules need, so the figure is recorded rather than met. `REPLAY_DEPTH` stays at 8 because smaller depths lower the uniformly hashed rate (runs/, slice synthesis record).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, clock gate, reset synchronizer, SRAM wrappers), `slice/`, `top/` |
| `tb/`, `model/` | slice and top testbenches, cube link model, SRAM simulation models, reference model, Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and the setup, floorplan, power grid and placement scripts of each level |
| `signoff/` | sign-off configuration of each level, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD, Yosys (with read_slang), Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. `make model` needs Debian's `rumur`. `make pictures` needs `xvfb-run` (Debian's `xvfb`) and ImageMagick.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbench and mutants at both levels, the slice through placement, early constraint runs at both levels, floorplan and scan targets. This is the test command. |
| `make slice-place`, `make top-place` | a level through placement, each stage saved and rerun only when its inputs change |
| `make slice-views` | the slice's abstract and Liberty views for the top |
| `make model` | the Murphi protocol models (outside CI, a few minutes) |
| `tb/top/run.sh`, `tb/slice/run.sh` | the testbench runs in Verilator, one line a run |
| `make pictures` | the layout pictures in runs/ |

`signoff run signoff/baltrum_slice.toml` and `signoff run signoff/baltrum_top.toml` judge each level. Items not met yet are listed with their figures in `signoff/pending` and `tb/pending`.
