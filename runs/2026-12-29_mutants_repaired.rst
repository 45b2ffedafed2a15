.. ============================================================
.. 2026-12-29_mutants_repaired.rst  survivors of the repaired RTL's mutant checks
.. ============================================================

Survivors of the repaired RTL
=============================

The mutant checks of both levels passed on the repaired RTL (d352603) with
seven survivors, five of them in the partition's run. Each was read against
the specification and the interface. Two now have bench checks, and five
change nothing that the top's ports show at any input the specification
allows.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Survivor
     - Check
     - Reading
   * - ``u_clock_reset.u_lnk_mux.clk1`` stuck at 1
     - partition, all
     - In ``shift`` the link registers get no clock edge. The bench never set
       ``test_mode``. Now caught by the reset_core run.
   * - ``u_header_queue.write_push`` stuck at 1 in the gate enable of entry 2
     - partition, control
     - Entry 2 loads the formatter's idle header whenever it is the write
       position. That is harmless while it is empty, but corrupts the oldest
       header when the queue is full there. No run filled the queue. Now
       caught by the credit run.
   * - ``u_flush_ack_sync`` stage stuck at 1 (port 0), and its output stuck
       at 1 (port 5, top)
     - partition, all; top, control
     - Unobservable at legal inputs, below.
   * - ``u_clock_reset.core_hold`` never set (``~flush_seen`` stuck at 1)
     - partition, control
     - Unobservable at legal inputs, below.
   * - ``u_clock_reset.core_reset`` stuck at 0
     - partition, control
     - Seen only at the partition's own pins, below.
   * - ``u_port_5.u_formatter`` slot 3 identity gate, ``in_beat == 2'd0``
       inverted
     - top, control
     - Unobservable at legal inputs, below.

Tests
-----

The reset_core run now ends with a core reset of 12 ``scan_clk`` cycles in
``shift`` (``test_mode`` 1, ``scan_en`` 0). In ``shift`` every tree runs on
``scan_clk``, the link roots included (specification, section 5.2), so each
``rxI_ready`` and ``txI_valid`` must be low as the pin rises and each
``rxI_ready`` high by edge R0 + 16 (specification, sections 6.3 and 6.4).
Modes change while ``core_clk`` and ``scan_clk`` are both low. A core reset
in ``func`` and a line to every port follow. The section also takes the
test multiplexers' ``shift`` arms, which coverage missed before.

The credit run now fills port 0's header queue eleven times behind
``tx0_ready`` low. A line of eight writes and one of four give twelve
headers, one in the tx register and eleven in the queue (specification,
sections 2.10 and 2.11), so each fill moves the full queue's write position
on by one entry and every entry waits once while the queue is full. Both
lines are checked when ``tx0_ready`` rises.

Mutations by hand
-----------------

Each survivor was applied to a copy of ``rtl/`` outside the repository, in
a copy of ``mce_port`` that only the named instance uses. The bench was
built against each copy with Verilator and run with seed 1 at 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - This bench
   * - unchanged
     - 12 of 12 runs pass
   * - link root test input stuck at 1, ``u_port_0``
     - reset_core fails, the other 11 runs pass
   * - entry 2 write enable stuck at 1, ``u_port_0`` header queue
     - credit fails, the other 11 runs pass
   * - acknowledge stage stuck at 1, ``u_port_0``
     - 12 of 12 runs pass
   * - acknowledge output stuck at 1, ``u_port_5``
     - 12 of 12 runs pass
   * - ``core_hold`` never set, ``u_port_0``
     - 12 of 12 runs pass
   * - ``core_reset`` stuck at 0, ``u_port_0``
     - 12 of 12 runs pass
   * - slot 3 identity gate inverted, ``u_port_5``
     - 12 of 12 runs pass

