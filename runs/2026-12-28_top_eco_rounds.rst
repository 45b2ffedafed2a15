.. ============================================================
.. 2026-12-28_top_eco_rounds.rst  top: later ECO rounds on the release run's ECO'd top
.. ============================================================

Later ECO rounds on the release run's top
=========================================

The release run's top, repaired by its joined ECO stage and judged by
sign-off, missed setup by 189.9 ps at SS on 1,190 endpoints, with output
setup, hold at FF, slew, clock-pin slew, ``cfg_clk`` port skew and one router
marker open (run record "Release run of make signoff"). This record holds the
ECO rounds that follow the first on that routed database: the scripts
(``flow/mce_top/eco_round.tcl``, the make template ``flow_eco_round`` in
``flow/flow.mk``), their runs and their figures. The runs were made in a
build folder of their own, which took copies of the release run's
partition and top folders (results, reports and logs, the routed and ECO'd
databases unchanged) and its source date manifest, on the branch
``eco-touch`` (commits named below), 12 threads.

What the first round's result reads
-----------------------------------

Read on the release run's sign-off inputs (its final database, SS Liberty and
SPEF, the functional SDC, in a session of our own; probe scripts are not
committed, the figures are):

- The flow's own extraction of that database (``6_final.spef``) gives the
  same 1,192 failing endpoints and the same worst slack, -189.9 ps, as
  sign-off's extraction: the two files agree below their date lines. A
  repair that reads ``6_final.spef`` reads what sign-off reads at SS.
- Classes of the 1,192 endpoints: the banks' fence masks into the open
  lines' gated byte registers (487 and 111 endpoints, -189.9 and -109.3 ps),
  into the hold buffers (91, 64), the hold entries' gates (21, 12) and the
  write-back gates (31, 19); the crossbar's skids into ``b1_data`` (261,
  -132.7 ps) and ``b1_be`` (29); the drain's read beat into ``bus_data`` (20,
  -52.1 ps); ``fence_req_valid`` into ``u_fence.capture_valid`` (-21.0 ps) and
  ``fence_ack_valid`` (-11.0 ps).
- The worst path: launch clock 549.3 ps, capture clock 450.3 ps (both with
  the 5% derates; the two taps part at ``core_trunk_2``, 73 ps from the root,
  so about 470 ps of each clock path is not common and earns no
  reconvergence credit), and a data path of 1,057 ps whose last net, behind
  a BUFx3 repair buffer, had 342 ps of slew and 113 ps of wire delay. The
  first round had repaired on the routed top's old wires and then routed
  every signal net again; the new wires were longer than its repair had
  timed (its own figure before the reroute: -71.8 ps).
- Every tap's registers land within 544.9 to 559.1 ps (late, derated) on the
  extracted wires: the tap balance held. The gated byte registers'
  capture clock is early only by the derates (450.3 ps early against
  532.3 ps late at the same register).
- Clock-pin slew at TT: the 35 pins over 60 ps hang on four clock gate copies
  that are already ICGx8DC, the strongest gate, with 22 to 24 registers
  each (77.6, 65.4, 61.2 and 61.0 ps); those copies read 68.9 to 83.6 ps at
  SS, where ICGx4 copies at 69 to 70 ps read under 55 ps at TT.
- ``cfg_clk`` port registers: the AXI4-Lite handshake registers and three
  gates hang on the cfg tree's groups nearest the divider and clock about
  250 ps (late, SS) where the clock's mean at its registers is 323.7 ps in
  the flow's session with both corners loaded.

Second round: what it does
--------------------------

``flow/mce_top/eco_round.tcl`` (commit 24c48a4, with 0711e31) reads the first
round's final database and ``6_final.spef`` in the flow's constraints with
SS and FF loaded, removes the fillers and opens an incremental global route,
then:

1. takes the standard cells on the nets that the first round's router report
   names as changed (one marker: ``net29249`` at ``u_port_0``'s side
   margin) and makes the 72 routing obstructions at the SRAMs' pin edges and
   the partitions' side margins (``flow/mce_top/edge_obstructions.tcl``,
   from the branch ``edge-obstructions``), where the floorplan has none;
2. copies each clock gate of the strongest cell (ICGx8DC) that has a
   register clock pin over 66 ps at SS, and moves the half of its registers
   furthest along their larger spread to the copy (5 copies, 11 and 12
   registers each);
3. puts a chain of two BUFx2 (R) on the clock pins of the ``cfg_clk`` port
   registers that clock more than 60 ps before the clock's mean (3 leaf
   nets: 7, 1 and 3 registers and gates, from 249.7 to 251.8 ps against a
   mean of 323.7 ps), to land about 30 ps before it;
4. repairs slew (``repair_design``; loads of nets still over the limit split
   into groups of 12), setup (``repair_timing``, 600 iterations, a setup
   margin of 10 ps for the nets that it changes, which are timed without
   wires until they are routed), hold as the first round does, and splits
   the nets still over the slew limit again;
5. legalizes only new and resized cells (a wider search than the
   legalizer's default) and hands its changed cells, its incremental global
   route and its functional setup slack to the first round's shift session
   and detailed route, run under the stem ``6_2_eco``, which route again
   only the nets within 0.5 um of a changed cell, so that every other wire
   stays as the repair timed it.

Second round: runs
------------------

The first run stopped in the legalizer (DPL-0036): one repair buffer,
``wire30220``, found no site within the default search of 500 sites and 100
rows. The second run (commit 0711e31) searches wider; the buffer moved
74.4 um, the rest 0.0 um on average (922 cells, 292.2 um in all).

Functional session, the flow's own timing (SS and FF loaded, 6_final.spef
for every net that it did not change):

