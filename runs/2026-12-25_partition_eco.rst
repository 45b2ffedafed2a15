.. ============================================================
.. 2026-12-25_partition_eco.rst  ECO on the routed partition
.. ============================================================

Partition ECO
=============

The ECO stage (``flow/lib/eco.tcl``) repairs the routed partition of the
second pass: slew and load with the extracted parasitics, then hold in
shift mode, then routing of the changed nets. It runs in ``make
mce_port-final`` after the stock final stage and writes ``6_1_fill``, from
which the final report, extraction and stream-out are made again.

Routing the changes
-------------------

On the second pass, three runs stopped in the router's second pass on one
flop's D pin (DRT-1231, ``u_ingress.u_fifo.g_entry[4].entry[130]``), with the
wires of every net kept, of the moved cells' nets removed, or of the new
cells' nets removed with the rest locked. Two further choices were tried in
this session:

============================================  ====================================
Wires removed before routing                  Result
============================================  ====================================
nets on new or moved cells and on the cells   stopped on the same pin in the
within 0.5 um of them (1,244 nets)            router's second pass (3,874, 662
                                              violations in the first two passes)
every signal net but the clock tree's         routed: 16,189, 2,096, 1,535
(24,598 nets), on the global route's guides   violations in the first passes, 0
                                              at the end; 2 h 17 min on 4 threads
============================================  ====================================

The flop's D pin is driven by an older delay cell (``hold3597``), and no new
cell stood beside the flop, so the stop is not a pin blocked by a new cell.
The stage now removes every signal net's wires (``MCE_ECO_REROUTE = all``).

First ECO: sign-off run
-----------------------

Flow of commit 0f614d3 (wires of every signal net removed), hold repaired on
every endpoint in shift mode: 78 delay cells and one slew buffer. Sign-off
run with ``--record`` on the routed result:

=================  =======================================================
Check              Result
=================  =======================================================
electrical         pass (the 35 pins over the slew limit are gone)
crossings          pass (the core reset entry of commit 4da8c28)
slack              fail: setup func SS -329.9 ps, 31 endpoints
routing, DRC, LVS  pass
scan shift         4 of 4 chains pass (``scripts/scan_shift.sh``)
=================  =======================================================

The functional setup misses are what the shift-mode hold repair added:

===========================================  ==============  ===============
Path                                         Slack SS (ps)   Cause
===========================================  ==============  ===============
``scan_in[2]`` to a link flop's SI           -329.9          delay cells for
                                                             shift hold
``scan_in[3]``, ``[1]``, ``[0]`` to SI       -309.2 to       same
                                             -191.7
``core_rst_n`` to the link request           -240.9          delay cell on a
synchronizer                                                 D pin
``core_rst_n`` to ``core_reset``             -60.6           same
``tx_ready`` to ``u_egress.tx_*``            -41.6 to -8.0   same
===========================================  ==============  ===============

Two changes follow:

* Shift mode also times every functional D pin, which no flop takes with
  scan_en at 1. The ECO session now leaves D pins out of its hold repair
  (42 delay cells instead of 78); hold on D pins in shift is still judged by
  sign-off.
* In functional mode each scan_in reaches only the SI pin of its chain's
  first flop, which no flop takes with scan_en at 0. The functional
  constraints now hold a false path from ``scan_in*`` (outside the timing
  view), as they already did to ``scan_out*``. The sign-off equivalence
  check, which compares the netlist with the RTL at scan_en and test_mode 0
  and passes, is the proof: the RTL's scan_in ports read nothing.

Second ECO
----------

Flow of commit fe2e401 (D pins out of the hold repair) on the second pass's
routed database: one slew buffer and 42 delay cells; every signal net routed
again on 12 threads in about 45 minutes (16,303, 1,977 and 95 violations
after the first three passes, 0 at the end). Sign-off run with ``--record``
(functional constraints of commit fe2e401), then the timing group again
(``--only timing``) with the functional constraints of commit a14ed34:

=================  =======================================================
Check              Result
=================  =======================================================
electrical         pass; the pending row fails only because nothing fails
                   under it (row removed)
crossings          pass; pending row removed likewise
constrained        with the false path of commit fe2e401: fail, the chain
                   heads' SI pins had no bound on the core-to-link crossing;
                   with the bound from the port of commit a14ed34: pass
slack              setup func SS -14.2 ps, one endpoint: ``core_rst_n`` to
                   the link request synchronizer, as in the second pass;
                   hold shift -63.3 ps SS, -28.3 ps TT, -12.5 ps FF on nine
                   D pins (the same reset path and eight others; the
                   next four are core-to-link ``tx_data`` paths at -28.6
                   to -26.2 ps SS)
routing, DRC, LVS  pass; 0 router violations
=================  =======================================================

A full sign-off run with ``--record`` at commit 7fb308b (constraints of
a14ed34, the electrical and crossings rows removed from the pending list)
ends SIGNOFF OPEN: 25 checks pass and the slack check fails only on what its
pending row lists.

