.. ============================================================
.. 2026-12-26_top_route.rst  top routed, streamed and signed off once
.. ============================================================

Top routed on the second tree
=============================

The top's second tree (root cells beside the multiplexers, built without
insertion delay, hold repaired one corner a session: run record "Top with bank
0 at the west edge") is taken through global and detailed routing, the final
stage and stream-out, then judged by the sign-off command and the own
checks. Flow of commit e87adee with the stream-out of commit 466ee29; the
partition views used by placement, the tree and routing are those of the
partition's second ECO; sign-off reads the views of its third ECO (run record
"Partition ECO on the routed database"), whose pins and outline are unchanged.

Global route
------------

The route of the last session ended its 30 rip-up passes with 17 overflow on
10 threads, each one track over in a scattered gcell on a horizontal layer
(M2 7, M4 5, M6 5; the vertical layers clear), around x = 56 um (bank 0's
inner SRAM) and x = 153 to 164 um (the spine). Change
(``flow/mce_top/config.mk``): the horizontal layers keep less in reserve (M2
0.40 to 0.35, M4 0.15 to 0.10, M6 0.05 to 0) and the router may take 60
passes.

=================================  ============  ==============  ==============
Route (10 threads)                 Passes        Overflow        Wire (um)
=================================  ============  ==============  ==============
M2 0.40, M4 0.15, M6 0.05          30 (limit)    17              1,704,110
M2 0.35, M4 0.10, M6 0             18            0               1,413,391
=================================  ============  ==============  ==============

The slew and load repair after it (``flow/lib/grt_repair.tcl``) found 147
slew and 8 capacitance misses, inserted 159 buffers and resized 32 cells;
the legalizer moved cells 17.6 um at most, and the incremental route left no
overflow. The first attempt of this step stopped in the hook, because the
global route step clears ``DETAIL_PLACEMENT_ARGS``; the hook now reads a copy
under its own name. 16 minutes.

Timing on the global route's parasitics, both corners loaded
(``make mce_top-stage-timing MCE_STAGE=5_1_grt``): setup -274.5 ps, TNS
-46.5 ns. The worst path, ``u_crossbar.g_port[6].u_skid.read_pointer`` to
``u_crossbar.b1_data[183]``, carries four HB4xp67 delay cells (about 470 ps
at SS) put there by the hold session at the fast corner, which loads only the
fast libraries and so cannot see what a delay cell costs at SS. (Hold read
with both corners loaded is not used here: the divided clock takes the slow
latency at the fast corner too.)

Hold repair tried with both corners loaded
------------------------------------------

On a copy of the tree's database (``flow/lib/hold.tcl`` with
``MCE_HOLD_SKIP_CLOCKS``): a session with both corners loaded repairs every
path but cfg_clk's (9,513 endpoints, 9,072 delay cells, worst -228.2 ps before,
+4.8 ps after, 13 minutes), then a session at the fast corner alone repairs
the rest (143 endpoints, 165 cells). Setup on placement parasitics after both:
-240.4 ps, TNS -8.2 ns, the same worst path as before hold repair (cfg to core).
The routed top below still has the fast-corner session's cells; the next
top run takes the two sessions.
