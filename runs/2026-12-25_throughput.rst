.. ============================================================
.. 2026-12-25_throughput.rst  sustained rate runs of the testbench
.. ============================================================

Sustained workload and stride rate
==================================

The testbench's workload run prints ``rx_beat_rate_pct`` (one port, back-to-
back full lines to a group of all eight ports, over 4,400 beats) and
``bank_beat_rate_pct`` (two ports writing one open line). The sequences run
prints ``stride_beat_rate_pct`` (one port, full lines at a 128-byte stride,
so every line goes to one bank). All three must read 100, 200 and 100.

First run
---------

The first run against the full RTL printed::

    FAIL test=workload: t=5901 ns: one port sustained 75.30% of one beat per link cycle
    FIGURE rx_beat_rate_pct 75
    FIGURE bank_beat_rate_pct 200
    FAIL test=sequences: t=4856 ns: a port streaming with a 128-byte stride sustained 56.34%

``rx0_ready`` first fell at 614.6 ns, about 140 lines in, just after the
128 SRAM rows had filled and every line switch began to evict a conflicting
line. The byte images were correct, so the fault was rate alone.

Diagnosis
---------

Two loops were short of buffers, each found by counting it cycle by cycle
against the partition's smoke runs and the drain's code.

* The formatter's line credit returns 13 core cycles after the drain spends
  it (pass, bus register, partition input register, four beats, split,
  move, four beats issued, ``credit_line`` register, top arrival register).
  Two line credits carry a line every 6.5 cycles, where the bus carries one
  every four.
* A drain buffer is held about 13 cycles per line (fill or conflict
  capture, line split, ``dbuf_new``, pending load, pass choice, credit
  charge, four beat reads, release). Two per bank carry one line every 6 to
  7 cycles from one bank, which is what the stride run needs at one line
  every four.

Fix
---

The formatter holds four lines, credited per line (``credit_line[2:0]``,
mod 8), and each bank holds four drain buffers, ranked by fill order
across both banks. The specification's occupancy section derives both.

Result
------

=======================  ======  ======  =======
Figure                   Goal    Before  After
=======================  ======  ======  =======
rx_beat_rate_pct         100     75      100
bank_beat_rate_pct       200     200     200
stride_beat_rate_pct     100     56      100
=======================  ======  ======  =======

``tests/run_depths.sh`` gives 100 at ``PORT_FIFO_DEPTH`` 6 and 10 on the
same RTL. ``signoff run signoff/mce_top.toml --only lock,design,bench``
passes with 24 of 24 items and the figures
``bench_rx_beat_rate_pct=100 bench_bank_beat_rate_pct=200``.

The area cost is about 1,250 flops in each partition and 2,600 at the top.
