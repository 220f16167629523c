==============================
Baltrum-AOS integration notes
==============================

Baltrum-AOS is delivered as one hard block, ``baltrum_top``, of 338.958 by 412.830 um. It contains eight placed copies of the hardened ``baltrum_slice`` (143.424 by 95.040 um each) in two columns beside a 40 um spine, and the hub and spine logic between them. The chip places the block between the host's network-on-chip, which meets it at the south edge, and the link controllers of the two memory cubes, which abut its east and west edges. Port formats, credits, ordering rules and reset behaviour are specified in Baltrum-AOS interface, and the clock, reset and floorplan design in Baltrum-AOS specification.

Sign-off state
==============

``baltrum_slice`` is signed off. ``signoff run`` gives SIGNOFF PASS on floorplan D, and the slice's figures in these notes are final (run record Slice sign-off on floorplan D).

``baltrum_top`` is signed off on the slice's views. Built on the signed-off slice, it routes with no violation after each of its ECO rounds, and ``signoff run`` gives SIGNOFF PASS with every check passing: setup +5.5 ps and hold +4.95 ps at the slice views, no pin over a slew limit, 52.7 ps of clock skew and 31.1 ps of port skew, a mean register clock of 476.8 ps at the slow corner and 303.2 ps at the fast one, and no route, DRC or LVS violation (run record Top laid out on the mended AXI4-Lite RTL).

Flat timing of both final netlists with their parasitics (``make flat-timing``) passes: setup +1.1 ps at the slow corner, and hold +5.2 ps in the functional mode and +4.3 ps in shift at the fast corner. The top timed through the slice's views reads within 6 ps of flat timing in every comparison, so the views that sign-off times the top by stand for the slice there (section Hand-off views). Flat timing turns off each scan flop's D or SI checks where the mode's case analysis deselects that input, as the cell's Liberty conditions say. The clock arrivals, hold-buffer area, SLVT share, scan shift and idle power of the final netlists pass.

Pins
====

Pin positions below are those of the top's floorplan in the present flow (``make top-floorplan``, as built for the run record Top global route on the floorplan-D slice views), in um from the block's lower left corner. Each group lies in the region that the flow gives it. The hand-off abstract is the reference for exact shapes.

============================================ ====== ===== ====================================================
pins                                         side   layer place
============================================ ====== ===== ====================================================
``host0_*``                                  south  M5    x = 89.5 to 123.5
``host1_*``                                  south  M5    x = 123.6 to 157.5
``clk``, ``axi_clk``, ``rst_n``,             south  M5    x = 157.5 to 181.5, ``clk`` at x = 172.2
``axi_rst_n``, ``scan_*``, ``s_axi_*``
``host2_*``                                  south  M5    x = 181.5 to 201.8
``host3_*``                                  south  M5    x = 215.5 to 235.8
``link{s}_*``, s = 0, 2, 4, 6                west   M4    along slice s, from about 1.5 um above its lower
                                                          edge to about 1.5 um below its upper edge
``link{s}_*``, s = 1, 3, 5, 7                east   M4    as on the west edge
``VDD``, ``VSS``                             top    M9    straps under the bump pads (see Supply and bumps)
============================================ ====== ===== ====================================================

The slices of pairs 0 to 3 start at y = 20.0, 119.0, 218.1 and 317.1 um and are 95.04 um high. Each host port has 212 pins and each cube link 214.

Slice ``2k`` lies west of the spine and slice ``2k+1`` east of it, in pair ``k``, and pair 0 is nearest the south edge. The block routes signals on M1 to M7 and uses M8 and M9 for power, so chip-level signal routing must not cross it.

Inside the block each slice has its spine-edge pins on its east edge in its own coordinates and its cube link pins on its west edge, all on M4, with ``clk`` at mid-height of the spine edge. The east slices are placed mirrored (MY), so that their spine edge faces the spine.

Clocks
======

============= ========= ============================================================================
clock         period    relation
============= ========= ============================================================================
``clk``       1.25 ns   core clock
``axi_clk``   2.5 ns    derived from the source of ``clk``, each rising edge aligned with a rising
                        edge of ``clk`` at the block's pins
