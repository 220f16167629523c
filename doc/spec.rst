=========================
Baltrum-AOS specification
=========================

Baltrum-AOS is the near-memory atomic offload scheduler between the host's network-on-chip and two 16-vault memory cubes. It takes reads and atomic operations on four host request ports, folds posted atomics to one address while they wait, holds back requests that must follow an earlier one to the same address, and sends the rest over one credited cube link per slice. Cube responses are released in order and returned on four host response ports.

The design is built in ASAP7 for an 800 MHz core clock. It consists of eight copies of one hardened partition, ``baltrum_slice`` (instances ``u_slice0`` to ``u_slice7``), and the top level ``baltrum_top``, which holds the host ports, both crossbars and the AXI4-Lite configuration port in a hub and a spine between the slices. Slice ``2k`` lies west of the spine and serves cube 0, slice ``2k+1`` lies east of it and serves cube 1, and together they form pair ``k``. Pair 0 is nearest the host ports and the clock entry, pair 3 is farthest. Each slice serves four vaults of its cube. The requirement puts the full design at about 224,000 placed cells and 48 SRAM macros. A slice synthesizes to 39,090 standard cells and six SRAMs (``make slice-synth``), and the slice signed off on floorplan D holds 39,632 cells after placement and 44,755 after routing (run records Slice floorplan D: clock wire at the global route, and Slice sign-off on floorplan D). The top synthesizes to 16,309 cells on the present RTL. Built on the signed-off slice's views, it holds 27,922 cells after its detailed route and 28,191 in its final database (runs table, record Top laid out on the mended AXI4-Lite RTL).

The RTL is frozen at commit c7e9a91. From that commit on, every RTL change needs a reason from a report, a design review finding or a failing test. The slice outline derived from the frozen netlist at 53% starting utilization is 143.424 by 95.040 um (13,631.0 um2, 52.9% of cells and SRAMs at the floorplan), and the top die is 338.958 by 412.830 um (139,932.0 um2).

Ports, field formats, registers and the outcome of every contention case are specified in Baltrum-AOS interface. This document covers the structure, the timing and the physical plan.

Data flow
=========

A request is taken on a host port into the hub at the south end of the spine. The hub hashes its address to a slice and a vault and broadcasts it up the spine. Its opcode class (read, posted atomic or returning atomic) is decoded in the slice, where it decides merging and the host response. Two selects beside each pair pick the requests granted to each slice, so every slice can take up to two requests a cycle into its ingress FIFO.

The slice issues one request per cycle. It looks the address up in a four-way in-flight table of 64 sets. A posted atomic that finds an open entry of the same opcode is merged into it. A request that must follow an earlier request to its address waits in the replay queue. Any other request gets a new entry and joins the queue of its vault. A vault queue sends its head entry over the cube link when it holds a link credit and a free cube tag.

Every cube request, posted ones included, gets one cube response. Responses enter on the slice's outer edge, are stored by cube tag and are released in cube tag order, which is dispatch order. Released responses of returning requests travel down the spine to the response crossbar and leave on the host port that sent the request.

Pipeline
--------

A request handshaken at host edge ``k`` is in cycle 0 up to that edge, and cycle ``n`` ends at edge ``k+n``. Without contention the request is on the link port in cycle 10, so that ``link_req_valid`` is sampled high at edge ``k+10``, for every pair alike and also when the root clock was stopped before the request arrived. The specification's limit is 10 cycles, so no cycle is in reserve. A stage may only be added with this table changed first.

===== =================================================================================== ===================
cycle work                                                                                place
===== =================================================================================== ===================
0     host handshake, slice and vault hash, host input buffer                             hub
1     slice credit check, up to two round-robin grants per slice,                         hub
      request broadcast register
2     spine wires, two 4:1 selects per slice, slice ingress lane registers                spine, slice edge
3     issue select, tag SRAM read                                                         slice
4     four-way compare with bypass, decision register                                     slice
5     table update, tag write, merge operand read, vault queue push                       slice
6     operand write and forwarding registers, vault arbitration with link credit and      slice
      cube tag, which closes the entry
7     wait                                                                                slice
8     dispatch operand read                                                               slice
9     link request register, loaded from the operand SRAM or a forwarding register        slice
10    request on the cube link port                                                       slice outer edge
===== =================================================================================== ===================

Issue select in cycle 3 takes a ready replay slot first. Otherwise it takes the head of the ingress FIFO, or the ingress lane register directly when the FIFO is empty. The tag SRAMs sample the set index at the end of cycle 3. The compare in cycle 4 ends in the decision register. At the end of cycle 5 the table state is updated, the tag of an allocation is written (masked to its way), the operand SRAM samples the merge read address, and the entry is pushed to its vault queue, whose room count is updated at the same edge. The operand write and the forwarding registers follow at the end of cycle 6.

Closing takes place at the end of the cycle in which the vault arbiter grants the entry, cycle 6 at the earliest. The dispatch read is sampled at the end of the second cycle after closing (cycle 8 at the earliest), and the link request register loads at the end of the next one. Each request writes an operand SRAM at most once, always at the end of cycle 6, so that the write port has one owner (DR-3). The wait in cycle 7 places the dispatch read in the cycle in which the write of a merge accepted in the closing cycle lands. That result is taken from a forwarding register in cycle 9, so it is never lost (DR-15).

Top level
=========

The top level was planned at about 18,000 synthesized cells (estimate), and clock, hold and repeater cells add about 8% when placed. ``make top-synth`` gives 16,309 cells on the present RTL. On the signed-off slice's views the clock tree stage brings the top to 27,621 cells, 3,158 of them hold buffers (6.34% of the cell area), the detailed route to 27,922 and the ECO rounds to 28,191 (runs table, record Top laid out on the mended AXI4-Lite RTL). The unit figures below are the plan's estimates.

======================= =============================================================================== =====
unit                    function                                                                        cells
======================= =============================================================================== =====
``host_port`` (4)       valid/ready with a two-entry skid buffer so that ready comes from a flop,       3,000
                        slice and vault hash
``request_xbar``        one ingress credit counter and one round-robin arbiter per slice granting up to 6,500
                        two host ports a cycle, four request broadcast registers of 121 bits, two 4:1
                        selects per slice placed in the spine beside its pair
``response_xbar``       a four-entry credited response buffer per slice lane, a round-robin arbiter per 5,000
                        host port over the eight lanes, host response registers with skid entries
``axi_config``          AXI4-Lite slave on ``axi_clk``, configuration, status and event counters on     2,000
                        ``clk``
``clock_reset``         three reset synchronizers, reset done collection, root clock gate, idle hold    500
``spine_registers`` (4) configuration, busy, reset done and merge event registers of a pair             1,000
======================= =============================================================================== =====

The request crossbar broadcasts the four host lanes up the spine, so the spine carries four request lanes instead of eight. The top computes no opcode class. It forwards the opcode, and the slice classifies the request. A host port stalls only when a third request of the same cycle targets its slice or when that slice has no ingress credit. With uniformly hashed addresses this gives about 3.9 requests per cycle (estimate), against about 3.3 with one lane per slice (DR-13).

