=====================
Baltrum-AOS interface
=====================

This document specifies what is seen at the ports and registers of ``baltrum_top`` and ``baltrum_slice``: field formats, operations, credits, ordering, and the outcome of every case in which requests meet on one address or resource. Where an outcome is not fixed, the permitted outcomes are stated and the order is free. Structure and timing are given in Baltrum-AOS specification.

All request and response ports are valid/ready or credited interfaces on ``clk``, sampled at the rising edge. A transfer takes place at an edge where valid and ready are both high, and at no other edge, so a host may lower ``host{p}_req_valid`` or change its request before the transfer.

Top ports
=========

================================== ===== ======= ============ ==========================================================
port                               dir   width   clock        content
================================== ===== ======= ============ ==========================================================
``clk``                            in    1                    core clock, 1.25 ns
``rst_n``                          in    1                    core reset, active low, asserted asynchronously
``axi_clk``                        in    1                    configuration clock, 2.5 ns, rising edges aligned with
                                                              rising edges of ``clk``
``axi_rst_n``                      in    1                    AXI4-Lite reset, active low, asserted asynchronously
``host{p}_req_valid``              in    1       ``clk``      p = 0 to 3
``host{p}_req_ready``              out   1       ``clk``      driven from a flop, cleared at once by ``rst_n``
``host{p}_req_data``               in    128     ``clk``      host request
``host{p}_rsp_valid``              out   1       ``clk``      driven from a flop
``host{p}_rsp_ready``              in    1       ``clk``      reaches only the host response register, its skid
                                                              entry and the response count
``host{p}_rsp_data``               out   80      ``clk``      host response, driven from a flop
``link{s}_req_valid``              out   1       ``clk``      s = 0 to 7, cube 0 for even s, cube 1 for odd s
``link{s}_req_data``               out   128     ``clk``      cube request
``link{s}_req_credit``             in    4       ``clk``      one bit per vault, a one-cycle pulse returns one buffer
``link{s}_rsp_valid``              in    1       ``clk``      no ready
``link{s}_rsp_data``               in    80      ``clk``      cube response
``s_axi_awvalid``, ``_awready``    in,   1, 1    ``axi_clk``
                                   out
``s_axi_awaddr``                   in    12      ``axi_clk``  byte offset
``s_axi_wvalid``, ``_wready``      in,   1, 1    ``axi_clk``
                                   out
``s_axi_wdata``, ``_wstrb``        in    32, 4   ``axi_clk``
``s_axi_bvalid``, ``_bready``      out,  1, 1    ``axi_clk``
                                   in
``s_axi_bresp``                    out   2       ``axi_clk``  OKAY (0) or SLVERR (2)
``s_axi_arvalid``, ``_arready``    in,   1, 1    ``axi_clk``
                                   out
``s_axi_araddr``                   in    12      ``axi_clk``  byte offset
``s_axi_rvalid``, ``_rready``      out,  1, 1    ``axi_clk``
                                   in
``s_axi_rdata``, ``_rresp``        out   32, 2   ``axi_clk``
``scan_en``                        in    1       test         scan shift enable, also the test enable of every clock
                                                              gate
``scan_in``, ``scan_out``          in,   36, 36  test         chains 0 to 3 in the top, ``4+4s`` to ``7+4s`` in
                                   out                        slice s
================================== ===== ======= ============ ==========================================================

Host request and response
=========================

============ ====================================================
bits         host request field
============ ====================================================
[63:0]       operand
[103:64]     byte address (40 bits)
[107:104]    opcode
[118:108]    host tag (11 bits)
[127:119]    reserved, ignored
============ ====================================================

============ ====================================================
bits         host response field
============ ====================================================
[63:0]       data
[74:64]      host tag of the request
[75]         error, the error bit of the cube response
[76]         bad opcode, the request carried a reserved opcode
[79:77]      zero
============ ====================================================

The error bit of a cube response to posted atomics is not reported, because they get no host response. The word address is address bits [39:3]. Address bits [1:0] are ignored, and bit 2 is ignored except by CAS32, where it selects the half word. The design never interprets the host tag. It is returned unchanged, and hosts match responses by it.

Operations
----------

The cube performs each operation on the 64-bit word at the word address. Comparisons are unsigned and additions wrap modulo 2^64.

