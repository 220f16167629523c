===============
Protocol models
===============

The ordering and replay rules of the slice are model-checked in Murphi with rumur. Two models are kept in ``model/murphi``. The message model (``messages.m``) treats host ports, slice and cube as agents that exchange requests, responses, credits and link responses, and makes each step of the slice atomic. The issue pipeline model (``issue_pipeline.m``) steps the slice cycle by cycle from issue select (cycle 3) to the link port (cycle 10), with the in-flight table, the tag and operand SRAMs, the forwarding register, the replay queue, the vault queue and in-order release. Both are checked at the smallest size at which requests collide.

``make model`` generates each verifier into ``build/model``, compiles it with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. The target installs nothing. It fails when rumur or the compiler is missing, when a model reports an error, when a run does not end with "No error found", or when a run passes the time limit. Each run replaces some constants of its source with ``sed``, and a constant that is not found also fails the run.

Checked properties
==================

Both models use rumur's ``stuck`` deadlock detection. The finished state (every request performed and answered, every queue, table entry and cube tag free, every credit back) enables a rule of its own, so any other state without an enabled rule is reported as a deadlock. A liveness property also requires that the finished state can be reached from every reachable state, which finds a cycle of states that never finishes.

=============== ==================================================================================
property        check
=============== ==================================================================================
ownership       At most one valid table entry per word address (invariant).
data            The cube checks that the operand of a merged request equals the sum of the
                operands of its members. Each request operand is a distinct power of two, so a
                merge applied twice changes the sum. The message model also compares every host
                response with the memory word before the request was applied.
order           When the cube performs a request, every older request of the same host port to
                that word has been performed or is merged into it. A merged request holds only
                posted atomics of one opcode, and no request is performed twice.
release order   Host responses of the slice carry their dispatch number, which must rise (message
                model).
messages        A link request with no free vault buffer, a credit beyond the vault buffers, a
                link response for a cube tag that is not outstanding, and a host response for a
                posted or finished request are errors.
unknown data    A compare on a tag word that met a write without a bypass, a merge or a link
                request built from unknown operand data (issue pipeline model).
DR-3            At most one operand SRAM write per cycle (issue pipeline model).
waiters         A request in the replay queue never waits on a free entry. A completed entry
                held for take-over always has a ready waiter (message model).
=============== ==================================================================================

Message model
=============

Two host ports send two requests each. Each request is a READ, an ADD or a SWAP to one of two word addresses, chosen when it is sent. Both addresses map to one set of the one slice, which serves one vault. The slice has an ingress FIFO of two entries, a replay queue of two, two cube tags and one or two ways. The vault has one or two buffers, so the slice holds as many link credits. The cube performs its buffered requests in any order and returns the credit and the response as separate messages in any order.

The slice steps are: issue (replay first, then ingress with a free replay slot), dispatch of the vault queue head with a credit and a free cube tag, intake of a credit, intake of a link response, and release of the oldest cube tag with its completion. With one way the set fills with one entry, so set-full parking is exercised.

The model leaves out the pipeline timing (the issue pipeline model covers it), more than one slice and vault, the two ingress lanes (the order of the two ports into ingress is free in the model), response crossbar credits, the posted opcodes other than ADD, CAS32, error bits, ``cfg_merge_enable`` and resets.

Issue pipeline model
====================

One host port sends three requests, each a READ, an ADD or a SWAP to one of two word addresses of one set. The port and the arrival cycle are free, so the ingress may be empty in any cycle. The set has two ways, the replay queue two slots, the vault one link credit and the slice two cube tags. In every cycle the cube may return the credit, return the response of one performed cube tag, or do nothing.

Each clock rule works from the state before the edge. The compare in cycle 4 sees the table flops and the decision register. The tag word comes from the decision register, else from the request in cycle 6, else from the SRAM read. A tag read that meets an allocation write returns unknown data. An operand read that meets the cycle 6 write of the same way returns unknown data.