Each host response port has a response register and one skid entry behind it. The port arbiter loads while the skid entry is empty, so the lane pops and credit returns depend on flops only and never on ``host{p}_rsp_ready``, which arrives late in the cycle. The port's ready decides only whether the response register takes the next response, from the skid entry first, whether a response popped in the same cycle goes to the skid entry instead, and whether a delivery is counted for RESPONSE_COUNT. While ready stays high the skid entry is never used, and a response moves from its lane buffer to the port register in one cycle.

Admissible traffic
------------------

The top holds eight ingress credits for each slice, one for each entry of its ingress FIFO. A grant in cycle 1 takes a credit, and the slice returns it in the cycle after it issues the request. A returned credit can be granted again in the cycle in which it arrives, so a request that is issued as soon as it reaches the slice holds its credit for three cycles (grant, lane register and issue). The slice issues one request a cycle and takes a ready replay slot ahead of the ingress FIFO, so a cycle in which it issues a replay, or has no free replay slot, returns no credit.

Take the last cycle before cycle ``t`` in which the slice had nothing to issue, and the window of ``W`` cycles from the cycle before it up to ``t``. A request granted in the window is issued two cycles after its grant at the earliest, so by cycle ``t`` the slice has issued at most ``W - 3`` of them, less ``R``, the number of cycles of the window in which it issued a replay or had no free replay slot. Each request of the window not yet issued holds a credit, so the window can hold at most ``8 + W - 3 - R`` grants. Traffic is therefore admissible for a slice when every window of ``W`` consecutive cycles holds at most ``W + 5 - R`` requests to it. With every slice within this bound a host port stalls only on a third request to one slice in one cycle, and a window with one request more stalls the host ports in that window.

``R`` is zero when no request goes to the replay queue. That holds when every request finds no entry for its word, or is a posted atomic of the entry's merge class that finds the entry closed without a successor or is issued one or two requests behind a write to the entry's operand, and when no request finds its set full where it needs a new entry or its vault without room where it needs a queue place, and no slice has all 128 cube tags in use. Such traffic may run up to five requests ahead of one a cycle at any time, and a sixth stalls the host ports. Every replay takes one request off that allowance. A merge that needs an operand read can be bounced by a dispatch read in each cycle in which it is compared, so traffic with such merges, or with requests that wait for an entry, has no fixed allowance, and four requests a cycle cannot be promised for it.

Slice
=====

The slice was planned at about 24,000 synthesized cells and six SRAMs (estimate), and clock, hold and repeater cells were to bring that to about 26,000 when placed. With ``REPLAY_DEPTH`` 8 the frozen RTL synthesizes to 39,090 standard cells and the six SRAMs (``make slice-synth``, 39,096 cells in its report and 5,069.9 um2), 1.63 times the plan, and the slice signed off on floorplan D holds 44,755 cells after routing (record Slice sign-off on floorplan D), against the plan's 26,000. The table gives the plan's estimate of each unit beside its measured cells and flops.

================= ============================================================= ====== ====== ===== ==========
unit              function                                                      plan   cells  flops area (um2)
================= ============================================================= ====== ====== ===== ==========
``slice_ingress`` boundary lane registers, 8-entry ingress FIFO with two write  2,500  5,620  1,223 760.3
                  lanes, credit return
``slice_issue``   issue select, ``tag_sram0`` and ``tag_sram1``, compare,       4,000  3,483  512   420.1
                  bypass, decision
``slice_table``   valid, closed, held, successor and merge class of 256         3,500  13,377 1,840 1,566.0
                  entries, completion decision
``slice_merge``   ``operand_sram0`` and ``operand_sram1``, 64-bit merge unit    2,500  3,220  225   340.8
                  (add, min, max, and, or, xor), two forwarding registers
``slice_replay``  ``REPLAY_DEPTH`` slots with their age order, waiter and park  3,000  6,116  1,095 818.2
                  match, wake
``slice_vault``   four vault queues of 8 entries with room counts, per-vault    4,000  10,335 2,206 1,337.7
                  link credits, link arbiter, dispatch stages, link request
                  register
``slice_release`` cube tag ring, link response intake, ``map_sram`` and         4,000  2,198  483   299.2
                  ``data_sram``, in-order release, response credits, response
                  lane
``slice_control`` reset stages, reset done, configuration register, busy        500    15     5     2.4
``baltrum_slice`` merge class decode, scan output ties and buffers between the  none   11     0     1.1
                  units
total                                                                           24,000 44,375 7,589 5,545.8
================= ============================================================= ====== ====== ===== ==========

The measured columns come from ``make slice-unit-cells`` on the frozen RTL, which writes them to ``build/slice_units/unit_cells.txt``. It synthesizes the slice with the steps, libraries and cell exclusions of ``make slice-synth``, but keeps every unit as a module of its own and maps each unit alone. Cells include the flops and the 49 clock gates (8 in ``slice_ingress``, 8 in ``slice_replay``, 32 in ``slice_vault`` and 1 in ``slice_merge``) and leave out the SRAMs, two each in ``slice_issue``, ``slice_merge`` and ``slice_release``. The flop count is that of the flat synthesis, 7,589 in both. The cells add up to 44,375, which is 5,285 (13.5%) more than the 39,090 of the flat synthesis. The same run also flattens the generic netlist before mapping and gets 39,898 cells, so 808 cells of the difference come from logic that the flat synthesis shares or removes across unit boundaries before mapping. The other 4,477 come from mapping each unit alone, because ABC then keeps every unit port as a fixed boundary and cannot fold inversions or logic across it. The unit figures are therefore about 13% high on average against the flat netlist, and the flop counts are exact.

Four units hold 80% of the cells. The plan gave them 13,000 cells in all, about two for each of their flops, while the measured units need 4.6 to 7.3 cells per flop. Their size comes from wide storage with a write select and a read multiplexer on every bit:

- ``slice_table`` keeps seven state bits for each of 256 entries (1,792 of its 1,840 flops). Every entry has its own update from the cycle's decision, completion and closing, and the state is read through a 64:1 multiplexer for each of the four ways of the compared set and a 256:1 multiplexer for the completing entry. This comes to about 45 logic cells per entry.
- ``slice_vault`` holds four queues of 8 entries of 57 bits (1,824 flops on 32 clock gates). Every entry is written from two push lanes, a new entry and a reopened one, and the head of each queue is read through an 8:1 multiplexer ahead of the link arbiter, the dispatch stages and the 128-bit link request register.
- ``slice_replay`` holds 8 slots of about 130 flops each, most of them the 121-bit request, beside the age matrix. Every slot compares its tag and set with the lookup and its entry with each decision and completion, and issue reads the oldest ready slot through an 8:1 multiplexer.
- ``slice_ingress`` holds two 123-bit lane registers and 8 FIFO entries of 121 bits on their own clock gates (1,214 of its 1,223 flops), with a two-way lane select into every entry and the head read from the FIFO or either lane.

``slice_issue`` and ``slice_release`` stay below their estimates, and ``slice_merge`` is 720 cells above its own. The table and the vault queues carry function that the ordering rules need, so the plan's size cannot be reached without cutting function, and the figures are kept as they are.

A table entry is named by its way and set (256 entries). Its tag holds the 31 word-address bits above the set index, so the word address is rebuilt from tag and set. The set index is address bits [8:3] and the tag is address bits [39:9].

Cells from synthesis to routing
-------------------------------