The failing lines read::

    BENCH ERROR t=4300.000 ns: shift: rx0_ready is 1 as core_rst_n rises after 12 scan_clk cycles low
    BENCH ERROR t=15533.130 ns: port 0: write to 0x474b40 violates the PCIe byte enable rules: first_be 0000
    BENCH ERROR t=15560.000 ns: full header queue 2: port 0 lacks bytes 0x0000000000000f00 of group 19 line 0x474b00

Survivors without a test
------------------------

The link side leaves its flush when both requests are low and the
acknowledge, ``core_flush`` through three stages, is high. With the
acknowledge stuck at 1 it leaves as soon as the requests fall. A link reset
of the minimum ten cycles holds the request on edges L to L + 8, and the
acknowledge is fresh by L + 8 at the latest (specification, section 6.6). A
core reset holds the request from A + 8 to R0 + 13, long after
``core_flush`` rose on A + 6. At every legal reset the acknowledge is
therefore high when the request falls, and a stale acknowledge is high
with or without the fault. Only a link reset shorter than the minimum tells them apart,
and the interface gives such a pulse no defined effect.

``core_hold`` keeps ``core_flush`` high when the partition's registered core
reset falls before the link side's flush comes back through
``u_flush_sync``. That round trip from the fall of the partition's
``core_rst_n`` pin is at most seven core cycles with a 1.25 ns link clock and
the late samples of specification section 6.6.
The top drives the pin from ``core_rst``, which the release register holds
high for at least nine core cycles after any pulse that the synchronizer
samples, and for 18 or more at the 12-cycle minimum. The registered core
reset thus covers the round trip and ``core_hold`` never changes
``core_flush`` in a partition inside the top, in either mode.

With ``core_reset`` stuck at 0, ``core_flush`` follows only the link side's
flush, so it rises about six cycles late in a core reset (near A + 12
instead of A + 6) and falls on the same edge. The partition's
``link_reset``, ``ingress_valid`` and credit ports show the delay. The top's
ports do not: every top core unit is in reset from A + 4 to R0 + 11, the
link request holds ``rx_ready`` and ``tx_valid`` low from about two link
edges after the partition's pin falls, before any queue entry written after
A + 6 can cross, and ``core_flush`` is high long before the top leaves reset.
The bench sees only the top's ports, so no bench check can catch it. A
bench of the partition alone could.

The slot 3 identity gate with ``in_beat == 2'd0`` inverted loads the
line's group and address on beats 1 to 3 instead of beat 0. The drain sends
a line's four beats in four consecutive cycles from one buffer that cannot
be freed while it is read, so all four carry the same identity, and a
destination can be cut from a pass but never added in the middle of one. The
identity is first read two cycles after beat 3, when the gate has loaded
it on beat 1 already. In ``shift`` with ``scan_en`` high every gate is open,
with or without the fault.

Sign-off
--------

Bench, coverage and mutants were run on each level with two threads, on
the RTL of d352603 and this bench::

    signoff run signoff/mce_port.toml --only bench,coverage,mutants -j 2
    PASS  bench        16 of 16 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 1030 s

    signoff run signoff/mce_top.toml --only bench,coverage,mutants -j 2
    PASS  bench        24 of 24 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 1601 s

Both notes on the bench read that the runs took 69 s and 70 s in all, over
the 40 s that keeps gatesim and mutants quick. The machine ran layout jobs on
its other cores, and the same twelve runs took 34.7 s to 48.7 s by
``make -f tb/tb.mk bench`` within one hour. The new checks add about 2.4 us
to some 175 us of simulated time. Coverage left no line or branch of either
level unreached.

The draws repeat the survivors read above, and the two with tests are
caught (partition mutant 11 in reset_core, mutant 106 in credit).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Caught
     - Survivors
   * - mce_port
     - 29 of 30, 18 of 20 control
     - 20 (acknowledge stage), 99 (``core_hold``), 108 (``core_reset``)
   * - mce_top
     - 30 of 30, 18 of 20 control
     - 97 (port 5 acknowledge output), 108 (port 5 slot 3 identity gate)

Gate-level simulation and the other checks were not run, since the change
touches only the testbench.
