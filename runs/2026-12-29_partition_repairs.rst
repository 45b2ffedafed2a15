.. ============================================================
.. 2026-12-29_partition_repairs.rst  partition of the repaired RTL
.. ============================================================

Partition of the repaired RTL, outline derived at 58%
=====================================================

The partition was laid out from the repaired RTL (run record "RTL repairs:
fence limits, age restart, STATUS fence bits, header credit loop") at commit
833c1ea for its sources, from an empty build folder on a new machine, with
the outline derived from its cell area at 58% as before. Partition sources
are unchanged from there to 942c576. Sign-off (``make signoff-mce_port``,
``signoff run --record``) gave SIGNOFF FAIL on one item, the die area goal.

.. image:: pictures/mce_port_repairs_derived_outline.png

Outline
-------

The repairs add 108 um2 of cells (the header queue's three entries, the
waiting fence's limit), so the cells at 58% need more than the outline of
the RTL freeze, which the specification holds as a goal:

====================  ==================  ==================
Figure                Release run         This run
====================  ==================  ==================
cells synthesized     21,795              22,482
cell area, scan       4,546 um2           4,657.5 um2
outline               94.176 x 85.32 um   95.040 x 86.940 um
die area              8,035.1 um2         8,262.8 um2 (goal 8,040)
====================  ==================  ==================

``goals: fail die_area_um2: 8262.8 (at most 8040)``. The flow now keeps the
outline of the freeze at both levels (commit a351a82): the partition starts
at 59.4% and the top's core stays 390.528 by 260.82 um. A partition run with
that outline was started on 29 December and had not finished when this record
was written. The top run that had started beside this one, on this outline,
was stopped at its global route.

Sign-off figures
----------------

Every other check passed: 26 of 27 judged, with frozen, macros, antenna,
rebuilt, levels, faults and record not applicable.

=====  ======  ==========  =========  =============  ===========
Mode   Corner  Setup (ps)  Hold (ps)  Output setup   Output hold
=====  ======  ==========  =========  =============  ===========
func   SS      +6.9        +28.7      +180.9         +101.8
func   TT      +143.7      +19.4      +268.9         +75.2
func   FF      +207.3      +9.0       +306.6         +57.9
shift  SS      +641.3      +16.0      +5,001.8       +84.2
shift  TT      +660.6      +19.4      +5,060.8       +56.8
shift  FF      +670.0      +9.0       +5,094.7       +38.6
=====  ======  ==========  =========  =============  ===========

The worst setup path runs from the input ``ingress_ready`` to the head
register (``u_ingress.head_entry[45]``). Clock-pin slew is 22.3 ps at TT, the
worst port skew 27.3 ps (limit 50), the worst pin slew is 302.9 ps at FF
(limit 320), IR drop is 0.25% on VDD and 0.22% on VSS, power 8.54 mW. Size
counts 20,905 cells with buffers and ties aside (bound 30,000).

The detailed route ended with no violation after 76 minutes on 7 threads.
Its routed setup at SS was +24.9 ps (own timing); the ECO stage repaired hold
to 10 ps of margin and rerouted every signal net on 8 threads, from
15,317 violations in its first pass to 0.

Not run
-------

The partition's own checks (scan shift, cell shares, clock report, Liberty
comparison) were not run on this layout, since the outline changes.
