.. ============================================================
.. 2026-12-28_flat_timing_read.rst  flat timing against the partition's Liberty view
.. ============================================================

Flat timing against the partition's Liberty view, func SS
=========================================================

The release run's flat timing failed func SS setup at -499.9 ps on the drain's
``bus_group`` registers into the formatter ``in_line`` registers of
``u_port_0`` and ``u_port_4``, while the top's sign-off, which times the
partitions by their Liberty views, passes the same crossings (run record
"Release run of make signoff"). This record reads why. It was run on the
release run's databases, read only, from a worktree at v1.0, with sessions
of 4 threads and at most 5.0 GB, one at a time:

- ``scripts/flat_timing.sh`` for func at the slow corner, with
  ``PORT_RESULTS`` and ``TOP_RESULTS`` at the release build. It gives the
  release figures again (setup -499.9 ps, TNS -139,694.8 ps, hold +8.6 ps).
- ``runs/probes/flat_path.tcl`` and ``runs/probes/flat_classes.tcl`` load
  the design through ``scripts/flat_timing.tcl`` itself
  (``runs/probes/flat_session.sh`` sets its environment) and report the
  worst paths in full, the failing endpoints by class, the port budgets'
  reference pins and the transition behind every partition input.
- ``runs/probes/view_path.tcl`` is an openroad session set up as the top's
  sign-off sets up func SS: its Liberty list (with the sign-off folder's SEQ
  copies and ``mce_port_slow.lib``), ``final.odb``, ``SS.spef`` and the
  functional SDC of the release clone.
- ``runs/probes/partition_path.tcl`` times the partition alone on its
  routed database and SPEF, with the functional SDC read as the view is
  written, without derates, with the top's transition at ``bus_group[1]``,
  and with its BUFx4 driver.
- ``runs/probes/net_rc.py`` reads the crossing net's route from the top's
  DEF and its RC network from ``SS.spef``.

Only func SS was run. TT, FF, hold at FF and shift were not read again.
No flow, constraint or check file was changed.

1. Worst path both ways
-----------------------

The flat worst path and the same crossing through the view are compared
below. Both run from ``u_drain.bus_group[1]$_DFF_P_`` over ``_094685_`` and
``place18377`` (BUFx6f) to ``u_port_0/bus_group[1]``. Times are in ps at SS.

====================================  ===========  ============
Point                                 Flat         Liberty view
====================================  ===========  ============
Launch clock at the drain register    560.8        560.8
Arrival at ``u_port_0/bus_group[1]``  1264.8       1264.8
Transition at that pin                1624.8       1624.0
Partition data path, pin to D         672.4        in the arc
Data arrival                          1937.2       1264.8
Capture clock at ``core_clk`` pin     1207.5 (1)   1207.7
Capture clock at ``in_line[42]``      1466.2       in the arc
Uncertainty, reconvergence            -30.0, 19.7  -30.0, 19.7
Setup                                 18.7         -100.5 (arc)
Required                              1437.3       1297.9
Slack                                 -499.9       +33.1
====================================  ===========  ============

(1) At the first cell inside, since the flat report shows no hierarchical
pin.

The top's share of the path is the same in both, to 0.3 ps, and the 533.0
ps between them lies in the partition. Inside it the path is two cells,
the hold buffer ``hold3580`` (HB4xp67, from the partition's hold repair) and
the input buffer ``input193``, as the flat report shows::

  4  165.6    76.2    42.5   719.6 v place18377/Y (BUFx6f_ASAP7_75t_L)
             1624.8  545.6  1265.1 v u_port_0/hold3580/A (HB4xp67_ASAP7_75t_R)
  1    2.2   133.7  626.2  1891.3 v u_port_0/hold3580/Y (HB4xp67_ASAP7_75t_R)
  1    0.7    15.5   45.2  1937.1 v u_port_0/input193/Y (BUFx2_ASAP7_75t_L)

2. Cause
--------

The crossing net ``net18373`` carries ``bus_group[1]`` from one BUFx6f to
``u_port_0`` to ``u_port_3``. It is 710.1 um long (M2 27.7, M3 15.1, M4
81.9, M5 168.1, M6 327.9 and M7 89.3 um) and holds 154.6 fF. From the driver
to ``u_port_0``'s pin it has 8,375 ohm and an Elmore delay of 621.2 ps, so
the signal reaches that pin 545 ps late with a 1.62 ns transition. The
specification's budget for the ``bus_`` inputs (section 11.7) counts 150 um
of wire and 60 ps of fan-out. Even with a sharp edge the top is late
against the partition's own 550 ps budget. The pin's arrival lies 763 ps
after the clock of the partition's reference register (about 502 ps in the
top), 213 ps over. The view holds no input delay, so the overrun is only
charged against what the partition leaves on this input (191.5 ps at its
sign-off), the reconvergence credit (19.7 ps) and the derates that the arc
omits (20.9 ps).

