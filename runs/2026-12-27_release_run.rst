.. ============================================================
.. 2026-12-27_release_run.rst  the release run of make signoff
.. ============================================================

Release run of make signoff
===========================

``make signoff`` in a clean clone of the repository with an empty build
folder (a link to a folder of its own under ``/var/cache``), ``NUM_CORES``
at its default of 8, the flow's pinned thread counts (partition ECO 4, top
ECO 12). This record grows with the run; it names each commit that the
clone's checkout was moved to while the run went on, and the stage that was
running then.

Checkout and stops
------------------

=====================  ==========  ===============================================================
Time (UTC)             Commit      Event
=====================  ==========  ===============================================================
2026-12-27 02:10       d260cae     started, build folder empty
03:09 to 03:29         0365501,    moved during the partition's route: the top's ECO files,
                       20cb114,    flow.mk's ECO variables and the top's tree stage (trunk rule);
                       b00d365     no partition stage reads them
04:26                  b00d365     stopped in the partition's ECO stage (memory, beside another
                                   build's top ECO detailed route)
07:15                  b00d365     restarted
07:18, 09:11           71d505c,    moved during the partition's ECO stage (the top's ECO routing
                       07fae34     library, records, docs)
09:31                  07fae34     restarted after the session's stop, which ended the partition's
                                   ECO stage in its reroute; the stage began again from the routed
                                   partition
12:26                  7c808fc     moved during the partition's ECO stage (the top's ECO joined;
                                   no partition stage reads the files it changes)
14:53                  7c808fc     the top's tree stage stopped (below); every later top step
                                   failed on the missing tree and ``make signoff`` ended with 12
                                   passed, 11 failed
15:26                  743880d     moved (the trunk rule's layers from the top's config) and
                                   resumed with the steps from ``views`` on (``SIGNOFF_STEPS``);
                                   the partition steps' verdicts stand from the first part
16:16                  7019c8e     moved during the top's global route stages (the ECO's pass
                                   cap and marker reading; no stage before the ECO reads them)
16:32                  7b6c4f9     moved during the top's setup stage on the global route (the
                                   ECO's marker rounds, off; records)
before 17:06           7b6c4f9     stopped by the session's end in the top's detailed route
17:06                  f273b7e     resumed from the detailed route (records only since 7b6c4f9),
                                   the same ``SIGNOFF_STEPS``
17:43, 17:52           1d71bd5,    moved during the top's detailed route: the joined ECO's
                       7ea4eb6,    detailed route as a session and make target of its own, the
                       41b7bb0     ECO reroute's cap at 30 passes, an antenna check after it (read
                                   by the ECO stage only, whose make starts after the route). The
                                   cap did not reach the run: the make started at 17:06 had
                                   exported the old value (40) to its children, and
                                   ``flow/flow.mk`` sets it with ``?=``, which keeps an inherited
                                   value; the run's log entry had said 30
22:06                  04336e2     moved after the top's sign-off, during its own checks: a
                                   level's final stage is no longer called when its GDS is up to
                                   date (records and docs besides)
=====================  ==========  ===============================================================

Partition steps (commit 07fae34 for the flow; 7c808fc from 12:26)
-----------------------------------------------------------------

The partition's ECO stage's reroute ran 16,377, 1,941, 1,572, 52, 2, 2 and
0 violations over its passes, as in the rebuild record. Step verdicts of
``make signoff`` (``build/signoff/<step>.log``):

=========================  =======  ==============================================================
Step                       Verdict  Figures
=========================  =======  ==============================================================
signoff-mce_port           pass     SIGNOFF PASS mce_port, 27 checks; setup +22.6 / +152.6 /
                                    +207.9 ps SS / TT / FF; hold func +28.2 / +17.4 / +8.3 ps,
                                    shift +15.1 / +14.9 / +8.3 ps; die 8,035.1 um2; cells 21,795
                                    synthesized; cell area 5,290.3 um2
