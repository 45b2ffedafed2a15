.. ============================================================
.. 2026-12-26_top_m5_clock.rst  top: clock on M5 and up, cfg groups, port tap, shift alignment
.. ============================================================

Top with the clock on M5 and up, cfg groups, one port tap and the cfg tree aligned in shift
============================================================================================

The top is taken from the placement of the gate-copy pass (run record "Top
with gate copies at their registers and the trunk balanced on the global
route", same netlist, floorplan and placement) through the tree stage, hold
repair, global route and the setup stage again, with the changes below, each
found from that pass's sign-off run, and then routed. Flow of commit deeaf64
for the tree stage and hold, and of commit 5921a05 for the global route's
clock step and the setup stage; the partition's views are those written from
its signed-off database before the view change below (both views give the
same functional timing).

Changes and their causes
------------------------

- cfg clock-pin slew 124.7 ps at TT (144 pins over 60), and 952 ps at one
  cfg gate with the clock on M5. Cause: the tree builder's cfg leaf nets
  joined the west and east cfg clusters (one net 127 um across, to
  ``u_regs.g_age[0]``'s gate). Change: the cfg sinks are grouped by grid cell
  and the tree builder builds below each group buffer
  (``flow/mce_top/clock_tree.tcl``).
- ``cfg_phase`` 68 ps (TT) and 97 ps (FF) before the port registers' mean,
  17 ps at SS. Cause: its tap was a chain of cells near the root, the fence
  registers' mostly wire in the north strip, so they scale apart over the
  corners. Change: the fence port registers and ``cfg_phase`` share one group
  and tap of each kind (``MCE_PORT_FLOPS``).
- slew 630.7 ps at the root gates' inputs at SS. Cause: ``test_mode`` is
  constant in every mode, so the flow neither buffered nor repaired it.
  Change: an input buffer, and a repair of the net with the case analysis off
  for that repair only.
- shift hold -198.9 ps (cfg to core) and -291.3 ps on 35 cfg outputs. Cause:
  in shift the cfg tree starts without the divider, and the cfg registers
  clocked 445 ps before the mean. Change: buffers on the cfg multiplexer's
  test input, sized on the global route (``flow/mce_top/clock_shift.tcl``).
- core_clk insertion 699.9 ps. Cause: the trunk's first rail net wound
  through the congested spine on M4 and M5. Change: the clock is routed on
  M5 and up (``MIN_CLK_ROUTING_LAYER``, commit a561aa3).
- shift output hold -255.2 ps (SS) on the 1,568 link outputs. Cause: the
  partition's view started the link registers' clock at the ``lnk_clk`` pin
  only. Change: a view of both modes, whose arcs of one mode carry that mode's
  ``test_mode`` condition (below).
- lvs: 174 n-wells reach no tap. Cause: the SRAM pin keep-outs cut the channel
  rows' n-wells off from their end caps. Change: taps at the keep-outs' inner
  edges (run record "Top n-wells cut off by the SRAM pin keep-outs"); the
  floorplan of this pass predates it, so the ECO stage places them.

Tree stage
----------

``make mce_top-stage-views MCE_STAGE=4_1_cts MCE_STAGE_SDC=4_cts.sdc
MCE_PARASITICS=placement`` and ``scripts/clock_report.sh`` (functional mode)
on placement-estimated parasitics: pass at SS, TT and FF.

=========================  ==========================  ==========================  ==========
Figure                     Gate-copy pass, tree stage  This pass, tree stage       Target
=========================  ==========================  ==========================  ==========
core_clk registers, SS     527.8 to 584.0 ps           max 581.5 ps                595 ps
core_clk spread, SS        56.2 ps                     52.3 ps                     100 ps
cfg_clk registers, SS      297.1 to 390.2 ps           max 370.7 ps                420 ps
cfg clock-pin slew, TT     not measured                at most 54.3 ps, 0 over 60  60 ps
core clock-pin slew, TT    not measured                at most 62.1 ps, 3 over 60  60 ps
port registers, TT         not measured                390.3 to 407.9 ps           within 50 ps
port registers, SS         not measured                541.5 to 559.3 ps           within 50 ps
tap target                 553.5 ps                    553.5 ps
=========================  ==========================  ==========================  ==========

The port registers are the fence unit's seven and ``cfg_phase`` (and the
three behind the capture gate); ``cfg_phase`` sat at 396.5 ps at TT and 548.1
ps at SS, within 10 ps of their mean at both corners.

Hold after the tree: both corners without cfg_clk's paths, 6,465 delay cells
(-314.8 ps before, +3.6 ps after); the fast corner alone, 790 cells (-123.1
ps before, +1.4 ps after).

Global route and its clock step
-------------------------------

Global route on 8 threads, 14 min 20 s, no overflow on any layer (the clock
on M5 to M7). The clock step in a session of its own balanced the taps again
on the global route's parasitics: target 574.2 ps (nominal, SS), taps landing
567.3 to 587.3 ps (the latest, ``u_port_7/core_clk``, with its chain at one
buffer). The cfg tree's alignment in shift then measured the cfg registers at
302.5 ps and the core registers at 621.7 ps from ``scan_clk`` and added 14
BUFx2 (RVT) ahead of the cfg multiplexer's test input: cfg registers 6.7 ps
before the core mean in shift.

Clock report on the global route (``make mce_top-stage-views MCE_STAGE=5_1_grt
MCE_PARASITICS=global_routing``, SS and TT):

=========================  =============================  =============================  ==========
Figure                     Gate-copy pass, routed (SS)    This pass, global route        Target
=========================  =============================  =============================  ==========
core_clk registers, SS     617.0 to 699.9 ps              549.7 to 605.8 ps, mean 569.1  595 ps
core_clk spread, SS        82.9 ps                        56.1 ps                        100 ps
cfg_clk registers, SS      up to 416.8 ps                 244.8 to 393.9 ps              420 ps
port registers, SS         n/a                            564.7 to 582.0 ps              within 50
core clock-pin slew, TT    n/a                            at most 77.2 ps, 104 over 60   60 ps
cfg clock-pin slew, TT     124.7 ps (sign-off)            at most 56.4 ps, 0 over 60     60 ps
shift, u_regs registers    216.1 ps (sign-off, earliest)  510.5 to 659.6 ps, mean 637.0  (mean 618.0)
=========================  =============================  =============================  ==========

The insertion target is missed by 10.8 ps on the global route (the trunk's
far taps; the partition pins arrive at 286.8 to 293.7 ps, against 258 to 263
ps at the tree stage), and 104 clock pins exceed 60 ps at TT, all leaves of
gate copies. The ECO stage now makes the leaf drivers of clock pins over 70 ps
at SS stronger (every pin over 55 ps at TT was over 74.4 ps at SS here).

Setup stage on the global route: setup -336.4 ps and TNS -155.2 ns at its
start (after the clock step), -64.8 ps and -10.0 ns after 1,000 moves (the
gate-copy pass: -68.0 ps and -13.3 ns); hold -83.4 ps, left to the ECO stage.

Partition view of both modes
----------------------------

``flow/lib/abstract.tcl`` writes each corner's model three times, with
``test_mode`` at 0, at 1 and free; the free model gives the values, an arc of
one mode only carries that mode's condition (``when : "test_mode"`` on 595
timing groups, ``"!test_mode"`` on 599) and the four checks on ``test_mode``
itself are left out. The top's case analysis on ``test_mode`` then turns each
mode's arcs on and off. Top static timing on the routed gate-copy top (one
corner a session, OpenROAD, the routed database and its SPEF), old view
against the new one:

