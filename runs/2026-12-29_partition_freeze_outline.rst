.. ============================================================
.. 2026-12-29_partition_freeze_outline.rst  partition of the repaired RTL, freeze outline
.. ============================================================

Partition of the repaired RTL, freeze outline
=============================================

The partition was laid out from the repaired RTL in the outline of the RTL
freeze (94.176 x 85.32 um, start utilization 59.4%), from synthesis, at
commit a351a82 for its sources. The partition's sources are unchanged from
there to this record's commit. The run was started on 29 December at 02:30,
stopped by the session's end in its detailed route, and resumed at 03:14
from the saved global route database in the same build folder. Sign-off
(``make signoff-mce_port``, ``signoff run --record``) passed every check but
the goals check, which failed only because the pending row for the die area
was still listed. The row was removed (commit c2cbcfb) and sign-off was run
again: SIGNOFF PASS, 27 passed, with frozen, macros, antenna, rebuilt,
levels, faults and record not applicable, and the same figures.

.. image:: pictures/mce_port_frozen_outline_routed.png

Stages
------

====================  ==============================================================
Stage                 Result
====================  ==============================================================
floorplan             59.4% start utilization (derived outline 95.040 x 86.940 um
                      reported beside it, ``outline.txt``)
tree                  setup +4.6 ps on placement estimates
global route          no overflow; setup +2.4 ps, hold +10.1 ps (flow constraints)
detailed route        0 violations after 1 h 24 min on 7 threads
ECO stage             routed setup +19.3 ps and hold +0.5 ps (own timing, SPEF);
                      hold repaired to +10.0 ps with 535 new, moved or resized
                      cells; every signal net (25,371) routed again on 8 threads in
                      1 h 33 min, from 16,309 violations in the first pass to 0
====================  ==============================================================

The detailed route took 1 h 24 min against 1 h 13 min in the run at the
derived outline: a top trial ran beside it on 8 threads (15 threads in all).

Sign-off figures
----------------

The first sign-off read these figures. Size counts 20,905 cells with buffers
and ties aside (bound 30,000), die area 8,035.1 um2 (goal 8,040).

=====  ======  ==========  =========  =============  ===========
Mode   Corner  Setup (ps)  Hold (ps)  Output setup   Output hold
=====  ======  ==========  =========  =============  ===========
func   SS      +5.7        +30.6      +166.5         +100.8
func   TT      +154.0      +18.5      +241.0         +72.1
func   FF      +209.7      +9.9       +284.7         +54.5
shift  SS      +628.5      +23.6      +5,047.8       +89.2
shift  TT      +653.4      +18.5      +5,089.6       +57.6
shift  FF      +665.4      +9.9       +5,112.7       +38.2
=====  ======  ==========  =========  =============  ===========

The worst setup path runs from the input ``ingress_ready`` to a head
register (``u_ingress.head_entry[64]``), as at the derived outline. Clock-pin
slew is 20.5 ps at TT, the worst port skew 28.3 ps (``lnk_clk`` at SS, limit
50), the worst pin slew 280.7 ps at FF (limit 320), IR drop 0.21% on VDD and
0.20% on VSS, power 8.55 mW. The mutant check caught 29 of 30 (18 of 20
control), with the bench of commit 9078e47 (every header queue entry filled,
a core reset in shift).

Own checks
----------

Run on this layout after its sign-off:

=====================  =======  ================================================================
Check                  Result   Figures
=====================  =======  ================================================================
scan-shift-port        pass     4 of 4 chains, 2,248 to 2,249 flops each
cell-shares-port       pass     hold cells 5.65% of the standard-cell area (limit 8%), SLVT 7.91%
                                of the standard cells (limit 28%)
clock-report-port      pass     6 of 6 mode and corner runs; at SS ``core_clk`` 321.4 ps, skew
                                35.9 ps (targets 595 and 100), ``lnk_clk`` 271.0 ps, skew 41.8
                                ps (350 and 80)
liberty-compare        pass     SS, TT and FF within 10 ps
=====================  =======  ================================================================
