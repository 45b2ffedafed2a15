.. ============================================================
.. design_review.rst  faults found in the plan and specification
.. ============================================================

#########################
Cobbler-MCE Design Review
#########################

1. Review
=========

The Cobbler-MCE Specification, with the Interface and the Integration Notes,
was reviewed by three reviewers who had no part in the specification and read
only it and the requirements. One took ordinary operation, one the limits,
errors and mode changes, and one the budgets. Each worked concrete cases
through the design step by step and reported only the faults that it could
show with a failing case. A fault found by two reviewers is listed once. The
faults found earlier in the architecture plan, from which the specification
was written, are kept in sections 2 and 3, the counterexamples of the
protocol models in section 5, and the review of the architecture plan after
the first full pass in section 6.

A fault is serious when it loses or corrupts data, breaks an ordering rule,
hangs the engine or misses a target of the requirements. It is moderate when
it costs rate or margin, and minor when it is a matter of wording. The last
column names the test or run that is to cover each case. Results are kept in
the run records, and this table makes no claim that any of them has passed.

2. Architecture plan
====================

The faults found in the architecture plan before the specification was
written are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Beats A, B, A in consecutive cycles to one bank: the second A, compared
       against the old open line, merges into B. A, B, B stalls a streaming
       port to 4 beats in 7 cycles, and a slot pair that straddles a switch
       fails the same way.
     - serious
     - Compare and merge in one cycle in B2. Slot 1 is always in slot 0's
       line, and a pair that misses switches as one.
     - test=sequences, test=workload
   * - The last pre-fence beat of a source is popped in cycle 0 and merges in
       cycle 3, but nothing flags the crossbar slots or the bank stages, so
       the answer leaves first. A beat accepted about 3.5 link cycles before
       the request is not yet visible and merges after the answer.
     - serious
     - A busy flag per source at every stage after the FIFO, set before the
       previous holder's clears. The fence scope N is stated at the ports.
     - test=fence, make model
   * - A write-pointer snapshot taken at the west end is a cycle old, and the
       hold reaches the eastmost partition a cycle late, so a post-fence entry
       merges with pre-fence bytes of the open line.
     - serious
     - The fence unit sends a registered hold, and the partition latches its
       own synchronized write pointer as the limit.
     - test=fence
   * - Bytes 0-1, 4-7 and 8-9 form a three-dword write with first enables
       0011. A middle dword 0010 inside a run writes three unwritten bytes.
       The pattern 0x1111... needs 16 headers against 8 entries, so the line
       never leaves and a fence hangs.
     - serious
     - The run rule of dword classes, at most eight writes and eight beats
       per line, computed by one module in the drain and the formatter.
     - test=holes
   * - A line of eight writes waits for one destination, is rewritten and
       leaves again as one write, and the destination gets the new version
       first. Traffic that keeps that destination's header credit below eight
       holds the older line, and a fence on it, for ever.
     - serious
     - Each destination is served in buffer age order across both banks.
     - test=credit
   * - A link reset leaves a fence limit above the reset pointers, so the
       fence hangs. The drain's sent count against a read pointer reset to 0
       gives negative free credit, and a line cut mid-broadcast leaves two
       beats without a header.
     - serious
     - A link reset handshake that reaches the fence unit and the drain,
       restores full credits and masks the bus to the next line start.
     - test=reset_link, test=reset_min
   * - The first outline of 312 by 208 um less eight partitions leaves the top
       at 35% utilization.
     - serious
     - The outline is derived from cell areas at 58% and 52%.
     - floorplan check in CI (utilization)
   * - An east-west cut through a bank must carry about 1,680 wires, but over
       the macros only M6 runs east-west, with 1,100 to 1,280 tracks.
     - serious
     - Drain buffers inside each bank, one beat a cycle to the bus, both
       64x256 macros of a bank at the spine's outer end, port buffers in bands
       at the die edges, narrow channels that give the height to the spine.
       The macros stand upright, since turned they left a pin without access.
     - placement run of mce_top (global route overflow at the bank columns,
       congestion map)
   * - The egress credit loop leaves out the wait for a write's last beat.
       The loop is about 14 cycles, and a 16-beat data queue carries 94% of
       the bus rate.
     - moderate
     - A 24-beat data queue, with the loop recounted at 15 to 16 cycles.
     - test=workload, tests/run_depths.sh
   * - Two back-to-back lines of three writes and six beats arrive in
       8 cycles, but the formatter needs about 12, so the second line
       overwrites the first in a one-line buffer.
     - moderate
     - Formatter line buffers credited per line, four of them after the
       recount of the formatter loop.
     - test=holes, test=random,seed=1 and seed=2
   * - The divider, reset by the synchronous core reset, holds ``cfg_clk``
       still for the whole reset, so the cfg registers never reset and the
       write and read responses come up valid from a random start.
     - moderate
     - The divider is reset by a registered copy of the synchronizer output
       and released eight edges before ``core_rst``, and the cfg reset spans
       two ``cfg_clk`` edges before ``core_rst`` falls.
     - test=reset_core, test=reset_min
   * - The units add up to about 5,000 flops and 9,000 to 12,000 cells per
       partition against 20,000, and to 21,000 top cells against 18,000, so
       the planned areas and floorplan do not hold.
     - moderate
     - The first synthesis sets the sizes. Nothing is added or cut to reach
       an estimate.
     - placement runs of both levels, floorplan check in CI (utilization)
   * - The raw reset pins have no constraint, which leaves unconstrained
       paths into the synchronizers.
     - minor
     - ``set_max_delay`` to each first stage with ``set_false_path -hold``.
     - signoff run --early on both levels

