.. ============================================================
.. 2026-12-25_top_west_bank.rst  bank 0 at the west edge, top routed
.. ============================================================

Top with bank 0 at the west edge
================================

The top's global route on the upright floorplan had not converged over bank
0's SRAM pair. This run moves the pair against the west edge, keeps less
routing reserve on M5 to M7, and takes the top through its clock tree, hold
repair and global routing, then repairs its clock root and tree. The first
tree and route used the flow of commit 2afc4c5; the clock changes are in
commit c153631. The partition views are those of the partition's second
pass throughout.

Cause and change
----------------

Nets that crossed bank 0's inner SRAM (x 56.6 to 89.8 um) on the placed
upright floorplan, counted by script on the placed database: 546 between
cells, 219 from partitions 0 and 4, 44 from the SRAMs. The pair stood east
of the west zone, so the west zone's traffic, the ingress buses of
partitions 0 and 4 and the SRAMs' pin wires met in the 17 um strips above
and below it, where only M2, M4 and M6 run east to west (over the SRAM, M6
alone). Bank 1, whose pair stands against the east edge, showed little.

Changes (``flow/mce_top/macros.tcl``, ``pins.tcl``, ``release_bands.tcl``,
``config.mk``):

* bank 0's pair stands against the west edge, the mirror image of bank 1;
* the west pins sit in the strips above and below the outer SRAM (AXI4-Lite
  and then clock and resets below, the fence interface above), and the
  fence registers that would land on the SRAM go to the northern strip;
* global route layer adjustments of 0.05 on M5 to M7 (0.15 before): these
  layers carry no standard cell pins and run over the SRAMs;
* the trial route after placement now uses the flow's own adjustments (it
  used the platform's before).

Trial global route after placement, five rip-up passes (``3_place_report``):

=================================  ===========  ==============================
Setting                            Overflow     gcells over 100%, bank 0 inner
=================================  ===========  ==============================
platform adjustments (as before)   882          685
flow's adjustments, M5-M7 0.15     352          255
flow's adjustments, M5-M7 0.05     71           65
=================================  ===========  ==============================

Setup at placement: +0.4 ps at the slow corner (estimated parasitics). The
floorplan check (``scripts/check_floorplan.tcl`` on the placed top) passes
14 of 14: 51.8% at placement start, channels 2.59 um, every pin on its
edge, 8 chains with 8 lockup latches.

.. image:: pictures/mce_top_west_bank_layout.png

.. image:: pictures/mce_top_west_bank_congestion.png

Clock tree and hold
-------------------

The tree step took 2.5 minutes. Hold sessions: fast corner 6,841 endpoints
from -231.6 ps to +4.0 ps with 10,034 delay cells; slow corner 43 endpoints
from -25.1 ps with 43 cells.

Global route
------------

The global route converged after 26 extra passes in 27.5 minutes: no
overflow on any layer (gcells over capacity after 5, 10, 15 and 20 passes:
490, 240, 102, 148).

Timing read on the globally routed database (``make mce_top-stage-timing
MCE_STAGE=5_1_grt``: both corners loaded, global route parasitics) was far
off:

=======================  ===============================================
Figure                   Value
=======================  ===============================================
setup                    -1,959.6 ps, TNS -819.0 ns
hold                     -812.2 ps (cfg_clk, ``u_regs.status_q``)
=======================  ===============================================

Causes read from the paths:

* The root multiplexer (an AO21x1 from ``mce_clock_mux``) stands where the
  tree builder moved it, at x = 184 um near the centre of its tree, while the
  root flops (divider, core reset synchronizer) and their buffer stand at
  the west pins, x = 4 um. The root net carries 52 fF and the multiplexer
  takes 364 ps with an 830 ps slew at the slow corner; the divider's
  inverter drives 45 fF back to the cfg_clk multiplexer at x = 91 um. Core
  registers clock at about 1,060 ps and cfg_clk registers at about 1,510 ps.
* Data nets that cross the strip above bank 0's inner SRAM were detoured by
  the global router (one OR3x1 output between x = 53 and 112.5 um carries
  110 fF, 1.75 ns slew).

Detailed routing started on this database and was stopped in its second
pass: 55,925 violations after the first pass (35 minutes on 11 threads,
29 GB), 31,482 at 60% of the second. With setup 1.96 ns short at global
routing, the routed result would not have been a basis for repair.

Clock root and tree
-------------------

Both changes were judged on the tree step's database before hold repair, on
copies of the placed top (``make mce_top-stage-timing MCE_STAGE=4_1_cts
MCE_STAGE_SDC=4_cts.sdc MCE_PARASITICS=placement``: both corners, estimated
placement parasitics).

* Root placement. The tree builder moves each root multiplexer to the middle
  of its tree (the core multiplexer from x = 3.6 to 184 um, the cfg_clk
  multiplexer to about 91 um), so moving the root flops beside the core
  multiplexer before the tree had no effect. After the tree, the root buffer
  now stands beside the core multiplexer, and the root flops and the
  divider's inverter beside the cfg_clk multiplexer: the core multiplexer
  drives 7.6 fF and takes 102 ps, against 52 fF and 364 ps.
* Insertion delay. The tree builder put the partitions and the clock gates
  on one tree and delayed the register tree behind up to 15 delay buffers to
  the partitions' internal latency, so a register behind a clock gate
  clocked about 300 ps before a free one. With ``-no_insertion_delay`` the
  delay buffers are gone.

===================================  ==============  ===========  ============
Tree                                 Setup (ps)      TNS (ns)     Worst group
===================================  ==============  ===========  ============
root moved, insertion delay          -306.6          -87.8        clock gate
                                                                  enables
root moved, no insertion delay       -240.4          -7.4         cfg_clk to
                                                                  core_clk
===================================  ==============  ===========  ============

The worst path left is cfg_clk to core_clk: the cfg registers clock at about
690 ps (root multiplexer, root buffer, divider, cfg_clk multiplexer, four
tree levels and a clock gate) and the core registers at about 330 ps. The
cfg_clk insertion target is 420 ps.

Second tree and global route
----------------------------

With both changes (commit c153631) on a copy of the placed top:

* hold, fast corner: 9,659 endpoints from -172.4 ps, 7,543 delay cells,
  -33.9 ps left (RSZ-0064, not all repaired within the margin); slow corner:
  3,070 endpoints from -69.8 ps, 1,233 cells, +3.6 ps. That is 8,776 delay
  cells against 10,077 on the first tree;
* global route: no overflow after two rounds of extra passes (29 of the
  second round), 50.5 minutes;
* the slew repair after global routing then found 598 slew and 31 load
  violations and inserted 1,176 buffers on 475 nets, and the legalizer left
  67 of them unplaced (DPL-0036): with the stock displacement limit, the
  repeaters along detours over the SRAMs and partitions found no row. The
  run stopped there and wrote no database; the repair now legalizes with the
  level's own limit, and the global route was started again on the same
  tree, on 3 threads: it ended after 30 extra passes with 20 overflow
  (GRT-0116), where the run on 10 threads had dropped the clock nets'
  non-default rules after 30 passes and converged in 29 more. The result
  depends on the thread count, so the top's runs keep 10 threads; a run on
  10 threads was started again and had not ended when this record was
  written.

So at the end of this session the top has a tree and hold repair that time
far better than the first, a global route that converges on this floorplan,
and no detailed route. Its global route converges only narrowly: after 26
extra passes on the first tree, after 59 on the second, and not within 30
on 3 threads.
