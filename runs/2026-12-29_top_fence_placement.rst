.. ============================================================
.. 2026-12-29_top_fence_placement.rst  top fence registers fixed before placement
.. ============================================================

Top: fence registers fixed before placement
===========================================

The top run of 29 December (commit d066191, the routed partition of the
freeze outline, run record "Top trial on the repaired RTL" for the flow's
earlier faults) reached the end of its setup stage on the global route
before the session's end: setup -465.3 ps, TNS -11.85 ns, hold -55.0 ps
(flow constraints, global route parasitics). That top was not routed,
since the partition was laid out again for its fence limit repair
(run record "Partition laid out again for the ingress flush match").
Its databases were read to find the fence class's cause, and two trials
ran from its floorplan and tree in build folders of their own, on 4
threads each beside the partition's run. The trials' figures judge the
flow, and the partition views under them are the old ones.

Reading
-------

Worst endpoints after the setup stage, by class:

=========  =========  =================================================================
Slack ps   Endpoints  Class
=========  =========  =================================================================
-465.3     3          partition ``fence_reply`` to ``u_fence.fence_ack_source``
-376.2     1          ``fence_req_valid`` to ``u_fence.capture_valid``
-323.2     1          ``fence_req_valid`` to ``u_fence.fence_req_ready``
-314.7     8          partition ``fence_reply`` to ``u_fence.fence_evict``
-239.4     1          partition ``fence_reply`` to ``u_fence.fence_ack_valid``
-107.6     27         bank open line index to the line's byte registers
-48.8      236        crossbar skid read pointer to ``b1_data``
=========  =========  =================================================================

The input class is a round trip. The pin of ``fence_req_valid`` stands
at (0, 159.0) um and its register at (12.2, 157.1), but its input buffer
and next-state gates stood at (120.1, 148.8): the placement stage moves
the fence registers to the west edge after the global placer, and the
placer had put their logic beside the registers' earlier places in the
spine.

The ``fence_reply`` class starts at ``u_port_0``'s pin, at (48.6, 174.4)
um on the partition's south edge, 470 ps after the partition's clock pin.
Its net ran 300 ps and 200 ps through two wire buffers, the second at
(98.5, 262.7) um by the north edge: the global route had taken it west
along the partition's pin row, north in the west margin, east along the
north band and back south through the channel between ``u_port_0`` and
``u_port_1``. The answer logic stood at (178 to 200, 152) um, and its
last gate drove 32 fF to an inverter at (72.1, 168.2) left between it
and the register.

Trials
------

============================  ==========================================================
Trial                         Result
============================  ==========================================================
global route, critical        the tree database of the run, the global route given
nets 2%                       preference for the worst 2% of the nets (placement
                              estimates ahead of it): no overflow, 18 min 20 s on 4
                              threads, 38.97% usage; before the clock step -464.6 ps,
                              TNS -74.2 ns. The ``fence_reply`` net of ``u_port_0``
                              took the same way round ``u_port_0`` (-369.1 ps). Not
                              taken into the flow.
fence registers fixed at      from the run's floorplan: the 9 registers fixed at
their pins before the         their pins' height 12.16 um from the west edge before
global placer                 the global placer, released to the legalizer before
                              detailed placement (1 buffer moved after it, against 11
                              in the run). Tree and hold sessions: hold +5.0 ps,
                              setup -170.9 ps on placement estimates, every fence
                              register met. Global route: no overflow, 6 min 45 s on
                              4 threads, 36.65% usage; before the clock step -221.5
                              ps, TNS -67.3 ns, the fence class at -55.7 ps
============================  ==========================================================

With the registers fixed first, the input buffer of ``fence_req_valid``
stands at (2.5, 158.5) um and its gates at (13.1, 158.5), and the global
placer put the answer logic where the partitions' pins, the banks and the
registers pull it together. The tree stage's setup figure after the hold
sessions is worse than the run's (-170.9 against -138.6 ps), on bank 0's
drain buffer data gate copies, a class that moved by up to 40 ps between
runs before this change. The change is in the flow (commit ec4fdf2); the
critical net setting (``global_route -critical_nets_percentage 2``) is
not.

Setup stage of the trial
------------------------

The fixed-register trial went on through the clock step and the setup
stage on the global route (4 threads, 57 minutes for both). The clock step
balanced the taps and gave 38 ``cfg_clk`` port registers chain buffers, as
in the run. The setup stage took the trial from -216.6 ps (TNS -61.2 ns)
to -52.8 ps (TNS -6.64 ns); its repair stayed on one endpoint of the
drain's ``bus_data`` at -75.2 ps for its last 600 moves.

==================  =========================  ==========================
Setup stage end     Run of 29 December         Fixed-register trial
==================  =========================  ==========================
setup               -465.3 ps                  -52.8 ps
TNS                 -11.85 ns                  -6.64 ns
endpoints failing   445                        355
hold                -55.0 ps                   -48.6 ps
==================  =========================  ==========================

Worst classes of the trial after the setup stage:

=========  =========  =================================================================
Slack ps   Endpoints  Class
=========  =========  =================================================================
-52.8      238        crossbar skid read pointer to ``b1_data``
-37.3      20         crossbar ``b1_valid`` to the open line's byte registers
-33.7      2          bank store write-back index to the rows' ``pick_ready``
-28.9      22         crossbar skid read pointer to ``b1_be``
-26.2      3          drain read beat to ``bus_data``
=========  =========  =================================================================

No fence register is among the 355 failing endpoints. The hold misses (187
endpoints) are the age period registers into bank 0's tick counter (the
``cfg_clk`` registers behind the clock step's chain buffers launch later)
and scan inputs of bank registers. The flow repairs hold after the detailed
route, in the ECO stage.

The top's run on the new partition views
----------------------------------------

The top's own run started from synthesis at 19:24 on the views of the
partition laid out again (run record "Partition laid out again for the
ingress flush match"), at commit 1cbd2a6 (flow of ec4fdf2), on its pinned
10 threads.

====================  ==============================================================
Stage                 Result
====================  ==============================================================
synthesis             87,925 cells
placement             9 fence registers fixed at their pins before the global
                      placer; 1 buffer moved to the west edge after it
hold sessions         hold -21.5 ps at FF left (RSZ-0064), setup -113.4 ps on
                      placement estimates
global route          no overflow, 9 min 51 s, 36.59% usage; -149.1 ps, hold -55.4
clock step            taps balanced on 547.7 ps; 29 ``cfg_clk`` port registers on
                      4 leaf nets given 1 to 2 buffers
setup stage           from -141.9 ps (TNS -60.1 ns) to -63.8 ps (TNS -12.73 ns,
                      433 endpoints), hold -43.7 ps (121 endpoints)
====================  ==============================================================

After the setup stage the crossbar's skid read pointer into ``b1_data``
leads (-63.8 ps, 258 endpoints), then ``b1_be`` (-55.3 ps) and the drain's
``bus_data`` (-45.7 ps). Two fence endpoints fail, by 7.5 and 4.6 ps.

Not run
-------

Neither trial was routed in detail. The top run's detailed route, ECO
stages and sign-off had not started at the session's end; its databases up
to the setup stage are kept in the build folder.