============= ========= ============================================================================

There are no other clocks. The block times every path between ``clk`` and ``axi_clk`` as a synchronous path and has no synchronizer on them, so any phase error between the two pins comes straight out of those paths' margins. In scan shift both clocks run at 10 ns with ``scan_en`` high. Both clocks must run during the resets and whenever the block is used. The block stops its own gated branch when it is idle, so the chip needs no clock gate in front of it.

Inside the block both clocks are balanced to one insertion target. The specification's limits are 590 ps from the ``clk`` pin to every flop and SRAM clock pin, flat across both levels, and 100 ps of skew. The chip's clock tree balances the host network-on-chip against the block's insertion, which the table below gives for every group of sinks.

Clock-arrival table
-------------------

Arrivals are measured on flat timing of both final netlists with their extracted parasitics (``make clock-arrival-table``), in the functional mode at the slow and fast corners with 5% OCV. A group's minimum and maximum are the late arrivals from the ``clk`` or ``axi_clk`` pin of ``baltrum_top`` at its first and last sink, and its skew is their difference. The clock port row of a slice gives the arrival at the first loads of ``clk`` inside that slice. SRAM clock pins are counted by class (``rclk`` and ``wclk`` of the two macros of each class), and top-level flops by their unit in the hub and spine.

The table was written from the final databases of both levels named in its first line, those of run record Top laid out on the mended AXI4-Lite RTL. The latest sinks are the read clocks of the map SRAMs, at 550.8 ps at the slow corner, and the earliest the host port entries, at 478.5 ps, so the skew of 72.3 ps at the slow corner and 69.6 ps at the fast corner lies between the hub and the SRAMs of the slices.

.. include:: generated/clock_arrivals.rst

Resets
======

============= ============= ===================== ========================================================
reset         clock         minimum length        clears
============= ============= ===================== ========================================================
``rst_n``     ``clk``       5 ``clk`` cycles      the core domain, every slice, and the cube link
                                                  controllers (see below)
``axi_rst_n`` ``axi_clk``   2 ``axi_clk`` cycles  the AXI4-Lite handshake state only
============= ============= ===================== ========================================================

Both resets are active low, may be asserted asynchronously and are released through two-stage synchronizers inside the block, so their release needs no timing relation to the clocks. The clocks must run while a reset is low. The two resets may be asserted and released in any order.

The cube link controllers must be reset by the same ``rst_n`` as the block, and must be in reset at every ``clk`` edge at which ``rst_n`` is low. The slice clears its link credits and cube tags in reset, so a controller that kept its buffers or owed responses across a reset of the block would be overrun, or would return responses to reused cube tags. A slice can still present a request at the third ``clk`` edge of the reset, and the minimum of five cycles keeps the controllers in reset for two edges beyond that. After the reset both ends start with 8 free buffers per vault and nothing outstanding, and a slice ignores its link inputs until its own reset is done.

Host ready falls as soon as ``rst_n`` is asserted and rises at the eighth ``clk`` edge after its release, once every slice has finished its reset, so the first request is taken at the ninth edge. Under ``rst_n`` AWREADY and ARREADY change only at ``axi_clk`` edges. One of them can still rise at the first or second ``axi_clk`` edge after ``rst_n`` is asserted, and the transfer it takes is answered with SLVERR. None rises from the third edge until the slave sees core ready again, from the third ``axi_clk`` edge at which STATUS bit 0 is high. The host network-on-chip needs no reset sequence of its own beyond honouring ready.

Ports
=====

============================ ============== =================================================================
interface                    outside delay  note
============================ ============== =================================================================
host request and response    550 ps         valid/ready on ``clk``, every output from a flop and every input
                                            registered, with the routers beyond the spine end.
                                            ``host{p}_req_ready`` is also cleared at once by ``rst_n``