======================================  =========  =========  ==========  ==========
Point                                   Setup ps   Endpoints  TNS (ns)    Hold ps
======================================  =========  =========  ==========  ==========
read (first round's final result)       -189.9     n/a        -50.56      -8.7
after gates, port chains, slew          -173.5     1,328      -49.08      n/a
after setup repair (10 ps margin)       -95.8      179        -1.92       n/a
after hold repair                       -95.8      n/a        -1.92       -2.3
======================================  =========  =========  ==========  ==========

The setup repair resized 891 gates, cloned 37, swapped 105 pin pairs and
inserted one buffer; its buffering moves failed on the fence mask drivers
(RSZ-0075), as in the first round, since the resizer has no wire estimate for
a net that the SPEF annotates. The hold repair inserted 105 delay cells. After the hold repair 18 driver pins stayed over
the slew limit at 320.0 to 331.4 ps and one input at 363.6 ps; their nets
have few loads, so the split left them (the third round makes their drivers
stronger). 924 cells changed. The shift session repaired shift hold from
-13.8 to -5.7 ps (47 delay cells; the worst left, ``u_fence.fence_req_ready``,
is an input port's register whose D also ends a setup-critical path) and routed globally the nets within 0.5 um of
the 971 changed cells (9,395 nets).

Route of the second round
-------------------------

The detailed route (``6_2_eco_detail``) first routed the nets within 0.5 um
of the changed cells; in its third pass it stopped on a pin without an access
point (DRT-1231, ``u_bank_0.u_store.g_wb_data[1].data_q[77]``'s SI pin). The
retry removed the wires of 9,976 more nets within 2.0 um and routed from the
first pass again. Violations by pass of the retry: 69,894, 16,386, 14,262,
5,723, 4,919, 4,805, 4,667, 4,641, 4,603, 4,565, then 4,533 to 4,554 in
the remaining passes to the cap (31 passes in all), ending at 4,533 (1,476 end-of-line keep-outs, 1,400
shorts, 758 spacing; 2,421 on M2, 1,107 on M3, 504 on M4). The retry's first
passes took 19, 24, 19 and 12 minutes, the later ones 2 to 3 minutes each;
the whole route ran from 00:37 to 03:16. No antenna violation; the final
report and stream-out followed (03:22).

.. image:: pictures/mce_top_eco_round2_markers.png
   :alt: Markers of the second round's route on the die

The map (generated by ``runs/probes/route_marker_map.py`` from the router's
report and the blocks' outlines read from the database; partitions blue,
SRAMs grey) shows 4,101 of the markers in the spine between the partition
rows, heaviest at its centre and beside the SRAMs' inner edges, and 434 on
the new routing obstructions themselves (a partition's side margin and the
SRAMs' pin edges), where wires of nets that the round did not route again
already ran: made on a routed top, the obstructions need those nets routed
again too. The spine is where the first route's congestion was, and with the
wires of every net outside the reach fixed, the router had no room to clear
it.

Timing of the second round's result, read with our own static timing on the
flow's extraction of it (the set-up that gave the first round's figures equal
to sign-off's; with 1,400 shorts the extraction is only an indication):

=====================================  ===================  ====================
Check                                  First round          Second round
                                       (release sign-off)   (own timing)
=====================================  ===================  ====================
setup func SS                          -189.9 ps, 1,190     -253.3 ps, 1,160
                                       endpoints            endpoints, TNS
                                                            -92.4 ns
hold func SS / TT / FF (ps)            +8.6 / +5.0 / -5.4   -0.5 / -3.1 / -13.7
slew at SS, the first round's SDC      43 pins, 494.2 ps    53 pins, 362.6 ps
slew at SS, every pin at 320 ps        not run              636 pins, up to
                                                            5.79 ns
clock-pin slew at TT over 60 ps        35 pins, 77.6 ps     0 pins, 54.6 ps
=====================================  ===================  ====================

The second round closed the clock-pin slew (the gate copies) and is worse in
setup than the first: the nets routed again within the reach came out longer
than the repair had timed them, as with the first round's full reroute, and
the route did not converge. The round is not kept: later rounds are off in
the flow (``MCE_ECO_ROUNDS_mce_top`` empty) until one routes clean, and the
release run's databases stay the best routed top. Its sign-off was not run,
and the third round was not run.

What this leaves for the next pass
----------------------------------

- An ECO round that routes thousands of nets again in the spine, with the
  rest of the wires fixed, does not converge on this top; the spine's
  congestion, not the repair, limits what an ECO can do after routing. The
  repairs that setup still needs (fence masks into the gated byte
  registers, crossbar skids, drain bus) belong before the route.
- The top's SDC now holds every pin to 320 ps (the partitions' inputs had no
  limit; run record "Flat timing against the partition's Liberty view, func
  SS"), so the flow's repairs before routing buffer the long nets into the
  partitions. Under that limit the release run's top fails the slew check on
  the partitions' inputs as well.
- The head of the worst class is the open line's eviction request, an
  AND-OR of the fence mask and the line's source mask (flops) that the
  switch logic behind it waits for: in the worst path the fence mask's flop
  (QN 125.7 ps into five loads), its clone buffer (114.2 ps into 15 loads)
  and the three gates read as the compare (OA222, AND3, AO21) take 410.7 ps
  from its clock pin. The request is now a flop
  of its own, loaded with the same expression of those flops' next values
  (commit 893cb46; the cycle behaviour is unchanged, proved by k-induction
  in ``make formal-evict``, whose planted case fails; the bench passes all
  12 runs).
- A rebuild of the top from synthesis with the new limit, the edge
  obstructions made after the power grid and that flop was started at 03:41
  (a worktree of commit 893cb46 with its own build folder, the partition
  copied from the release run; a first start at 03:30 from 73ab970, before
  the flop, was stopped in its placement); it had not ended at this
  record's landing.
