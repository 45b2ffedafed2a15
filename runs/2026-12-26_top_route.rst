.. ============================================================
.. 2026-12-26_top_route.rst  top routed, streamed and signed off once
.. ============================================================

Top routed on the second tree
=============================

The top's second tree (root cells beside the multiplexers, built without
insertion delay, hold repaired one corner a session: run record "Top with bank
0 at the west edge") is taken through global and detailed routing, the final
stage and stream-out, then judged by the sign-off command and the own
checks. Flow of commit e87adee with the stream-out of commit 466ee29; the
partition views used by placement, the tree and routing are those of the
partition's second ECO; sign-off reads the views of its third ECO (run record
"Partition ECO on the routed database"), whose pins and outline are unchanged.

Global route
------------

The route of the last session ended its 30 rip-up passes with 17 overflow on
10 threads, each one track over in a scattered gcell on a horizontal layer
(M2 7, M4 5, M6 5; the vertical layers clear), around x = 56 um (bank 0's
inner SRAM) and x = 153 to 164 um (the spine). Change
(``flow/mce_top/config.mk``): the horizontal layers keep less in reserve (M2
0.40 to 0.35, M4 0.15 to 0.10, M6 0.05 to 0) and the router may take 60
passes.

=================================  ============  ==============  ==============
Route (10 threads)                 Passes        Overflow        Wire (um)
=================================  ============  ==============  ==============
M2 0.40, M4 0.15, M6 0.05          30 (limit)    17              1,704,110
M2 0.35, M4 0.10, M6 0             18            0               1,413,391
=================================  ============  ==============  ==============

The slew and load repair after it (``flow/lib/grt_repair.tcl``) found 147
slew and 8 capacitance misses, inserted 159 buffers and resized 32 cells;
the legalizer moved cells 17.6 um at most, and the incremental route left no
overflow. The first attempt of this step stopped in the hook, because the
global route step clears ``DETAIL_PLACEMENT_ARGS``; the hook now reads a copy
under its own name. 16 minutes.

Timing on the global route's parasitics, both corners loaded
(``make mce_top-stage-timing MCE_STAGE=5_1_grt``): setup -274.5 ps, TNS
-46.5 ns. The worst path, ``u_crossbar.g_port[6].u_skid.read_pointer`` to
``u_crossbar.b1_data[183]``, carries four HB4xp67 delay cells (about 470 ps
at SS) put there by the hold session at the fast corner, which loads only the
fast libraries and so cannot see what a delay cell costs at SS. (Hold read
with both corners loaded is not used here: the divided clock takes the slow
latency at the fast corner too.)

Hold repair tried with both corners loaded
------------------------------------------

On a copy of the tree's database (``flow/lib/hold.tcl`` with
``MCE_HOLD_SKIP_CLOCKS``): a session with both corners loaded repairs every
path but cfg_clk's (9,513 endpoints, 9,072 delay cells, worst -228.2 ps before,
+4.8 ps after, 13 minutes), then a session at the fast corner alone repairs
the rest (143 endpoints, 165 cells). Setup on placement parasitics after both:
-240.4 ps, TNS -8.2 ns, the same worst path as before hold repair (cfg to core).
The routed top below still has the fast-corner session's cells; the next
top run takes the two sessions.

Detailed route, final stage and stream-out
------------------------------------------

Detailed route on 10 threads from the global route above (``do-5_2_route``):
53,433 violations after the first pass, then 12,164, 10,850, 890, 263, 123,
104, 102, 92, 82, 11, 11 and 1 from the thirteenth pass on; the router stopped
at its pass limit with one violation left, a M2 spacing miss at pin
``rdata[97]`` of ``u_bank_0.u_store.g_data[1].u_sram`` (at x = 56.6 um,
y = 136.2 um, bank 0's inner SRAM's pin edge). No antenna violation after
the router's repair. 4 hours 3 minutes, peak 28.9 GB; 1,203,412 um of wire.

Fill, the final report (extraction) and the stream-out followed
(``do-5_3_fillcell`` to ``do-finish``, then ``do-gds``); the stream-out now
merges the routed partition's GDS (``ADDITIONAL_GDS``, commit 466ee29), which
the first one lacked. Cells in the final report: 225,259 with 114,884 fill
cells; 18,402 timing repair buffers, 2,258 clock buffers, 941 clock
inverters, 381 clock gates, 16,695 sequential cells, 20 macros.

.. image:: pictures/mce_top_routed_layout.png

.. image:: pictures/mce_top_routed_congestion.png

Own checks on the routed top
----------------------------

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
scan shift (``make scan-shift-top``)   pass: 40 of 40 chains, the top's 8 and the partitions' 32
                                       through the partition's netlist, in 176 s
cell shares (``scripts/cell_shares``)  pass: hold cells 6.14% of the standard-cell area (limit
                                       10%), SLVT 9.95% of the cells (limit 28%)