The signed-off slice is floorplan D with the clock ribs, routed in the record Slice route with the clock ribs, repaired in the three stages of ``make slice-eco`` (records Slice ECO on floorplan D and Slice sign-off on floorplan D) and signed off in the record Slice sign-off on floorplan D. Its stage reports give 39,632 cells after placement, 44,316 after the clock tree, 44,545 after the route, and 44,729 and 44,755 after the two ECO rounds. The stage databases of that build, counted by the instance names that each tool gives to the cells it adds, split the 5,665 added cells as follows, each cell in the first stage that holds it:

==================================================================== ======= ========================
step                                                                 cells   stage
==================================================================== ======= ========================
synthesis, standard cells                                            39,090  ``make slice-synth``
scan flops in place of the 7,589 flops                               0       floorplan
synthesis buffers removed                                            -2,447  placement
buffers of the timing-driven placement                               2,185   placement
input and output port buffers                                        525     placement
tie cells, one for each load (281 in place of 2)                     279     placement
clock buffers (1,015), rib buffers (8), SRAM clock buffers (12)      1,035   clock tree
balancing delay buffers (36) and loads (406)                         442     clock tree
clock gate copies for the registers in other strips                  37      clock tree
hold buffers                                                         3,170   clock tree
hold buffers                                                         170     global route
slew (49), setup (6) and clone (5) repair, less one placement buffer 59      global route
slew (14) and hold (170) buffers                                     184     first ECO round
slew (2) and hold (24) buffers                                       26      second ECO round
Vt swaps                                                             0       Vt-swap stage
routed and signed off                                                44,755
==================================================================== ======= ========================

The count leaves out the 2,674 tap cells, the 54,496 fill and decap cells of the final stage and the six SRAMs, as the sign-off's 44,755 placed cells and 6,279.0 um2 do, and includes the tie cells. The scan swap adds no cells, but it adds 553.2 um2 at the floorplan, which the outline counts. Hold buffers are the largest addition, 3,534 cells and 257.6 um2, or 4.10% of the routed cell area. The Vt swaps of the ECO rounds (9, 3 and 1) and the second round's six driver sizings change no count. Placement, clock tree and routing thus add 14.5% to the synthesized cells, against the 8% that the plan allowed (DR-11).

SRAMs
-----

Each SRAM sits behind a wrapper, ``sram_64x64_2p`` around the kit's ``fakeregfile_64x64`` and ``sram_128x64_2p`` around ``fakeregfile_128x64``. Both are two-port macros with one synchronous read port and one masked write port on the same clock. The project writes their simulation models because the kit's models have other ports.

============================ ====== ================================================ ==================== ======================
instance                     macro  content                                          write port           read port
============================ ====== ================================================ ==================== ======================
``tag_sram0``, ``tag_sram1`` 64x64  tags of ways 0 and 1, and of ways 2 and 3,       allocation, cycle 5, lookup, cycle 3
                                    32 bits a way, by set                            masked to one way
``operand_sram0``            128x64 operands of ways 0 and 1, by way bit and set     allocation, merge or merge read, cycle 5,
                                                                                     successor, cycle 6   dispatch read, cycle 8
``operand_sram1``            128x64 operands of ways 2 and 3, by way bit and set     as ``operand_sram0`` as ``operand_sram0``
``map_sram``                 128x64 host tag, host port, table entry, opcode, vault, dispatch, cycle 8    release
                                    tag and address bit 2, by cube tag
``data_sram``                128x64 returned data, by cube tag                       response intake      release
============================ ====== ================================================ ==================== ======================

A read and a write of one word at the same edge return unknown read data in the models, and the design never depends on it. Every request carries the whole tag word of its set down the pipeline, so that a compare whose set was written by one of the two decisions before it can take all four ways from the pipeline instead of the SRAM (DR-5). The cube response error bits are held in flops by cube tag, beside ``data_sram``.

The two forwarding registers hold the results of the last two operand writes with their entries. A merge one or two requests behind a write to its own entry skips the SRAM read and takes the old operand from the forwarding register, and the link request register takes whichever forwarding register holds its entry. A same-address merge stream therefore reads the SRAM only for its first merge.

The read port of an operand SRAM has two owners. The dispatch read has priority, and the vault stage announces it one cycle ahead. A merge that still needs a read on the SRAM that a dispatch reads in the same cycle is sent to the replay queue instead (a bounce), ready at once. Each write port has one owner per cycle by construction, and the write multiplexers assert it.

Ordering rules and hazards
==========================

A slice holds at most one table entry per word address. Address bits [2:0] are not part of the word address. Bit 2 is carried through the pipeline, replay queue, vault queue and link request for CAS32, and is left out of the same-address match (DR-16).

Decisions
---------

The compare in cycle 4 looks up the request's set and decides one action. It sees the state left by every earlier decision through these bypass sources:

================= ======================================================================================
item              source at the compare
================= ======================================================================================
entry state       table flops, with the decision of the previous request and the completion of the
                  same cycle applied
tag word of the   decision register of the previous request when it is for the same set, else the
set (four ways)   request before it when that one is for the same set, else the tag SRAM read
waiters and       replay queue and decision register, counting only requests ahead of the compared
parked requests   request in age
================= ======================================================================================

The update of one issue therefore reaches the next issue's compare in one cycle. A posted atomic is mergeable into an entry when merging is enabled, the entry's merge class is the request's opcode, no request ahead of it waits on the entry, and no request ahead of it is parked for the same word. Whether a waiter exists is computed from the replay queue and the decision register in each compare, and no has-waiter bit is stored.

=========================== ====================================================================================
action                      taken when
=========================== ====================================================================================
allocate                    no entry matches, no older parked request waits for the same word, the set has a
                            free way and the vault has room
merge                       the entry is open and the request is mergeable
successor first             the entry is closed, holds no successor, the request is mergeable and the vault has
                            room
successor merge             the entry is closed, holds a successor, and the request is mergeable
takeover                    the entry is held, no older waiter on it and no older parked request to its word
                            remains, and the vault has room
wait                        an entry matches and none of the above applies
park                        no entry matches and the set is full, or an older parked request waits for the same
                            word
no room                     allocate, takeover or successor first would apply but the vault has no room
bounce                      a merge or successor merge still needs an operand read on the SRAM that a dispatch
                            reads in the same cycle
=========================== ====================================================================================

Wait, park, no room and bounce send the request to the replay queue. No posted atomic merges past an older waiter (DR-14), and none merges into an existing entry past an older parked request to its word.

Replay queue
------------

A request from ingress reserves a replay slot at issue and takes the youngest age. It keeps the slot and its age until a decision that does not send it to replay, so the queue is in global age order and a request that reaches the compare can always be parked (DR-17). Issue from ingress therefore requires a free slot. Among ready slots whose vault has room the oldest is issued first. A bounced request and a request without room are ready at once. A request without room is counted as parked, so that younger requests to its word wait behind it.

A request that waits becomes ready when its entry is held. A hold wakes every waiter on the entry, and they replay in age order. A request that finds its entry held takes it over only if no older waiter on the entry and no older parked request to its word remains in the replay queue or the decision register, so the oldest request for the word takes the entry, whether it waited on it or was parked (DR-25). A parked request becomes ready when a way of its set is freed, and also when another parked request of its set leaves the queue. A compared request is matched only against parked requests and waiters older than itself, so two parked requests to one word never hold each other back (DR-24).

Vault room
----------