Both sessions see this wire alike. The view cannot see what the ramp does
behind the pin. Its arc for ``bus_group[1]`` is a scalar setup constraint
(-122.7 ps rise, -100.5 ps fall), written with ideal inputs and without
derates by ``flow/lib/abstract.tcl``, so it holds ``hold3580`` at its delay
for a sharp edge (115.1 ps). At a 1.62 ns input the same cell takes 626.2 ps.
The partition alone, given that transition at ``bus_group[1]``, gives
``hold3580`` 626.3 ps and ``in_line[42]`` -311.5 ps against its own 550 ps
budget, where its sign-off with the BUFx4 driver gives +191.5 ps.

The view's pins also carry no ``max_transition``, and its library no
default, so the cell libraries' 320 ps limit does not reach them. Neither
the top's repair nor the sign-off slew report saw the ramp. At sign-off's
own database and extraction, 577 of the 3,208 partition inputs see more
than 320 ps at the pin, as counted below.

=====================  ====  ====================================
Pins                   Over  Worst transition (ps)
=====================  ====  ====================================
``bus_data``           341   654.3 (``u_port_4/bus_data[3]``)
``bus_addr``           134   732.8 (``u_port_4/bus_addr[30]``)
``bus_group``          40    1667.5 (``u_port_0/bus_group[1]``)
``bus_be``             34    646.8 (``u_port_7/bus_be[8]``)
``bus_beat``           8
``scan_in``            10    908.8 (``u_port_1/scan_in[1]``)
``ingress_ready``      2
``test_mode``          8     5662.8, static in both modes
=====================  ====  ====================================

The split of the 533.0 ps comes from the partition-alone sessions. Each
figure is the arc's equivalent, the data path plus setup less the clock
path, in ps.

=======================================================  ========
Session                                                  Arc (ps)
=======================================================  ========
Partition alone, ideal input, no derates (as the view)   -100.5
Partition alone, ideal input, derated                    -79.6
Partition alone, 1624 ps at ``bus_group[1]``, derated    437.7
Flat, from the pin times of section 1                    432.5
=======================================================  ========

The input transition makes 517.3 ps of the difference. The derates that
the view leaves out make 20.9 ps, which the run record "Partition Liberty
against its own timing" already splits out for every arc. The remaining
-5.2 ps is the flat clock's real edge at the partition's ``core_clk`` pin
against an ideal one.

3. Candidates
-------------

Each candidate cause that was examined is listed below with what the
probes found.

=============================================  =========  ==========================================
Candidate                                      Finding    Evidence
=============================================  =========  ==========================================
Flat reads the flow's SPEF, not sign-off's     ruled out  ``6_final.spef`` and sign-off's
                                                          ``SS.spef`` agree below the date line
Partition SPEF missing or on a wrong path      ruled out  4,751 unannotated drivers flat (the top's
                                                          191 and 570 in each copy), none loaded,
                                                          and the partition's wires give the
                                                          partition-alone delays
Partition clock latency, view against flat     ruled out  258.5 ps flat, 253.7 ps alone, held by
                                                          the arc
Derates applied differently                    20.9 ps    the view's arcs are written without
                                                          derates
Arc of another register                        ruled out  ``in_line[42]`` is the worst endpoint of
                                                          ``bus_group[1]`` alone too
Path behind the port folded into the arc       517.3 ps   scalar arc at an ideal input, and a
                                                          slew-bound hold buffer at the port
=============================================  =========  ==========================================

