.. ============================================================
.. integration.rst  Cobbler-MCE notes for chip integration
.. ============================================================

##############################
Cobbler-MCE Integration Notes
##############################

1. Design
=========

Cobbler-MCE is delivered as one hard block, ``mce_top``, which contains eight
placed copies of the hardened port partition ``mce_port``. ``make views``
gathers the hand-off views under ``build/views``: for each level its GDS,
LEF, netlist, SPEF and the SDC of ``func`` and ``shift``, and the
partition's Liberty and register clock arrivals for the slow, typical and
fast corners. The top's GDS holds the partition's layout. The kit's
extraction rules hold one corner, so one SPEF for each level serves every
corner. ``make handoff`` builds the views and then holds the partition's
Liberty to the partition's own timing (section 9). Port behaviour and the
register map are in the Cobbler-MCE Interface, and the figures quoted here
are derived in the Cobbler-MCE Specification.

The block is not signed off yet. The release run (``make signoff`` from a
clean checkout, run record "Release run of make signoff") is under way: its
partition steps have passed with the figures of the partition's rebuild, and
its top is routed and in its ECO stage. Until the run's top steps end, every
measured top figure below comes from an earlier pass and names its run
record. The columns headed "first pass" hold such figures, and each is to be
replaced by the release run's.

1.1 Rebuilding in a kept build folder
-------------------------------------

Each stage of the flow is a make target, redone when one of its inputs is
newer than its result. The results stay in ``build/``, which can be kept
from one checkout to the next, but a new checkout gives every source a new
date and would redo every stage. Before make compares any dates, the
outermost ``make`` of the project (of the ``Makefile`` or ``flow/flow.mk``)
therefore runs ``scripts/source_dates.py``. It sets each tracked file whose content still
matches the record in ``build/source_dates.json`` back to its recorded date,
then records the checkout in use, and prints one line with the counts. A
stage is thus redone when the content of an input changes, and not for a new
date alone. The cases are listed below.

===================================  =========================================
Source or manifest                   Result
===================================  =========================================
Content as recorded                  recorded date, stage kept if its result
                                     is newer
Content changed                      checkout date, the stages that read the
                                     file and every later stage redone
File not in the record               checkout date
No manifest                          checkout dates, every stage redone
Manifest unreadable                  make stops, and removing the manifest
                                     redoes every stage
``make -n`` or ``make -q``           dates left as checked out
===================================  =========================================

Only files tracked by git are recorded. Files outside the repository (the
kit, OpenROAD-flow-scripts, the tools) keep their own dates, as before. A
stage built by calling the flow's own Makefile directly leaves the record
unchanged, so a source edited for such a run and then set back would keep
that run's result. Stages are therefore built through the project's make.
``make source-dates-test`` checks the first three cases and an unreadable
manifest in a clone under ``build/``, in about 3 s.

1.2 Timing path classes
-----------------------

Timing misses are recorded by class, a class being the paths from one group
of startpoints to one group of endpoints. ``scripts/path_classes.py`` forms
these classes from OpenSTA's full path reports. It reads a sign-off output
folder, which holds ``setup.rpt`` and ``hold.rpt`` for each mode at SS, TT
and FF under ``timing/``, or report files given by name, such as the flow's
stage logs, in which the paths are mixed with other lines. For each mode,
corner and check it takes the 50 worst paths (``--paths``) and prints a row
for each class with its number of paths, its worst slack in ps and the
startpoint and endpoint of that path as reported. ``--tsv`` writes the same
rows separated by tabs. Names are reduced to a class as shown below.

================================  ==========================================
Name in the report                Name in the class
================================  ==========================================
``g_lane[2]``, ``count\[3\]``     ``g_lane[*]``, ``count\[*\]``
``u_lane_2_``                     ``u_lane_*_``
``u_port_5``                      ``u_port_*``
``rx2_data[17]`` (port)           ``rx*_data[*]``
``sum_q[12]$_DFF_P_``             ``sum_q[*]``
``u_macro/addr_in[4]`` (pin)      ``u_macro``
``u_a.u_b.u_c.u_d``               ``u_a.u_b.u_c.*`` (three levels, ``--depth``)
================================  ==========================================

