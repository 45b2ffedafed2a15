.. ============================================================
.. 2026-12-28_rtl_repairs.rst  fence, age, STATUS and credit repairs
.. ============================================================

RTL repairs: fence limits, age restart, STATUS fence bits, header credit loop
=============================================================================

Four RTL faults and one constraint fault were mended together, so that the
design is laid out once for all of them. Each RTL fault has a bench run that
fails on the RTL before its mend (commit 90f6997) and passes after it; the
constraint fault has an own check with a planted case.

Causes and mends
----------------

* Fence limits (interface, sections 3.3 and 7). A fence that waited behind
  an earlier fence of its source took its limit from the write pointer
  synchronized one cycle after the earlier answer, so it included and
  released the beats accepted after its own accept edge. A fence accepted
  while its source was in link reset lost its limit with the flush. The fence
  unit now drives ``fence_wait`` to the partition, which latches the waiting
  fence's limit from the sample of its own accept edge and keeps it through
  the hand-over. The limit is no longer cleared by the flush. This adds the
  partition input ``fence_wait``, with ``fence_hold``'s budget and pin row.
* Age restart (interface, section 4.1). A write of ``AGE_PERIOD`` with a
  strobe on bits [15:0] did not restart the period. The register slave now
  gives a restart pulse, which each bank takes into its core domain as one
  registered core cycle that clears the tick counter.
* STATUS fence bits. Bits [15:8] came from the fence hold, which is low in
  the hand-over cycle and does not show a request in the capture register.
  They now read the hold or the captured request.
* Header credit loop (specification, section 11.2). Lines of several writes
  left at 76% of the rate. A header entry is now freed with its write's
  first beat, and the header queue is sized from the loop as built (18
  cycles, 19 with a late crossing): 11 entries, ``credit_header`` five bits
  wide. The drain's selection and bus paths are unchanged. Synthesized
  partition cells: 21,795 before, 22,482 with every repair.
* SRAM check derate. The top's SDCs derated the SRAMs' delays but not their
  setup and hold checks, which read 50 ps. The checks now take the
  specification's 10% (55 ps), and ``make sram-checks`` reads them under both
  SDCs; its planted SDC, with the delay derates alone, fails.

Bench runs before and after
---------------------------

Each new run, on the RTL before the mends and on the merged RTL (Verilator,
three threads):

==============  =========================================================  =====
Run             Before (first failing message)                             After
==============  =========================================================  =====
fence_order     case A: Y, accepted after the accept edge of fence 2,      pass
                reached tx2 while fence 2 was outstanding (6 of 6
                timings); case B: Y reached tx2 before the fence's answer
                (6 of 6)
fence_status    STATUS sampled 2 core cycles after the first answer shows  pass
                no fence outstanding for source 4
age_restart     cfg_wstrb 0011: the bank 0 line left by age 374.4 ns       pass
                after its write while the writes restarted the period
line_rates      two writes of two beats 76.2%, three and one 76.2%, four   pass
                one-beat writes 38.1%, eight one-beat writes 16.0%
==============  =========================================================  =====

The stricter reference model also failed the existing runs ``fence``,
``reset_link`` and ``random`` (seeds 1 and 2) on the RTL before the mends,
each on a beat accepted after a waiting fence's accept edge and released
early. On the merged RTL all 16 runs pass (about 42 s).

Line rates at ``tx0`` after the mend, over 3,000 core cycles:

===========================  ======================  ========
Line shape                   Specification (11.2)    Measured
===========================  ======================  ========
full line                    100%                    100.0%
two writes of two beats      100%                    100.0%
two writes of three and one  100%                    100.0%
four one-beat writes         42.1 to 44.4%           44.5%
eight one-beat writes        17.4 to 18.2%           18.1%
===========================  ======================  ========

The four one-beat shape reads 44.5% in the 3,000-cycle window, one line over
the steady-state 44.4%, which the window's edge explains.

Not run or open
---------------

* The bench's inclusion sweep for a fence accepted during its source's link
  reset never met the narrow window between the link side and the core side
  leaving their flush, so that window has no run that failed before the mend.
* The STATUS bits now pass through one decode and one OR gate on the core to
  cfg path, which has one core cycle. Timing is judged by the layout.
* The Murphi models cover one fence per source without a waiting fence, as
  before.