scan-shift-port            pass     4 chains of 2,195 flops
scan-shift-fault           pass     planted case fails as it must
cell-shares-port           pass     hold cells 6.23% of the cell area (limit 8%); SLVT 10.01%
cell-shares-fault          pass     planted case
clock-report-port          pass     6 runs (func and shift, SS, TT, FF)
clock-report-fault,        pass     planted cases
clock-slew-fault
liberty-compare            pass     3 corners within 10 ps or explained; at FF in-to-register
                                    143.2 against 157.5 ps and register-to-out 306.0 against
                                    332.6 ps, the differences split into derate and drivers
liberty-compare-fault      pass     the fast model read at SS fails
=========================  =======  ==============================================================

Every partition figure equals the rebuild record's: the partition repeats
exactly from the committed files at its pinned thread counts.

Top steps
---------

The top's flow started at 13:36: synthesis (three minutes), floorplan and
placement by 13:53. Its tree stage balanced the taps on a target of 552.6 ps
(worst tap 6.4 ps off) and then stopped at 14:53 in the trunk wire rule:
``can't read "::env(MIN_ROUTING_LAYER)"``. ORFS passes MIN_ROUTING_LAYER to
the floorplan, placement and routing steps only, and the rule had been tried
before in a session of the run step, which has it. The rule's layers now come
from ``MCE_TRUNK_LAYERS`` in the top's config (commit 743880d), and a session
with MIN_ROUTING_LAYER unset on the M5 pass's tree database put the 65 trunk,
feed, tap and root nets on the rule. The run's ended line read ``rc=0``: the
monitoring command took the status of ``date``, not of make, whose own
summary line reads 12 passed, 11 failed; the line now takes make's status.

Resumed at 15:26 at the tree stage (the placement kept): the same tap
balance (552.6 ps), then the trunk rule on 67 trunk, feed, tap and root nets
(``4_1_cts.log``), the hold sessions by 15:42, and a global route with no
overflow (``5_1_grt.log``, usage 36.34%). In the global route's clock step
the cfg tree took 13 buffers on its test input (cfg registers 1.0 ps from
the core mean in shift). At 16:16 and 16:32 the checkout was moved to 7019c8e and 7b6c4f9 (ECO files
and records only). The global route's clock step balanced the taps on
551.2 ps (worst 7.3 ps off). The setup stage on the global route took setup
from -342.8 ps (TNS -139.3 ns) to -138.8 ps (TNS -15.0 ns), hold -91.7 ps
(``5_1_grt_setup.log``, our own static timing on global route estimates);
the M5 pass had reached -64.8 ps and -10.0 ns at the same stage. Why this
pass ends its setup stage 74 ps worse has not been read yet (its paths are
in the stage's log and database). The detailed route started at about
16:50 and was ended by the session's stop.

Setup stage read on its database (``make mce_top-stage-timing
MCE_STAGE=5_1_grt`` on a copy of the run's ``5_1_grt.odb``, global route
estimates, commit 41b7bb0's scripts): the worst path runs from bank 0's
``u_control.fence_mask[3]`` through about 1,010 ps of logic to
``u_open_line.g_byte[16].byte_q[2]``, whose clock comes through the gate of
byte 16 (tap ``core_group_gate24_0_0``). The launch clock reaches 581.9 ps
(late) and the capture clock 488.4 ps (early). Without derates the two clock
pins read 554.2 and 547.8 ps, 6.4 ps apart, as the tap table has them (550.4
and 549.9 ps at the taps' landing); with the derates removed the worst setup
slack is -44.1 ps instead of -138.8 ps. So the tree holds the two registers
together, and about 45 ps of the path's miss is the 5% derates on the 470 ps
of clock path below the trunk's common part (the pessimism credit is 15.8
ps) and about 50 ps the derates on the data path. The repair spent most of
its 786 iterations on byte 16's gate enable (``u_gate.u_icg/ENA``, stuck at
-246.1 ps), where the M5 pass's repair had worked on the crossbar's
``b1_data``; why the two repairs took these courses has not been read.

Top steps, from 17:06
---------------------

Detailed route (``5_2_route.log``): 1 h 24 min at 12 threads with nothing
beside it (the M5 pass's took 2 h 40 min beside other runs), peak 31.6 GB.
Violations by pass: 47,891, 10,260, 8,534, 565, 167, 18, 10, 10, 3 and 3,
then 2 from pass 15 to the router's last pass (63, counted from 0); the M5
pass's route had reached 0 at pass 26. The two markers are M2 spacing, one
at bank 0's data SRAM ``u_store.g_data[1]`` pin ``rdata[101]`` at (56.58,
130.79) um, the other at ``u_port_0``'s pin on ``net29249`` at (5.71,
228.87) um. No antenna violation. The flow's final stage then wrote the
routed top's ``6_final`` (18:31), and the ECO stage began with the same stage
made again (18:35), before its functional session.