=========================================  ==================  ==================
Shift mode                                 Old view            View of both modes
=========================================  ==================  ==================
link outputs, hold, SS                     -255.2 ps (1,568)   +112.2 ps
link outputs, hold, FF                     -187.9 ps           +12.2 ps
link inputs, hold, SS / FF                 +615.6 / +382.3 ps  +156.5 / +47.6 ps
hold endpoints that fail, SS / FF          1,708 / 2,112       141 / 550
=========================================  ==================  ==================

Functional timing is the same with both views at SS and FF (setup -146.6 ps,
hold -76.8 ps at SS), and check_setup gives the same lines. Two variants were
refused by check_setup: the ``lnk_clk`` ports without a clock in shift, and
held at 0 (both leave the partitions' ``lnk_clk`` pins unclocked and 1,616
endpoints unconstrained). With the new view, shift also times the top's scan
inputs against the partitions' first link flops through the test path: 6
endpoints fail at FF (worst -29.5 ps), which the ECO stage's shift session is
to repair. ``scripts/liberty_table.tcl`` leaves the shift-only arcs out of its
comparison; ``liberty_compare.sh`` passes at SS and FF (2.4 and 2.5 ps).

ECO trials on the gate-copy top
-------------------------------

The top's ECO stage had not run before. It was tried on a copy of the routed
gate-copy top (4 threads, both corners, its extracted SPEF), beside this
pass's setup stage and detailed route:

- Functional session (``flow/mce_top/eco.tcl``): setup -146.6 ps at the
  start, as sign-off read it; slew repair (147 violations), then setup repair
  (1,539 cells resized, 12 buffers, 17 clones) to -49.7 ps, TNS -3.5 ns, then
  hold repair (1,420 cells) to +5.0 ps. Legalization then stopped on 95
  overlaps: resized cells kept their place and were locked. With only cells
  of the same place and cell locked, the rerun legalized its 3,339 new, moved
  or resized cells cleanly
  (at most 25 um moved) and removed the wires of the 26,363 nets near them
  for routing again. That route was stopped before it
  allocated its memory, to keep room for this pass's detailed route, so the
  session's routed result and sign-off are not known.
