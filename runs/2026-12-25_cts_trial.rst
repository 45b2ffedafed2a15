.. ============================================================
.. 2026-12-25_cts_trial.rst  partition clock tree trials
.. ============================================================

Partition clock tree trials
===========================

The partition's first clock tree step (``make mce_port-cts`` on the placed
partition of the rx path change) stopped in hold repair::

    [ERROR RSZ-0060] Max buffer count reached.

after 4,760 hold buffers (7.2% of the cell area), with -41.4 ps left at
``u_ingress.head_entry``. Two trials followed on a copy of the placed
partition of the four-line formatter, with scripts kept outside the
repository; neither result is in the committed flow yet.

Diagnosis
---------

A tree built without repair, read at the fast corner with the flow's
constraints (``test_mode`` and ``scan_en`` free), has 12,785 hold endpoints
under the 20 ps margin. Most of the demand is the scan shift path itself:

==========================  ===========  =======================
Endpoint pin                Under 20 ps  Negative before repair
==========================  ===========  =======================
SI (scan shift)             10,325       2,243
D, from ports               1,740        777
D, register to register     716          208
==========================  ===========  =======================

A direct QN to SI connection has 30 to 35 ps of data delay against 10 ps
of hold uncertainty, about 5 ps of hold time, the 20 ps margin and the leaf
skew, so repair puts about one buffer on every scan flop. The tree builder
also follows ``core_clk`` through the link root's test multiplexer and
delays the whole core tree by 60 buffers to match the link tree behind it:
core insertion came out at 408 to 429 ps at the slow corner, twice the
partition's share of 180 to 200 ps.

Trials
------

==============================================  ============  ============  =============  ==========
Trial                                           CTS delay     Hold buffers  Hold at stop   Setup
                                                buffers
==============================================  ============  ============  =============  ==========
first run (flow as committed)                   60            4,760 cap     -41.4 ps       not read
test inputs held at 0 while the tree is built   22            4,962 cap     -4.4 ps        +1.6 ps
multiplexer's core_clk input off the tree       19            4,964 cap     -122.3 ps      -22.6 ps
==============================================  ============  ============  =============  ==========

The first trial is the one to keep: case analysis of the functional mode
while the tree is built, and the flow's constraints again for repair. It
does not close hold alone. The shift paths still need either the HB delay
cells, which the platform's ``*xp*`` bar keeps from repair, or chains
stitched so that neighbours share a leaf buffer. Shift mode was not
measured in either trial.