Each vault counts its queued entries plus the entries that hold a successor, at most 8. The count rises with every allocate, takeover and successor first and falls with every grant, so a reopened entry always finds its place in the queue. Room is checked at the compare for these three actions only, counting a decision still in the decision register. Merges and successor merges need no room, so they continue at one per cycle while the link credits of the vault are at zero.

Closing and dispatch
--------------------

An entry at the head of its vault queue is granted when its vault has a link credit and a cube tag is free. The grant closes the entry, two cycles before its operand is read (DR-1), and "closed" also covers an entry that has been dispatched. A compare in a later cycle sees the entry closed. A merge decided at the compare in the granting cycle itself is still accepted. Its result is written to the operand SRAM and a forwarding register in the cycle of the dispatch read, and the link request register takes it from the forwarding register (DR-15). A stream of same-address merges therefore cannot hold off dispatch, and no merge is lost to closing (DR-2).

Successor merging and reopen
----------------------------

A mergeable posted atomic that finds its entry closed forms one successor in that entry's operand word, which is free once the dispatch read is done (DR-18). Only a posted atomic of the entry's own merge class forms or joins a successor. The first such request writes the successor operand and later ones combine with it, by the same rules as a merge into an open entry. Back-to-back same-address posted atomics therefore keep being taken at one per cycle whether or not the first has been dispatched.

Completion
----------

An entry completes when its cube tag is released in order, not when its response arrives, so ``map_sram`` is read once per cube tag (DR-19). Release fires for the oldest cube tag in cycle ``r`` when its response has arrived and a response credit is left, for a posted request as well, because the opcode is read with the release. Both SRAMs are read at the end of ``r``. The table decides the completion in cycle ``r+2``, the cycle after the ``map_sram`` data is registered, and applies it at the end of ``r+3``:

- An entry that holds a successor, or whose first successor is decided in the cycle of application, is reopened with the successor operand and pushed to its vault queue again.
- Otherwise the entry is held if a waiter exists in the cycle of application, counting the replay queue and a wait still in the decision register. It stays valid and matchable, and its oldest waiter takes it over (DR-4).
- Any other entry is freed.

A compare in the cycle of application sees the completion through the bypass. These rules close the two completion cases that the protocol models found (DR-22 and DR-23). Every cube request gets one cube response, so every entry completes.

Ordering between host ports
---------------------------

Requests from one host port to one word address are performed at the cube in acceptance order, except that a posted atomic bounced by a dispatch read can join the word's next cube request after younger posted atomics of its port and opcode have merged into the current one, as Baltrum-AOS interface, Ordering and results, rule 1 permits. Between host ports the order is free, except that two requests to one slice granted in the same cycle enter the slice in host-port order, with the lower port in lane 0 and older. Responses of one slice leave in dispatch order, and responses of different slices keep no order.

Design review findings
----------------------

These rules answer the findings listed in Baltrum-AOS design review:

===== =======================================================================================
id    rule
===== =======================================================================================
DR-1  closing ahead of the dispatch read, forwarding into the link request register
DR-2  closing bounds dispatch latency under a merge stream
DR-3  one operand write per request, always in cycle 6
DR-4  completed entries with waiters stay matchable, the oldest waiter takes over
DR-5  whole tag word carried and bypassed for both ways
DR-6  root gate enable terms and four-cycle hold, busy raised no later than the credit return
DR-7  reset done return, ready held low until every slice is out of reset
DR-8  ``rst_n`` also resets the cube link controllers, link inputs ignored during reset
DR-9  AXI4-Lite transfers across a core reset answered with SLVERR, stale completions dropped
DR-10 one insertion target for every branch, skew split 40, 40 and 20 ps
DR-11 unit tables count synthesized cells, placed cells add about 8%
DR-12 bumps on a 35 um grid per rail, IR split checked after the first grid run
DR-13 two request lanes per slice
DR-14 no merge into an entry past an older waiter
DR-15 dispatch read in cycle 8, link request register in cycle 9
DR-16 address bit 2 carried to the link for CAS32
DR-17 set-full requests parked in the replay queue with a reserved slot
DR-18 successor merging and reopen
DR-19 completion at in-order release
DR-20 outline stated as width by height, short edge on the spine
DR-21 ``rst_n`` held long enough for the link controllers to outlast the last dispatch
DR-22 completion counts a wait still in the decision register
DR-23 completion counts a first successor not yet in the table
DR-24 replay queue in age order, only older parked requests matched
DR-25 a held entry goes to the oldest request for its word, parked requests included
===== =======================================================================================

The issue pipeline and the message protocol between host, slice and cube are model-checked, as described in Protocol models.

Clocks
======

``clk`` runs at 1.25 ns. ``axi_clk`` runs at 2.5 ns on its own pin, and each of its rising edges is aligned with a rising edge of ``clk``. The two clocks are synchronous, so transfers between them are timed as ordinary paths and need no synchronizer. There are no asynchronous clocks.

``clk`` enters at the south end of the spine and splits at the root into an always-on branch and the root clock gate. The always-on branch clocks the host input registers, the configuration registers and the idle control. The gated branch clocks everything else, including the hub and spine flops, all slices and their SRAM clock pins. Both branches and the ``axi_clk`` tree are balanced to one insertion target, so that the host port registers on either branch lie within the port register window of each other (DR-10).

Clock tree budget
-----------------

The specification's limits are 590 ps of insertion from the clock pin to every flop and SRAM clock pin, and 100 ps of skew across both levels. The plan divided them as in the budget column. The measured column is at the slow corner. The skew inside a slice comes from the slice's sign-off (run record Slice sign-off on floorplan D), the arrival at the slice clock pins from the top's final stage, the slice tree from the slice's slow timing view, and the insertion and the skew across both levels from flat timing of both final netlists with their parasitics (``make clock-arrivals``, run record Top laid out on the mended AXI4-Lite RTL).

========================================== ====== ================== ============================================
item                                       budget measured           note
========================================== ====== ================== ============================================
top tree, clock pin to slice clock pins    250 ps 231.1 to 236.0 ps  one tap per pair up the spine
slice tree, slice clock pin to registers   200 ps 242.0 to 293.6 ps  the slice's slow timing view
insertion, latest register                 450 ps 546.2 ps           550.8 ps at the latest SRAM clock pin
skew across top sinks and slice clock pins 40 ps  not measured apart
skew inside a slice                        40 ps  38.7 ps
slice timing view against its routed tree  20 ps  not measured apart  margin
skew across both levels                    100 ps 72.3 ps            69.6 ps at the fast corner
SRAM clock pins                            -25 ps not early          at most this early against the flops
========================================== ====== ================== ============================================

The slice's tree is longer than its 200 ps, because the ribs add a level and the tree builder delays the shallower rib trees to the deepest one (run record Slice clock ribs between the SRAM columns). The top's trunk is shorter than its 250 ps, and the insertion stays under 590 ps.

