===========================================================
AXI4-Lite handshake under the core reset, and other traffic
===========================================================

Handshake cut by rst_n
----------------------

The AXI4-Lite master runs on under ``rst_n`` alone and sees the slave's outputs through up to 1.25 ns of outside delay. The slave ANDed AWREADY, WREADY and ARREADY with a synchronizer that ``rst_n`` cleared at once, and decided its own handshakes from those gated outputs, so when ``rst_n`` fell inside the master's delay before an edge with ready high, the master took the transfer at that edge and the slave did not. The master then waited for a response that never came. Its ``axi_clk`` flops also sampled core ready, which ``rst_n`` clears between edges, so several of them could take different values of it at one edge.

The slave now takes core ready through a two-flop synchronizer on ``axi_clk`` (``u_clock_reset.u_core_axi_sync``, module ``signal_synchronizer``), and the ready outputs are ANDed with the AXI4-Lite reset synchronizer alone. A ready can still rise at the first or second ``axi_clk`` edge after ``rst_n`` is asserted, and a transfer taken then is answered with SLVERR. After the release the slave sees core ready two ``axi_clk`` edges later than before, so AWREADY or ARREADY rises at ``clk`` edge 12 or 13 at the earliest, against 8 or 9. The host ports keep their ready falling at once, since their logic is in reset. The synchronizer's flops have no reset, so the scan flop swap takes them as it takes any other flop, and chain 3 of the top grows by two flops. The sign-off configuration lists ``rst_n`` as a reset crossing into the clock synchronizer only.

The top bench has a new run, ``reset_handshake``. Its master sees the ready outputs 640, 820 or 1,000 ps late, and ``rst_n`` falls 20%, 50% or 90% of that delay before the edge after ready rose, for a SCRATCH write and a SCRATCH read, so the master takes the transfer at that edge. Each must be answered with SLVERR within 100 ``axi_clk`` cycles and leave SCRATCH unchanged, with one response only, and ID and SCRATCH reads must work after the reset. A directed sweep in the same run drops ``rst_n`` at six phases of ``axi_clk``, for 5 and 6 ``clk`` cycles, with the transfer first offered at edges -1 to 4, and measures the edges at which ready rises. The ``reset_core`` and ``reset_both`` checks follow the new text: a ready in the core reset only at edges 1 and 2 and for one cycle, no change of a ready output between edges except by ``axi_rst_n``, a transfer cut by the reset answered with SLVERR and without effect, and the first transfer after the release at ``clk`` edge 14 or 15.

+--------------------------------------------+-------------------------------+-------------------------------+
| ``tb/top/run.sh``                          | RTL of commit 0e3079c         | RTL of commit 1454e9a         |
+============================================+===============================+===============================+
| ``reset_handshake``, 18 cut transfers      | fails: no BVALID or RVALID in | passes: SLVERR, SCRATCH       |
|                                            | 100 cycles, in all 18         | unchanged, one response each  |
+--------------------------------------------+-------------------------------+-------------------------------+
| latest ready rise in the core reset        | edge 0 (falls at once)        | edge 2                        |
+--------------------------------------------+-------------------------------+-------------------------------+
| first ready rise after the release         | ``clk`` edge 8 or 9           | ``clk`` edge 12 or 13         |
+--------------------------------------------+-------------------------------+-------------------------------+
| all twelve runs                            | ``reset_handshake``,          | pass, 13.9 s of run time      |
|                                            | ``reset_core`` and            |                               |
|                                            | ``reset_both`` fail           |                               |
+--------------------------------------------+-------------------------------+-------------------------------+

Outside the reset window the bench now also fails a ready that is high at two edges in a row, as Baltrum-AOS interface, Configuration registers, gives each ready for one cycle. A scratch copy whose AWREADY and WREADY stay high while both valids are high failed the ``config`` run on it, and the twelve runs pass on the present RTL. Each new check was seen to fail on a scratch copy of the RTL with one fault: a three-flop and a one-flop synchronizer, one more ``axi_clk`` flop on the release, ready held for two cycles, SLVERR turned into OKAY, and a cut write executed after the release. The bench cannot lengthen the slave's own path, so the opposite case, in which the slave records a transfer that the master did not complete, is covered only by the response count and the SCRATCH check.

``signoff run signoff/baltrum_top.toml --only lock,design,bench,coverage,mutants`` on commit c50accd passed: bench 16 of 16, coverage 99.8% of lines and 99.3% of branches, mutants 30 of 30 and 19 of 20 in control logic. The draw now holds the synchronizer's first stage stuck at 0, caught by a hang, and survivor 104 is the one listed before. ``make four-state`` and ``make four-state-bad`` pass, the latter still rejecting the lost BVALID reset.