ECO stage, joined (commit 41b7bb0 for its scripts), our own static timing
in the flow's constraints with both corners loaded:

- Functional session (``6_0_eco.log``, 18:41 to 18:58): the routed top read
  setup -151.8 ps (TNS -43.0 ns) and hold -80.6 ps on its extracted SPEF (the
  M5 pass: -138.6 ps and -77.3 ps). The tap balance on the extracted
  parasitics found 37 taps and balanced them on 543.8 ps (worst tap 11.6 ps
  off, 33 chains resized in its first pass); on the M5 pass the same step
  needed 614.2 to 630.0 ps, with a floor of 618.7 ps. The trunk's double
  spacing at the tree stage thus keeps the routed trunk near its global route
  estimate (551.2 ps there). Setup after the balance -146.4 ps. The leaf
  driver step made 54 of 54 drivers stronger; the setup repair (1,701 cells
  resized, 1,494 of them to a faster threshold voltage, 30 cloned, 3 buffers)
  ended at -71.8 ps (TNS -7.16 ns, 319 endpoints; worst
  ``u_crossbar.b1_data[158]``, after most of its iterations on
  ``u_drain.bus_data[71]`` at -91.0 ps), and 515 hold buffers took hold to
  -0.8 ps. It handed 2,472 changed cells and 23,852 endpoints' setup slack on.
  The M5 pass's session had reached -25.9 ps from a 32 ps better start after
  its tap balance.
- Shift session (``6_0_eco_shift.log``, to 19:06): shift hold -23.4 ps, 149
  slew misses repaired, functional setup kept at 23,836 endpoints in 141
  groups, 86 hold buffers: hold -1.8 ps (RSZ-0064 on the rest, within its
  margin), functional setup held at -71.7 ps. It removed the wires of 98,949
  nets (every signal net) around 2,558 changed cells, ended the incremental
  global route and wrote ``6_0_eco_shift.odb``. On that global route's
  estimates shift hold read -98.8 ps; the extracted figure comes after the
  route.
- Detailed route session (``6_0_eco_detail.log``, 19:06 to 20:59, 12
  threads, 40 passes as the old cap; peak 30.5 GB): 50,234, 6,625, 4,562,
  549, 196, 67, 48, 31, 31, 3, then 2 and from pass 16 one violation to the
  last pass; passes from 10 on took seconds. The M5 trial's reroute of the
  same kind had stood at 12 from pass 32, beside other runs. The one marker
  left is M2 spacing at ``u_port_0``'s west margin, net ``net29249``, box x
  5.711 to 5.724 um, y 233.964 to 233.982 um: the partition-margin class of
  the first route's markers (run record "Top router markers at abstract
  edges, and pin access probes"). No antenna violation (``eco_antenna.log``).
  Fillers placed (120,004), ``6_1_fill.odb`` written.
