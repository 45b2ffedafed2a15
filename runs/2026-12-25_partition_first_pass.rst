.. ============================================================
.. 2026-12-25_partition_first_pass.rst  partition routed, first sign-off
.. ============================================================

Partition first pass
====================

The partition was taken from synthesis to GDS once (flow of commit e5d7703
with the stock global route layer adjustments) and judged by
``signoff run signoff/mce_port.toml`` on the routed database. This record
gives the clock tree diagnosis, the routing and the sign-off result, and the
fixes that went into the second pass.

Clock tree and hold
-------------------

The first tree of this session again stopped at the hold buffer cap::

    [INFO RSZ-0046] Found 8886 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4966 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A tree built alone and read with the flow's constraints showed why (hold
endpoints under each margin, by pin):

==========================  ======  ======  ======  ======
Chain order                 0 ps    3 ps    5 ps    8 ps
==========================  ======  ======  ======  ======
by location, SI pins        1,132   3,494   5,946   7,555
by leaf net, SI pins        156     499     909     1,197
D pins (both)               1,738   1,738   1,739   1,741
==========================  ======  ======  ======  ======

Two thirds of the shift hops crossed between leaves of the tree. After the
tree each chain stretch is now reordered by leaf net (1,301 hops between
leaves remain), hold repair may use the HB delay cells, and the margin is
5 ps. The flow's constraints also kept ``test_mode`` free, which timed the
lockup hops at the core period through the link multiplexers (-168 ps of
false setup); they now hold it at 0. With these the tree's hold repair took
2.9% of the cell area, and global route repair 73 more cells.

Routing
-------

Global route had no overflow. Detailed routing took 1 h 16 min on eight
threads, most of it on M2 and M3 (16,597, 2,876 and 2,393 markers after the
first three passes, 0 after the seventh)::

    Viol/Layer   M2   V2   M3   V3   M4
    eolKeepOut  768    0  112    0   69
    Metal Sp.    53    0  455    0   52

The global route had put 48.6% of M2 and 49.9% of M3 to use and 3.2% of
M6. The second pass takes less capacity on M2 (0.55) and M3 (0.45) and 0.15
above.

Sign-off
--------

SIGNOFF FAIL, 21 checks passed. The figures (SS unless stated):

=============================  =====================================
Figure                         Value
=============================  =====================================
setup slack, func              +20.6 ps (TT +117.2, FF +159.5)
hold slack, func               +18.5 ps SS, +1.0 ps FF
hold slack, shift              -479.1 ps SS, -258.0 ps FF
cells placed, area             25,254, 5,107 um2
utilization (routed)           65.5%
router violations, DRC         0, 0 (24,537 stock-rule markers)
LVS                            pass (metal and vias traced)
IR drop                        0.21% (limit 1%)
power                          8.43 mW
=============================  =====================================

Failures and what followed:

* slack, shift hold (3,688 endpoints): the tree builder fed the link root
  multiplexer's ``core_clk`` input from a core leaf through 16 delay
  buffers, so in shift the link flops clock about 500 ps after the core
  flops. The multiplexers' test inputs are now joined to their ports after
  the tree, and hold is repaired in the shift mode in a session of its own
  (2,280 endpoints, 812 delay cells, +1.6% area, in the second pass).
* crossings: the pointer synchronizers, the core reset request and the FIFO
  and queue words had no entries. They are listed with reasons.
* structure: the four lockup latches are now allowed by name.
* electrical: seven scan enable pins at 321.2 ps against 320 ps; repair now
  keeps a 10% slew margin. The scan inputs had no buffer; the stitch now
  buffers them.
* exceptions: one bound had a two-word reason.
* record: runs/signoff.csv had no row; make signoff now records.

.. image:: pictures/mce_port_routed.png

Not run on this database: the scan shift simulation (its netlist is
superseded by the second pass), flat timing at the top.
