.. ============================================================
.. 2026-12-29_partition_flush_match.rst  partition laid out again, ingress flush match
.. ============================================================

Partition laid out again for the ingress flush match
====================================================

A fence from a source that held nothing was answered on edge C + 4 when it
was accepted 3.25 to 4.5 ns after its source's ``lnk_rst_n`` fell: on the
flush's first edge the hold match compared the pop pointer, which the flush
restarts at 0 on that edge, with the synchronized write pointer, which
already read 0. The match now compares the index that the flush gives
(commit 35bdf5c), and the link reset run of the bench sweeps 30 accept
edges from 1.15 to 10.68 ns after the pin's fall. Before the change 9 of
them were answered on C + 4 (from 3.28 to 4.48 ns); after it every one is
answered on C + 3, and the bench passes 12 of 12 runs (merge 4e89a98).

The partition was laid out again from synthesis in the outline of the RTL
freeze (94.176 x 85.32 um), on 29 December from 16:01, at commit 35bdf5c
for its sources (the partition's sources are unchanged from there to this
record's commit), with 7 threads through the detailed route and 8 in the
ECO stage. Sign-off (``make signoff-mce_port``, ``signoff run --record``
on 4 threads) gave SIGNOFF PASS, 27 passed, with frozen, macros, antenna,
rebuilt, levels, faults and record not applicable.

.. image:: pictures/mce_port_flush_match_routed.png

Stages
------

====================  ==============================================================
Stage                 Result
====================  ==============================================================
synthesis             22,387 cells (22,482 in the run before the change)
hold sessions         shift at both corners, then the fast corner: hold +10.1 ps,
                      setup +7.8 ps on placement estimates
global route          no overflow, 37.64% usage
detailed route        0 violations after 1 h 22 min on 7 threads (14,622 in the
                      first pass)
ECO stage             routed setup +23.4 ps and hold +2.8 ps (own timing, SPEF);
                      hold repaired to +10.0 ps with 447 hold buffers and 626
                      new, moved or resized cells in all; every signal net (24,885)
                      routed again on 8 threads in 1 h 29 min, from 16,519
                      violations in the first pass to 0
====================  ==============================================================

The ECO stage's own figure after its route, hold -19.0 ps, is read on
global route estimates; sign-off's extracted figures follow.

Sign-off figures
----------------

Size counts 20,813 cells with buffers and ties aside (bound 30,000), die
area 8,035.1 um2 (goal 8,040).

=====  ======  ==========  =========  =============  ===========
Mode   Corner  Setup (ps)  Hold (ps)  Output setup   Output hold
=====  ======  ==========  =========  =============  ===========
func   SS      +11.7       +26.1      +199.3         +93.6
func   TT      +150.5      +15.7      +273.1         +67.8
func   FF      +219.1      +10.2      +310.9         +52.8
shift  SS      +638.4      +19.0      +5,054.1       +81.3
shift  TT      +658.3      +15.7      +5,096.4       +53.4
shift  FF      +668.3      +10.2      +5,119.7       +35.7
=====  ======  ==========  =========  =============  ===========

The worst setup path runs from the input ``ingress_ready`` to a head
register (``u_ingress.head_entry[0]``), as in the runs before. Clock-pin
slew is 22.9 ps at TT, the worst functional port skew 27.3 ps (``lnk_clk``
at SS, limit 50), the worst pin slew 274.5 ps at SS (limit 320), IR drop
0.22% on VDD and 0.23% on VSS, power 8.33 mW on the workload at TT. The
partition's own coverage is 100% of lines and branches. The mutant check caught 29 of
30 (18 of 20 control). Its survivors are the three read before (run record
"Survivors of the repaired RTL"): the flush acknowledge synchronizer's stage,
``core_hold`` through ``~flush_seen`` and ``core_reset`` stuck at 0. The
bench runs took 69 s in all against sign-off's guideline of 40 s, on a
machine with the top's run beside it.

Own checks
----------

Run on this layout after its sign-off:

=====================  =======  ================================================================
Check                  Result   Figures
=====================  =======  ================================================================
scan-shift-port        pass     4 of 4 chains, 2,248 to 2,249 flops each
cell-shares-port       pass     hold cells 5.23% of the standard-cell area (limit 8%), SLVT 7.29%
                                of the standard cells (limit 28%)
clock-report-port      pass     6 of 6 mode and corner runs; at SS ``core_clk`` 320.0 ps, skew
                                29.6 ps (targets 595 and 100), ``lnk_clk`` 274.4 ps, skew 40.3
                                ps (350 and 80)
liberty-compare        pass     SS, TT and FF within 10 ps
=====================  =======  ================================================================

Not run
-------

Flat timing across both levels waits for the top's layout on these views.