Rate on other traffic
---------------------

The ``workload`` run reaches 4.000 requests a cycle because its generator never uses a word again while its entry is in flight, keeps every set, vault queue and cube-tag pool below full and sends at most two of a cycle's four requests to one slice. The same bench gives these rates on other traffic, on the present RTL:

+-----------------------------------------------+------------+---------------------------------+
| traffic                                       | seeds      | requests a cycle                |
+===============================================+============+=================================+
| ``workload``, ``make workload-seeds``         | 1 to 20    | 4.000 at each                   |
+-----------------------------------------------+------------+---------------------------------+
| uniformly hashed, ``random`` run in the       | 1          | 3.93                            |
| sign-off bench check above                    |            |                                 |
+-----------------------------------------------+------------+---------------------------------+
| words used again while in flight,             | 1 to 20    | 4.000 at 17 seeds, 3.972, 3.973 |
| ``tb/top/workload_seeds.sh --seeds 1-20``     |            | and 3.938 at seeds 7, 10 and 17 |
| ``-- +workload_mixed``                        |            |                                 |
+-----------------------------------------------+------------+---------------------------------+

The design was not changed for either, and both stand as a miss in ``signoff/pending`` (row requests_per_cycle).

Slice port budgets
------------------

The slice's constraints and the top were not changed. The groups that the routed top takes outside the slice's budgets are listed with their figures in Baltrum-AOS integration notes, Slice port budgets, and in ``signoff/pending`` (row slice_port_budgets). The comments of the slice's functional constraints now give the budgets' basis, a split that assumes a flop on the top's side, which ``req_credit`` and the link ports lack.

Slice views at one thread
-------------------------

Two sessions of the fast view on one final database had differed in 220 lines at four threads and in none at one (run record Top rebuilt on the derated slice views). The slice's views and the hand-off's timing views are now written at one thread. A fast view of the placed slice took 74 s that way.

Top placement trial on the new RTL
----------------------------------

To see that the top's flow takes the new RTL, its floorplan and placement ran in a scratch folder at four threads, on the slice's floorplan abstract and on slow and fast views written from the slice's placed database of this rebuild (views at one thread, the fast one written twice and identical). The floorplan stage swapped 5,277 flops to scan flops and kept the four flops of the two reset synchronizers, and placement stitched the top's chains with 1,730, 1,730, 1,728 and 89 flops, chain 3 being the ``axi_clk`` flops with the new synchronizer. Placement gave 23,339 cells and a setup WNS of +130.8 ps with ideal clocks. These views are not the routed slice's, so the figures show only that the stages run.

Layout of the mended RTL
------------------------

The mended RTL has not been laid out. The top's synthesis ran (``make top-synth``, 25 s) and ``signoff run signoff/baltrum_top.toml --early build/baltrum_top/1_synth.v`` passed its lock, exceptions, constrained and sdc checks. The build folders of earlier runs were not on the machine of this run: neither the top rebuilt on the derated slice views (through the extraction of its second ECO round) nor the release run of commit afbc1c7 could be resumed. The slice was therefore rebuilt from synthesis in an empty build folder at eight threads (1_synth 56 s, 2_floorplan 17 s, 3_place 341 s, 4_cts 192 s, 5_1_global_route 954 s, 5_route 7,700 s). Its detailed route repeated the signed-off slice's pass by pass, from 18,783 violations after the first pass to none after the eleventh (run record Slice route with the clock ribs), with 334,002 um of wire. The ECO rounds and final stages followed (5_3_eco 3,861 s with one DRT-1231 stop and a second attempt, 5_4_eco 2,356 s, 5_5_vt 85 s, 6_final 32 s, 6_gds 12 s), and the final database came out identical (sha1 3f8ba4bb9258) to the signed-off slice's, which the hand-off's port-budget table names. ``signoff run signoff/baltrum_slice.toml --record`` on it gave SIGNOFF PASS (28 checks, setup +1.1 ps, hold +4.3 ps, 334,140 um of wire, 48.842 mW), with every figure of ``runs/signoff.csv`` unchanged. Its views, now at one thread, took 90 to 98 s each. The top's flow was then started on them: its floorplan (42 s), placement (328 s) and clock tree (219 s, setup +34.4 ps and hold +4.8 ps with 3,158 hold buffers) ran, and its global route was stopped unfinished when this record was committed. The top's routing, ECO rounds, sign-off and the project's own checks on the new layout were not run, so the top's sign-off figures in the README are those of the flow of commit 67074ce, on the RTL before this change.