- The final stage made the ECO'd top's report, SPEF and GDS by 21:04; the
  ``views`` and ``feed-points`` steps passed (70 feed points on each rail),
  and the top's sign-off step started at about 21:10.

Top sign-off
------------

``signoff run signoff/mce_top.toml -j 8 --record`` (step ``signoff-mce_top``,
21:10 to 22:05, on the ECO'd routed top):

``SIGNOFF FAIL mce_top (not signed off): 23 passed; failed: routing, lvs,
levels; open: slack, clocks, electrical``

=============  ======  ============================================================
Check          Status  Figures
=============  ======  ============================================================
slack          open    setup func SS -189.9 ps on 1,190 of 38,905 endpoints (TNS
                       -50.55 ns), ``u_bank_0.u_control.fence_mask[3]`` to
                       ``u_open_line.g_byte[18].byte_q[2]``; output setup -11.0 ps
                       (``fence_ack_valid``); hold FF -5.4 ps on 10 endpoints in
                       func and 11 in shift (``u_bank_0.u_hold.entry_0[7]`` to
                       ``u_open_line.line_group[1]``); every other mode, corner and
                       check met (32 of 36 items), the shift output hold included
electrical     open    slew over 320 ps on 43 pins at SS, 16 at TT, 14 at FF, worst
                       494.2 ps at ``place18531/A``
clocks         open    ``cfg_clk`` port skew 122.8 ps (at most 100) on 9 of 73 port
                       registers, ``u_regs.ar_full`` at 231.4 ps against a mean of
                       354.1 ps; clock-pin slew at TT 77.6 ps (at most 60) on 35 of
                       16,695 pins, worst ``u_bank_0.u_hold.entry_0[94]``;
                       ``core_clk`` port skew 11.3 ps (at most 50) passes
routing        fail    one M2 spacing marker at ``u_port_0``'s west margin
                       (``net29249``, 5.718, 233.973 um), the partition-margin class
lvs            fail    every traced item passes; the check fails only on its pending
                       row ``mce_top:lvs``, under which nothing fails any more
levels         fail    no partition sign-off judged the partition GDS that the top
                       names: every make step after the partition's sign-off had
                       streamed that GDS again (new timestamps, new hash); fixed in
                       the flow at 04336e2, not yet run again
ir             pass    1.69% VDD (11.8 mV) and 1.74% VSS (12.2 mV), at most 2%
drc            pass    0 violations (258 rules, 216 of 1,080 windows)
power          pass    96.64 mW on the workload at TT (the SRAMs' and partitions'
                       power is what their views state, an estimate)
=============  ======  ============================================================

Every other check passed: lock, size, placement, grid, structure, design,
crossings, bench, coverage, parasitics, corners, macros, rtl, equiv,
gatesim, constrained, exceptions, sdc, mutants, goals. The run wrote 16
figures to ``runs/signoff.csv`` (``--record``). The paths in the sign-off
folder show the setup miss's cause: the launch clock reaches
``fence_mask[3]`` at 549.3 ps (late) and the capture clock reaches
``g_byte[18].byte_q[2]`` through the tap ``core_group_gate24_0_0`` at 450.3 ps
(early), so about 99 ps of skew sits on a 1,057 ps data path; that tap's
chain is 12 of 14 low-threshold buffers, and its registers land some 70 ps
before the target of the ECO's tap balance even after the 5% derate is
taken out. Why the balance's figure did not hold after the reroute has not
been read. The hold misses are 5.4 ps at FF.

Own top checks
--------------

=========================  =======  ==============================================================
Step                       Verdict  Figures
=========================  =======  ==============================================================
views, feed-points         pass     70 feed points on each rail
check-floorplan-top        pass     16 of 16 items; root cells within 20 um of ``core_clk`` and
                                    fixed (3.5, 5.5 and 6.8 um)
check-floorplan-top-fault  pass     planted case
scan-shift-top             pass     40 chains of 2,195 flops, 192 s
cell-shares-top            pass     hold cells 5.46% of the standard-cell area (limit 10%); SLVT
                                    12.32% of the standard cells, 8.76% of their area (limit 28%)
clock-report-top           pass     6 runs; func SS: ``core_clk`` at most 566.1 ps (595), spread
                                    66.1 ps (100); ``cfg_clk`` 404.3 ps (420); each ``lnk_clk``
                                    at most 268.7 ps (350), spread 45.7 ps (80); every tree pin's
                                    slew within its limit, worst ``core_clk`` 150.6 ps
=========================  =======  ==============================================================

flat-timing (fail): 6 of 6 runs fail. Func SS setup -499.9 ps (TNS -139.7
ns): the drain's ``bus_group`` registers into ``u_port_0``'s and
``u_port_4``'s formatter ``in_line`` registers (four endpoints, -386.5 to
-499.9 ps; launch 560.8 ps at the drain's gated copy ``u_bus_gate``, capture
466.2 ps inside the partition, 1,376 ps of data path), then the gated byte
registers at -189.9 ps as at sign-off. Func TT -246.3 ps and FF -52.7 ps;
hold met at SS (+8.6 ps) and TT, -5.4 ps at FF in both modes, -10.3 ps in
shift at SS and -3.2 ps at TT; every shift setup met. The sign-off, which
times the partitions by their Liberty views, does not show the bus paths;
why they read about 310 ps worse flat has not been read.