Own checks on the routed result: scan shift 4 of 4 chains pass; hold cells
4.47% of the cell area (limit 8%), SLVT 10.99% (limit 28%); core_clk 272.9 ps
at most with a 44.7 ps spread, lnk_clk 280.5 ps and 55.9 ps (targets 595 and
100, 350 and 80 ps).

The reset path cannot meet both of its checks as constrained: functional
setup leaves it at most about 64 ps inside the partition (the top's 650 ps
budget is measured from the partition's mean core clock arrival, and the
crossing bound of one period ignores only the capture latency), while shift
hold asks at least about 50 ps at FF, because in shift the link flops clock
about 55 ps after the core flops; at the 2:1 delay ratio between SS and FF
no delay meets both. The shift-mode D pins are not captured with scan_en at
1, but shift mode times them; the choice between a shift-mode exception on
the reset port and a different functional budget is open.

.. image:: pictures/mce_port_routed_eco.png

Third ECO (2026-12-26)
----------------------

The second ECO's misses were the core reset path (functional setup -14.2 ps
SS, shift hold -63.3 ps SS) and shift-mode hold on eight more D pins. Shift
mode times the D pins because its scan enable is timed, not held: with
scan_en low and test_mode high a capture clocks both former domains from
scan_clk, so these are real capture-mode holds, not false paths. Changes
(commit e87adee):

* ``core_rst_n``'s functional input budget 650 -> 500 ps. The link request
  synchronizer's bound of one core period ignores clock latency but counts
  the input delay's reference arrival (261 ps at SS on the reported path:
  261 + 650 + 78 against 1000 - 25), so the old budget left the partition
  64 ps; 500 ps follows the specification's budget rule with that arrival
  counted (specification, partition port budgets).
* The ECO repairs shift hold on a D pin where functional setup keeps 20 ps
  after the miss: a session of its own (``flow/lib/eco_func_slack.tcl``)
  writes each D pin's functional setup slack, and the ECO reads it.

Run: the second pass's routed database (its copy from before the first
ECO), flow of commit e87adee, ECO on 4 threads beside the top's routing. The
session saw 628 hold endpoints (worst -116.7 ps, against sign-off's -63.3),
repaired all 31 D pins with a shift hold miss (none left out) and inserted 78
delay cells; every signal net routed again: 16,189, 2,096, 1,535, 69, 5, 5
and 0 violations (about 2 hours on 4 threads).

Sign-off run with ``--record`` (commit e87adee): SIGNOFF OPEN. Every check
passes but slack, which fails only on its pending row:

=====================  ===========  ===========
Mode and corner        Setup (ps)   Hold (ps)
=====================  ===========  ===========
func SS                -90.9        +18.3
func TT                +95.0        +9.6
func FF                +191.0       +4.7
shift SS               +638.4       +18.3
shift TT               +658.5       +9.6
shift FF               +668.5       +4.7
=====================  ===========  ===========

Shift hold is met at every corner now. Functional setup at SS misses on 26
endpoints (TNS -241.4 ps): the reset path (-90.9 ps) and the link input
``tx_ready`` into ``u_egress.tx_addr`` and ``tx_data`` (-41.6 ps and less).
The ECO session's functional slack at those D pins was +130.1 ps (reset),
+258.0 ps (``tx_addr[40]``) and +86.4 ps (``tx_data[93]``), so each pin
passed the 20 ps test; the delay cells then took 220 to 300 ps of it. The
hold repair sizes its delay cells for the ECO session's own hold figures,
which read about twice sign-off's (worst -116.7 against -63.3 ps), and at SS
a delay cell is about twice its FF delay. The next ECO has to see
functional setup while it repairs shift hold: a merged constraint set (shift
clocking with the functional budgets and a 1 ns scan_clk) for the repair, or
one delay cell per D pin sized from sign-off's own shift hold figures.

Own checks on the third ECO's routed result: scan shift 4 of 4 chains pass;
hold cells 4.53% of the cell area (limit 8%), SLVT 10.98% (limit 28%);
core_clk 272.2 ps at most with a 43.9 ps spread, lnk_clk 280.1 ps and 55.5 ps
(targets 595 and 100, 350 and 80 ps).

.. image:: pictures/mce_port_routed_eco3.png

Reading the reset path after the third ECO (``timing/func/SS/setup.rpt`` and
the shift hold slacks of the sign-off run): the ECO put two HB4xp67 cells
(107 ps each at SS) ahead of the port buffer, against a 63 ps miss. With the
500 ps budget, functional setup allows at most 213.5 ps from the port to the
synchronizer's D pin at SS, and shift hold at SS (+87.2 ps now, with 302 ps
there) asks at least 215 ps: no delay meets both at SS, by about 1.5 ps. In
shift, scan_clk reaches the link flops through the link root multiplexer,
about 150 ps after the core flops' mean arrival to which the port's 20 ps
minimum is referred. The same skew makes the core-to-link capture holds on
``tx_addr`` and ``tx_data``, where the ECO's cells sit on the D pin and so
also delay the ``tx_ready`` path. Open for the next pass: the budget
(450 ps would leave the top 80 ps over its estimate) or the link root's
test clock arrival, and delay cells on the queue side of the ``tx_`` data
multiplexers rather than on their D pins.