The top's tree starts at the root gate, the kit's strongest clock gate (``ICGx8DC``), which stands on the bottom row at the ``clk`` pin with the always-on and hub roots beside it. The gate drives the first half of the spine trunk itself. The trunk is a vertical tree on the spine's axis with one buffer halfway from the gate to the middle of the four pairs, one there, one between pairs 0 and 1 and one between pairs 2 and 3, and a tap at the height of each pair's clock pins that drives both slices of the pair. The trunk and every other non-leaf clock net are routed on M6 and M7 (M7 has 12.5 ohm/um against 19.3 ohm/um on M5), and the trunk nets run at the minimum width with twice the spacing. The always-on and gated hub registers are split into four bands by height, one for each slice pair, and each band has its own root at the centroid of its loads. ``axi_clk`` has a root of its own at its pin. The tree builder builds the register trees below these roots, and a leaf buffer that stands far from its registers is moved to them or copied for a distant group. Chains of delay buffers in front of the always-on, hub, ``axi_clk`` and trunk roots match the branches for the least skew over both corners, and the global route stage matches them again on the global routes, a stage at a time. The top's clock cells are SLVT, whose delay changes least between the slow and the fast corner, so that the top's registers stay near the slices at both corners, since the slices are reached over the trunk's wires (run record Top spine trunk on M6 and M7).

Each SRAM clock pin gets a buffer of its own at the pin after the slice's register tree is built, driven from the input net of the nearest leaf buffer of flops in the same strip, so that the pin sees about the flops' insertion. On the slice's extracted routes the SRAM clock pins come at 316.1 to 336.9 ps and the flop clock pins at 291.4 to 332.2 ps at the slow corner (run record Slice route with the clock ribs). The plan's early SRAM clock, which would have added up to 25 ps to the hold margin of every SRAM input (the macros need 50 ps of hold), is therefore not used.

Hold
----

Hold is checked at the fast corner with 10 ps of uncertainty. A flop-to-flop path with no logic holds while the capture clock is late by less than the launch flop's clock-to-output delay less the uncertainty. The kit's LVT scan flop (SDFHx1) has about 30 ps of clock-to-output delay at the fast corner in its Liberty, which leaves about 20 ps. Spine-to-slice port paths can see up to 80 ps between top sinks and slice flops under the skew split, so they carry up to about 60 ps of hold buffers. For the 350 port paths of a slice that is about 1,400 buffers of 0.058 um2, or 1.4% of the slice's placed cell area (estimate). The always-on branch is matched to the gated one so that the about 460 host input bits need none (DR-10). With the SRAM clock pins up to 25 ps early, as the plan allowed, SRAM inputs would be short by about 5 ps at most against the macros' 50 ps hold (estimate, the SRAM views are typical only). As built the SRAM clock pins are not early (section Clock tree budget), and the slice's hold repair and sign-off cover those inputs. Hold buffers must stay under 10% of cell area at each level.

As built, the slice holds 3,534 hold buffers, 4.10% of its routed cell area (section Cells from synthesis to routing). The top has 3,158 hold buffers (6.34% of its cell area) after its clock tree, its global route adds 257 and its two ECO rounds 216 and 44, so that its final database holds 3,675 hold buffers, 7.28% of its cell area, and the whole design 4.36% (``make hold-area``, run record Top laid out on the mended AXI4-Lite RTL).

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite slave. Both are active low, asserted asynchronously at a two-stage ``reset_synchronizer`` on their own clock and released synchronously through it. Every other flop has a synchronous reset.

The core reset leaves its synchronizer on the always-on branch and goes straight to the ``rst_n`` port of every slice, with no spine register between. The slice's boundary register is the reset stage of each pair, and the slice spreads the reset through one more stage of its own. Each slice returns ``reset_done`` from its last stage, and the spine registers it once per pair. The top counts a slice as done only after it has seen that slice's ``reset_done`` low since the release, so a level left over from before the reset is not taken. The host ports and both crossbars are held in reset by core ready, which is the synchronizer output and the collected reset done of all eight slices, and the AXI4-Lite slave raises no ready while it sees core ready low (DR-7).

Host ``req_ready`` is its ready register ANDed with the synchronizer output, so it falls as soon as ``rst_n`` is asserted, before any clock edge. AWREADY, WREADY and ARREADY are their registers ANDed with the AXI4-Lite synchronizer output alone. The AXI4-Lite slave is not in reset under ``rst_n`` alone, and its master runs on, so the slave takes core ready through a two-flop synchronizer on ``axi_clk`` (``u_clock_reset.u_core_axi_sync``) and every ``axi_clk`` flop that decides a handshake or a response sees one value of it at each edge. A ready can still rise at the first or second ``axi_clk`` edge after ``rst_n`` is asserted and falls at the next, and a transfer taken then is answered with SLVERR from the third edge. From the third edge no ready rises until the synchronizer shows core ready again. The root clock gate is held on until the reset done collection is complete.

``rst_n`` also resets the cube link controllers, so both ends of every link restart with full credits and nothing outstanding. A slice ignores link response and credit inputs until its ``reset_done`` is high (DR-8). ``axi_rst_n`` resets only the AXI4-Lite handshake state, never configuration or traffic (DR-9). What each reset alone and both together do at the ports is given in Baltrum-AOS interface.

Minimum reset lengths
---------------------

Edges are counted from the first rising edge of ``clk`` after ``rst_n`` falls, and again from the first edge after it rises. A register is in reset at the first edge at which it loads its reset value, and released at the edge at which it first loads another value. The synchronizer output falls at once and rises at the second edge after ``rst_n`` rises. The table gives the stages of the top and slice RTL. Entry figures in parentheses hold when the gated clock was stopped as ``rst_n`` fell, which happens only with every slice idle.

====================================== ========= =================== ===============
stage                                  clock     first edge in reset edge of release
====================================== ========= =================== ===============
synchronizer output                    always-on at once             2
idle hold, configuration registers     always-on 1                   3
reset done collection                  always-on 1                   7
slice boundary reset register          gated     1 (2)               3
slice reset stage                      gated     2 (3)               4
slice logic, ``reset_done``            gated     3 (4)               5
spine ``reset_done`` register          gated     4 (5)               6
core ready                             always-on at once             7
host ready register                    always-on 1                   8
====================================== ========= =================== ===============

Host ready therefore rises at edge 8 after the release, and a request offered in that cycle is taken at edge 9. AWREADY or ARREADY can rise at the third ``axi_clk`` edge after edge 7, once the synchronizer on ``axi_clk`` shows core ready. The root gate is on from edge 2 of the reset at the latest, because the collection is cleared at edge 1, so the gated stages run even when the clock was stopped. Each stage passes the reset on at full length, so the pulse reaches every stage of every pair however short it is, and the end of the reset is set by the reset done return, not by ``rst_n``.

The minimum length is set by the cube link controllers, which share ``rst_n``. A slice stops driving link requests only once its logic is in reset, at edge 3, so ``link{s}_req_valid`` can still be sampled high at edge 3 and is sampled low at edge 4 and later. A controller that left reset before that edge would take the request and answer it after the slice had cleared its credits and cube tags (DR-8, DR-21). The RTL therefore needs ``rst_n`` low for 3 cycles, and the specification's minimum is 5 ``clk`` cycles, which keeps every controller in reset for two further edges. The host side needs no more, because the host ports, crossbars and response buffers are held in reset by core ready from the assertion until edge 8 after the release.

``axi_rst_n`` clears the AXI4-Lite handshake registers at the first ``axi_clk`` edge at which it is low, and BVALID, RVALID and the ready outputs are ANDed with the synchronizer output, so they fall at once. One cycle is enough for the RTL. The specification's minimum is 2 ``axi_clk`` cycles, so that the AXI4-Lite master, reset by the same ``axi_rst_n``, is also in reset at two edges. The core side drops a completion owed to a cleared transfer at the first ``clk`` edge after the transfer's pending flag is cleared, and the slave takes no new transfer before that.

