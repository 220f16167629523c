=========================
Baltrum-AOS design review
=========================

The architecture was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported the faults they could show, each with its failing case. A second review of the same kind followed the pipeline and ordering changes that the first one caused. Every fix below is part of Baltrum-AOS specification. The last column names the run that covers each finding, and says so where that run has not been made yet or no test exists. Runs named ``top run`` belong to the top testbench, ``slice run`` to the slice testbench, and ``make`` targets to the project's scripts, models and flow.

First review
============

+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| id     | severity | failing case                                 | fix                                      | covered by                     |
+========+==========+==============================================+==========================================+================================+
| DR-1   | high     | ADD X allocates entry E on an idle vault and | An entry at the head of its vault queue  | top run conflict (second ADD   |
|        |          | E is granted at once. A second ADD X two     | with a credit is closed two cycles       | in each cycle of the first     |
|        |          | cycles behind compares in the same cycle,    | before its dispatch read. A merge        | one's dispatch), make model,   |
|        |          | sees E undispatched and merges, but its      | accepted in the closing cycle is taken   | slice run ordering             |
|        |          | write-back lands after E's operand was read, | from the forwarding register into the    |                                |
|        |          | so its add is lost.                          | link request register.                   |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-2   | medium   | A stream of same-address ADDs at one per     | The same closing rule. Merges stop once  | top run merge (read behind a   |
|        |          | cycle keeps a merge in flight in every       | the entry is granted, later ones form a  | merge stream answered,         |
|        |          | cycle. A rule of no dispatch while a merge   | successor.                               | dispatch not held off), make   |
|        |          | is in flight holds the entry, its vault      |                                          | model, slice run merge_free    |
|        |          | queue and any read behind it for as long as  |                                          |                                |
|        |          | the stream lasts.                            |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-3   | high     | A merge writes operand_sram0 back in its     | Every request writes an operand SRAM at  | top run merge (alternating     |
|        |          | cycle 6 while the next request, allocating   | most once, always in cycle 6. The write  | merges and allocations, rate   |
|        |          | into way 0 or 1, writes the same SRAM in its | multiplexers assert a single owner.      | and data), write-owner         |
|        |          | cycle 5. Two writes meet on one port, and    |                                          | assertion in every run, make   |
|        |          | alternating such pairs halve the issue rate. |                                          | model, slice run alternate     |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-4   | high     | SWAP B waits behind dispatched E. E          | A completed entry with waiters stays     | top run conflict (swap then    |
|        |          | completes while a newer READ F from the same | valid and matchable until its last       | read, completion swept over 37 |
|        |          | port is past issue select, finds no entry    | waiter has replayed. The oldest waiter   | delays), make model, slice run |
|        |          | and allocates, so F reads before B's swap.   | takes it over.                           | ordering                       |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-5   | high     | Request i writes way 0 of set S in cycle 5   | Each request carries its set's whole tag | SRAM model returns unknown     |
|        |          | while request i+2 reads set S in cycle 3.    | word, and a read that met a write to its | data on a same-word read and   |
|        |          | The model returns the whole word unknown,    | set takes both ways from the pipeline.   | write in every run, top runs   |
|        |          | the bypass restores only way 0, and way 1    |                                          | replay (one set with every way |
|        |          | compares as unknown: a false miss allocates  |                                          | live) and workload, make       |
|        |          | a second entry, a false hit merges into      |                                          | model, slice run sets          |
|        |          | another address.                             |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-6   | high     | With the clock stopped one read arrives. Its | The gate enable covers every hub and     | top run idle (one request into |
|        |          | valid opens the gate for one edge, the       | spine valid bit, hub credits away from   | a stopped clock per slice and  |
|        |          | request moves into the broadcast register    | reset, slice busy, pending configuration | port, a request in each cycle  |
|        |          | and the gate closes again, leaving it there. | and the reset done collection, with a    | of the hold, a response held   |
|        |          | A response held with host ready low is taken | four-cycle hold. A slice raises busy no  | across closing), busy check in |
|        |          | again on every edge once ready rises.        | later than its credit return.            | every slice run                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-7   | high     | Reset is released while idle. The gate       | Each slice returns reset_done from its   | top runs reset_core and        |
|        |          | delivers one edge, so the spine and slice    | last stage. Host and AXI4-Lite ready     | reset_both (requests and an    |
|        |          | reset registers stay asserted while host     | stay low, and the gate stays on, until   | AXI4-Lite access in the first  |
|        |          | ready is already high, and the first request | every slice has returned it. Minimum     | cycle after the reset)         |
|        |          | is dropped at the slice with its credit.     | reset lengths are derived in the         |                                |
|        |          |                                              | specification.                           |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-8   | high     | rst_n alone clears the slice's link credits  | rst_n also resets the cube link          | top run reset_core with the    |
|        |          | and cube tags while the cube still owes      | controllers, stated as an integration    | link model reset by rst_n,     |
|        |          | credits and responses. After reset the slice | rule. A slice ignores link inputs until  | slice run reset                |
|        |          | overruns a vault buffer and takes a stale    | its reset is done. See also DR-21.       |                                |
|        |          | response for a reused cube tag.              |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-9   | medium   | An AXI4-Lite write handed to the core is     | The slave sees core ready through two    | top runs reset_axi (reset in   |
|        |          | cleared by rst_n and BVALID never comes. Or  | axi_clk flops and raises no ready while  | every cycle of a transfer),    |
|        |          | axi_rst_n alone clears the AXI side while    | it sees it low. An accepted transfer is  | reset_core, reset_both and     |
|        |          | the core later delivers the old completion   | answered with SLVERR if the core enters  | reset_handshake (master that   |
|        |          | to the first new write.                      | reset. After axi_rst_n alone the stale   | sees ready 640 to 1,000 ps     |
|        |          |                                              | completion is dropped.                   | late)                          |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-10  | high     | With a short always-on branch and a small    | The always-on branch, the gated branch   | slice: sign-off clocks check   |
|        |          | axi_clk tree, host input and configuration   | and the axi_clk tree are balanced to one | (record Slice sign-off on      |
|        |          | registers sit about 350 ps ahead of the      | insertion target. SRAM clock pins at     | floorplan D: mean register     |
|        |          | gated flops at 450 ps. Skew and the port     | most 25 ps early. Skew split as 40, 40   | clock 294.5 ps at SS and 186.4 |
|        |          | register window fail, and hold fixes on      | and 20 ps.                               | ps at FF, skew 38.7 ps, port   |
|        |          | about 460 host input bits exceed 10% of the  |                                          | skew 14.9 ps, clock slew 34.3  |
|        |          | top's cell area.                             |                                          | ps at TT, passes) and make     |
|        |          |                                              |                                          | hold-area (4.10%, passes);     |
|        |          |                                              |                                          | top: sign-off clocks check     |
|        |          |                                              |                                          | (record Top laid out on the    |
|        |          |                                              |                                          | mended AXI4-Lite RTL: skew     |
|        |          |                                              |                                          | 52.7 ps, port skew 31.1 ps,    |
|        |          |                                              |                                          | clock slew 29.1 ps, passes),   |
|        |          |                                              |                                          | make clock-arrivals on both    |
|        |          |                                              |                                          | final netlists (550.8 ps at    |
|        |          |                                              |                                          | SS, skew 72.3 ps at SS and     |
|        |          |                                              |                                          | 69.6 ps at FF, passes) and     |
|        |          |                                              |                                          | make hold-area (top 7.28%,     |
|        |          |                                              |                                          | whole design 4.36%, passes)    |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-11  | medium   | The unit tables summed to exactly 26,000 and | Unit tables count synthesized cells      | make slice-synth (39,090 cells |
|        |          | 16,000 synthesized cells, but the            | (24,000 slice, 18,000 top) with about 8% | synthesized) and the record    |
|        |          | requirement counts placed cells, which add   | for placed buffers. REPLAY_DEPTH is set  | Slice sign-off on floorplan D  |
|        |          | about 1,600 hold, 250 clock and many spine   | from the first scan-inserted synthesis.  | (44,755 routed, 14.5% more,    |
|        |          | repeater cells.                              |                                          | against the 8% allowed); top:  |
|        |          |                                              |                                          | 16,309 cells synthesized and   |
|        |          |                                              |                                          | 28,191 in its final database   |
|        |          |                                              |                                          | on the signed-off slice's      |
|        |          |                                              |                                          | views (runs table, record Top  |
|        |          |                                              |                                          | laid out on the mended         |
|        |          |                                              |                                          | AXI4-Lite RTL)                 |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-12  | medium   | SRAM power alone is about 1.3 W/mm2 over a   | Bumps on a 35 um grid for each rail,     | sign-off ir check at both      |
|        |          | slice. With 50 um bumps and one source point | sign-off sources are the strap area      | levels: slice 0.39971% VDD and |
|        |          | each, the top's drop was about 2.2% from the | under each 16 um pad. The split is       | 0.37286% VSS at                |
|        |          | SRAMs alone, against a 1.6% share.           | checked after the first grid run.        | u_issue.tag_sram0 (record      |
|        |          |                                              |                                          | Slice sign-off on floorplan D, |
|        |          |                                              |                                          | on the grid redesigned in the  |
|        |          |                                              |                                          | record Slice floorplan from    |
|        |          |                                              |                                          | its flow); top 4.96% and 5.19% |
|        |          |                                              |                                          | on the first grid that         |
|        |          |                                              |                                          | sign-off measured (record Top  |
|        |          |                                              |                                          | sign-off on the frozen RTL),   |
|        |          |                                              |                                          | then 0.60314% VDD and 0.59371% |
|        |          |                                              |                                          | VSS on the redesigned grid     |
|        |          |                                              |                                          | (record Top laid out on the    |
|        |          |                                              |                                          | mended AXI4-Lite RTL), 1.00%   |
|        |          |                                              |                                          | on VDD across both levels; all |
|        |          |                                              |                                          | estimates on the SRAMs'        |
|        |          |                                              |                                          | typical views, passes          |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-13  | medium   | With one request lane per slice, uniformly   | Each slice takes two requests a cycle.   | top runs workload (4.00        |
|        |          | hashed traffic from four ports stalls on     | The workload's traffic is stated, and    | requests per cycle) and random |
|        |          | slice collisions and gives about 3.3         | the uniformly hashed rate is reported.   | (rate reported)                |
|        |          | requests per cycle. The four-per-cycle       |                                          |                                |
|        |          | figure held only for traffic that never      |                                          |                                |
|        |          | sends two requests of a cycle to one slice.  |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+

Second review
=============

+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| id     | severity | failing case                                 | fix                                      | covered by                     |
+========+==========+==============================================+==========================================+================================+
| DR-14  | high     | SWAP S to X finds open entry E and goes to   | A posted atomic merges only if no older  | top run conflict (no merge     |
|        |          | replay. A later ADD to X from the same port  | request waits on the entry, counted from | past a waiter, entry held and  |
|        |          | then merges into E and is performed before   | the replay queue and the decision        | with free credits), make       |
|        |          | the swap, which observes it.                 | register at every compare. No has-waiter | model, slice run ordering      |
|        |          |                                              | bit is stored.                           |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-15  | high     | With the dispatch read in cycle 7, a merge   | Dispatch reads in cycle 8 and loads the  | top run conflict (second ADD   |
|        |          | accepted at the compare in the closing cycle | link request register in cycle 9, from   | in each cycle of the first     |
|        |          | writes back in the cycle of the read, and    | the forwarding register when it holds    | one's dispatch), make model,   |
|        |          | its result misses the cube request.          | the entry. The request is on the port in | slice run merge_free           |
|        |          |                                              | cycle 10, with no cycle in reserve.      |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-16  | high     | CAS32 on the upper half of a word reaches    | Address bit 2 is carried through the     | top run replay (CAS32 on both  |
|        |          | the cube with address bit 2 cleared and      | pipeline, replay queue, vault queue and  | halves of one word back to     |
|        |          | operates on the lower half.                  | link request, and is left out of the     | back), slice run basic (hit    |
|        |          |                                              | same-address match.                      | and miss)                      |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-17  | high     | A request whose set holds four valid entries | A set-full request is parked in the      | top runs conflict (fifth word  |
|        |          | holds the pipeline, so the waiters that keep | replay queue. Issue from ingress         | of a set parked, younger       |
|        |          | those entries valid cannot replay and the    | requires a free replay slot reserved for | request behind it) and replay  |
|        |          | slice hangs. Parked without a reserved slot  | it, and younger requests to the same     | (more waiters than replay      |
|        |          | it may find the replay queue full, and a     | word wait behind a parked one.           | slots), make model, slice run  |
|        |          | younger request to its address can allocate  |                                          | sets                           |
|        |          | first.                                       |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-18  | medium   | Once the first of a same-address ADD stream  | A posted atomic that finds its entry     | top run merge (free-credit     |
|        |          | is dispatched, every later ADD waits in      | closed or dispatched merges into one     | stream taken at one per cycle, |
|        |          | replay until the cube answers, so the merge  | successor held in the entry's freed      | MERGE_COUNT equal to the       |
|        |          | rate falls to one per round trip when link   | operand word. On completion the entry is | stream less its cube           |
|        |          | credits are free.                            | reopened with that operand and queued    | requests), make model, slice   |
|        |          |                                              | again.                                   | run merge_free                 |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-19  | medium   | Completing an entry when its response        | An entry completes at in-order release   | top runs replay (out-of-order  |
|        |          | arrives reads map_sram for the entry, and    | of its cube tag, one map_sram read per   | vault answers into in-order    |
|        |          | release reads it again for the host tag, two | tag. data_sram is written on arrival and | release) and workload, make    |
|        |          | reads per request on one read port at one    | read at release.                         | model, slice run outoforder    |
|        |          | request per cycle.                           |                                          | (release rate)                 |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+

Later findings
==============

Two more faults of the plan were found while it was made precise, one in the slice outline and one in the minimum reset length.

+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| id     | severity | failing case                                 | fix                                      | covered by                     |
+========+==========+==============================================+==========================================+================================+
| DR-20  | low      | The slice outline was given as 79 by 119 um. | The outline is stated as width by height | make check-floorplan           |
|        |          | Read as 79 um wide, the long edge faces the  | with the short edge on the spine,        |                                |
|        |          | spine, against the rule that the short edge  | 143.424 by 95.040 um with the present    |                                |
|        |          | does.                                        | RTL. The plan's die width of 290 um      |                                |
|        |          |                                              | already assumed this reading.            |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-21  | high     | rst_n is held low for 2 cycles. The link     | rst_n must stay low for at least 5 clk   | top runs reset_core and        |
|        |          | controller leaves reset at edge 3, but a     | cycles, 3 being needed by the RTL, so    | reset_both at 5 cycles with    |
|        |          | slice can still present a request at edge 3, | that the controllers are in reset at     | the link model reset by rst_n, |
|        |          | because its logic enters reset only at that  | every edge at which a slice can still    | slice run reset (a cube        |
|        |          | edge. The controller takes the stale request | send. Stated in the specification,       | request on the link in every   |
|        |          | and later answers a cube tag that the slice  | interface and integration notes.         | cycle of the reset)            |
|        |          | no longer holds.                             |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+

Protocol model findings
=======================

The protocol models found three faults in the rules as first written, described in Protocol models, Counterexamples. Each became a testbench case.

+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| id     | severity | failing case                                 | fix                                      | covered by                     |
+========+==========+==============================================+==========================================+================================+
| DR-22  | high     | READ X is dispatched. A second READ X        | The completion counts waiters in the     | top run replay (second READ X  |
|        |          | compares in the cycle in which the first     | cycle in which it is applied, the replay | swept around the release,      |
|        |          | one's entry completes and goes to replay.    | queue and a wait still in the decision   | vault answering at once or one |
|        |          | The completion does not see the wait, frees  | register included, and then holds the    | cycle later), make model       |
|        |          | the entry, and the second READ is never      | entry.                                   |                                |
|        |          | answered.                                    |                                          |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-23  | high     | ADD X becomes the first successor of         | A first successor decided in the cycle   | top run replay (ADD X as       |
|        |          | dispatched READ X while the entry completes. | of the completion decision or of its     | successor around the           |
|        |          | The completion does not see the successor    | application turns a free into a reopen.  | completion, swept), slice run  |
|        |          | yet, frees the entry, and the ADD is never   |                                          | ordering (completion against a |
|        |          | sent.                                        |                                          | first successor, swept), make  |
|        |          |                                              |                                          | model                          |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| DR-24  | high     | Two READ Y park behind a full set. When a    | The replay queue is kept in global age   | top run conflict (two requests |
|        |          | way is freed both replay, each matches the   | order, and a compared request is matched | to one word parked behind a    |
|        |          | other as a parked request to its word and    | only against older parked requests and   | full set, answered in order),  |
|        |          | parks again, and neither is woken again.     | waiters. A parked request that leaves    | make model                     |
|        |          |                                              | the queue also wakes the parked requests |                                |
|        |          |                                              | of its set.                              |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+

Found in the slice RTL
======================

One case was found while the slice RTL was made precise, after the findings above. Its test failed at cycle 130 before the fix.

+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
| id     | severity | failing case                                 | fix                                      | covered by                     |
+========+==========+==============================================+==========================================+================================+
| DR-25  | medium   | A waiter takes over a held entry while an    | A held entry goes to the oldest request  | slice run parked_takeover      |
|        |          | older request from the same port to the same | for its word. A request takes it over    | (three rounds, each with the   |
|        |          | word is parked and stays unissued for the    | only if no older waiter on the entry and | vault queue full for the       |
|        |          | entry's whole lifetime, which needs the      | no older parked request to its word      | entry's whole life), in the    |
|        |          | vault queue full at the same time. The       | remains in the replay queue or the       | sign-off bench runs            |
|        |          | takeover passes the parked request.          | decision register. The mark on the       |                                |
|        |          |                                              | oldest waiter is dropped.                |                                |
+--------+----------+----------------------------------------------+------------------------------------------+--------------------------------+
