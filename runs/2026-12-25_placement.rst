.. ============================================================
.. 2026-12-25_placement.rst  both levels through global placement
.. ============================================================

Placement of both levels
========================

Both levels were taken through synthesis, floorplan, scan flop swap, global
placement with stitching, repair and detailed placement at the slow corner
with scan flops, clock gates, 5% OCV and the setup uncertainty in. The
partition was placed first; the top used the partition's abstract (a trial
tree in the view session) and the twelve SRAMs.

Partition
---------

The first runs met setup with little margin at the ``ingress_ready`` input
(+3.1 ps, then +13.0 ps at a 650 ps input delay). Once the ingress skid made
``ingress_ready`` a flop at the top, the specification relaxed that budget.
The run on the RTL with four formatter lines gives::

    scene slow, five worst setup endpoints (ps)
        49.1  ingress_ready  -> u_ingress.fence_reply$_DFF_P_/D
        50.8  ingress_ready  -> u_ingress.ingress_valid$_SDFF_PP0_/D
        81.2  u_formatter.read_slot[1]$_SDFFE_PP0P_/QN -> u_formatter.stage_data[111]$_DFF_P_/D

The trial global route leaves no overflow (M2 44%, M3 56%, M4 19%, M5 25%,
M6 2%). Outline 81.4 x 85.3 um, 21,834 cells, 8,780 scan flops in four
chains of 2,195 with four lockup latches, 4,568 um2 of cells.

.. image:: pictures/mce_port_place_congestion.png
   :width: 240

Top
---

The first top run missed by 68.6 ps::

    -68.6  u_bank_0.u_control.fence_mask[5]$_SDFF_PP0_/QN -> u_bank_1.u_rows.pick_index[5]$_SDFF_PP0_/D

Flat synthesis had merged the two banks' identical ``fence_mask`` registers
into one flop in bank 0 that drove bank 1 about 180 um away (about 310 ps
of wire before 20 gate levels of row pick). A keep attribute on each bank's
register process holds one copy per bank. The rerun, on the RTL with four
drain buffers per bank, gives::

    -3.7  u_crossbar.g_port[7].u_skid.read_pointer$_SDFF_PP0_/QN -> u_crossbar.g_bank[1].beat_q[4]$_DFF_P_/D
    -2.0  u_drain.rd_buf[0]$_SDFFE_PP0P_/QN -> u_drain.bus_data[48]$_DFF_P_/D
    -1.4  u_bank_0.u_store.g_record[3].u_sram.u_macro/rd_out[19] -> u_bank_0.u_open_line.g_byte[17].u_gate.u_icg/ENA

The top holds 92,381 cells after repair (16,687 scan flops in eight chains,
381 clock gates, 13,266 buffers), 13,311 um2 of cells and 62,509 um2 of
macros, on a 372.8 x 250.6 um die at 51.9% top utilization.

The trial global route, capped at five extra rip-up passes, overflows badly
across the whole spine::

    Layer  Resource  Demand   Usage   Overflow
    M2     790138    614889   77.82%  153370
    M4     832596    617448   74.16%  111213
    M6     632620    423805   66.99%   28106
    Total  4835831   2994143  61.92%  378372

=======  ==========  ===========  ===============  ========
Region   Direction   x span (um)  gcells over cap  overflow
=======  ==========  ===========  ===============  ========
bank 0   horizontal  23 to 176    4,590            9,405
bank 0   vertical    23 to 176    4,610            9,549
bank 1   horizontal  216 to 370   3,997            8,247
bank 1   vertical    216 to 370   4,519            9,135
=======  ==========  ===========  ===============  ========

.. image:: pictures/mce_top_place_congestion.png
   :width: 360

The map shows the spine saturated from end to end, not only at the bank
columns. The partitions block M1 to M6, so over them the top has M7 alone,
and every wide bus (eight 193-bit ingress buses into the crossbar at the
centre, the skids and B1 pairs of both banks, the 200-bit broadcast bus
out to all eight partitions) stays in a spine 75.6 um tall. The finding R8
of the plan review and C4 of the specification review predicted the cut at
the bank columns; the measured demand is higher than either counted,
because the top grew to three times its estimate. The route stands open:
the next floorplan moves the skids and the first stage of each bank's
crossbar to the partitions' inner edges, places the SRAMs in one row along
one side of the spine, and recounts the cut before another placement.
Detailed routing is not started on this floorplan.

Not run here: clock trees, hold repair, detailed routing, and the floorplan
check on the top (``make check-floorplan-top``).
