# Cobbler-MCE

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to multicast
windows; the engine merges them into 64-byte lines in two combining banks and
replicates each line to every port of its group. It is built on ASAP7 for a
1.0 GHz core clock in two levels: the port partition `mce_port`, hardened once
and placed eight times, and the top `mce_top` with the crossbar, the two banks
and their twelve SRAMs, the drain, the fence unit and the AXI4-Lite registers.

![mce_top placed on the spine floorplan](runs/pictures/mce_top_spine_floorplan_layout.png)

**Not signed off.** This is the first full pass through the implementation. The partition has been routed and streamed twice and judged
by the sign-off command (SIGNOFF FAIL: 23 checks pass, shift-mode hold,
slew and one crossing entry fail, each listed in `signoff/pending`). The top
is placed on its spine floorplan with its clock tree and hold repair done;
its routing, GDS and sign-off run are open. RTL freeze is declared below.

## Targets and results

The table gives each target of the specification against what has been
measured. Sign-off figures come from `signoff run` on the routed partition
(second pass, flow of commit 6fa1159, database built in this session); flow
figures use estimated parasitics at the slow corner (SS, 5% OCV, 30 ps setup
uncertainty) and are not sign-off figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.0 GHz, partition | met at sign-off | -14.2 ps SS on the top's reset port path, +88.0 ps TT, +141.7 ps FF; every register path met | `runs/2026-12-25_partition_second_pass.rst` |
| Hold, partition, func | met at every corner | +3.0 ps FF, +17.0 ps SS | same |
| Hold, partition, shift | met at every corner | -96.0 ps SS (67 endpoints, scan inputs into link flops), -32.1 ps FF | same; open, ECO stage |
| Setup at 1.0 GHz, top | met at sign-off | +7.6 ps at placement | top route record; routing open |
| `rx_beat_rate_pct` | at least 100 | 100 | sign-off bench check on the partition, this session |
| `bank_beat_rate_pct` | at least 200 | 200 | same |
| One beat per link clock at FIFO depth 6 and 10 | 100 | 100 and 100 | `make depths`, commit 6d1f908 (RTL unchanged since) |
| Fence from a source holding nothing | within 4 cycles | answer on edge C+3 (fourth cycle) | testbench fence run |
| Partition cells | about 20,000 | 21,795 synthesized, 26,141 routed | partition sign-off run |
| Top cells of its own | about 18,000 | about 76,000 synthesized, about 88,500 placed | open item `mce_top:size` |
| Partition utilization at start | 58% | 58.0% (cells with scan flops) | floorplan check, commit 2f18fd1 |
| Top utilization at start | 52% | 51.8% | same |
| Die | about 3:2 | 394.85 x 265.14 um (1.49), 104,690 um2 | specification section 8 |
| Channels between partitions | at most 12 um | 2.59 um | floorplan check |
| Top global route | no overflow at the bank columns | 791 in the capped trial route (turned SRAMs); upright SRAMs: routing open | `runs/2026-12-25_top_spine_floorplan.rst` |
| SLVT share | at most 28% | 11.0% partition (routed), 10.8% top (placed) | `scripts/cell_shares.tcl`, placement report |
| core_clk, partition alone | within 595 ps and 100 ps | 228 to 273 ps, spread 44.5 ps | `make clock-report-port` |
| lnk_clk | 350 ps, 80 ps | 225 to 280 ps, spread 54.2 ps | same |
| core_clk flat across top and partitions, cfg_clk | 595 ps and 100 ps, 420 ps | not measured (top not routed) | open |
| Hold-buffer share | 8% partition, 10% top | 4.39% partition (2,252 cells); top not measured | `scripts/cell_shares.tcl` |
| Static IR drop | 1% partition, 2% top | 0.19% partition; top not measured | partition sign-off run |
| Routing and DRC, partition | clean | 0 router violations, 0 DRC, LVS traced | partition sign-off run |
| Scan shift, partition | every chain | 4 of 4 chains pass on the routed netlist | `make scan-shift-port` |
| Four-state reset check | no unknown control output | pass (both forms) | `make xcheck` |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 control | pass | partition sign-off run; `runs/2026-12-25_mutants.rst` for the top |
| Protocol models | no error | no error (34.4M and 1.28M states) | `make model` |

## Closed and open

Closed:

- Specification, interface, integration notes, design review, the two
  Murphi models, full RTL and its testbench, mutants and coverage.
- Floorplan of both levels at the specification's start utilization, with
  port buffer bands, the SRAMs at the spine's ends and 2.6 um channels; the
  floorplan check passes on both placed levels.
- Partition: clock trees in both domains within their targets, scan chains
  reordered by leaf net, hold repaired in both modes, routed clean, streamed,
  hand-off views (LEF, Liberty per corner, netlist, SPEF), scan shift
  simulation passing.

Open, each with its figure in `signoff/pending` or the run records:

- Partition sign-off: shift-mode hold on the scan inputs (-96 ps), 35 pins
  up to 14 ps over the slew limit, the reset port path 14 ps short, and the
  core reset's crossing entry (fixed, not yet rerun). An ECO stage on the
  routed database repairs the first two, but its detailed routing stopped
  three times on one flop's D pin (DRT-1231).
- Top: routing, GDS, views, the sign-off run, flat timing, the flat clock
  report and the top's scan shift and cell shares. The top's clock tree puts
  its registers at about 640 to 730 ps (target 595 ps), behind 17 delay
  buffers that balance them to the partitions, and the root multiplexer
  alone takes 90 ps.
- The top holds about four times the estimated cells of its own, over the
  size check's bound; the storage that causes it is function.

## RTL freeze

RTL freeze is declared at commit 95ef7b8, the RTL of every run in this pass.
From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Using the repository

Tools the project needs, all installed on the build machine and not part of
this repository: the `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog (`make xcheck`),
and for `make model` the Debian package `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: calls `make ci` |
| `make ci` | function checks, coverage and mutants on the top, bench and coverage on the partition, the four-state reset check, the partition through global placement and its placed-design gate, `signoff run --early` on both levels, the floorplan and scan check, and each check's planted-fault run |
| `make bench`, `make depths`, `make xcheck` | the testbench runs, the workload at FIFO depths 6 and 10, the four-state reset check |
| `make model` | the two Murphi protocol models (outside CI) |
| `make mce_port-final`, `make mce_top-final` | each level's flow to the routed, filled database and GDS |
| `make views` | GDS, LEF, netlist, SPEF and SDC of both levels and the partition's Liberty per corner, in `build/views` |
| `make signoff` | every level from the checkout to GDS and views, the sign-off command at each level, and every own check with its planted case; prints one verdict a step (hours, outside CI) |
| `make scan-shift-port`, `make scan-shift-top` | shift through every chain of a routed netlist |
| `make clock-report-port`, `make clock-report-top` | register clock latency, spread and slew against the tree targets |
| `make flat-timing` | setup and hold across both levels, both modes, SS and FF |
| `make cell-shares-port`, `make cell-shares-top` | hold-cell area and SLVT share |
| `make check-floorplan-top` | the floorplan and scan check on the placed top |

A clean clone with an empty HOME passed `bash .ci/run` in 19.3 minutes at
commit 274ecf1 with `NUM_CORES=4`, beside other runs (`ci: 6 passed, 0
failed`). Build products go to `build/`, which is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and shared units, `port/` the partition, `top/` the top, `sram_models/` simulation models of the two SRAMs |
| `tb/` | testbench and transaction-level reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level setup, floorplan, power grid, scan and clock scripts |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `scripts/`, `tests/` | own checks and their planted-fault inputs |