The model leaves out more than one host port, set and vault, a second link credit (one entry at most is between closing and the link port), the vault room check at the compare (the one vault queue holds every way), the map and data SRAM latency (the table decides completion in the cycle of in-order release instead of two cycles later), the host response path, memory contents (data is checked through order and the combined operand), CAS32 and the posted opcodes other than ADD. The replay queue has two slots against the eight planned. It must hold the two requests in cycles 3 and 4, so the full-queue stall is reached with one waiter in the queue.

Runs
====

The figures are from ``make model`` with four verifier threads.

======================== ============================================ ============ ==========
run                      constants changed                            states       time (s)
======================== ============================================ ============ ==========
messages_one_way         none (one way, one vault buffer)             1,627,793    13
messages_two_ways        two ways, two vault buffers                  7,854,425    110
pipeline                 none (two ways, two addresses, three         63,241       6
                         requests)
pipeline_one_way         one way (set full)                           37,231       4
pipeline_three_addresses three addresses in two ways (set full)       230,464      30
pipeline_four_requests   four requests                                1,112,099    161
======================== ============================================ ============ ==========

Every run ends with no error. Each property was seen to fail on a model with one rule removed:

======================================================== =================================================
rule removed                                             failure reported
======================================================== =================================================
waiter condition of a merge (DR-14)                      request overtakes an older request
waiter condition of a successor merge                    request overtakes an older request
closing (merge into a closed entry allowed)              request overtakes an older request
forwarding register at the link register (DR-15)         unknown operand on the cube link
forwarding register at the merge                         merge combined with unknown operand data
whole-set tag bypass (DR-5)                              compare on a tag word that met a write
take-over (entry freed despite waiters, DR-4)            a waiter outlives its entry
wake of parked requests                                  deadlock
bounce of a merge read that meets a dispatch read        merge read and dispatch read on one read port
completion that ignores a wait decided in its cycle      a waiter outlives its entry
completion that ignores a successor not yet in the table successor recorded on an entry that is not closed
merge that adds its operand twice                        combined operand differs from the sum
parked requests replayed again without progress          liveness violated
======================================================== =================================================

Counterexamples
===============

The models found three faults in the rules as first written. Each is given as a case for the slice testbench, counted in slice clocks from an idle slice, where clock 1 holds the issue select (cycle 3) of the first request. Every request comes from host port 0. X and Y are word addresses of one set, and a filler is a posted atomic to another address of that set whose response the vault holds back. The issue pipeline model hands a request to the cube when the link request register is loaded, one clock before it is on the port, so the testbench sweeps the response time around the clock given.

Compare in the cycle of completion
----------------------------------

A request whose compare falls in the cycle in which its entry completes waits on an entry that is freed in that cycle, so it is never replayed.

===== ==============================================================================================
clock event
===== ==============================================================================================
1     READ X (request 0) is selected from ingress.
2     Request 0 allocates a way.
3     Table and tag update, vault queue push.
4     Vault arbitration with the one credit closes the entry and takes a cube tag.
6     Dispatch operand read.
7     Link request register. READ Y (request 1) is selected.
8     READ X is on the link port and the vault answers at once. Request 1 allocates. READ X
      (request 2) is selected.
9     Request 2 compares, finds the entry of X dispatched and goes to replay. In the same clock
      the response of request 0 is released, and the entry, with no waiter recorded, is freed.
===== ==============================================================================================

Request 2 is never answered, because its wait reaches the replay queue only after the completion has decided (DR-22). The fix is the rule of Baltrum-AOS specification, Completion, that the completion counts the waiters of the cycle in which it is applied, a wait still in the decision register included, so the entry is held for take-over and the request enters the replay queue ready. The testbench case sweeps the link response of request 0 over the cycles 3 to 6 of request 2 and checks that request 2 is answered with the word after request 0.

Successor in the cycle of completion
------------------------------------

A posted atomic that becomes the successor of a closed or dispatched entry in cycle 4 records the successor in cycle 5. A completion in that cycle, or in the same cycle as the compare, does not see it, frees the entry and loses the atomic.