clock report (``clock-report-top``)    fail, 3 misses: core_clk 255.8 to 811.7 ps from the
                                       core_clk pin, flat through the partitions (spread 555.9
                                       ps against 100, insertion against 595); cfg_clk 515.9 to
                                       630.6 ps (against 420); each lnk_clk 282.3 ps at most and
                                       55.5 ps spread (met). The earliest core registers are the
                                       root flops, the latest the banks' gated drain buffers
                                       (``u_bank_0.g_buffer[0]``); the partitions' registers
                                       clock at 594.4 to 698.0 ps
flat timing (``make flat-timing``)     fail: func SS setup -311.1 ps, hold -181.1 ps; func FF
                                       setup -21.0 ps (``fence_req_valid`` into the fence
                                       unit), hold -196.4 ps; shift SS hold -224.9 ps, FF
                                       -155.6 ps (``cfg_rvalid`` to its port); shift setup met
=====================================  =========================================================

The floorplan and scan check (``make check-floorplan-top``) on this top's
floorplan and placement passes 14 of 14: 8 chains of 2,085 to 2,087 flops,
16,686 scan flops all on a chain, 8 lockup latches, no chain ending on a
synchronizer's first stage.

Worst paths of the flat run: setup from ``u_crossbar.g_port[6].u_skid.read_pointer``
to ``u_crossbar.b1_data[183]`` (the four delay cells above); hold from the
scan lockup latch ``scan_lockup_1_1`` (cfg_clk) to the SI pin of
``u_bank_0.g_buffer[2].u_buffer.buffer_data[156]``, whose gated branch
clocks latest.

Sign-off run
------------

``signoff run signoff/mce_top.toml -j 8 --record`` on the routed top, with
the partition's views of its third ECO, 60 minutes: SIGNOFF FAIL, 20 checks
pass; failed: structure, crossings, routing, ir, slack, clocks, electrical;
open: size (its pending row) and levels (the partition's run is OPEN). Its
figures are in ``runs/signoff.csv``.

============  ==========================================================
Check         Result
============  ==========================================================
placement     pass
size          open (row ``mce_top:size``): 79,101 cells, at most 54,000
grid          pass
design        pass
structure     fail: 6 constant outputs (``cfg_bresp[0]``, ``cfg_rdata``
              bits 25, 28, 29, 31 and one more) and 22 unread inputs
              (``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``, ``cfg_wdata``
              bits 16 and up, and more) not listed under ``[[allow]]``
bench         pass
crossings     fail: 40 crossings without an entry in func (``scan_in`` to
              the partitions' ``scan_in``, the per-partition reset flop
              ``u_clock_reset.port_rst_n`` to their ``core_rst_n``), 9 in
              shift (the reset pins), and the reset entry named the link
              reset pins, which reach partition pins and no flop
coverage      pass
parasitics    pass
electrical    fail: 298 slew misses at SS, worst 844 ps at the root
              multiplexers' inputs (``_146613_/A1``, ``_146612_/A2``),
              130 at TT and 143 at FF (bank 0's drain buffer clock leaves,
              up to 726 ps); one capacitance miss (23.94 fF on 23.04)
macros        pass
slack         fail: func setup -311.1 ps SS on 912 endpoints (TNS
              -66.3 ns), -67.4 ps TT (``fence_req_valid``); func hold
              -181.1 ps SS, -182.9 ps TT, -196.4 ps FF (cfg lockup latch to
              a bank drain buffer SI pin; 3,490 endpoints at FF); shift
              hold -180.0 ps SS (SRAM read data into a drain buffer);
              output hold in shift -353.4 ps SS on 1,603 of 1,649 outputs
              (the link ``tx`` outputs), in func -10.1 ps FF
              (``fence_ack_source``)
corners       pass
equiv         pass
lvs           pass
power         pass
ir            fail: static drop 6.23% on VDD and 6.12% on VSS (at most 2%),
              worst at ``u_bank_0.u_store.g_record[2].u_sram`` (98.0,
              136.0 um), fed at the 70 feed points per rail of
              ``signoff/mce_top.power.toml``
rtl           pass
gatesim       pass (24 items)
exceptions    pass
clocks        fail: core_clk port skew 133.1 ps SS and 103.4 ps TT against
              50 ps (the fence port registers); clock slew 97.8 ps TT
              against 60 ps at the root flops (11 pins)
constrained   pass
sdc           pass
routing       fail: the router's one M2 spacing violation
mutants       pass
drc           pass on 216 of the die's 1,080 windows (the check's sample);
              the SRAMs are black boxes with their LEF pins
levels        open: the partition's run is SIGNOFF OPEN
goals         pass
============  ==========================================================

After the run, the top's configuration lists what the structure and
crossings checks had found unlisted (``signoff/mce_top.toml``): the
AXI4-Lite bits that the specification's register map leaves unread or at 0
(22 inputs, 6 outputs), the core reset pin in shift mode, the link reset pins
and the per-partition core reset into the partitions (scheme "other": each
partition's own synchronizer, which the partition's sign-off run checks), and
``scan_in`` into the partitions in functional mode (scheme "static", since
scan_en is held at 0 there). ``signoff run --only structure,crossings`` then
passes both (7 of 7 and 9 of 9 items). The full run above used the earlier
configuration.