Idle and the root clock gate
============================

The root clock gate stops the gated branch when no work is pending, to meet the specification's idle power limit. Its enable is the OR of these terms:

- a request in the input buffer of any host port, taken combinationally into the gate,
- one register on the always-on clock that holds the OR of every select valid, every ingress credit counter away from 8, response buffer occupancy, every host response valid and skid entry, and the eight spine busy registers,
- a pending configuration write, that is CONTROL ``merge_enable`` differing from the spine copy of any pair,
- the reset done collection not yet complete.

The enable stays on for four cycles after the last term falls, and ``scan_en`` drives the gate's test enable. The terms from the gated branch are registered once, because they can only rise while the clock runs, and the hold covers the extra cycle. A request taken at edge 0 opens the gate in cycle 1, so the gated broadcast register loads it at the end of cycle 1 and no cycle is lost.

A slice raises ``busy`` from one register that covers the ingress lanes and FIFO, the compare, decision and operand-write stages, the replay slots, the valid table entries, a completion in progress, a vault room count above zero, the dispatch stages and link request register, link credits below 8, outstanding cube tags, the link response register, the release and response registers, and response credits below 4. It rises at the earliest in the same cycle as the ingress credit pulse of the request that made it busy, and falls in the cycle after the last of these terms ends, where a cube tag ends at its in-order release, at most one a cycle. The spine busy register, which STATUS bits [15:8] show, follows one cycle later. No request, response or link input is held behind a stopped clock (DR-6).

Floorplan
=========

Slice outline
-------------

The slice outline is a rectangle of aspect 1.5 at 53% starting utilization of cells and SRAMs, with its short edge on the spine. It is derived from the scan-inserted synthesis and fixed at RTL freeze. The width is kept to a multiple of 1.728 um (32 sites, and a whole number of tracks on every vertical layer up to M7), so that a mirrored copy stays on track, and the height to a multiple of 2.16 um (8 rows and 45 M4 tracks), so that the SRAM pins at the north edge land on M4 tracks.

====================== ===================================== ============== ===============
item                   derivation                            plan estimate  current RTL
====================== ===================================== ============== ===============
``fakeregfile_64x64``  kit LEF                               8.36 x 28.0 um 8.36 x 28.0 um
``fakeregfile_128x64`` kit LEF                               8.36 x 33.6 um 8.36 x 33.6 um
SRAM area              2 x 234.1 + 4 x 280.9 um2             1,591.7 um2    1,591.7 um2
standard cells         synthesis                             24,000 cells   39,090 cells
standard-cell area     after the scan flop swap              3,398 um2      5,623.1 um2
outline area           (cells + SRAMs) / 0.53                9,415 um2      13,613 um2
width                  sqrt(1.5 x area), on a 1.728 um grid  119.2 um       143.424 um
height, the spine edge width / 1.5, on a 2.16 um grid        79.9 um        95.040 um
utilization            (cells + SRAMs) / outline             53%            52.9%
====================== ===================================== ============== ===============

The plan estimate counts 24,000 synthesized cells at an average of 0.142 um2 (estimate). ``make slice-synth`` gives 39,090 standard cells and 5,069.9 um2 on the frozen RTL with ``REPLAY_DEPTH`` 8, and the floorplan stage of ``make slice-place`` swaps the 7,589 flops for scan flops, which brings the cell area to 5,623.1 um2 and gives the outline in the last column, 143.424 um wide and 95.040 um high. The plan's first estimate, written as 79 by 119 um, must be read as 119 um wide and 79 um high, because the short edge is the one that faces the spine. In slice coordinates the spine edge is east and the outer edge west.

On floorplan D, ``make slice-place`` places 39,632 cells, and with ideal clocks at the slow corner and 5% derates its worst setup slack is -37.9 ps (TNS -3,353.6 ps), which the clock tree and global route stages repair (run records Slice floorplan D: clock wire at the global route, and Slice on floorplan B routed clean, ECO and clock tree, section Floorplan D). The routed slice holds 44,545 cells (6,261.6 um2, 57.6% of the core), and after the ECO rounds 44,755 cells and 6,279.0 um2 (run records Slice route with the clock ribs and Slice sign-off on floorplan D).

Ingress, issue and merge lie in the eastern part of the slice, near the spine edge. Vault queues, the link request register and release lie in the western part, near the outer edge. The six SRAMs stand unrotated in three columns, one macro flush with the north edge and one flush with the south edge of each column (floorplan D, ``flow/baltrum_slice/floorplan.tcl``):

==================== =========== =============== ====================== ====================== ==================
column               x (um)      orientation     north                  south                  pins face
==================== =========== =============== ====================== ====================== ==================
west                 15.768      MY              ``map_sram``           ``data_sram``          east, release
middle               74.088      MY              ``operand_sram0``      ``tag_sram0``          east, issue
east                 119.448     R0              ``operand_sram1``      ``tag_sram1``          west, issue
==================== =========== =============== ====================== ====================== ==================

The macros' signal pins are on M4 along one long edge, and the macros block M1 to M4. The slice routes on M1 to M5, and M5 runs north-south only, so each column is a wall that west-east routes cross only in the channel between its two macros: y = 33.6 to 61.44 um at the west column and 28.0 to 61.44 um at the other two. The edge columns stand 15.8 um (west) and 15.6 um (east) inside the outline, so that the pins of both edges spread over the full height: the 348 spine-edge pins on the east edge and the 214 outer-edge pins on the west edge, on M4 in bus order, with ``clk`` at mid-height on the spine edge, where the top's tree taps each pair. The strips beyond the edge columns reach the rest of the slice only through the channels. The slice brings its supply pins up on M5. An earlier floorplan with the edge columns on the outline and all pins in their channels left the spine pins one M4 track apart, and its route stopped after five passes with 1,044 violations there (run record Slice floorplan from its flow).

The slice's clock tree is built in ribs (``flow/lib/clock_ribs.tcl``). The three columns divide the slice into four strips, and the channel that all of them share runs from y = 33.6 to 61.44 um. Ahead of the tree builder, each clock gate whose registers lie in more than one strip gets a copy on the same enable for each other strip (37 copies), and every sink of ``clk`` goes to one of eight rib buffers, one for each strip and each half of the slice, which stand in the shared channel at the middle of their strip. The tree builder builds an SLVT tree below each rib and each gate, with leaf clusters of at most 12 sinks over 16 um, and balances them with 36 delay buffers, so that no clock net crosses a column outside the channel. Without the ribs the global route of floorplan D detoured the clock nets that crossed a column and spread the flops' clock over 151.0 ps at the slow corner. With them the flow's global route spreads the register clock pins over 44.0 ps, the extracted routes over 45.5 ps, and the slice's sign-off reads 38.7 ps of skew (run records Slice floorplan D: clock wire at the global route, Slice clock ribs between the SRAM columns, Slice route with the clock ribs, and Slice sign-off on floorplan D).

Top die
-------

============ ============================================================== ==========
item         derivation                                                     value
============ ============================================================== ==========
die width    2 x 6.048 + 2 x 143.424 + 40 less two margins of 0.54, rounded 338.958 um
             up to the site grid (0.054 um), plus the two margins
