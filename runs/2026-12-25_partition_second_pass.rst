.. ============================================================
.. 2026-12-25_partition_second_pass.rst  partition rebuilt, second sign-off
.. ============================================================

Partition second pass
=====================

The partition was built again from the floorplan with the fixes of the
first pass (flow of commit 8657153, whose shift-mode hold session is the
``shift:all`` session of commit 6fa1159): scan inputs buffered, the link
root multiplexer's test input joined to its port after the tree, hold
repaired in the shift mode in a session of its own, 10% slew and
capacitance margin in repair, and less global route capacity on M2 and M3.
It ran in 86 minutes on seven threads, 78 of them in routing.

Clock tree and hold
-------------------

::

    [INFO FLW-0909] scan: 1 test clock inputs joined to their ports, 16 tree buffers removed
    [INFO FLW-0907] scan: chains reordered by leaf net, 1301 hops between leaves
    worst slack min -139.02                     (shift session, before repair)
    [INFO RSZ-0046] Found 2280 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 812 hold buffers.

The first shift-mode session crashed in the timer (signal 11 in the
arrival search) when it loaded the flow's written constraints on seven
threads; read with the shift constraints alone on two threads it ran.

Routing
-------

Global route took 57.6% of M2 and 57.3% of M3 (48.6% and 49.9% with the
stock adjustments) and 36.8% of M4 and 31.3% of M5 (29.0% and 20.1%).
Detailed routing did not get faster: 14,479, 2,538, 1,985 and 70 markers
after the first four passes and 0 at the end, in 78 minutes.

Sign-off
--------

SIGNOFF FAIL, 23 checks passed, against 21 in the first pass.

=============================  ====================  ====================
Figure                         First pass            Second pass
=============================  ====================  ====================
setup, func SS                 +20.6 ps              -14.2 ps (1 endpoint)
setup, func TT / FF            +117.2 / +159.5 ps    +88.0 / +141.7 ps
hold, func SS / FF             +18.5 / +1.0 ps       +17.0 / +3.0 ps
hold, shift SS                 -479.1 ps (3,688)     -96.0 ps (67)
hold, shift FF                 -258.0 ps             -32.1 ps (11)
slew over 320 ps               7 pins                35 pins (worst 334 ps)
cells, area                    25,254, 5,107 um2     26,141, 5,215 um2
routed utilization             65.5%                 66.9%
router violations, DRC         0, 0                  0, 0
IR drop                        0.21%                 0.19%
power                          8.43 mW               8.38 mW
=============================  ====================  ====================

The own checks on this database:

* ``scripts/cell_shares.tcl``: hold cells 4.39% of the cell area (2,252
  cells, 2,198 of them HB4xp67), limit 8%; SLVT 11.01% of cells.
* ``scripts/clock_report.sh mce_port``: core_clk 228.0 to 272.5 ps, spread
  44.5 ps; lnk_clk 225.4 to 279.6 ps, spread 54.2 ps; clock-pin slew at most
  28.9 ps. Pass. With the link skew target tightened to 1 ps it fails.
* ``scripts/scan_shift.sh``: all four chains (2,195 flops and one lockup
  each) shift a random stream through; the planted case fails on chains 1
  and 2.

What failed and what follows:

* slack: the setup miss is the top's reset port path into the link
  request synchronizer (bound 1.0 ns from the port). The shift-mode hold
  misses start at the scan inputs and enter link flops, which clock about
  150 ps after the core flops in shift; the shift session repaired them at
  the placement's estimated parasitics, and routing took the margin away.
* electrical: 35 pins up to 14 ps over the slew limit, behind the delay
  cells that the shift session added.
* crossings: the core reset's entry named no target, so core_rst_n was
  taken for asynchronous at the core-domain register it feeds; the entry
  now names the link request synchronizer (commit 4da8c28), not yet rerun.

An ECO stage on the routed database (``flow/lib/eco.tcl``: slew repair and
shift-mode hold repair with the extracted parasitics, then incremental
routing) ran three times on a copy of this database. Each found 628
endpoints under the 5 ps margin and added 78 delay cells and one slew
buffer, and each stopped in detailed routing on the same pin::

    [ERROR DRT-1231] Pin u_ingress.u_fifo.g_entry\[4\].entry\[130\]$_DFF_P_/D does not have access point

==========================================  ==================================
Attempt                                     Stopped
==========================================  ==================================
wires kept on every net                     second pass, 337 markers left
wires removed on 295 nets of moved cells    second pass, 328 markers left
existing cells locked, wires removed on     third pass, 329 markers left
79 nets of new cells
==========================================  ==================================

So the slew and shift hold misses above still stand; the ECO stage is not
part of ``make signoff`` until it routes.

.. image:: pictures/mce_port_routed_second_pass.png
