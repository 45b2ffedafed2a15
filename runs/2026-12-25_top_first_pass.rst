.. ============================================================
.. 2026-12-25_top_first_pass.rst  top tree, hold and route attempts
.. ============================================================

Top first pass
==============

The top was taken from the spine floorplan through its clock tree and hold
repair, with the routed partition's views (those of the partition's second
pass in the last attempt). The attempts below decided the flow; the last
one reached global routing, which is where this record stops.

Clock tree
----------

The tree builder balances the top's register tree against the partitions'
internal latency (169 to 232 ps in the partition's slow view) and puts 17
delay buffers ahead of the register tree. Read on the placed top at the
slow corner, the partitions' ``core_clk`` pins arrive at 393 to 430 ps and
the top's registers at 640 ps on average and 729 ps at most, so the top
registers miss the 595 ps insertion target and the partitions' flops (about
560 to 660 ps) meet it only at their early end. The root multiplexer alone
takes 92 ps after the port's 88 ps.

Attempts, each stopped for the cause given:

==================================  ===========================================  ==========================================
Attempt                             What was seen                                Change that followed
==================================  ===========================================  ==========================================
setup repair in the tree session    -430 ps at first, then -101.8 ps on          setup repair left out of the tree session
                                    ``u_port_4/core_rst_n`` for over an hour,
                                    1,474 endpoints at 88,000 cells
hold repair, both corners loaded    -557 ps on cfg_clk paths, 11,851 buffers:    hold repaired one corner a session
                                    the divided clock took the slow latency      (fast, then slow)
                                    up to its divider at the fast corner
root flops on the multiplexer       the root multiplexer went from 92 to 285 ps  root flops on a buffer of their own
SRAMs on a register leaf            two SRAMs on one leaf net: 97 fF, 377 ps     a BUFx12f beside each SRAM clock pin
                                    slew, 170 ps late, 314 ps of input hold
shift-mode hold session             1,736 endpoints, mostly ``tx*`` outputs:     no shift session at the top in this pass
                                    the partition's view times them from its
                                    link clock pin, which shift never clocks
turned 64x256 SRAMs                 no access point for ``rd_out[0]`` of every   SRAMs upright in facing pairs, 20 um
                                    turned 64x256 (DRT-0073)                     pin channel
recorded SRAM clock net             placement buffered it and the tree builder   the SRAM clock is recorded by its root
                                    removed the buffer (invalid command NULL)
==================================  ===========================================  ==========================================

Last attempt
------------

Placement on the upright floorplan met setup at the slow corner (+7.6 ps,
``fence_req_valid`` into the fence capture register) and the floorplan check
passed 14 of 14. After the tree:

=============================  =====================================
Figure                         Value
=============================  =====================================
hold, fast session             6,485 endpoints, -247.2 ps before,
                               +4.8 ps after, 8,443 delay cells
hold, slow session             27 endpoints, -19.3 ps before,
                               +5.0 ps after, 25 delay cells
hold cells                     5.89% of the cell area (limit 10%)
SLVT cells                     9.91%
cells                          101,387 standard cells, 14,682 um2
=============================  =====================================

Most of the fast session's endpoints are SRAM inputs, which need 50 ps of
hold against a clock at leaf latency.

Pin access passed. Global route then ran its extra iterations to remove
overflow; after five of them 1,423 gcells were still over capacity, nearly
all horizontal and over bank 0's SRAM pair and its pin channel (x 40 to
100 um, y 100 to 160 um)::

    violation type: Horizontal congestion
        comment: capacity:7 usage:8 overflow:1
        bbox = (55.2900, 146.4900) - (55.8600, 147.0600)

Gcells over capacity after each five extra passes: 1,423, 1,024, 973,
1,287 and 199 after 25 passes. The router then began further rounds of 30,
the later ones with the clock nets' non-default rules dropped to reduce
congestion, and after 120 extra passes it had not converged (979, 797, 798,
1,022 and 1,381 in the fourth round). The run was stopped there.

Upright, each pair blocks 46.8 um of the 83.7 um spine to every layer but
M6 and M7, and both SRAMs' 1,040 pin wires leave the channel eastward
around the inner SRAM, beside the traffic that crosses the bank from the
west zone. Bank 1, whose pair stands at the die's east end, shows little.

Not reached in this pass: detailed routing, GDS, the top's views, its
sign-off run, flat timing, the flat clock report, the top's scan shift
simulation and IR drop with the bump feed points.
