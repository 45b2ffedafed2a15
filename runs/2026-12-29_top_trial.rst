.. ============================================================
.. 2026-12-29_top_trial.rst  top trial on the repaired RTL, to the global route
.. ============================================================

Top trial on the repaired RTL
=============================

While the partition's detailed route ran (run record "Partition of the
repaired RTL, freeze outline"), a top trial ran from synthesis to the setup
stage on the global route, to find the flow's faults before the top's own
run. It used commit d352603 in a worktree of its own, with the partition's
views written from the partition's global route database
(``MCE_ABSTRACT_STAGE=5_1_grt``: same outline and pins, timing on estimates),
and 8 threads instead of the top's pinned 10, since the partition held 7.
Its figures are not the top's: they judge the flow.

Stages
------

====================  ==============================================================
Stage                 Result
====================  ==============================================================
synthesis             87,925 cells
tree                  730 gate copies; taps balanced on 558.5 ps; 66 trunk, feed,
                      tap and root nets on the trunk rule; 11 ``cfg_clk`` port
                      registers on 3 leaf nets given 1 to 2 buffers
hold sessions         hold +4.8 ps at FF, setup -136.9 ps (placement estimates)
global route          no overflow after 26 extra passes, 35 minutes; 38.6% usage,
                      1,491,567 um
clock step            stopped on EST-0104, then, with the fix below, taps balanced
                      again on 573.3 ps and 38 ``cfg_clk`` port registers on 6 leaf
                      nets given 2 to 3 buffers each (from 261.8 to 297.1 ps against
                      a mean of 376.5 ps); ``cfg`` tree in shift 11.3 ps from the
                      core mean
setup stage           from -402.9 ps (TNS -75.4 ns, hold -85.1 ps) to -338.3 ps after
                      1,000 moves, all on one endpoint; stopped there
====================  ==============================================================

Clock step: EST-0104
--------------------

The global route's clock step stopped at the first ``insert_buffer`` of
the ``cfg_clk`` port registers with ``EST-0104 inconsistent parasitics
state``. The tap balance before it adds and resizes chain buffers through
the database, and the estimate from the global route leaves the changed nets
marked. A probe session on the trial's global route added one chain buffer
as the balance does: ``insert_buffer`` then failed the same way, and with
the changed nets routed (incremental global route ended and started again)
and the placement estimate run before the global route's estimate, it
passed. ``flow/mce_top/clock_grt.tcl`` now does this (commit 6016698), and
the trial's clock step then ran to its end.

Setup stage: the fence output
-----------------------------

The setup repair spent its moves on ``fence_ack_source[1]`` at -338.3 ps.
Its path (SS, global route estimates): the register's clock at 605.1 ps,
then 580 ps of wire buffers from its output to the port. The register stood
at (12.2, 166.9) um and the port at (0, 170.9), but its output ran through
a placement repair buffer at (87.3, 167.4), and the global route took both
legs over the north edge. The placement stage moves the fence registers to
the west edge after the placement repair (``flow/mce_top/release_bands.tcl``),
and the repair's buffers between a register and its pin stayed where the
register had been. They now move with it (commit d066191): on the trial's
resized placement the step moves 9 registers and the 14 buffers between
them and their output pins, 15 of them east of reach, and the buffer lands
beside the register.

The other worst endpoints on the global route before its repair were bank
0's open line byte registers (-402.9 ps), the drain's ``bus_data``
(-251.3 ps), the D input of the same fence register (-246.3 ps: the answer's
logic stays in the spine while the register moves west) and bank 0's drain
buffer data gate enables (-176.3 ps), the classes of the release run.

Not run
-------

The trial was stopped in its setup stage. Its detailed route was not run.
The top's own run started at 06:19 from synthesis at commit d066191, with
both fixes, on the routed partition's views.