Sign-off reports are in ns and the flow's logs in ps. The unit is read from
a ``report_units`` line, or else from the largest arrival or required time
in the report, which is read as ps from 40 up and as ns up to 20. The output
names the unit and how it was found. The script stops with a FAIL line and
a non-zero exit on a path without endpoint, path type or slack, on a missing
report of a mode and corner, on a report that holds neither paths nor
OpenSTA's "No paths found." and on a unit that cannot be decided. Note that the sign-off command reports five paths of each
path group, so a sign-off folder gives fewer than 50 paths for most checks.
``make path-classes-test`` runs the script on a hand-made sign-off folder and
stage log against their expected output, and on three planted cases that
must fail (a report cut inside a path, a missing hold report and times of
neither unit), in about a second.

2. Pin map
==========

The block's LEF obstructs every layer from M1 to M9 over its whole outline,
so the chip routes no signal over it. The top's signal pins lie on M4 (west
and east edges) and M5 (north and south edges), and its supply pins are M9
straps. The tables of this section are generated by ``scripts/pin_map.tcl``:
at present by ``make pin-map-early``, from the partition's signed-off LEF
view (run record "Partition laid out again for the ingress flush match")
and a LEF abstract of the top's database after its global route's setup
stage, whose pins and straps are those fixed at the floorplan (run record
"Top on the current RTL: detailed route"). ``make pin-map`` makes them again
from both levels' final views.

.. include:: integration_pins.rst

3. Clocks
=========

The chip supplies the clocks listed below. ``cfg_clk`` is made inside the
block from ``core_clk`` and has no pin.

==============  ================  =======  =====================  ==========================
Clock           Source            Period   Pin                    Target inside the block
==============  ================  =======  =====================  ==========================
core_clk        switch core PLL   1.0 ns   west edge              insertion 595 ps, skew
                                                                  100 ps
cfg_clk         divider at the    2.0 ns   none                   insertion 420 ps from
                block's root                                      ``core_clk``
lnk_clk_0..7    each port's PHY   1.0 ns   partition i's outer    insertion 350 ps, skew
                                           edge                   80 ps
scan_clk        tester            10 ns    west edge, beside      ``shift`` only
                                           ``core_clk``
==============  ================  =======  =====================  ==========================

The link clocks are asynchronous to ``core_clk`` and to each other. The block
is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup
uncertainty, and hold is checked at the slow and fast corners with 10 ps of
hold uncertainty.

3.1 Insertion to match
----------------------

Every port budget of section 4 counts from the mean arrival of its clock at
the block's registers. A chip register that exchanges data with the block
must therefore be clocked at that mean insertion, measured from the block's
clock pin, or the difference comes out of the chip's share of the budget.
The insertion to match is given below for each corner.

===========  =====================  =============================  ===========================
Clock        Target                 First pass, SS / TT / FF (ps)  Run record
===========  =====================  =============================  ===========================
core_clk     registers 495 to       544.5 / 415.4 / 345.8          "Top routed on the second
             595 ps                                                tree" (sign-off clocks)