cube links                   440 ps         on ``clk``, the link controllers abut the block
AXI4-Lite                    1.25 ns        on ``axi_clk``, one transfer at a time, AWVALID and WVALID
                                            together for a write
============================ ============== =================================================================

Outside delays are the specification's, in each direction, with a minimum of 0 ps, counted from the mean clock arrival at the block's port registers. Each input is timed with a BUFx4 driver and each output with a 4 fF load. A host must keep its tags unique among its outstanding requests, because responses are matched by tag and responses of different slices return in no fixed order.

Slices ``0``, ``2``, ``4`` and ``6`` connect to cube 0 on the west edge and slices ``1``, ``3``, ``5`` and ``7`` to cube 1 on the east edge. Each link controller must follow these rules:

- It offers 8 buffers per vault after reset and returns each freed buffer with one pulse on that vault's credit bit.
- It answers every request exactly once, posted atomics included, with the request's cube tag. Vaults may answer out of order.
- It never withholds a response, because the response has no ready, and it sends at most one response per cycle on a link.
- It ignores request bits [127:117], which are zero, and treats opcodes 0 to 8 as specified.
- It returns the old word in response bits [63:0], and for CAS32 the old half in bits [31:0] and zero in bits [63:32], because the block passes the data to the host unchanged.

Slice port budgets
==================

Every slice port is registered inside the slice, and each path across it has the period less the setup uncertainty (1,215 ps in the functional mode). The slice's constraints give most of it to the top, which has the spine to cross: 800 ps to spine-edge inputs and 850 ps to spine-edge outputs, leaving 415 ps and 365 ps inside the slice. The cube link ports carry the specification's 440 ps. Minimum delays are 0 ps, so hold at the ports rests on the clock arrivals of both levels. The split assumes a flop on the top's side of each port. ``req_credit`` has none, because the top's arbiter takes the returned credit into its grant of the same cycle, and the link ports have none either, since the top's edge strip lies between the block's pins and the slice's.

The tables are written by ``make port-budgets``. The first two come from the slice's hand-off SDC, which is the committed constraints as OpenSTA reads them, and they hold for the released slice, whose constraints have not changed since. The third sets the figure that the routed top gives beside each budget, from the top's final database and parasitics and the slice's Liberty view of the same corner, one OpenROAD session per mode and corner. Each figure counts from the slice's mean register clock arrival, taken as the arrival at the slice's clock pin in the top (midway between early and late) plus the slice's own mean insertion from its pin, measured on its final database at the same corner. For an input the maximum figure is the latest data arrival at the slice pin and the minimum figure the earliest. For an output the maximum figure is the period less the setup uncertainty and less the time by which the top needs the data for setup, and the minimum figure is the hold uncertainty less the time after which the top can take new data. A maximum figure above its budget is marked (over), a minimum figure below its budget (short). Every group is the worst bit of all eight slices, and bits with no path in a mode (reserved and unread bits, and ``scan_en``, which is held constant in both modes) are counted in the note. The shift mode uses the functional mean insertion of the slice, since the tree is the same.

.. include:: generated/port_budgets.rst

A figure outside its budget means that the slice's own sign-off, which assumed the budget, does not cover that crossing, and the slice's constraints have not been changed to match the routed top. Flat timing across both levels (``make flat-timing``) is what judges those paths. On the final databases named in the table's first line, these groups fall outside their budgets, and ``signoff/pending`` holds them as a miss (row slice_port_budgets):

=========================================================== ===== ======================================= ========
port groups                                                 mode  routed top, worst                       budget
=========================================================== ===== ======================================= ========
``req_credit``                                              func  980.3 ps at SS (``u_slice5``)           850 ps
``req_data``                                                func  896.4 ps at SS (``u_slice5``)           800 ps
``link_req_credit``, ``link_rsp_data``, ``link_rsp_valid``  func  653.9, 659.2 and 578.5 ps at SS         440 ps
``link_req_credit``, ``link_rsp_data``, ``link_rsp_valid``  func  -6.5, -8.3 and -6.9 ps at FF            0 ps min
``link_req_data``, ``link_req_valid``                       func  463.2 and 468.1 ps at FF                440 ps
``rsp_data``, ``reset_done``, ``merge_event``, ``busy``     func  -38.4, -33.1, -26.9 and -25.9 ps at SS  0 ps min
``scan_in``, ``scan_out``                                   shift 2,312.7 and 2,316.9 ps at SS            2,000 ps
all five link groups                                        shift 2,019.2 to 2,212.6 ps at SS             2,000 ps
link inputs                                                 shift -7.9 to -9.7 ps at FF                   0 ps min
=========================================================== ===== ======================================= ========