4. Which figure holds
---------------------

The flat figure holds for these crossings. The wire and the ramp are in the
signed-off database, and only the flat session times the partition's cells
with them. Its -499.9 ps rests on ``hold3580``'s table extrapolated from
320 ps to 1.62 ns, so the exact figure is uncertain. With that cell held at
its 320 ps table value the slack would still be about -100 ps, and a 1.62 ns
transition is five times the cell libraries' limit on its own. A chip
integrator should read the partition crossings from flat timing and not
from the top's sign-off.

The flat check reads the intended netlists, parasitics and libraries, so
``scripts/flat_timing.*`` is not changed. Its one input that differs from
sign-off's is the SEQ Liberty, where sign-off's copies drop the ``when``
conditions on the clock gates' GCLK arcs. The launch clock through the
drain's gate is 560.8 ps in both.

The fault is in the design. The top's ``bus_`` nets to the partitions need
buffering as the budget assumes. To make the top's repair and its sign-off
see such ramps, the view's input pins need a transition limit, either a
``max_transition`` written into the view by ``flow/lib/abstract.tcl`` or a
design limit in the top's SDC. Note that a limit of 320 ps would still
leave about 105 ps of ``hold3580``'s delay outside this arc, so flat timing
stays the check for these paths. None of this was built.

5. Other classes
----------------

Flat func SS has 2,605 endpoints at or below zero slack (TNS -139.7 ns),
sign-off 1,191 (TNS -50.6 ns). The top's own classes agree in both to
within one endpoint (the gated byte registers at -189.9 ps). The other
1,413 end inside a partition, as listed below.

=============================================  =====  =========  ============
Class                                          Paths  Worst ps   Ramp at pin
=============================================  =====  =========  ============
``u_drain.bus_group`` to ``in_line``           5      -499.9     1668.7 ps
``u_drain.bus_be`` to ``in_be``                2      -39.8      109.1 ps
``rxI_`` ports to ``u_ingress.u_fifo``         200    -164.4     59.2 ps
``txI_ready`` to ``u_egress`` and queues       1,205  -141.2     11.2 ps
``fence_reply`` to ``u_fence``                 1      -11.2      29.8 ps
=============================================  =====  =========  ============

The link classes have no ramp. Their cause is the reference of the top's
``rxI_`` and ``txI_`` budgets. Flat, ``at_mean_arrival lnk_clk_I`` finds the
partition's link registers and counts the 350 ps from
``u_ingress.u_fifo.g_entry[4].entry[58]``, whose clock arrives at 245.8 ps
(269.4 ps on the late path). Through
the view the top has no link register of its own, so sign-off's effective
SDC holds these input delays without a reference pin, from the clock's
edge. The integration notes (sections 3.1 and 4) count these budgets from
the mean arrival at the block's registers, which is the flat reading. The
path from ``tx1_ready`` to ``u_port_1``'s ``tx_data[100]`` reads -141.2 ps
flat and +155.3 ps through the view. Of the 296.5 ps between them, 269.4
ps is the reference and most of the rest the derates that the view's arc
leaves out.

Counted from the edge, the 20 ps minimum input delay can meet the view's
link hold arcs (78 to 82 ps at SS for ``tx_ready``) only with delay in the
top, and each of the top's 1,560 ``rxI_`` and ``txI_ready`` inputs starts
with a hold buffer. On ``tx1_ready`` two hold buffers and the input buffer
take 248.6 ps at SS before the partition's pin, where the specification has
the top's pins abut the partition's. Counted from the link registers' mean
arrival, as flat timing does, the same 20 ps is the partition's own hold
budget, which its sign-off meets without the top's buffers, so they cost
the setup shown for no hold need. Which reference the link
budgets take is for the integration notes and the top's SDC to settle.
Whether the buffers can go was not tried.

6. Not checked
--------------

The flat ``core_clk`` reference (``u_port_5``'s ``line[43]``, 507.8 ps)
counts partition registers in the mean, while the integration notes count
the top's own. It moves the ``fence_req_valid`` path by 0.5 ps only. The
``fence_reply`` output class (-11.2 ps flat, +5.5 ps at sign-off), the
other corners and both hold misses were not read.