die height   20 + 4 x 95.04 + 3 x 4 less one margin, rounded up to the row  412.830 um
             grid (0.27 um), plus two margins
west slice x edge strip                                                     6.048 um
east slice x 6.048 + 143.424 + 40                                           189.472 um
pair ``k`` y 20 + k x (95.04 + 4)                                           20 um for
                                                                            pair 0
============ ============================================================== ==========

The die follows from the slice outline and is 338.958 by 412.830 um. A hub band 20 um high runs along the south edge and holds the host ports, the arbiters, the broadcast registers, the response crossbar, the configuration port and the clock and reset logic. The spine is 40 um wide between two columns of four slices. West slices are placed in orientation R0 and east slices in MY, so every spine edge faces the spine. The channels between slices of a column are 4 um, against the specification's 12 um, and hold no cells. A strip of 6.048 um along the east and west edges holds the link port buffers and the well taps beside each slice, and the core stands two rows (0.54 um) in from the die edge. On the views of the floorplan-D slice after its first ECO round, ``make top-place`` placed 23,073 top cells, 81.4% of the core with the slices, with a setup slack of +28.6 ps with ideal clocks (run record Top global route on the floorplan-D slice views).

Host, AXI4-Lite, scan, clock and reset pins lie in the middle 160 um of the south edge, host ports 0 and 1 to the west of the clock and configuration pins and host ports 2 and 3 to the east. Link pins of each slice lie on the east or west die edge beside that slice. The top routes on M1 to M7 and may cross the slices on M6 and M7, between the supply straps that the top lays over each slice (section Power). M8 and M9 carry power.

The spine carries about 1,300 vertical signal wires at the hub: four request lanes of 121 bits, eight response lanes of 80 wires (79 used bits and valid), and about 150 control and scan wires. A 40 um spine holds 833 M5 and 625 M7 tracks, about 1,300 after the power straps, and M3 between the select cells adds more (estimate). Response lanes of a pair may route over its slices on M7 to relieve the spine.

Buffer depths
=============

Each credited buffer is sized against its loop, counted from the cycle in which a credit is spent to the first cycle in which the returned credit can be spent again. The loops below are those of the top and slice RTL.

======================== ===== =================================================== ============== ===================
buffer                   depth loop                                                cycles         rate covered
======================== ===== =================================================== ============== ===================
slice ingress FIFO       8     grant, slice lane register, issue and credit        3              one per cycle with
                               register, credit added into the grant                              five for bursts
response buffer per lane 4     release, response register, buffer write, pop and   5              0.8 per cycle
                               credit register, slice boundary register
link buffers per vault   8     grant to port (4), link controller, credit input    6 + controller one per cycle up to
                               register and counter (2)                                           2 cycles in the
                                                                                                  controller
cube tags                128   grant to port (4), cube latency, response intake    7 + cube       one per cycle up to
                               and release (3)                                                    121 cycles of cube
                                                                                                  latency, less one
                                                                                                  cycle per response
                                                                                                  credit wait
======================== ===== =================================================== ============== ===================

A slice ingress credit is spent at the grant in cycle ``g``. The request is in the slice lane register in cycle ``g+2``, where issue can take it directly, and the slice's ``req_credit`` register returns the credit in cycle ``g+3``, where the arbiter adds it into that cycle's grant combinationally. Three of the eight credits therefore cover one issue per cycle, and the other five absorb bursts of two requests per cycle and pauses while replayed requests are issued.

A response credit is spent when release fires in cycle ``r``. The response register loads at the end of ``r+1``, the top's lane buffer at the end of ``r+2``, and the pop loads the host response register (or its skid entry while the host holds ready low) and the top's credit register at the end of ``r+3``. The slice's boundary register holds the pulse in ``r+4``, and the credit can be spent again in ``r+5``, the cycle after the registered pulse arrives at the slice. Release needs a free credit for a posted request too, so after four returning releases in consecutive cycles no release fires in the fifth: all-returning traffic is released at 0.8 a cycle, each such run of four costs a cycle at any average rate, and at one request a cycle into the slice the lost cycle is never made up.

A vault held at one request per cycle needs its link controller to return each credit within two cycles of the request. With the slice's one request per cycle shared by four vaults, each vault's loop may be four times as long. Cube tags are released in order, so one slow response holds every tag behind it. The 128 tags keep one request per cycle flowing with up to 121 cycles of cube latency, less one cycle for each release that waited for a response credit.

Timing budgets
==============

Every path is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty, and hold is also timed at the fast corner with 10 ps of uncertainty. The specification's I/O delays are 550 ps for the host ports, 440 ps for the cube links and 1.25 ns for AXI4-Lite.

Slice port budgets
------------------

Every slice port is registered inside the slice, and each path across the boundary has 1,215 ps (the period less the setup uncertainty). Inside the slice a port path is only the boundary flop and its pin wire, so most of that is given to the top, which has the spine to cross. The split assumes a flop on the top's side as well, which ``req_credit`` lacks, because the returned credit enters the arbiter's grant of the same cycle (section Buffer depths), and which the link ports lack, because the top's edge strip lies between the block's pins and the slice's. The routed top does not keep every budget (Baltrum-AOS integration notes, Slice port budgets).

================================ ============= ====== ========================================
ports                            outside (max) inside outside path
================================ ============= ====== ========================================
spine-edge inputs, scan inputs   800 ps        415 ps spine or broadcast register, spine wire,
                                                      4:1 select
spine-edge outputs, scan outputs 850 ps        365 ps spine wire down to the response buffer
                                                      or spine register
outer-edge inputs and outputs    440 ps        775 ps link controller, edge strip buffer
================================ ============= ====== ========================================

The inside figure is 1,215 ps less the outside figure, so the slice has 415 ps from a spine input pin to its flop and 365 ps from its clock to a spine output pin. The link ports carry the specification's 440 ps in each direction. Every input is driven by a BUFx4 cell and every output drives 4 fF. Minimum input and output delays are 0 ps, so hold at the ports is closed with the clock arrivals of both levels, and the sign-off clock check holds the port registers of each level to a window around their mean clock arrival (5% of the period on ASAP7).

Power
=====

The static IR drop limit of 2% per rail is shared between the levels because their drops add: 0.4% inside the slice and 1.6% at the top. The first grids that sign-off measured missed both shares, with 1.06% in the slice and 4.96% at the top (run records Slice sign-off on the frozen RTL and Top sign-off on the frozen RTL), so both grids were redesigned for their measured load and the shares were kept. The slice's present grid drops 0.39971% on VDD and 0.37286% on VSS, worst at ``u_issue.tag_sram0`` (estimates, run record Slice sign-off on floorplan D). The top's present grid drops 0.60314% on VDD and 0.59371% on VSS (estimates, run record Top laid out on the mended AXI4-Lite RTL), so the VDD rail loses 1.00% across both levels.

