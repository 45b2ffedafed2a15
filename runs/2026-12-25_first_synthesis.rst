.. ============================================================
.. 2026-12-25_first_synthesis.rst  cell counts of the first syntheses
.. ============================================================

First synthesis of both levels
==============================

Both levels were synthesized with the flow's settings (``CORNER = WC``,
``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT cells, ``DFFHQx4`` barred) as the
RTL came together. The requirements estimate about 20,000 cells for each
partition and about 18,000 for the top's own logic; the plan's unit
inventory gave 9,000 to 12,000 and about 21,000.

The counts below are the synthesized netlists (``synth_stat.txt`` of each
run). The top's count holds its own cells; the eight partitions and twelve
SRAMs are macros.

======================  ============  ===========  ============  ==============================
Run                     Level         Cells        Flops         Cell area (um2)
======================  ============  ===========  ============  ==============================
first RTL               mce_port      21,043 [1]_  8,536         3,735
rx path change          mce_port      18,955       8,149         3,493
four formatter lines    mce_port      21,795       8,780         3,906
first RTL               mce_top       60,951       10,627        7,920
ingress skid            mce_top       67,852       13,771        9,186
======================  ============  ===========  ============  ==============================

.. [1] Placed count; the first synthesis report was overwritten by the next run.

The partition lands near its estimate at the planned ``PORT_FIFO_DEPTH`` of
8, so the depth stays at 8. Most of its cells are storage: the ingress FIFO
(8 x 193 bits), four formatter lines (4 x 623), the header queue (8 x 64)
and the data queue (24 x 129) are about 7,000 of its 8,780 flops.

The top is three to four times its estimate, and the locked plan's 36,000
cells (1.5 times that is the size check's bound) does not hold either. The
cause is storage that the function needs, not padding: each bank holds the
hold FIFO (772 flops), open line and write-back register (about 1,270),
row state (787) and four drain buffers with their line splits (about 2,600),
and the ingress skid that closes the handshake at 1 GHz adds 3,088 flops.
Synthesis with ABC instead of ``-noabc`` gave 22,319 cells for the
partition against 21,795, so the mapping is not the cause. The size check
stands as an open item in ``signoff/pending``.

Not run: synthesis of the top after the four drain buffers per bank, which
adds about 2,600 flops; the placement record gives that count.
