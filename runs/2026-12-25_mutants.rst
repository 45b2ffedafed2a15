.. ============================================================
.. 2026-12-25_mutants.rst  first mutant run on the top
.. ============================================================

First mutant run
================

``signoff run signoff/mce_top.toml --only mutants -j 8`` ran on the RTL of
the four drain buffers, once the bench passed. It took 681 s::

    PASS  mutants      2 of 2 items passed, 681 s
    note: all: set aside by rule, without proof, and redrawn: 21.

Three control mutants survived. Each was read against the RTL. A clean
CI rehearsal at commit 6d1f908 passed the check again in 713 s (30 of 30,
17 of 20 control) with a fourth survivor of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reading
   * - ``u_port_5.u_clock_reset.u_flush_ack_sync.q`` stuck at 1
     - The link side leaves its flush without the core side's acknowledge.
       At every reset of the specification's minimum length or more, the
       acknowledge is already high when the request falls, so no legal
       reset shows it.
   * - ``u_bank_0.u_rows`` age bit 0 stuck at 0 after ``expired[row] <= 1'b1``
     - The row's age changes after it has expired; the expired mark alone
       drives the eviction, and a fill carries it.
   * - ``u_bank_0.u_rows`` age bit 1 stuck at 0 in the same assignment
       (drawn in the CI rehearsal at commit 6d1f908)
     - As the one above: the age of a row that has expired changes nothing
       that the expired mark does not already decide.
   * - ``u_port_5.u_formatter`` slot 3 identity gate, ``in_beat == 2'd0`` inverted
     - The gate that captures a line's address and group fires on beats 1
       to 3 instead of 0; the bus holds the same address and group on all
       four beats of a line.

The age check of the sequences run was tightened after this run (a
resident line must reach ``tx_`` within four periods and the drain path of
its first write); it does not reach the second survivor, since that one
changes no output. The first survivor shows only with a link reset shorter
than the specification's minimum. No test was added for these, and none
of them is listed as a miss, since the check passed.