The slice grid has M1 and M2 rails under M5 straps of 0.12 um, a VDD and a VSS strap every 3.24 um, and its M5 straps are its supply pins. The SRAMs' supply pins are M4 bars across each macro, which the M5 straps above them reach through vias. The west edge of each SRAM column lies 2.808 um past a multiple of 6.48 um, so that a strap pair stands just outside the halo on both sides and three pairs cross every SRAM. At the earlier 6.48 um pitch the worst SRAM was fed by one pair (run record Slice floorplan from its flow). The plan's M4 straps are left out because M4 is the scarcer horizontal layer beside the SRAM walls and because pdngen left the M2 rails beneath them without vias to M5 (run record Slice SRAM walls and clock buffers). The slice's abstract gives each M5 supply pin as abutting pieces of 5.4 um, because the top's drop analysis feeds a block's current into the centre of each pin shape, and a full-height pin would take the whole slice current at mid-height.

Outside the slices the top grid has M1 and M2 rails, M5 straps of 0.12 um every 5.4 um, M6 straps of 0.288 um every 5.4 um and M7 straps of 0.544 um every 10.8 um. Over each slice a grid of its own carries pairs of 0.544 um straps every 2.16 um on M6 and every 4.32 um on M7, with vias down to the slice's M5 pins and up to M8. Its halo closes the 4 um channels, so the channels hold no ends of the outer grid. An M8 and M9 mesh of 1.6 um straps carries the supply from the bumps. VDD and VSS bumps stand each on a 35 um grid, with VSS offset by half a pitch in both axes, and four M8 and four M9 straps of each rail run under every 16 um pad of that rail, 2 and 6 um to either side of its centre. ``make top-floorplan`` places 120 VDD and 99 VSS bumps, and the flow's own drop analysis of this grid, with each slice at 47.7 mW, gave 0.10% on each rail (an estimate, run record Top flow trial on the routed slice's views), against 0.60314% on VDD in sign-off's analysis of the final top. Sign-off feeds each rail at three points along each M9 strap under each of its pads.

SRAM power dominates the slice's density. The specification assumes 1.6 mW for each 64x64 macro and 2.2 mW for each 128x64 macro at 800 MHz, 12.0 mW per slice and 96 mW in all, or about 0.9 W/mm2 over the present slice outline and 1.3 W/mm2 over the planned one. These figures are given to sign-off as each macro's power, and the kit's own Liberty power of these macros is removed from a run-time copy so that it is not counted twice.

The standard-cell idle power, with no request pending and the root gate closed, must be at most 15% of the sustained-workload figure, which comes from the activity of the ``workload`` run. With the gate closed only the always-on branch (host input registers, configuration registers and idle control) toggles, and the rest is leakage.

Cell mix
========

RVT is the default threshold, LVT serves flops and the clock tree, and SLVT is limited to 28% of cells at each level. Hold buffers must stay under 10% of cell area.

Test
====

Scan flops (SDFH) replace every flop except those of the reset synchronizers. There are 36 chains, chains 0 to 3 in the top and chains ``4+4s`` to ``7+4s`` in slice ``s``. Each chain stays in one clock domain, so none needs a lockup latch. Chain 3 of the top holds the ``axi_clk`` flops and every other chain is clocked by ``clk``. The root gate and the clock gates that synthesis inserts (49 in a slice with ``make slice-synth``) are ICGs with ``scan_en`` on the test enable. Scan shift runs at 100 MHz, with both clocks at 10 ns and ``scan_en`` high.

Sizing
======

``REPLAY_DEPTH`` is the main area lever of the slice. The architecture allows 4 to 12, and the depth was fixed at 8 at RTL freeze from trial syntheses. A replay slot holds a request (64-bit operand, 31-bit tag, set index, address bit 2, opcode, host tag, host port and vault, 121 bits in all), the table entry it waits on, its wait kind and state bits, and one row of the age matrix. A slot is reserved at issue in cycle 3 and freed with the decision register at the end of cycle 5, so three requests issued in a row hold three slots and depth 4 leaves one for waiting and parked requests. With ``REPLAY_DEPTH`` less two requests waiting or parked in the replay queue a slice takes two requests in three cycles, and with ``REPLAY_DEPTH`` less three it takes one a cycle.

The trial ran ``make slice-synth`` with only the parameter changed, and the top testbench's ``random`` run on the RTL at each depth with the same seed:

===== ============ ============ =====================
depth cells        area (um2)   ``random`` (req/cycle)
===== ============ ============ =====================
4     37,524       4,815.8      3.28
6     not run      not run      3.85
8     39,089       5,069.8      3.92
12    42,081       5,499.4      not run
===== ============ ============ =====================

A slot costs about 390 cells below depth 8 and about 750 above it, where the slot index widens and the age matrix grows with the square of the depth. The throughput changes with the depth, against the plan's expectation. Depth 4 lowers the uniformly hashed rate to 3.28 requests per cycle. In a held merge stream every request after the first still merges at depth 4, but the stream is taken at less than one request a cycle once two or more requests wait in the replay queue, and not at all while every slot is taken. Depth 6 gives 3.85. ``REPLAY_DEPTH`` therefore stays 8, the smallest depth run here without a loss of throughput.

Verification
============

The top testbench is self-checking from this document and Baltrum-AOS interface, and its runs are ``workload``, ``random``, ``merge``, ``replay``, ``conflict``, ``backpressure``, ``config``, ``reset_core``, ``reset_axi``, ``reset_both``, ``reset_handshake`` and ``idle``.

The ``workload`` run offers a request on every host port every cycle, at most two of a cycle's four to one slice, with a mix of every opcode and address reuse, and must give 4.00 requests per cycle. It keeps every slice within the admissible traffic with ``R`` zero and up to five requests ahead of one a cycle. A word owned by one host port is used again only after a returning request of its slice dispatched no earlier has been answered, because in-order release then shows that its entry is free. Each slice also has four shared words, each with one posted opcode. A shared word takes a request only when its last cube request has been sent, and a second host port may add one to the same word in the same cycle, which merges from the forwarding register. The generator also keeps every set to four live words, every vault to eight queue places and every slice to 128 cube tags. ``make workload-seeds`` runs it at seeds 1 to 20 and, with slice 3 held at the bound (``+workload_hot=3``), at seeds 1 to 4. ``make workload-seeds-bad`` must see two kinds of traffic fall below four requests a cycle at every seed it runs: slice 3 held one request past the bound (``+workload_backlog=6``, seeds 1 to 4), and the earlier mixed traffic (``+workload_mixed``, seeds 7 and 10), which keeps a slice within two requests ahead of one a cycle but uses words again while they are in flight, so that its bounced merges and waits break the bound.

The ``merge`` run sends back-to-back same-address posted atomics. The requirement is that one of them is taken per cycle, both with the entry held undispatched for want of a link credit and with free link credits. With the entry held every request after the first merges, and the run reports ``merges_per_cycle``, the rise of MERGE_COUNT over the cycles of that stream, which must be 1.00. With free credits the first write of each successor costs a cube request instead of a merge, so MERGE_COUNT rises by less than one per cycle (0.95 in the top testbench's ``merge`` run). For that stream the run reports ``merge_stream_requests_per_cycle_free``, the rate at which the stream is taken, which must be 1.00, and checks that MERGE_COUNT equals the stream length less its cube requests. The ``random`` run uses uniformly hashed addresses and reports its rate. The reset runs hold each reset for its minimum length, alone and together, from a random point in traffic and in each cycle of an AXI4-Lite transfer, and offer a request and an AXI4-Lite access in the first cycle after the reset. The slice has a testbench of its own for coverage and mutants. Baltrum-AOS design review names the run that covers each finding.