The link budgets are the specification's 440 ps at the block's pins, applied at the slice's pins as well, so nothing is left for the edge strip and for the difference between the two levels' mean clock arrivals. In shift the top gives its own scan pins the whole 2 ns and the wire to the slice comes on top.

Supply and bumps
================

The block has one supply pair, VDD and VSS, with the kit's nominal 0.7 V, against which the drops below are given as shares. Power reaches the block on M9 straps under a bump field. Each rail has its bumps on a 35 um square grid, with VSS offset from VDD by half a pitch in both directions, and four M8 and four M9 straps of 1.6 um of the rail run under each 16 um pad. ``make top-floorplan`` places 120 VDD and 99 VSS bumps (run record Top flow trial on the routed slice's views). Below the mesh the top has M5, M6 and M7 straps over the hub, spine and edge strips, and denser M6 and M7 straps over each slice, which join the slice's M5 supply pins. The package and the chip's bump network are not part of the figures below.

The specification's static IR drop limit is 2% per rail across both levels, shared as 0.4% inside each slice and 1.6% at the top, because the drops add.

=========================== ======================== ================================== ======================================
level                       power, typical corner    static IR drop                     run record
=========================== ======================== ================================== ======================================
``baltrum_slice``, each     48.84 mW (estimate)      0.39971% VDD, 0.37286% VSS         Slice sign-off on floorplan D
                                                     (estimates), against 0.4%
``baltrum_top``, whole      405.3 mW (estimate), of  0.60314% VDD, 0.59371% VSS         Top laid out on the mended AXI4-Lite
block                       which 14.6 mW in the     (estimates), against 1.6%          RTL
                            top's own cells
=========================== ======================== ================================== ======================================

The slice's drop meets its share, worst at ``u_issue.tag_sram0``, with 0.0003 points to spare on VDD. Its power is that of the slice testbench's ``basic`` run, which the slice's sign-off takes as its workload. The top's power counts its own cells on the top testbench's ``workload`` run and each slice at the 48.84 mW of the slice's own run. The top's drop is worst at a clock buffer of the hub's first band on VDD, and with the slice's drop the VDD rail loses 1.00% across both levels against the specification's 2%. The power figures are estimates, because they rest on the SRAMs' typical-only views and on the specification's SRAM power of 1.6 mW for each 64x64 macro and 2.2 mW for each 128x64 macro at 800 MHz (96 mW for the 48 macros), which sign-off takes in place of the macros' own Liberty power. With no request pending, the standard-cell power falls to 1.94% of the workload figure, 2.47 mW against 127.0 mW (``make idle-power`` on the final netlists and parasitics, typical corner), against the specification's 15%. The top's own cells idle at 10.28% of their workload power, and each slice at about 0.84%.

Scan
====

Scan flops replace every flop except those of the reset synchronizers. There are 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``:

=============== =========================== ===========
chains          place                       clock
=============== =========================== ===========
0 to 2          top                         ``clk``
3               top                         ``axi_clk``
``4+4s`` to     slice ``s``                 ``clk``
``7+4s``
=============== =========================== ===========

No chain crosses a clock domain, so none needs a lockup latch. Shift runs at 100 MHz with both clocks at 10 ns and ``scan_en`` high, and ``scan_en`` also drives the test enable of every clock gate, the root gate included. The kit's scan flop has only an inverting output, so the data passes each flop of a chain inverted. The chains are stitched in the flow, so the RTL ties ``scan_out`` low, and only the hand-off netlist shows their order. ``make scan-shift`` shifts every chain of the final netlists in simulation.