====== ======== ========== ================================================================ ============================
opcode name     class      effect at the cube                                               host response data
====== ======== ========== ================================================================ ============================
0      READ     read       none                                                             the word
1      ADD      posted     word + operand                                                   no response
2      MIN      posted     min(word, operand)                                               no response
3      MAX      posted     max(word, operand)                                               no response
4      AND      posted     word & operand                                                   no response
5      OR       posted     word | operand                                                   no response
6      XOR      posted     word ^ operand                                                   no response
7      SWAP     returning  word becomes operand                                             the old word
8      CAS32    returning  on the half selected by address bit 2 (0: bits [31:0], 1: bits   {32'b0, old half}
                           [63:32]), if half equals operand[31:0] it becomes
                           operand[63:32]
9-15   reserved read       executed as READ                                                 the word, bad opcode set
====== ======== ========== ================================================================ ============================

Posted atomics get no host response. Every other request gets exactly one.

Slice and vault hash
--------------------

Each word address belongs to one slice and one vault of that slice's cube:

.. code-block:: text

   h[4:0] = a[7:3] ^ a[12:8] ^ a[17:13] ^ a[22:18] ^ a[27:23] ^ a[32:28] ^ a[37:33] ^ {3'b000, a[39:38]}
   slice  = h[4:2]
   vault  = h[1:0]

``a`` is the byte address. Bit 2 is not part of the hash, so both halves of a word reach the same slice. Even slices serve cube 0 and odd slices cube 1. Inside the slice the set index is ``a[8:3]`` and the tag ``a[39:9]``.

Cube link
=========

A slice sends at most one cube request per cycle. The link has no ready. The slice sends to vault ``v`` only while it holds a credit for that vault, and each vault has 8 buffers (``LINK_CREDITS``) after reset. A pulse on ``link_req_credit[v]`` returns one buffer. The link response has no ready either, because the slice holds a cube tag and a data slot for every request it has sent.

============ ==========================================================================
bits         cube request field
============ ==========================================================================
[63:0]       operand, for merged posted atomics the combined operand, free for READ
             and reserved opcodes and ignored by the cube
[103:64]     byte address, bits [1:0] zero, bit 2 from the host for CAS32 and zero
             otherwise
[107:104]    opcode 0 to 8, reserved opcodes are sent as READ
[114:108]    cube tag
[116:115]    vault
[127:117]    zero
============ ==========================================================================

============ ==========================================================================
bits         cube response field
============ ==========================================================================
[63:0]       data, the old word, for CAS32 the old half in [31:0] and zero in [63:32],
             passed to the host unchanged
[70:64]      cube tag of the request
[71]         error
[79:72]      zero
============ ==========================================================================

Every cube request, posted ones included, gets exactly one cube response. Vaults may answer out of order. Posted atomics merged in the slice are sent as one request whose operand is the sum (ADD), minimum (MIN), maximum (MAX), or the AND, OR or XOR of all merged operands. The effect on the word equals that of the requests applied one by one.

Slice ports
===========

``baltrum_slice`` has one parameter, ``REPLAY_DEPTH`` (8, allowed 4 to 12). It changes the area, and below 8 also the rate at which the slice takes requests under uniformly hashed traffic. Every port is registered at the boundary inside the slice, so each input takes effect one cycle after it is sampled at the pin.

=========================== ===== ========== =================================================================
port                        dir   width      content
=========================== ===== ========== =================================================================
``clk``                     in    1          gated core clock from the top
``rst_n``                   in    1          synchronous reset, active low, synchronized in the top and
                                             pipelined in the slice
``req_valid``               in    2          lane valid, either lane may be valid alone, lane 0 is older
                                             than lane 1 in the same cycle
``req_data``                in    2 x 123    lane ``l`` at ``[123*l +: 123]``, spine lane format
``req_credit``              out   1          a one-cycle pulse returns one ingress FIFO entry
``rsp_valid``               out   1          response to the top
``rsp_data``                out   82         [79:0] host response, [81:80] destination host port
``rsp_credit``              in    1          a one-cycle pulse returns one response buffer entry
``cfg_merge_enable``        in    1          1 allows posted atomics to merge
``merge_event``             out   1          one pulse per merge
``reset_done``              out   1          low in reset, high from the cycle after the last reset stage
``busy``                    out   1          high while any request, entry, cube tag, link credit or response
                                             is outstanding
``scan_en``                 in    1          scan shift enable
``scan_in``, ``scan_out``   in,   4, 4       scan chains
                            out
``link_req_valid``          out   1          cube request valid
``link_req_data``           out   128        cube request
``link_req_credit``         in    4          one bit per vault
``link_rsp_valid``          in    1          cube response valid
``link_rsp_data``           in    80         cube response
=========================== ===== ========== =================================================================

============ ==========================================================================
bits         spine lane field
============ ==========================================================================
[63:0]       operand
[103:64]     byte address
[107:104]    opcode
[118:108]    host tag
[120:119]    source host port
[122:121]    vault
============ ==========================================================================

``busy`` rises no later than the cycle in which the slice returns the ingress credit of the request that made it busy, so the top never stops the clock of a slice that holds work. ``busy`` is registered once from the conditions in its row, so it falls in the cycle after the last of them ends. A cube tag ends at its in-order release, at most one a cycle. A response credit returned on ``rsp_credit`` can be spent in the cycle after its pulse. The slice takes ``link_rsp_valid`` and ``link_req_credit`` sampled at the edge that raises ``reset_done`` and later, and ignores those sampled before it.

Credits
=======

=================== ======================= ========= ======================================================
credit              held by                 count     returned by
=================== ======================= ========= ======================================================
slice ingress       top, per slice          8         ``req_credit`` pulse when the slice issues a request
                                                      that came from the spine
slice response      slice                   4         ``rsp_credit`` pulse when the top moves the response
                                                      into a host response register or its skid entry
link buffer         slice, per vault        8         ``link{s}_req_credit[v]`` pulse from the link
                                                      controller
cube tag            slice                   128       in-order release of the response
=================== ======================= ========= ======================================================

Returning more credits than were spent is an error, and the RTL asserts against it.

Configuration registers
=======================

The registers are 32 bits wide at 4-byte offsets, reached through the AXI4-Lite port and held in the core domain.

======== ================== ====== ============ ================================================================
offset   name               access reset        content
======== ================== ====== ============ ================================================================
0x000    ID                 RO     0x42414C54   constant
0x004    CONTROL            RW     0x00000001   bit 0 ``merge_enable``, other bits read 0
0x008    STATUS             RO                  bit 0 core ready (every slice has returned reset done), bit 1
                                                the root gate enable at the moment of the read, bits [15:8]
                                                the spine busy register of each slice, one cycle behind the
                                                slice's ``busy``, other bits read 0
0x00C    SCRATCH            RW     0x00000000   32 bits, WSTRB honoured
0x010    REQUEST_COUNT      RO     0            requests accepted on all host ports, wraps
0x014    RESPONSE_COUNT     RO     0            host responses delivered, wraps
0x018    MERGE_COUNT        RO     0            merges in all slices, wraps
======== ================== ====== ============ ================================================================

The slave takes one transfer at a time. A write is accepted only with AWVALID and WVALID both high. An idle slave raises AWREADY and WREADY together, or ARREADY, for one cycle at the first ``axi_clk`` edge at which it sees the core ready and the transfer offered, and the transfer takes place at the next edge. The slave takes core ready (STATUS bit 0) through two ``axi_clk`` flops, so it sees the core ready from the third ``axi_clk`` edge at which core ready is high, and not ready from the third edge at which it is low. When a write and a read are offered in the same idle cycle the write wins. The offset is decoded from all 12 address bits. A read or write of any other offset, an offset that is not a multiple of 4 included, and a write to an RO register, is answered with SLVERR and has no effect. A read answered with SLVERR returns zero data. Every other access is answered with OKAY. SCRATCH honours every WSTRB bit byte by byte, and CONTROL bit 0 is written when WSTRB bit 0 is set. Reset values are restored by ``rst_n`` and never by ``axi_rst_n`` alone.

REQUEST_COUNT counts on the always-on clock, and RESPONSE_COUNT and MERGE_COUNT count on the gated clock. Each counter adds its events through one register stage, and the core samples it at the first ``clk`` edge after the read address handshake, so a read can miss the events of the last two or three cycles before that edge.

MERGE_COUNT counts one for every posted atomic folded into an entry or a successor that already held an operand, so the posted atomics accepted less MERGE_COUNT is the number of cube requests made for them.

Ordering and results
====================

The bench checks these rules at the ports.

1. Requests to one word address from one host port are performed at the cube in acceptance order, with one exception. Posted atomics of one opcode with no other request of their port to that word between them may be merged into one cube request, or regrouped over consecutive cube requests of that word. The final word and every other request of the port see them as if applied in acceptance order. A READ, SWAP, CAS32 or reserved opcode observes every earlier request from its port to that word and no later one.
2. Between host ports the order is free, with one exception: two requests to one slice granted in the same cycle enter the slice in host-port order, with the lower port in lane 0 and older. With an idle hub, requests accepted at the host ports at one edge are granted together in the next cycle, up to two per slice.
3. Responses of one slice leave in dispatch order. Responses of different slices keep no order.
4. Posted atomics get no host response. READ, SWAP, CAS32 and reserved opcodes get exactly one.
5. Without contention, a request handshaken at host edge ``k`` is on the link port at edge ``k+10`` at the latest, for every pair, also when the root clock was stopped before it arrived.
6. The subsystem accepts four requests per cycle for traffic with at most two of a cycle's four to one slice that stays within the admissible traffic of the Baltrum-AOS specification, section Admissible traffic (at most ``W + 5 - R`` requests to one slice in any ``W`` consecutive cycles). Back-to-back same-address posted atomics are taken at one per cycle, both with the entry held undispatched for want of a link credit and with free link credits. With the entry held every one after the first merges. With free link credits the first of each successor costs a cube request, so fewer than one merge per cycle is counted.

Requests that meet
==================

Each case below gives what is fixed and what is free. A word address is always owned by one slice, so every same-address case is decided in that slice.

============================== ======================================================================================
case                           outcome
============================== ======================================================================================
same word, different host      Both reach the same slice. If both are granted in one cycle they enter in lane order
ports, one cycle               (lower port first) and are performed at the cube in that order, or merged if both are
                               posted atomics of one opcode. With an idle hub two such requests accepted at one edge
                               are granted together. When more than two ports target one slice in a cycle, two
                               are granted in round-robin order and the rest later, and the order between those
                               ports is free.
posted atomic, open entry      Merged when merging is enabled and the entry is open (not yet granted for dispatch),
                               has the same opcode, and no older request waits on it or is parked for the same word.
merge against dispatch         A merge accepted up to the cycle in which the entry is granted for dispatch is part
                               of that entry's cube request. A later posted atomic of the same opcode, with no waiter
                               on the entry, joins one successor, which is sent as the next cube request for the word
                               after the first completes. A merge whose operand read meets the entry's or another
                               entry's dispatch read is replayed and merges later. Which posted atomics share a cube
                               request is free, and the final word is fixed.
other request, entry present   Waits in the replay queue until the entry completes. Waiters are served oldest first,
                               and a posted atomic that arrives while a request waits on the entry does not merge and
                               waits behind it. The order within a port is that of rule 1 in section Ordering and
                               results.
replay against new requests    Replay goes first at issue. A new request to a word with waiters waits behind them. A
                               new request to another word may pass requests in the replay queue, and the order
                               between different words is free.
set full                       A request whose set holds four valid entries is parked in the replay queue and issued
                               again when a way of that set is freed. Younger requests to the same word wait behind
                               it. No request is lost or held forever while the cube answers.
replay slots or vault queue    Issue from the ingress FIFO waits for a free replay slot, and the requests behind its
room exhausted                 head wait too, whatever their vault. A request that needs a place in a full vault
                               queue (a new entry, a takeover or a first successor) is parked in the replay queue and
                               issued again once its vault has room. Younger requests to its word wait behind it.
                               Merges need no place and go on.
cube tags exhausted            With 128 cube requests unreleased, no entry is granted for dispatch until a tag is
                               released. Entries stay open and keep merging. No request is dropped.
ingress credits at zero        The top grants no request to that slice. The host port holds its request, and
                               ``host{p}_req_ready`` falls once its skid buffer is full.
link credits at zero           Dispatch to that vault waits. Its entries stay open and keep merging at one per cycle.
                               Once its queue holds eight entries, new entries for that vault are parked in the
                               replay queue, and other vaults are held only when parked requests have taken every
                               replay slot.
response credits at zero       Release in that slice waits, posted requests included. Cube responses are still taken,
                               because tags and data slots are reserved. Dispatch continues until cube tags run out.
host response ready low        The host response register holds its response unchanged until ready rises. One more
                               response for that port can leave its lane buffer into the port's skid entry, and the
                               rest wait in the lane buffers. A slice lane whose oldest buffered response is for that
                               port stops, so responses for other ports behind it wait too, because the responses of
                               one slice leave in dispatch order. When ready rises, the skid entry's response follows
                               at the next edge. Nothing is lost or duplicated.
configuration write in traffic A change of ``merge_enable`` reaches every slice within a few cycles, and which
                               requests see the old or the new value is free. The words at the cube are the same
                               either way. A counter read can miss the events of the last two or three cycles, so a
                               read in a quiet period is exact.
============================== ======================================================================================

Resets
======

No port accepts a transfer while the logic behind it is in reset. Edges are counted from the first rising edge of the port's clock after the reset falls.

=================== ==================================================================================================
reset               effect
=================== ==================================================================================================
``rst_n`` alone     Resets the hub, spine, slices and configuration registers and restores the register reset values.
                    Requests and responses in flight are discarded and get no response. ``host{p}_req_ready`` falls as
                    soon as ``rst_n`` is asserted and stays low until every slice has returned ``reset_done`` after
                    the release. The AXI4-Lite slave is not in reset and sees the core reset only at ``axi_clk``
                    edges: ``AWREADY``, ``WREADY`` or ``ARREADY`` can still rise at the first or second ``axi_clk``
                    edge after ``rst_n`` is asserted and falls at the next, and none rises from the third edge until
                    the slave sees the core ready again. An AXI4-Lite transfer whose response has not been presented
                    by the first ``axi_clk`` edge after ``rst_n`` is asserted, or that is taken later in the core
                    reset, is answered with SLVERR and has no effect. A response already presented is held until it is
                    taken. ``host{p}_rsp_valid`` is sampled low at edge 2 and later. ``link{s}_req_valid`` can be
                    sampled high at edge 3 and is sampled low at edge 4 and later, and the link controllers, which are
                    in reset then, drop it. Link inputs are ignored until the slice's reset is done. The cube link
                    controllers must be reset by the same ``rst_n``. If the gated clock was stopped as ``rst_n`` fell,
                    which happens only with every slice idle, the clock gate is on from edge 2 and each slice stage
                    enters reset one edge later (Baltrum-AOS specification, Minimum reset lengths); nothing is in
                    flight then, and the release edges are unchanged.
``axi_rst_n`` alone Resets the AXI4-Lite handshake state only. ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and
                    ``RVALID`` are low at every edge at which ``axi_rst_n`` is low and until the synchronizer
                    releases, and no transfer is accepted. A transfer accepted before the reset gets no response, and
                    a write among them may or may not have taken effect. Configuration, counters and traffic are
                    unaffected. A completion that the core side owed to a cleared transfer is dropped, so the first
                    transfer after the reset gets its own response.
both                The union of both. Once ``axi_rst_n`` is released, AXI4-Lite ready stays low until the slave
                    sees the core ready again.
=================== ==================================================================================================

``rst_n`` must stay low for at least 5 ``clk`` cycles and ``axi_rst_n`` for at least 2 ``axi_clk`` cycles, with the clocks running. The derivation is in Baltrum-AOS specification, Resets.

After ``rst_n`` rises, the synchronizer releases at the second ``clk`` edge and the slices return ``reset_done`` at the fifth. ``host{p}_req_ready`` rises at the eighth ``clk`` edge after ``rst_n`` rises, and a request offered in that first cycle is taken at the ninth. STATUS bit 0 (core ready) is 1 from the seventh edge, and the AXI4-Lite ready follows from it as given in section Configuration registers. After ``axi_rst_n`` alone, ``AWREADY`` or ``ARREADY`` rises at the third ``axi_clk`` edge after the release at the earliest, and the transfer takes place at the fourth.