- Slew: repair_design, which judges slew on its own wire estimates, left the
  drain buffers' gate copies' scan enable net (42 loads over 55 um) at 367 ps
  on the extracted wires; the session now splits the loads of each net still
  over the limit (4 groups on that net) and repairs again.
- Shift session: functional setup slack at SS written for 23,835 endpoints
  (``flow/lib/eco_func_slack.tcl``), then the shift constraints with both
  corners. The partition's ECO script kept that slack at 23,827 endpoints and
  repaired shift hold from -287.7 ps (865 endpoints, cfg to core on that
  older tree) to -0.8 ps with 2,595 cells, keeping setup at -146.6 ps, and
  stopped at legalization (it locks resized cells). The top's own shift
  session (``flow/mce_top/eco_shift.tcl``), without slew repair ahead of it,
  stopped after 15 cells at -159.2 ps (``u_drain.pending``), and its
  incremental route of 8,894 nets ended on congestion (GRT-0116). It now
  repairs slew first as the partition's script does (why that changes the
  hold repair this much was not found) and ends the incremental route with
  ``-allow_congestion``.

Detailed route
--------------

Detailed route from the setup stage's database on 12 threads: 2 h 40 min,
0 violations after its 26th pass, 0 antenna violations, peak 30.9 GB (the
gate-copy pass: 2 h 59 min). Final stage (fill, report, extraction,
stream-out with the partitions merged) 6 minutes.

.. image:: pictures/mce_top_m5_clock_layout.png
   :width: 480

Timing of the routed database before the ECO stage, as the ECO session
first reads it (the flow's constraints, SS and FF loaded, the extracted
SPEF): setup -138.6 ps, TNS -45.1 ns, hold -77.3 ps (the gate-copy top read
-146.6 and -144.5 ps the same way). The 300 worst setup paths at SS fall into
the classes of the last pass (``scripts/path_classes.py``):

==========  ========  ===============================================================
Slack (ps)  Paths     Class
==========  ========  ===============================================================
-138.6      8         bank 0 fence mask into the open line's byte clock gates
-130.9      29        drain ``rd_buf`` into ``bus_data``
-127.0      175       crossbar skid read pointer into ``b1_data``
-121.3      14        drain ``dbuf_rd_beat`` into ``bus_data``
-107.5      16        crossbar skid read pointer into ``b1_be``
-103.8      2         partition 3's fence reply into ``fence_ack_source``
-87.1       1         ``fence_req_valid`` into ``capture_valid``
==========  ========  ===============================================================

Clock report on the routed database (``scripts/clock_report.sh`` on its
netlist and SPEF, SS and TT):

=========================  ==============================  ==========
Figure                     Routed, before the ECO stage    Target
=========================  ==============================  ==========
core_clk registers, SS     547.3 to 633.8 ps, mean 585.2   595 ps
core_clk spread, SS        86.5 ps                         100 ps
cfg_clk registers, SS      238.4 to 395.7 ps               420 ps
port registers, SS / TT    565.1-580.7 / 414.0-425.3 ps    within 50
core clock-pin slew, TT    at most 79.3 ps, 145 over 60    60 ps
cfg clock-pin slew, TT     at most 54.0 ps, 0 over 60      60 ps
shift, u_regs registers    495.0 to 652.3 ps, mean 625.7   (mean 631.6)
=========================  ==============================  ==========

Against the global route, the registers east of the spine's middle
(partitions 3 and 7, bank 1) clock 25 to 31 ps later and those by the root
11 ps earlier: the detailed route's trunk wires to the east are slower than
the global route's estimates on which the taps were balanced. The spread
grew from 56.1 to 86.5 ps and the insertion from 605.8 to 633.8 ps, and that
skew is part of the setup that the detailed route lost (-64.8 to -138.6 ps).
A balance on the routed database by chain buffer flavour alone (RVT and
LVT BUFx2 share a footprint, so no wire changes; ``mce_balance_flavours``)
was tried on a copy of this database in the ECO's constraints: 33 chain
changes in three passes (step 6.6 to 7.0 ps a buffer, target 632.3 ps with
derates), worst tap 49.7 to 36.3 ps off its target, setup -138.6 to -121.8
ps and TNS -45.1 to -39.9 ns before any other repair. The ECO stage's first
session now starts with it; the ECO run started on this database below
predates it. Trunk wires of double width, which would make the trunk less
sensitive to the route, have not been tried.

The ECO stage (both sessions) and ``signoff run --record`` were started on
this database by a script in the build folder and had not finished at this
record's commit.