Hand-off views
==============

``make handoff`` builds the views below under ``build/handoff`` from the final databases of both levels (``make slice-final`` and ``make top-final``), and regenerates the port budget and clock-arrival tables of this document. It runs no flow stage: a missing final database stops it, and views are rebuilt only when a database or a script that reads it changes. ``build/handoff/manifest.txt`` lists the hash of every view and of every file it was made from.

=================================== ====================================================================
view                                content
=================================== ====================================================================
``slice/baltrum_slice.lef``         abstract of the slice, from its final database
``slice/baltrum_slice_slow.lib``,   timing models at the slow (SS, 0.63 V, 100 C), typical and fast
``_typical.lib``, ``_fast.lib``     corners
``slice/baltrum_slice.v``           netlist after scan stitching and the ECO stages
``slice/baltrum_slice_*.spef``      extracted parasitics, one file per corner
``slice/baltrum_slice.func.sdc``,   constraints of each mode
``.shift.sdc``
``slice/baltrum_slice.gds``         layout of the slice
``top/baltrum_top.gds``             assembled layout with the eight slices merged in
``top/baltrum_top.lef``             abstract of the block
``top/baltrum_top.v``               netlist of the top, which instantiates ``baltrum_slice``
``top/baltrum_top_*.spef``          extracted parasitics of the top, one file per corner
``top/baltrum_top.func.sdc``,       constraints of each mode
``.shift.sdc``
=================================== ====================================================================

Each timing model is written in an OpenROAD session that has loaded its corner alone, because with several corners loaded the fast view takes the slow corner's clock-to-output. The model stands for the slice inside the top. Its clock port gets the top's clock slew at the slice's clock pin (41 ps late and 30 ps early at the slow corner, 34 and 24 at the typical one, 31 and 22 at the fast one, the extremes over the eight slice clock pins of the routed top), and no input gets a driving cell, since the writer would count that cell's delay into every arc (about 25 ps on the clock port) while the top times its own driver and wire into each pin; the session refuses a model whose clock port has a driver. ``write_timing_model`` sets the derates aside and gives each input one setup and one hold value at one slew. So the session measures each data input's setup and hold margin in the slice alone, with the slice's on-chip variation and SRAM derates in place and no clock uncertainty (the top applies its own), at input slews of 5, 10, 20, 40, 80, 160, 320 and 640 ps, and writes them into the model as tables over the pin's slew. Each data input also gets the sign-off slew limit of 320 ps as its ``max_transition``, so the top's flow and sign-off hold the slew at the slice pins. The model's clock-to-output arcs still carry no derate, so the top's constraints derate the slice instances' cell delays by 0.915 early and 1.07 late; a flat session, where the slices are hierarchical instances, is not affected by it. With these views and that derate, the signed-off top timed through the views reads within 6 ps of flat timing in every comparison (``make flat-timing``, run record Top laid out on the mended AXI4-Lite RTL). ``scan_en`` is left free in the model, so that it holds both the functional and the shift arcs. Flat timing of the delivered netlists and parasitics remains the reference at the slice boundary.

The kit has one set of extraction rules, so the SPEF files of the three corners of a level hold the same extraction. The SDC files are the committed constraints of each mode as OpenSTA resolves them on the final database with both corners loaded: every port budget is written against the register nearest the mean clock arrival, by ``-reference_pin``, so the files can be read without the sign-off command's SDC procedures. The functional SDC holds ``scan_en`` low by case analysis.

The kit's ``fakeregfile_64x64`` and ``fakeregfile_128x64`` have no layout, so both GDS files hold them as empty cells, and the chip's memory views must take their place. The SRAMs also have a typical-only timing view, which the slice's models use at every corner with a 10% derate, so the slice's slow and fast models, the port budget figures and the flat timing of paths through the SRAMs are estimates.

The link controllers, the package, the chip's clock tree and the host network-on-chip lie outside the block and are not signed off with it.