===== ==============================================================================================
clock event
===== ==============================================================================================
1 - 6 As in the previous case, READ X (request 0) is allocated, closed and its operand read.
6     READ Y (request 1) is selected.
7     READ X is in the link request register. ADD X (request 2) is selected.
8     The vault answers READ X. Request 1 allocates. Request 2 compares, finds the entry of X
      dispatched with no waiter and becomes its successor.
9     Request 2 is in the decision register. The response of request 0 is released, the
      successor bit is not yet written, and the entry is freed.
===== ==============================================================================================

The ADD of request 2 is never sent to the cube (DR-23). The rule of Baltrum-AOS specification, Completion, turns the free into a reopen. Like the model, the RTL counts a first successor decided in the cycle of the completion decision and one decided in the cycle in which the completion is applied. The testbench case sweeps the response of request 0 over the cycles 3 to 6 of request 2 and checks the final word of X and that exactly one more cube request for X carries the ADD.

Parked requests matched without age
-----------------------------------

This case was found with the message model when a request leaving the replay queue was matched against every parked request of its address. It is shown with the four ways of the design.

===== ==============================================================================================
step  event
===== ==============================================================================================
1     Four fillers take the four ways of the set. Their responses are held.
2     READ Y (request 0) finds the set full and is parked.
3     READ Y (request 1) finds request 0 parked for its address and is parked behind it.
4     The vault answers one filler. Its entry is freed and both parked requests become ready.
5     Request 0 replays, matches the parked request 1 and is parked again.
6     Request 1 replays, matches the parked request 0 and is parked again. Neither is woken again.
===== ==============================================================================================

The fix of DR-17 makes younger requests wait behind an older parked one, and the match must be limited to older parked requests (DR-24). The models take this rule: the replay queue is kept in age order, a request that replays and must wait again keeps its slot, a request from ingress is younger than every queued request, and only parked requests and waiters older than the compared request are matched. The testbench case is the table above, and both READs must be answered in order.

Decisions taken in the models
=============================

The following points are taken by the models in the form given in Baltrum-AOS specification, Ordering rules and hazards. The slice RTL follows them, and where it goes further the difference is stated. A change to any of them must be made in the models too.

- A request waits on an entry from the cycle of its decision. A wait in the decision register counts for the waiter rule and for completion. In the models a posted atomic merges or forms a successor only when no other request waits on the entry. The RTL counts only waiters older than the compared request, which a merge could overtake. Both compute this from the queue at every compare and store no has-waiter bit.
- An entry that completes with a successor is reopened, and the requests that wait on it stay waiting until the reopened entry completes.
- A successor may follow a closed or dispatched entry of any opcode, since the reopened entry carries only the successor. Its first operand write comes after the dispatch read, because a compare that sees the entry closed is at least one cycle after closing.
- A request that finds an entry held for take-over waits unless it is that entry's oldest waiter, which takes the entry over.
- A parked request is made ready when an entry of its set is freed. The RTL also wakes the parked requests of a set when another parked request of that set leaves the queue, which the models leave out.
- The dispatch read announced in cycle 7 owns the operand SRAM read port in cycle 8. A merge that would read in that cycle is bounced to the replay queue, ready at once, unless it takes the old operand from the forwarding register. With at most two ways, every way is in one macro in the model.
- The forwarding register holds the last operand written to any entry. A merge and the link request register take it when it holds their entry, otherwise the SRAM read data. The RTL keeps the last two writes in two forwarding registers, so that a merge two requests behind a write to its entry also skips the read.
- The compare does not see a closing or dispatch decided in its own cycle. A completion in its own cycle is settled by the rule above.

Results for the review decisions
================================

With the completion rule of the specification, the models find no error in closing with the forwarding register (DR-1, DR-2 and DR-15), the single operand write in cycle 6 (DR-3), take-over by the oldest waiter (DR-4), the whole-set tag bypass (DR-5), the waiter rule (DR-14), set-full parking with a reserved replay slot and age-ordered matching (DR-17), successor merging into a closed or dispatched entry with reopen (DR-18), completion at in-order release (DR-19) and the bounce of a merge read. Removing any of these rules gives the failure listed under Runs. The models check order and data, not the merge rate.
