.. ============================================================
.. integration.rst  Cobbler-MCE notes for chip integration
.. ============================================================

##############################
Cobbler-MCE Integration Notes
##############################

1. Design
=========

Cobbler-MCE is delivered as one hard block, ``mce_top``, which contains eight
placed copies of the hardened port partition ``mce_port``. The block comes
with its GDS and LEF, the partition's timing model, constraints for the modes
``func`` and ``shift``, and the clock and hold report. This first version of
the notes gives what the chip must provide at the block's boundary. Port
names, budgets and behaviour are in the Cobbler-MCE Interface, and the
figures quoted here are derived in the Cobbler-MCE Specification.

2. Clocks
=========

The chip supplies the clocks listed below. ``cfg_clk`` is made inside the
block and needs no source.

==============  =============================  =======  ===================  ==========================
Clock           Source                         Period   Entry                Target inside the block
==============  =============================  =======  ===================  ==========================
core_clk        switch core PLL                1.0 ns   west pin             insertion 595 ps, skew
                                                                             100 ps
cfg_clk         divider at the block's root    2.0 ns   none                 insertion 420 ps from
                                                                             ``core_clk``
lnk_clk_0..7    each port's PHY                1.0 ns   partition i's outer  insertion 350 ps, skew
                                                        edge                 80 ps
scan_clk        tester                         10 ns    east pin             ``shift`` only
==============  =============================  =======  ===================  ==========================

The link clocks are asynchronous to ``core_clk`` and to each other. The block
times ``func`` at the slow corner (SS, 0.63 V, 100 C) with 3% setup
uncertainty, and checks hold at the slow and fast corners with 10 ps hold
uncertainty. ``test_mode`` is static, 0 in ``func`` and 1 in ``shift``.

3. AXI4-Lite master and cfg_phase
=================================

The AXI4-Lite master runs on ``core_clk``. The ``cfg_`` ports are timed
against ``cfg_clk``, which is not a port, so the block gives its phase on
``cfg_phase``. ``cfg_phase`` is high in exactly the ``core_clk`` cycles that
end on a ``cfg_clk`` rising edge. The master must change its ``cfg_`` outputs
only on the ``core_clk`` edge that ends such a cycle, and must sample the
block's ``cfg_`` outputs only on such edges. Each ``cfg_`` path then spans
two ``core_clk`` cycles. The block takes 1.0 ns of each for its inputs and its
outputs, which leaves 1.0 ns for the master's launch, wire and capture, and
the chip constraints can time these paths as two-cycle paths on ``core_clk``
(setup multiplier 2, hold multiplier 1). ``cfg_phase`` itself has a 0.5 ns
output budget.

``cfg_phase`` falls on the second ``core_clk`` edge after the block's reset
synchronizer samples ``core_rst_n`` low, with no shortened pulse, and stays
low until the block's register domain leaves reset. The master must not start a transfer before the first
pulse after reset. The slave's readies rise on the edge that ends that pulse.

4. Resets
=========

The chip supplies the resets below. Both are active low and may be asserted
and released asynchronously. The block synchronizes each one and bounds each
pin to its first synchronizer stage with 1.0 ns.

==============  ===========================  ===================  ====================================
Reset           Entry                        Minimum low time     Effect
==============  ===========================  ===================  ====================================
core_rst_n      west pin                     12 core_clk cycles   whole block, including the register
                                                                  domain and all link sides
lnk_rst_n_i     partition i's outer edge     10 lnk_clk_i cycles  port i only
==============  ===========================  ===================  ====================================

A pulse shorter than its minimum has no defined effect. A core reset drops
all lines and outstanding fences, and the registers return to their
reset values, so the group masks must be written again. A link reset drops the
traffic held for port i and the beats of port i that have not yet left its
ingress FIFO, and leaves the other ports running. The port states during and
after each reset are in the Cobbler-MCE Interface, section 6.

5. Fence ordering rule
======================

The central ordering unit sits across the crossbar and uses the ``fence_``
ports on the west edge, with 650 ps budgets in and out. To order the writes
that source S has sent before a later event, the unit raises
``fence_req_valid`` with ``fence_req_source`` = S and waits for
``fence_ack_valid`` with ``fence_ack_source`` = S.