3. Second reading of the plan
=============================

A second reading of the plan found the five cases below. The first three are
fixed in the specification, the fourth in the floorplan, and the fifth needs
no fix.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A legal pattern with bytes 0 and 7 of every quadword enabled: the plain
       run rule sends dword 0 alone, pairs each H dword with the T dword after
       it and sends dword 15 alone. Nine writes exceed the 8-entry header
       queue, so the line never leaves and the drain hangs.
     - serious
     - A line that needs more than eight writes or beats leaves as one write
       per non-empty quadword.
     - test=holes
   * - Lines are matched by address alone, so writes to one offset in two
       groups merge into one line and reach the ports of one group only.
     - serious
     - The group is part of the line identity, compared at the open line,
       the slot pairing and the fill, and is sent on ``tx_``.
     - test=groups
   * - A fence is answered once the source's drain buffers are freed, while
       its lines still wait in a destination's formatter and egress queues,
       so a write that the answer releases can reach that destination first.
     - serious
     - A per-source egress record per destination, cleared when that
       destination's returned data count reaches the line.
     - test=fence
   * - The plan turned the 64x256 macros by 90 degrees (R90) to free a band
       beside them. ASAP7 is a FinFET process whose fins run one way over the
       whole die, so a turned macro cannot be built, although its abstract
       passes placement, DRC and LVS.
     - serious
     - Upright SRAMs only (R0, R180, MX or MY). Each bank's 64x256 pair
       stands upright at its end of the spine, the two facing each other
       across a pin channel (Cobbler-MCE Specification, section 8).
     - floorplan check (``macros/upright``) on the placed top, and its
       planted case with one SRAM turned by R90 (``make
       check-floorplan-top-fault``); the top's global route with upright
       SRAMs
   * - The fence ports leave 1000 - 650 - 30 = 320 ps after the clock edge at
       the pin, while core registers clock up to 595 ps after that edge, so the
       fence outputs seem to have no time at all.
     - moderate
     - None in the budget. Sign-off counts port budgets from the mean clock
       arrival at the clock's registers, so the 320 ps covers clock to
       output, wire and the port buffer. What binds is the window of 50 ps
       around that mean in which sign-off's clock check holds every register
       on a port path, so the fence and ``cfg_phase`` registers are clocked
       at the tree's mean latency.
     - sign-off clocks and slack checks on the routed top. First pass:
       ``fence_`` registers spread 133.1 ps at SS (run record "Top routed on
       the second tree"). Gate-copy top at sign-off: 17.4 ps at SS, but
       ``cfg_phase`` 68.0 ps (TT) and 97.2 ps (FF) before the port
       registers' mean, its tap a chain of cells where the fence registers'
       was mostly wire (run record "Top with gate copies at their registers
       and the trunk balanced on the global route"). The next pass puts all
       port registers on one tap: 564.7 to 582.0 ps at SS on its global route
       (run record "Top with the clock on M5 and up, cfg groups, one port
       tap and the cfg tree aligned in shift"); its sign-off has not been
       run.

4. Specification
================

The faults found in the specification are listed below. Each fix is written
into the specification, and each case without a fix is stated there as a
limit or an open point.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Back-to-back fences from one source: the second request enters the
       table one edge after the first answer, and the top still holds the
       partition's reply to the first fence, so the second is answered before
       its beats leave. A request accepted on the answer edge fails the same
       way.
     - serious
     - An answer needs the source's hold to have risen at least three edges
       earlier, the depth of the hold to reply to register path. A fence
       that waits behind another keeps the limit of its own accept edge.
     - test=fence (back-to-back fences), test=fence_order, test=fence_status
   * - A fence from a source holding nothing is due on its earliest answer
       edge, when a lower source's fence becomes answerable on the same edge.
       Lowest source first answers the other, and the four-cycle answer is
       missed. A second
       fence that waited behind its source's first is answered about seven
       cycles after acceptance.
     - serious
     - A fence at its earliest answer edge goes first, then the lowest source.
       Holds rise at least two edges apart, so only one fence can be at that
       edge.
     - test=fence (fence answer timing)
   * - A register read address and write address accepted on one edge, with
       the write data later. Serving the write first waits for write data that
       cannot be accepted while the read holds the write readies low, and the
       slave hangs. The stated response timings also contradict each other.
     - serious
     - The read and write channels are served apart. The read returns the
       value from before the write, which takes effect one ``cfg_clk`` edge
       later than it would alone, with the timings stated.
     - test=axi (simultaneous read and write)
   * - A line's pass serves port 1 only, and a link reset of port 3 then
       clears the last pending bit. The buffer is freed while beats 2 and 3
       are still to be sent, and a new line overwrites them.
     - serious
     - A buffer is freed only when the last beat of its last pass has entered
       the bus register, or, with no pass on the bus, when its pending mask
       empties.
     - test=reset_link
   * - Two ports write one offset in two groups. The two lines share a row,
       each switch sends the write-back line to a drain buffer, each port gets
       about one beat in eight cycles, and the destinations receive many
       partial writes.
     - moderate
     - None. This costs rate only, and keeping the old line in its row needs a
       conflict check at write-back. It is stated as a limit in the
       specification.
     - test=groups (data only), rate not yet covered
   * - A fence while its source still streams into the marked line: each new
       version is marked and leaves, so the line leaves as several partial
       versions and each delays the answer by about eight cycles.
     - moderate
     - None. This costs rate and fence latency only, and is stated as a limit
       in the specification.
     - test=fence (data and order), latency not yet covered
   * - A switch reserves the only free drain buffer, the fence then marks the
       write-back line, and the fill finds a conflict, so two lines need the
       one buffer.
     - moderate
     - A write-back line never leaves for a fence. It is written back marked
       and read out later, and the open line leaves only into an unreserved
       buffer.
     - make model (bank pipeline)
   * - B2 is described both as a register stage and as the cycle that works on
       B1.
     - minor
     - B2 works on B1 or on the head of H, with no register between.
     - test=sequences
   * - After a link reset one side holds its Gray pointer at 000000 while the
       other resets to the code of index 0, which is 001100 for the 24-entry
       queue. The link side sees the queue as not empty and sends an unwritten
       entry. Depths 6, 7, 9 and 10 of the ingress FIFO fail the same way.
     - serious
     - Every pointer resets and is held at gray(OFFSET), the code of index 0,
       and full and empty are decided on binary indices modulo twice the
       depth.
     - test=reset_link, test=reset_min, tests/run_depths.sh
   * - With pointer paths bounded only at 1.0 ns, both crossings of the
       ingress loop can miss their first edge (0.6 ns each), so the loop takes
       seven cycles, depth 6 loses rate, and the fence scope of two link
       cycles no longer holds.
     - moderate
     - Pointer and handshake paths bounded at 400 ps. The loop is five or six
       cycles and N = 2 holds with 1.22 ns of margin.
     - tests/run_depths.sh, signoff run --early on both levels
   * - At the start of a core reset the divider is held one edge before the
       phase output knows it, so ``cfg_phase`` marks a core cycle that ends on
       no ``cfg_clk`` edge.
     - moderate
     - ``cfg_phase`` is masked by the divider reset, which acts one edge
       before the divider stops.
     - test=reset_core
   * - The divider, ``cfg_phase`` and the reset chain sit on the core root,
       far outside the insertion window. ``cfg_phase`` leaves 300 to 400 ps
       early, which breaks its output hold and the skew target, and
       ``core_rst`` needs a hold repair at FF.
     - moderate
     - ``cfg_phase`` is made at leaf latency from a phase flop reset with the
       divider. The divider and the root reset flops leave the skew group, and
       ``core_rst`` is registered again on the tree.
     - signoff run --early on mce_top, skew not yet covered
   * - In ``shift`` the link tree hangs below the partition's core clock pin,
       so link registers are 70 to 220 ps later than core registers, and a
       core-to-link hop in a chain needs about 160 ps of hold. The top's cfg-
       to-core hops are 200 to 300 ps early in ``shift``.
     - moderate
     - None needed in the partition. Each chain holds its link registers
       first, so it crosses once, from link to core, where the later launch is
       safe. The top's hops are closed by hold repair in ``shift``.
     - floorplan check in CI (chains)
   * - A line marked for age in its row is brought into the open line by a
       fill, which drops the mark, so the line can stay for more than four age
       periods.
     - moderate
     - The fill carries the row's mark, and a marked open line leaves
       directly.
     - make model (bank pipeline)
   * - A write of ``AGE_PERIOD`` with no strobe on bits [15:0] may or may not
       restart the age period.
     - minor
     - Only a write with a strobe on bits [15:0] restarts it.
     - test=axi (strobes), test=age_restart
   * - ``rx_ready`` and ``tx_valid`` are stated to come from flops, but
       ``rx_ready`` is decoded and ``tx_valid`` is forced low by a flag.
     - minor
     - ``rx_ready`` is stated as decoded, and the ``tx_valid`` flop is reset
       by the link request.
     - test=reset_link
   * - The partition holds about 8,500 flops (FIFO, four line buffers, egress
       queues), so its cells take 3,000 to 4,000 um2 and its outline 5,100 to
       6,900 um2, not 4,700 um2.
     - serious
     - The outline comes from the first synthesis: 3,735 um2 synthesized at
       58%, an outline of 72.8 by 91.3 um, 21,043 cells and 8,536 flops
       placed.
     - placement run of mce_port, floorplan check in CI (utilization)
   * - The grant loop from a partition's head register through the crossbar
       back to every head refill uses 920 of 970 ps, and both ingress budgets
       hand out the same slack (220 + 600 + 220 = 1,040 ps). Skew between
       partitions and OCV leave it about 75 ps short.
     - serious
     - A two-entry skid buffer per port beside the crossbar, with
       ``ingress_ready`` a flop at the top, so the crossing is two one-way
       flop-to-flop paths of about 330 and 400 ps, each budgeted at 500 ps.
     - placement run of mce_top (slow-corner setup slack), test=workload
   * - The SRAM clock offset of 40 to 60 ps, made of buffers, shrinks to 21 to
       31 ps at FF, and the SRAM inputs miss the 55 ps hold estimate by about
       7 ps before OCV.
     - serious
     - Closed by hold repair after the tree, one corner a session, counted in
       the top's 10% share. Each SRAM clocks from a buffer of its own at leaf
       latency; hung on a shared leaf net they clocked 170 ps late and asked
       for 314 ps of hold.
     - hold sessions of the top's tree (fast, then slow), cell_shares.tcl
   * - With one abstract in R0 and MX, every partition has its inner pins at
       the same offset, so one inner pin column also crosses a bank. The cut
       then needs about 1,090 nets, 386 of the bank's B1 and 193 of the
       drain, against about 1,177 usable tracks.
     - serious
     - Both SRAM pairs moved to the spine's ends, so no inner pin column
       crosses a bank; the trial route of the spine floorplan left 791
       overflow. The east-column mirroring was not needed.
     - placement run of mce_top (global route overflow at the bank columns,
       congestion map)
   * - The cfg registers clock up to 275 ps before the core registers, so a
       cfg-to-core path needs about 195 ps of logic, and the group-mask
       multiplexer gives about 180 ps.
     - moderate
     - Closed by hold repair after the tree, one corner a session: with both
       corners loaded the divided clock took the slow latency at the fast
       corner, and the flow saw 557 ps of hold that no corner has.
     - hold sessions of the top's tree (fast, then slow), cell_shares.tcl
   * - The kit's SRAM view gives about 2.7 mW at 1 GHz, while the IR analysis
       must take 6 mW per 64x256 and 1.5 mW per 64x28.
     - moderate
     - The sign-off configuration applies 6 mW and 1.5 mW as fixed macro
       power (the top's generated power table).
     - signoff run on mce_top (power and ir)
   * - Each turned 64x256 has 521 M4 pins at a 48 nm pitch, and the via
       spacing may let only every other pin take a via.
     - moderate
     - Found on the placed top: the first pin of every turned 64x256 had no
       access point (DRT-0073). The macros now stand upright in facing pairs
       with a 20 um pin channel.
     - pin access in the top's global route stage
   * - Budget figures: the crossbar and B1 multiplexer need 570 ps, not 480
       ps, partitions 3 and 7 lie about 295 um from the west end, and the IR
       percentages name no reference voltage.
     - minor
     - Figures corrected, and the drop is taken of the 0.7 V typical supply.
     - signoff run --early on both levels

5. Protocol models
==================

The two Murphi models of the Cobbler-MCE Specification, section 12, found the
counterexamples below, each with the rules of the plan as first written. Each
fix is a rule of the specification. The model run with every rule on covers
the failing case, and the testbench run named with it is to hold the same
case.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - An age or fence eviction takes the open line while its fill is
       outstanding, and the fill then has no line to combine into, so the
       resident bytes are lost.
     - serious
     - An open-line eviction waits until its fill is combined, and only in a
       cycle in which B2 neither merges into it nor switches it.
     - make model (both models), test=fence
   * - A pass serves all its destinations, the buffer is freed, and a new
       line enters it while the old line's beats are still on the bus.
     - serious
     - ``dbuf_free`` one edge after beat 3 of the buffer's last pass enters
       the bus register.
     - make model (message model), test=credit
   * - With four writes, a line switch finds a conflict in its fill while
       every drain buffer is taken, so the conflicting line has nowhere to
       go.
     - serious
     - A switch that reads a valid row reserves a buffer until its fill is
       combined, and other evictions need a free buffer besides it. The
       committed message model, at three writes, cannot reach the case.
     - make model (both models), test=sequences
   * - A destination's link reset rises and falls between the choice of a
       pass for it and the line's first beat, and it receives the line on
       credits that the reset restored.
     - serious
     - When ``link_reset[d]`` rises, d leaves the chosen pass as well, and no
       pass chosen before the fall carries d.
     - make model (message model), test=reset_link
   * - Buffers ranked by the order of ``dbuf_new`` rather than fill order let
       an older version of a line overwrite a newer one at a destination.
     - serious
     - Buffers rank by fill order, and the split latency is fixed and equal
       in both banks.
     - make model (message model), test=credit
   * - An eviction read picks the row that a fill is combining in the same
       cycle, and the line's bytes are delivered twice.
     - serious
     - No eviction read is issued while a fill is outstanding.
     - make model (pipeline model), test=sequences
   * - Two ports writing one bank at two beats a cycle use every SRAM cycle,
       so a fenced stored line is never read, and a source that hits the open
       line every cycle keeps it from a fence eviction. Neither model can
       show this, because each run is finite.
     - serious
     - Evictions go ahead of traffic, within the bounds of the Cobbler-MCE
       Specification, section 2.5.
     - test=fence (fence answer under two-port traffic)

6. Architecture plan after the first full pass
==============================================

After the first full pass through the flow, the architecture plan's revised
sections on budgets, clocks, floorplan and power were reviewed again by a
reviewer who read only the requirements and those sections. The faults
found are listed below. Several covering runs come from the next pass
(the top's rebuilt tree, the partition's rebuild and the sign-off runs of
both levels), which has not been made yet. Those are marked as not yet run,
with the first pass's figure beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The core tree was not designed to its budget. On the first routed top
       the core registers clock 255.8 to 811.7 ps after the ``core_clk`` pin,
       flat through the partitions, with the banks' gated drain-buffer
       branches latest and the root flops earliest, and the cfg registers up
       to 630.6 ps. A partition's core registers spread about 50 ps by
       themselves, so its eight ``core_clk`` pins must match within about
       20 ps for the 100 ps target, which a trunk left to the tree builder's
       balancing does not give.
     - serious
     - A designed trunk with a latency target at each tap. The 100 ps is
       split as about 50 ps inside the partition and 20 ps between partition
       pins, with the top's leaf groups in the same window. Gated branches
       are balanced with the ungated ones, and the root cells are fixed
       beside the ``core_clk`` pin.
     - ``make clock-report-top`` (flat, slow corner) after the rebuilt tree
       and on the routed top, and sign-off's clocks check. First pass: fail
       (run record "Top routed on the second tree"). Rebuilt tree at the tree
       stage: pass, core_clk 524.3 to 591.5 ps (spread 67.2 ps), cfg_clk
       406.1 ps (run record "Top rebuilt with the designed tree and grid").
       Not yet run: the routed top's clock report and sign-off run.
   * - In ``shift``, ``scan_clk`` reaches the partition's link flops through
       its ``core_clk`` pin, a test path and the link tree (about 330 ps), and
       its core flops through the core tree (about 270 ps), so the link flops
       clock about 150 ps after the core flops. Every functional path from
       core to link (Gray pointers into the link synchronizers, queue entries
       into the ``tx_`` registers) then misses hold in ``shift`` by about
       115 ps at SS. The delay cells that repaired it cost 90.9 ps of
       functional setup, and at the top the link outputs miss their output
       hold in ``shift`` by 353.4 ps.
     - serious
     - The partition's core tree is built to about 370 ps of internal
       latency (link tree plus test path), and the top delivers each
       partition's ``core_clk`` pin at about 225 ps, so both trees land near
       595 ps in ``shift``. The lockup latch at a chain's crossing follows
       the tree that clocks earlier.
     - The partition's sign-off run with shift hold and functional setup met
       without delay cells on the D pins, and its hold-cell share (8%); the
       top's sign-off run (shift hold, output hold). First pass: partition
       setup -90.9 ps SS (run record "Partition ECO"), top shift output hold
       -353.4 ps. Rebuilt partition (run record "Partition rebuilt with its
       trees aligned in shift"): in shift every register lands between 259.3
       and 335.5 ps, no D-pin delay cells are left, hold cells 6.09%, and
       sign-off after the ECO stage meets setup (+22.6 ps SS) and hold in
       both modes (+8.3 ps FF). Not yet run: the top's sign-off run. The top's link outputs in shift
       stay timed through the partition's functional view from ``lnk_clk``
       (see section 7).
   * - Hold repair could not see setup. A hold session at the fast corner
       alone put four HB4xp67 delay cells (about 470 ps at SS) on the top's
       worst setup path, which missed by 311.1 ps. The partition's ECO read
       hold figures about twice sign-off's and repaired too much.
     - serious
     - Hold is repaired after the balanced tree, with both corners loaded and
       a setup margin kept, so that it reads the figures that sign-off reads.
       The divided clock's paths are left to a session at the fast corner
       alone, because with both corners loaded the divided clock takes the
       slow latency at the fast corner too.
     - The slack checks of both sign-off runs and the hold-cell shares (8% and
       10%, ``make cell-shares-port``, ``make cell-shares-top``). First pass:
       top setup -311.1 ps SS; the two sessions tried on the tree's database
       gave -240.4 ps on placement parasitics (run record "Top routed on the
       second tree"). The repair stages now read the constraints after the
       parasitics, as sign-off does (run record "Hold figures of the flow
       against sign-off's"); on the rebuilt partition sign-off reads hold met
       at every corner with functional setup kept. Not yet run: the routed
       top and its sign-off run.
   * - The plan registered the fence strobe and the partition's reply at both
       ends of their wires. Counting the stages, a fence from a source
       holding nothing is then answered in the sixth cycle, against four.
     - moderate
     - Each wire runs from a flop at one end to a flop at the other with no
       stage between, since the path of about 295 um from the west end to
       the farthest partition fits in a cycle. The specification counts the
       answer on edge C + 3 (section 2.12), and the RTL answers there.
     - test=fence: pass in the top's sign-off run of the first pass (run
       record "Top routed on the second tree"), each fence from a source
       holding nothing answered three edges after its accept edge, beside
       traffic too.
   * - Bank 0's outer 64x256 stands against the west edge at mid-height, so
       ``core_clk`` and the west-edge interfaces cannot enter at the middle.
       In the first pass the tree builder moved the core test multiplexer
       into the spine, 210.8 um from the pin, and the pin's wire reached a
       slew of 844 ps.
     - moderate
     - The west pins sit in the strips above and below that macro, as
       built. The root cells are placed and fixed beside ``core_clk`` in the
       southern strip, and the fence registers lie within 20 um of their pins
       in the northern strip.
     - Floorplan check (``clock/root_cells``: the core and cfg multiplexers
       and the divider within 20 um of ``core_clk`` and fixed, after the
       tree): fails on the first pass, as expected (run record "Floorplan
       check of the top"); passes on the rebuilt top's tree stage, the cells
       3.5 to 6.6 um from the pin and fixed. Not yet run: sign-off's
       electrical and clocks checks on the routed rebuilt top.
   * - The plan budgets the top's wires into each partition at about
       150 um, and the partition's timing view, which the top's repair and
       sign-off read, gives its input pins no transition limit and one setup
       figure for a sharp edge. On the release run's top the drain's bus
       nets reached the partitions with up to 1.62 ns at SS (577 of 3,208
       partition inputs over 320 ps), and the delay cell behind such a pin
       took 626 ps: flat timing -499.9 ps on a path that sign-off passes at
       +33.1 ps.
     - serious
     - The top's SDC holds every pin to the cells' 320 ps limit, so that the
       ECO rounds buffer the long nets into the partitions and sign-off's
       slew check counts them. Even at 320 ps part of the delay cell's delay
       stays outside the view's arc: flat timing stays the check for these
       crossings.
     - Run record "Flat timing against the partition's Liberty view, func
       SS" (the cause, read on the release run's databases). Not yet run:
       the third ECO round under the new limit, its sign-off and flat
       timing.

7. Status of the covering runs
==============================

The covering runs of the trial netlist were made on the RTL of commit
6d1f908; the RTL has been frozen at commit 95ef7b8 since, and the runs of the
first full pass use it. Their results are listed below; a finding stays open
until its run has passed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Run
     - Result
     - Findings it closes, or why they stay open
   * - Twelve testbench runs (workload, holes, sequences, fence, credit,
       groups, axi, reset_core, reset_link, reset_min, random seeds 1 and 2),
       in the partition's sign-off run of the second pass
     - pass
     - every finding whose covering column names a testbench run
   * - ``tests/run_depths.sh`` at depths 6 and 10
     - pass (100, 100)
     - the FIFO round trip at both depths
   * - ``make model``, both models with every rule on
     - no error
     - the model counterexamples of section 5
   * - ``make xcheck``, four-state reset check of the top
     - pass
     - the cfg domain's reset (no unknown control output after reset)
   * - ``signoff run --early`` on both levels
     - pass (partial, as an early run is)
     - the reset pin bounds
   * - Floorplan check on both placed levels (spine floorplan)
     - pass (58.0% partition, 51.8% top at placement start)
     - the top utilization finding
   * - Partition sign-off run, second pass
     - fail (23 of 26 judged checks pass; shift hold, slew, one crossing
       entry)
     - the Gray pointer bound (now 400 ps in the constraints, met); the
       shift-mode crossing between the trees is covered by hold repair in
       its own session, with 67 endpoints left for the ECO stage
   * - Partition ECO on the routed database, sign-off run (second ECO)
     - SIGNOFF OPEN (25 checks pass); slack fails on the core reset path
       (setup -14.2 ps SS, shift hold -63.3 ps SS) and eight shift-mode D
       pins; electrical, crossings and constrained pass
     - the shift-mode crossing between the trees on the scan inputs; the
       reset path's two checks conflict as constrained and stay open
   * - Partition third ECO (shift hold repaired on D pins where functional
       setup allows it, reset port budget 500 ps), sign-off run
     - SIGNOFF OPEN (25 checks pass); shift hold met at every corner;
       functional setup -90.9 ps SS on 26 endpoints
     - the shift-mode crossing between the trees, now on the D pins too
       (capture hold); the reset path and the ``tx_ready`` paths stay open:
       at SS the reset path's setup and shift hold windows miss each other
       by about 1.5 ps at the 500 ps budget, because the link flops clock
       about 150 ps after the core flops in shift
   * - Top trial global route, spine floorplan with turned SRAMs
     - 791 overflow after five passes (378,372 on the first floorplan)
     - the inner pin columns no longer cross a bank
   * - Top global route, upright SRAMs
     - overflow left over bank 0's SRAM pair after five extra passes
     - the east-west cut at bank 0 stays open; the turned SRAMs' pin access
       finding is answered by the upright pairs
   * - Top global route, bank 0's pair against the west edge
     - converged after 26 extra passes, no overflow; setup -1,959.6 ps on the
       global route's parasitics (root multiplexer and detours)
     - the east-west cut at the banks: routable, with detours over bank 0's
       inner SRAM that cost timing; the routed top is not judged yet
   * - Top tree without insertion delay, root cells beside the multiplexers
     - setup -240.4 ps after the tree (TNS -7.4 ns), against -306.6 ps and
       -87.8 ns with the register tree delayed to the partitions
     - the cfg-to-core finding stays open: the cfg registers clock about
       360 ps after the core registers
   * - Top routed on the second tree, sign-off run and own checks (run
       record of 2026-12-26)
     - SIGNOFF FAIL (20 checks pass); setup -311.1 ps, hold -181.1 ps SS;
       IR drop 6.23%; clock report and flat timing fail; scan shift 40 of
       40, hold cells 6.14%, SLVT 9.95%; test=fence passes
     - the east-west cut at the banks: routed with no global overflow and
       one router violation, with upright SRAMs; the fence answer on edge
       C + 3 (section 6). The cfg-to-core and SRAM input hold findings stay
       open (gated bank branches clock up to 556 ps after the root flops;
       the fast-corner hold session's delay cells cost setup), and so do the
       fence budget case of section 3 (fence port registers spread 133.1 ps
       at SS against 50 ps) and the tree, shift-mode and hold findings of
       section 6
   * - Floorplan check of the first pass's top, with the upright SRAM and
       root cell items (run record "Floorplan check of the top")
     - 15 of 16 items pass: 12 SRAMs upright; root cells fail (core
       multiplexer 210.8 um from ``core_clk``, cfg multiplexer 94.1 um,
       divider 94.3 um, none fixed); its planted case with one SRAM turned
       by R90 fails on ``macros/upright``, as it must
     - the turned SRAM case of section 3; the root cell finding of section 6
       stays open
   * - Top tree rebuilt to the designed trunk, the partition rebuilt with
       its delayed core tree, and the sign-off runs of both levels on them
     - not yet run
     - the fence budget case of section 3 and the tree, shift-mode, hold
       repair and root cell findings of section 6
   * - Top hold repair after the tree, one corner a session
     - pass in the flow (+4.8 ps fast, +5.0 ps slow), 5.89% hold cells
     - the SRAM input and cfg-to-core hold findings, pending the routed
       top's sign-off run
   * - Placement of the top, slow corner
     - +7.6 ps (upright SRAMs)
     - the ingress handshake loop at placement; the routed top is not judged
   * - Partition rebuilt with its trees aligned in shift, sign-off after
       its ECO stage (run record "Partition rebuilt with its trees aligned in
       shift")
     - setup and hold met in both modes at every corner (+22.6 ps SS setup,
       +8.3 ps FF hold); electrical passes (before the ECO stage one scan
       enable net was over the slew limit); hold cells 6.23%
     - the shift-mode finding of section 6 inside the partition (every
       register within 259.9 to 335.6 ps in shift, no D-pin delay cells);
       the hold-reading finding on the partition
   * - Top rebuilt to global route (run record "Top rebuilt with the
       designed tree and grid")
     - clock report passes at the tree stage (core_clk 524.3 to 591.5 ps,
       cfg_clk 406.1 ps); floorplan check 16 of 16; global route with no
       overflow; setup -327.7 ps at clock gate enables before repair
     - none closed until the top is routed and signed off; the tree,
       root-cell and grid findings have their first passing figures
   * - M5 pass of the top, routed, and its ECO stage's first session (run
       records "Top with the clock on M5 and up, cfg groups, one port tap
       and the cfg tree aligned in shift" and "Top ECO stage of the M5
       pass")
     - routed with 0 router violations (setup -138.6 ps, hold -77.3 ps in
       our own static timing); the ECO session reached setup -25.9 ps and
       hold +2.1 ps, but its reroute did not converge and was stopped
     - none closed: no ECO'd top has been routed or judged by sign-off; the
       hold repair finding now has a step for the misses that
       ``repair_timing`` leaves (cfg group masks into the drain's
       ``pending`` registers)
   * - Joined ECO stage on the M5 pass's routed top (run record "Top ECO
       stage, joined, on the M5 pass's routed top")
     - both sessions in one hour; shift hold -24.6 to -8.8 ps before the
       reroute; one full signal reroute from 51,637 to 12 router violations
       by pass 32, stopped at pass 45 as not converging
     - none closed: the routed result has not been judged by sign-off
   * - Release run of ``make signoff``, the top through its joined ECO
       stage and sign-off (run record "Release run of make signoff")
     - SIGNOFF FAIL (23 checks pass): setup -189.9 ps SS, output setup
       -11.0 ps, hold -5.4 ps FF; slew, ``cfg_clk`` port skew and clock-pin
       slew open; one router marker at a partition margin; IR 1.69% and
       1.74%; DRC clean, LVS items pass; scan shift 40 of 40, hold cells
       5.46%, SLVT 12.32%, floorplan check 16 of 16
     - the cfg-to-core and SRAM input hold findings (hold met but 5.4 ps at
       FF, the shift output hold met), the root cell and grid findings
       (passing at sign-off); the tree finding stays open on the setup
       class of gated byte registers whose tap lands early
