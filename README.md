# Cobbler-MCE

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to multicast
windows; the engine merges them into 64-byte lines in two combining banks and
replicates each line to every port of its group. It is built on ASAP7 for a
1.0 GHz core clock in two levels: the port partition `mce_port`, hardened once
and placed eight times, and the top `mce_top` with the crossbar, the two banks
and their twelve SRAMs, the drain, the fence unit and the AXI4-Lite registers.

![mce_top placed with bank 0 against the west edge](runs/pictures/mce_top_west_bank_layout.png)

**Not signed off.** This is the first full pass through the implementation.
The partition has been routed, repaired by an ECO stage on its routed
database and streamed, and judged by the sign-off command: SIGNOFF OPEN, 25
checks pass and only the slack check fails, on what `signoff/pending` lists
(one reset path 14.2 ps short at SS, and shift-mode hold on nine D pins). The top's global
route now converges with bank 0's SRAM pair against the west edge, and its
clock root and tree have been repaired after the tree; its detailed routing,
GDS and sign-off run are open. RTL freeze is declared below. Each figure
below names the run record it comes from, and each record the commit of
its flow.

## Targets and results

The table gives each target of the specification against what has been
measured. Sign-off figures come from `signoff run` on the routed partition
after its ECO stage (flow of commit fe2e401, functional constraints of
commit a14ed34); flow figures use estimated parasitics at the slow corner
(SS, 5% OCV, 30 ps setup uncertainty) and are not sign-off figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.0 GHz, partition | met at sign-off | -14.2 ps SS on the top's reset port path, +88.0 ps TT, +141.3 ps FF; every register path met | `runs/2026-12-25_partition_eco.rst` (second ECO, constraints of commit a14ed34) |
| Hold, partition, func | met at every corner | +4.6 ps FF, +17.7 ps SS | same |
| Hold, partition, shift | met at every corner | -63.3 ps SS, -12.5 ps FF on nine D pins (the reset path worst); the scan inputs' 67 misses of the second pass are repaired | same; open |
| Setup at 1.0 GHz, top | met at sign-off | +0.4 ps at placement; -1,959.6 ps at global routing on the first tree; -240.4 ps after the second tree (TNS -7.4 ns) | `runs/2026-12-25_top_west_bank.rst` (flow of commit c153631); routing open |
| `rx_beat_rate_pct` | at least 100 | 100 | sign-off bench check on the partition (second ECO) |
| `bank_beat_rate_pct` | at least 200 | 200 | same |
| One beat per link clock at FIFO depth 6 and 10 | 100 | 100 and 100 | `make depths`, commit 6d1f908 (RTL unchanged since) |
| Fence from a source holding nothing | within 4 cycles | answer on edge C+3 (fourth cycle) | testbench fence run |
| Partition cells | about 20,000 | 21,795 synthesized, 26,141 routed | partition sign-off run |
| Top cells of its own | about 18,000 | about 76,000 synthesized, about 88,500 placed | open item `mce_top:size` |
| Partition utilization at start | 58% | 58.0% (cells with scan flops) | floorplan check, commit 2f18fd1 |
| Top utilization at start | 52% | 51.8% | same |
| Die | about 3:2 | 394.85 x 265.14 um (1.49), 104,690 um2 | specification section 8 |
| Channels between partitions | at most 12 um | 2.59 um | floorplan check |
| Top global route | no overflow at the bank columns | 0 after 26 extra passes with bank 0's pair against the west edge; 71 in the capped trial route after placement | `runs/2026-12-25_top_west_bank.rst` (commit 2afc4c5) |
| SLVT share | at most 28% | 10.99% partition (routed, second ECO), 10.8% top (placed) | `scripts/cell_shares.tcl`, placement report |
| core_clk, partition alone | within 595 ps and 100 ps | 272.9 ps at most, spread 44.7 ps | `make clock-report-port` (second ECO) |
| lnk_clk | 350 ps, 80 ps | 280.5 ps at most, spread 55.9 ps | same |
| core_clk flat across top and partitions, cfg_clk | 595 ps and 100 ps, 420 ps | not measured on a routed top; after the tree, core registers at about 330 ps and cfg registers at about 690 ps | `runs/2026-12-25_top_west_bank.rst`; open |
| Hold-buffer share | 8% partition, 10% top | 4.47% partition (second ECO); top not measured on a routed database | `scripts/cell_shares.tcl` |
| Static IR drop | 1% partition, 2% top | 0.19% partition; top not measured | partition sign-off run |
| Routing and DRC, partition | clean | 0 router violations, 0 DRC, LVS traced | partition sign-off run |
| Scan shift, partition | every chain | 4 of 4 chains pass on the routed netlist (second ECO) | `make scan-shift-port` |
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
  simulation passing. The ECO stage in `make mce_port-final` repairs slew
  and shift-mode hold on the routed database and routes every signal net
  again; electrical, crossings and constrained now pass.
- Top floorplan with bank 0's SRAM pair against the west edge: the floorplan
  check passes 14 of 14 on the placed top (51.8% at placement start), and
  global routing reaches no overflow.

Open, each with its figure in `signoff/pending` or the run records:

- Partition sign-off: the core reset path into the link request
  synchronizer misses functional setup by 14.2 ps at SS and shift-mode hold
  by up to 63.3 ps; the two checks on that path cannot both be met as
  constrained (`runs/2026-12-25_partition_eco.rst`), and eight more D pins
  miss shift-mode hold by up to 28.6 ps. The choice of a shift-mode
  exception or another functional budget is open.
- Top: detailed routing, GDS, views, the sign-off run, flat timing, the flat
  clock report and the top's scan shift and cell shares. The global route
  converges with bank 0's SRAM pair against the west edge; the first route's
  setup read -1,959.6 ps, mostly from the root multiplexer's placement, now
  repaired. With the tree built without insertion delay, setup after the
  tree reads -240.4 ps (TNS -7.4 ns), the worst paths from cfg registers,
  which clock about 360 ps after the core registers; cfg_clk's insertion of
  about 690 ps is over its 420 ps target. The second tree's global route
  with slew repair had not ended when this README was written
  (`runs/2026-12-25_top_west_bank.rst`).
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
| `make mce_port-final`, `make mce_top-final` | each level's flow to the routed, filled database and GDS; the partition's includes the ECO stage on the routed database |
| `make mce_top-stage-timing MCE_STAGE=5_1_grt` | slack of a saved stage with estimated parasitics (`MCE_STAGE_SDC`, `MCE_PARASITICS` for the tree step's database) |
| `make views` | GDS, LEF, netlist, SPEF and SDC of both levels and the partition's Liberty per corner, in `build/views` |
| `make signoff` | every level from the checkout to GDS and views, the sign-off command at each level, and every own check with its planted case; prints one verdict a step (hours, outside CI) |
| `make scan-shift-port`, `make scan-shift-top` | shift through every chain of a routed netlist |
| `make clock-report-port`, `make clock-report-top` | register clock latency, spread and slew against the tree targets |
| `make flat-timing` | setup and hold across both levels, both modes, SS and FF |
| `make cell-shares-port`, `make cell-shares-top` | hold-cell area and SLVT share |
| `make check-floorplan-top` | the floorplan and scan check on the placed top |

A clean clone with an empty HOME passed `bash .ci/run` in about 25 minutes at
commit 7fb308b with `NUM_CORES=4`, beside other runs (`ci: 6 passed, 0
failed`); later commits touch only the README and run records. Build products go to `build/`, which is never committed.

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