A write of S is ordered by the fence when its last beat was accepted on
``rxS_`` at least N = 2 link cycles before the ``core_clk`` edge that accepts
the request. When the answer arrives, each ordered write has been loaded for each destination of its group, ahead
of anything that the block sends to that destination later.

The answer has no ready signal and comes for one cycle only, so the unit must
take it in any cycle. One fence per source can be in progress. A second
request for the same source is accepted but waits, and while it waits no
request of any source is accepted. A fence of a source that holds nothing
is answered on the third ``core_clk`` edge after its accept edge, and a
request that waited is answered at the earliest on the third edge after the
answer of the fence it waited behind. When several fences can be answered in
one cycle, a fence at that earliest edge goes first and the others go lowest
source first.

6. Power
========

The block runs from one supply of 0.7 V typical and ground. It takes its
supplies as feed points on M9 on a 40 um pitch for each rail, which on the
planned die of about 336 by 224 um is about 8 by 5 points per rail. All feed
points must be connected. The static drop inside the block is at most 3% of
the supply on each rail, shared as 1% in the partition and 2% in the top and
measured from the feed points, so the chip's own drop to the feed points is
outside this share. The block uses M1 to M7 for signals and M8 and M9 for
power.

7. Partition abstract and placement
===================================

``mce_port`` has one abstract (LEF), one timing model and one GDS, used for
all eight copies. Its link pins (``rx_``, ``tx_``, ``lnk_clk``, ``lnk_rst_n``)
lie on its north edge and its core-side pins on its south edge. The northern
copies ``u_port_0`` to ``u_port_3`` are placed in R0 from west to east, and the
southern copies ``u_port_4`` to ``u_port_7`` in MX, so that in both rows the
link pins face the die edge and the core-side pins face the spine. MX keeps
the west to east order of the pins, so both rows meet the spine in the same
pin order. The partition routes on M1 to M6, and its power pins are M6 straps
onto which the top drops its M7 straps. The partition's internal ``core_clk``
latency is part of its timing model, and the top's clock tree is balanced
with it counted.

The outlines follow from the cell area with scan flops at 58% utilization
in the partition and 52% in the top. The partition's outline is 94.18 by
85.32 um and the die 394.85 by 265.14 um (Cobbler-MCE Specification,
section 8). Each partition row stands 3.24 um inside the core, and the band
between it and the die edge holds the link ports' buffers.

``make views`` gathers the hand-off views under ``build/views``: for each
level its GDS, LEF, netlist, SPEF and the SDC of both modes, and the
partition's Liberty for the slow, typical and fast corners. Each Liberty view
is written in a session of its own from the functional constraints without
port drivers, because with several corners loaded the fast view takes the
slow clock-to-output, and a driver cell would be counted into every arc.

8. Scan
=======

Both levels have full scan. The scan ports are ``scan_clk``, ``scan_en``,
``scan_in[39:0]`` and ``scan_out[39:0]`` on the east edge, with ``test_mode``
on the west edge. The 40 chains are assigned as shown below.

==================  ===========================  ===============================
Chains              Bits                         Registers
==================  ===========================  ===============================
8 top chains        ``scan_in[7:0]``             ``mce_top`` outside the
                                                 partitions
4 per partition     ``scan_in[8+4i+3:8+4i]``     partition i
==================  ===========================  ===============================

``scan_out`` follows the same numbering. In ``shift`` the chip holds
``test_mode`` at 1 and drives ``scan_en`` and ``scan_in`` with 4.0 ns budgets
against ``scan_clk`` at 100 MHz, and ``scan_out`` has a 4.0 ns output budget.
All registers, including those on the link clocks, shifts on ``scan_clk``.
Each partition chain takes a share of the link registers first and then of
the core registers, with a lockup latch at the crossing. Chains are balanced
within each level. Before scan insertion the RTL ties ``scan_out`` to 0, so
the chain lengths are given by the netlist after insertion.