The flat clock report, the third attempt at the top's insertion (designed
trunk, clock on M5 and up, and the trunk's double spacing), passes: the
pending row ``clock_report.mce_top`` is removed. The last steps passed:
flat timing's planted case, the clock and hold report (written, 4 misses
listed; it took the Makefile's old default name for its run, first pass, and
is to be generated again under the release run's name before it is
committed), the four-state check (control outputs known for 300 core cycles
after reset; ID read answered) and its planted case. The run ended at 22:35
with ``make signoff: 11 passed, 2 failed`` for the steps from ``views`` on
(``signoff-mce_top`` and ``flat-timing`` failed); with the first part's 12
partition steps, every step but those two passed.

After the run's end the checkout was moved to 47d82be (docs, pending rows,
the clock and hold report's default run name) and ``make clock-hold-report``
was run again in the clone: it took the measurements of the run's own step
and wrote ``doc/clock_hold.rst`` under the release run's name (4 misses
listed). That edition is the one committed with this record.

Levels and LVS run again after the run's end
--------------------------------------------

In the same clone at 47d82be, with the final stage's guard of 04336e2 (the
partition's GDS is streamed only when it is missing or older than its
routed database), two sign-off runs followed on the run's databases:

=======================================  ==========  ============================================
Run (log under ``build/signoff``)        Ended       Verdict
=======================================  ==========  ============================================
``make signoff-mce_port``                23:14       ``SIGNOFF PASS mce_port: 27 passed``; the
(``signoff-mce_port-2.log``)                         same figures as the run's own step (setup
                                                     +22.6 ps, hold +8.3 ps, die 8,035.1 um2,
                                                     cell area 5,290.3 um2); its ``--record``
                                                     left ``runs/signoff.csv`` unchanged
``signoff run signoff/mce_top.toml``     23:19       ``PASS lvs``: 7 of 7 items (317 s);
``--only levels,lvs -j 8``                           ``PASS levels``: 1 of 1 (the top names the
(``levels_top.log``, out                             partition GDS that the partition's
``build/signoff/levels_top``)                        sign-off judged)
=======================================  ==========  ============================================

With the stale row ``mce_top:lvs`` removed and the partition's GDS no longer
streamed again, the top's remaining sign-off misses on the release run's
databases are routing (one marker), slack, clocks and electrical, with the
figures of the top sign-off above. A ``--only`` run judges only the checks
that it names; the top's other checks keep the verdicts of the run's own
``signoff-mce_top`` step.