lnk_clk_I    registers 270 to       250.0 / 173.9 / 132.8 from     "Partition ECO" (third
             350 ps                 the partition's pin            ECO, sign-off clocks)
cfg_clk      at most 420 ps         586.6 / 435.5 / 351.7          "Top routed on the second
                                                                   tree" (sign-off clocks)
scan_clk     none                   762.0 / 561.3 / 456.5          same
===========  =====================  =============================  ===========================

The top's means count its own registers only. On the first pass its
``core_clk`` registers spread from 255.8 to 811.7 ps flat through the
partitions, against the 100 ps target, and each link clock reached its
registers within 282.3 ps of the top's pin with a 55.5 ps spread. Sign-off
also holds every register on a port path to within 5% of its clock's period
of the mean arrival (50 ps for ``core_clk``). On the first pass the ``fence_``
registers spread 133.1 ps at SS, which is open (section 10).

4. Port budgets
===============

Each budget below is an input or output delay against the named clock,
counted from that clock's mean arrival at the block's registers (section
3.1), with 20 ps as the minimum delay for hold. The budgets assume that a
BUFx4 cell drives each input and that each output drives 4 fF.

==================  ===========  ============  ===========  ==========
Ports               Clock        Input         Output       Mode
==================  ===========  ============  ===========  ==========
``rxI_``, ``txI_``  lnk_clk_I    350 ps        350 ps       ``func``
``fence_``          core_clk     650 ps        650 ps       ``func``
``cfg_``            cfg_clk      1.0 ns        1.0 ns       ``func``
cfg_phase           core_clk                   500 ps       ``func``
scan_in, scan_en    scan_clk     4.0 ns                     ``shift``
scan_out            scan_clk                   4.0 ns       ``shift``
other data ports    scan_clk     4.0 ns        4.0 ns       ``shift``
core_rst_n          none         1.0 ns bound               both
lnk_rst_n_I         none         1.0 ns bound               both
==================  ===========  ============  ===========  ==========

Each reset bound runs from the pin to the first synchronizer stage and has
no hold check. Of the link reset's 1.0 ns, 0.3 ns lies in the top and 0.7 ns
in the partition. ``test_mode`` is static (section 7).

The fence budget leaves 320 ps after the 30 ps of setup uncertainty. It
covers clock to output, the wire and the port buffer only, because it counts
from the mean arrival and not from the edge at the pin, so the block's
595 ps of insertion does not consume it.

4.1 AXI4-Lite master and cfg_phase
----------------------------------

The AXI4-Lite master runs on ``core_clk``. The ``cfg_`` ports are timed
against ``cfg_clk``, which is not a port, so the block gives its phase on
``cfg_phase``. ``cfg_phase`` is high in exactly the ``core_clk`` cycles that
end on a ``cfg_clk`` rising edge. The master must change its ``cfg_`` outputs
only on the ``core_clk`` edge that ends such a cycle, and must sample the
block's ``cfg_`` outputs only on such edges. Each ``cfg_`` path then spans
two ``core_clk`` cycles. The block takes 1.0 ns of each for its inputs and
outputs, which leaves 1.0 ns for the master's launch, wire and capture, and
the chip constraints can time these paths as two-cycle paths on ``core_clk``
(setup multiplier 2, hold multiplier 1), with the block's side clocked at
``cfg_clk``'s mean arrival (section 3.1).

``cfg_phase`` falls on the second ``core_clk`` edge after the block's reset
synchronizer samples ``core_rst_n`` low, with no shortened pulse, and stays
low until the register domain leaves reset. The master must not start a
transfer before the first pulse after reset. The slave's readies rise on the
edge that ends that pulse.

5. Fence ordering rule
======================

The central ordering unit uses the ``fence_`` ports on the west edge. To
order the writes that source S has sent before a later event, the unit raises
``fence_req_valid`` with ``fence_req_source`` = S and waits for
``fence_ack_valid`` with ``fence_ack_source`` = S.

A write of S is covered by the fence when its last beat was accepted on
``rxS_`` at least N = 2 link cycles before the ``core_clk`` edge that accepts
the request. N holds for any ``core_clk`` insertion, with at least 1.22 ns of
margin (Cobbler-MCE Specification, section 11.6). When the answer arrives,
each covered write has been loaded for each destination of its group, ahead
of anything that the block sends to that destination later.

The answer has no ready signal and is high for one cycle only, so the unit
must take it in any cycle. One fence per source can be in progress. A second
request for the same source is accepted but waits, and while it waits no
request of any source is accepted. A fence of a source that holds nothing is
answered on the third ``core_clk`` edge after its accept edge, and a request
that waited is answered at the earliest on the third edge after the answer of
the fence it waited behind. When several fences can be answered in one cycle,
a fence at that earliest edge goes first and the others go lowest source
first.

6. Resets
=========

The chip supplies the resets below. Both are active low and may be asserted
and released asynchronously. Each is synchronized and acts on clock edges,
so ``core_clk`` and every ``lnk_clk_I`` must run while ``core_rst_n`` is low,
and ``lnk_clk_I`` while ``lnk_rst_n_I`` is low.

==============  ==========================  ===================  ====================================
Reset           Pin                         Minimum low time     Effect
==============  ==========================  ===================  ====================================
core_rst_n      west edge                   12 core_clk cycles   whole block, including the register
                                                                 domain and every link side
lnk_rst_n_I     partition i's outer edge    10 lnk_clk_I cycles  port i only
==============  ==========================  ===================  ====================================

A pulse shorter than its minimum has no defined effect. The core minimum
covers the chain from the pin to ``txI_valid`` on every link side (ten
cycles) with two cycles of margin, and the link minimum covers one cycle for
a clean sample and nine for the link reset handshake (Cobbler-MCE
Specification, section 6.6). A core reset drops all lines and outstanding
fences, and the registers return to their reset values, so the group masks
must be written again. A link reset drops the traffic held for port i and the
beats of port i that have not left its partition (its ingress FIFO and head
register), and leaves the other
ports running. No order between the resets is required, and the testbench
applies them alone and together at their minimum lengths (test=reset_min).

After ``core_rst_n`` rises, the block comes out of reset in the order below,
counted in ``core_clk`` edges from R0, the edge on which the reset
synchronizer's first stage samples the pin high.

===========  ===============================================================
Edge         Event
===========  ===============================================================
R0 + 11      ``fence_req_ready`` rises
R0 + 12      each link side leaves its flush, and ``rxI_ready`` rises on a
to R0 + 16   ``lnk_clk_I`` edge after core edge R0 + 12 and by R0 + 16
R0 + 15      the first ``cfg_phase`` pulse ends and the slave's readies rise,
             so the first ``cfg_`` transfer completes a ``cfg_clk`` edge later
===========  ===============================================================

After ``lnk_rst_n_I`` rises, ``rxI_ready`` can rise three to four
``lnk_clk_I`` edges later, and the first beat on ``txI_`` carries
``txI_sop``. The port states during each reset are in the Cobbler-MCE
Interface, section 6.

7. Modes and scan
=================

The two modes are set by the test pins as shown below.

======  =========  ====================  ===============================================
Mode    test_mode  scan_en               Clocks
======  =========  ====================  ===============================================
func    0          0                     ``core_clk``, ``lnk_clk_0..7``; ``scan_clk``
                                         unused
shift   1          1 to shift, timed     ``scan_clk`` on every tree, through the core
                   against scan_clk      and cfg roots and each partition's
                                         ``core_clk`` pin; ``core_clk`` and the link
                                         clocks unused
======  =========  ====================  ===============================================

Both levels have full scan, and every register shifts on ``scan_clk`` in
``shift``. The 40 chains are listed below with their lengths on the first
pass (``make scan-shift-top``, run record "Top routed on the second tree").
Chains are stitched by placement, so the lengths change with each build.

=======  ================  =========================  ==============  =======
Chain    Pins              Registers                  First pass      Lockup
                                                      (flops)         latches
=======  ================  =========================  ==============  =======
0 to 7   scan_in[7:0],     ``mce_top`` outside the    2,085, 2,085,   1 each
         scan_out[7:0]     partitions                 2,087, 2,085,
                                                      2,085, 2,087,
                                                      2,085, 2,087
8+4i+j   scan_in[8+4i+j],  chain j of partition i     2,195 each      1 each
         scan_out[8+4i+j]
=======  ================  =========================  ==============  =======

Each scan flop's scan input is driven by the previous flop's inverted
output, so every flop inverts the shifted bit. All 40 chains have an odd length, so a
bit shifted in on ``scan_in`` leaves ``scan_out`` inverted, L edges later for
a chain of L flops. The lockup latch of each chain sits where the chain
passes from one clock tree to the other: in a top chain from the cfg
registers to the core registers, clocked by the cfg root, and in a partition
chain from the link registers to the core registers. The latches are
transparent on the low phase of ``scan_clk`` and add no shift cycle. No chain
ends on a synchronizer's first stage.

8. Power
========

The block runs from one 0.7 V supply and ground. Its supply pins are M9
straps, 1.6 um wide and 20 um apart on each rail (section 2), and it takes
its supplies at feed points on those straps, 70 on each rail in 10 columns
and 7 rows on a 40 um grid. The chip must connect a bump or its own grid at
every feed point. The coordinates are listed in ``signoff/mce_top.power.toml``,
generated by ``make feed-points`` from the routed top: VDD from (28.16,
22.16) um and VSS from (26.16, 22.16) um.

The static drop limit of 3% of the supply on each rail is shared between the
levels, because their drops add. It is measured from the feed points, so the
chip's own drop to the feed points is outside it. The shares and the latest
measured drops are given below.

==========  =======  =======  ===============================  ==============================
Level       Share    Drop     Measured                         Run record
==========  =======  =======  ===============================  ==============================
mce_port    1%       7 mV     0.19% (1.3 mV)                   "Partition ECO" (sign-off ir)
mce_top     2%       14 mV    1.71% VDD (12.0 mV), 1.76% VSS   "Top with gate copies at their
                              (12.3 mV), at the banks' record  registers and the trunk
                              SRAMs; the first pass's top      balanced on the global route"
                              read 6.23% and 6.12%             (sign-off ir)
==========  =======  =======  ===============================  ==============================

The IR analysis takes the specification's estimates below as fixed macro
power, in place of the kit's SRAM view (about 2.7 mW at 1 GHz). They are
estimates, not measured figures.

==================  =====  ============  ==============  ==========
SRAM                Count  Power each    Current each    Total
==================  =====  ============  ==============  ==========
fakeram7_64x256     4      6.0 mW        8.6 mA          24.0 mW
fakeram7_64x28      8      1.5 mW        2.1 mA          12.0 mW
==================  =====  ============  ==============  ==========

Each bank draws about 26 mA through its six SRAMs. With them and the cells
at the activity of the sustained workload, the first pass's sign-off power
check estimated 161.1 mW for the block, an estimate that rests on these
SRAM figures and the partitions' abstracts (run record "Top routed on the
second tree").

9. Partition abstract
=====================

``mce_port`` has one LEF, one Liberty view per corner and one GDS, used for
all eight copies. Its link pins (``rx_``, ``tx_``, ``lnk_clk``,
``lnk_rst_n``) lie on its north edge and its core-side pins on its south
edge. The northern copies ``u_port_0`` to ``u_port_3`` are placed in R0
from west to east, and the southern copies ``u_port_4`` to ``u_port_7`` in
MX, so that in both rows the link pins face the die edge and the core-side
pins face the spine. The partition routes on M1 to M6, and its supply pins
are M6 straps onto which the top drops its M7 straps.

The partition's own port budgets, which its Liberty views carry, are given
below. Each counts from the mean arrival of its clock at the partition's
registers, with 20 ps as the minimum for hold (Cobbler-MCE Specification,
section 11.7).

===================================  ===========  ============  ===========
Ports                                Clock        Input         Output
===================================  ===========  ============  ===========
``rx_``, ``tx_``                     lnk_clk      350 ps        350 ps
``ingress_`` except ingress_ready    core_clk                   500 ps
ingress_ready                        core_clk     500 ps
``bus_``                             core_clk     550 ps
``credit_``                          core_clk                   500 ps
fence_hold, fence_wait               core_clk     550 ps
fence_reply, link_reset              core_clk                   550 ps
core_rst_n                           core_clk     500 ps
scan_in, scan_en, scan_out           scan_clk     4.5 ns        4.5 ns
lnk_rst_n                            none         0.7 ns bound
===================================  ===========  ============  ===========

The top uses the abstract as follows:

- Placement, the clock tree and routing read the LEF.
- The top's timing reads the Liberty view of each corner. Each view is
  written in a session of its own from the functional constraints without
  port drivers, since with several corners loaded the fast view takes the
  slow clock to output, and a driver cell would be counted into every arc.
  The partition's internal clock latency is inside its arcs.
- One view serves both modes. It is written with ``test_mode`` at 0, at 1
  and free, and each arc that only one mode has carries that mode's
  condition on ``test_mode``, which the top's case analysis resolves. In
  ``shift`` the link ports are therefore timed from the ``core_clk`` pin
  through the test path and the link tree, and the ``lnk_clk`` arcs are
  disabled. An arc of both modes keeps the worse value of the two.
- Beside each Liberty view, the same session writes the minimum, mean and
  maximum clock arrival of the partition's core and link registers, from
  which the top's tree sets each partition pin's latency target. The first
  pass's views predate these files.
- The stream-out merges the partition's GDS into the top's.
- The clock report and flat timing (``make clock-report-top``, ``make
  flat-timing``) read the partition's netlist and SPEF in place of the
  abstract, because the Liberty view hides the registers.

The Liberty view leaves out what its parent must add. It is written at
nominal delay, without the 5% derates, and without port drivers. Its output
tables count only the load past the pin, so the wire inside the partition
between each output's driver and its pin is not in the driver's load when
the parent times it. ``make liberty-compare`` measures each of these at
every corner against the partition's netlist and SPEF, and fails on any
other difference over 10 ps. It does not cover the scan pins, the hold
arcs or the arcs of ``shift``. The view's clock-to-output is the latest
arrival, which a timer also reads for hold, so hold on the partition's
outputs is judged by flat timing.

The view's input pins carry no transition limit, and each setup arc is one
figure written for a sharp input edge. The edge at a partition pin is
therefore the top's to keep: at most 320 ps at every corner, the standard
cells' own limit, which the top's SDC sets on every pin
(``set_max_transition 320 [current_design]``) so that the top's repair and
sign-off's slew check both see it. Without that limit the release run's top
brought the drain's bus nets to the partitions with up to 1.62 ns at SS
(577 of 3,208 partition inputs over 320 ps; one net of 710 um and 154.6 fF
from one driver to four partitions), and the delay cell behind such a pin
took 626 ps where the view counts about 115 ps: flat timing read -499.9 ps
on a path that the view passes at +33.1 ps (run record "Flat timing against
the partition's Liberty view, func SS"). Even at 320 ps about 105 ps of that
cell's delay stays outside the arc, so flat timing remains the check for the
crossings into the partitions.

The link budgets of section 4 count from the mean clock arrival at the
partition's link registers. The top has no link register of its own, so its
sign-off counts the same budgets from the clock edge at the port: for
``tx1_ready`` the two readings are +155.3 ps (sign-off) and -141.2 ps (flat),
269.4 ps of the difference being that reference (same run record). Which
reference the chip uses for the link ports is open; until it is settled,
the flat reading is the stricter.

10. Open items
==============

The misses below stand in ``signoff/pending``, each with its latest figure
and cause; the top's figures are the release run's sign-off where it judged
them. The findings behind them are followed in the Cobbler-MCE Design
Review, sections 6 and 7. The partition is signed off (run record
"Partition rebuilt with its trees aligned in shift", repeated by the release
run), and the top's IR drop, DRC, LVS, size and floorplan misses of the first
pass are closed. On the release run's databases the top's LVS (7 of 7) and
levels checks pass, run again after the run's end (run record "Release run
of make signoff", section "Levels and LVS run again after the run's end").

=======================================  =====================================================
Item                                     Latest figure
=======================================  =====================================================
``mce_top:slack``                        release run's sign-off: setup -189.9 ps SS on 1,190
                                         endpoints (a bank's fence mask into gated byte
                                         registers), output setup -11.0 ps on
                                         ``fence_ack_valid``, hold -5.4 ps FF on 10 and 11
                                         endpoints; shift output hold met
``mce_top:clocks``                       ``cfg_clk`` port skew 122.8 ps against 100 ps;
                                         clock-pin slew 77.6 ps TT on 35 pins against 60 ps;
                                         ``core_clk`` port skew 11.3 ps passes
``mce_top:electrical``                   43 slew pins over 320 ps at SS, worst 494.2 ps
``mce_top:routing``                      one M2 spacing marker at ``u_port_0``'s side margin
``flat_timing``                          release run: func SS setup -499.9 ps on the drain's
                                         bus registers into two partitions' formatter
                                         registers: 1.62 ns edges at the partitions' pins,
                                         which the Liberty views neither limit nor time
                                         (section 9); hold -5.4 ps FF, -10.3 ps in shift
                                         at SS
=======================================  =====================================================

The figures come from the run records "Release run of make signoff", "Top
with the clock on M5 and up, cfg groups, one port tap and the cfg tree
aligned in shift" and "Flat timing against the partition's Liberty view,
func SS".
