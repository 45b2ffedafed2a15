# Cobbler-MCE

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to multicast
windows; the engine merges them into 64-byte lines in two combining banks and
replicates each line to every port of its group. It is built on ASAP7 for a
1.0 GHz core clock in two levels: the port partition `mce_port`, hardened once
and placed eight times, and the top `mce_top` with the crossbar, the two banks
and their twelve SRAMs, the drain, the fence unit and the AXI4-Lite registers.

![mce_top routed, the M5 pass, before its ECO stage](runs/pictures/mce_top_m5_clock_layout.png)

**Not signed off: the partition passes sign-off, the top does not.**

- **Partition `mce_port`: SIGNOFF PASS** (27 checks, setup and hold met in
  both modes at SS, TT and FF), rebuilt from the frozen RTL and repaired by
  its ECO stage (`runs/2026-12-26_partition_rebuild.rst`). The release run
  of `make signoff` below repeated it from an empty build folder with the
  same figures.
- **Top `mce_top`: not signed off.** The last top judged by sign-off is the
  gate-copy top before any ECO stage (SIGNOFF FAIL: setup -146.6 ps, hold,
  slew, clock-pin slew, LVS; `runs/2026-12-26_top_gate_copies.rst`). The
  next pass (the M5 pass, `runs/2026-12-26_top_m5_clock.rst`) is routed with
  0 router violations and reads setup -138.6 ps and hold -77.3 ps before its
  ECO stage in our own static timing. Its ECO stage, now joined so that both
  sessions share one full signal reroute, reached setup -25.9 ps and hold
  +2.1 ps (functional) and -8.8 ps (shift) before that reroute; the reroute
  came down from 51,637 router violations after its first pass to 12 from
  pass 32 on, and was stopped at pass 45 as not converging (the reroute is
  now capped at 40 passes)
  (`runs/2026-12-27_top_eco_joined.rst`). No ECO'd top has yet been judged
  by sign-off.
- The release run's top is routed (2 router violations left after the
  router's last pass) and in its ECO stage (`runs/2026-12-27_release_run.rst`).
- The clock insertion of the flat `core_clk` tree misses 595 ps at the top
  (633.8 ps routed on the M5 pass; the tap balance's floor is 618.7 ps).

Each figure below names its run record, and each record the commit of its
flow. This README was last brought up to date at the commit that carries it.

## Targets and results

Partition figures come from the release run's partition sign-off
(`signoff run --record`, the same figures as the rebuild record). Top
figures marked "routed" come from the sign-off run on the gate-copy top
before any ECO stage (`runs/2026-12-26_top_gate_copies.rst`); "M5 pass"
figures from our own static timing on that pass's routed top in the flow's
constraints; "tree stage" or "global route" figures are flow estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.0 GHz, partition | met at sign-off | +22.6 ps SS, +152.6 ps TT, +207.9 ps FF | release run, partition sign-off |
| Hold, partition, func | met at every corner | +28.2 ps SS, +17.4 ps TT, +8.3 ps FF | same |
| Hold, partition, shift | met at every corner | +15.1 ps SS, +14.9 ps TT, +8.3 ps FF | same |
| Setup at 1.0 GHz, top | met at sign-off | routed -146.6 ps SS on 1,429 endpoints; M5 pass -138.6 ps routed, -25.9 ps after its ECO repair before the reroute | gate copies record; ECO records; open |
| Hold, top | met at every corner | routed func -77.8 ps, shift -198.9 ps, shift output hold -291.3 ps; M5 pass -77.3 ps routed, +2.1 ps (func) and -8.8 ps (shift) after its ECO repair before the reroute | same; open |
| `rx_beat_rate_pct` | at least 100 | 100 | release run, partition sign-off (bench) |
| `bank_beat_rate_pct` | at least 200 | 200 | same |
| One beat per link clock at FIFO depth 6 and 10 | 100 | 100 and 100 | `make depths`, commit 6d1f908 (RTL unchanged since) |
| Fence from a source holding nothing | within 4 cycles | answer on edge C+3 (fourth cycle) | testbench fence run |
| Partition cells | about 20,000 | 21,795 synthesized | release run, partition sign-off (size) |
| Partition Liberty against its own timing | within 10 ps, or explained | pass at SS, TT and FF | `make liberty-compare` on the rebuilt views |
| Top cells of its own | planned 80,000, bound 160,000 | 85,750 synthesized | `signoff run --only size` (passes) |
| Utilization at start | 58% partition, 52% top | 58.0%, 51.8% | floorplan check |
| Die | about 3:2; 8,040 and 104,700 um2 goals | partition 8,035.1 um2; top 394.85 x 265.14 um (1.49), 104,690 um2 | release run, partition sign-off; specification section 8 |
| Channels between partitions | at most 12 um | 2.59 um | floorplan check |
| SLVT share | at most 28% | 10.01% partition; 10.60% routed top | `scripts/cell_shares.tcl` |
| core_clk, partition alone | within 595 ps and 100 ps | 293.4 to 335.6 ps, spread 42.1 ps | `scripts/clock_report.sh mce_port` |
| lnk_clk | 350 ps, 80 ps | 265.9 ps at most, spread 45.7 ps | same |
| Partition trees in shift | land together | every register 259.9 to 335.6 ps | same, shift at SS |
| core_clk flat across top and partitions | 595 ps and 100 ps | M5 pass routed 547.3 to 633.8 ps, spread 86.5 ps; the ECO's tap balance 614.2 to 630.0 ps at the taps (floor 618.7 ps) | `scripts/clock_report.sh`; ECO record; open |
| cfg_clk | 420 ps | M5 pass routed 395.7 ps | same |
| Hold-buffer share | 8% partition, 10% top | 6.23% partition; 5.38% routed gate-copy top | `scripts/cell_shares.tcl` |
| Static IR drop | 1% partition, 2% top | partition 0.20%; routed top 1.71% VDD, 1.76% VSS | partition sign-off; gate copies record |
| Routing and DRC | clean | partition clean; gate-copy top clean, its LVS fails on 174 n-wells without a tap (taps added in the ECO stage since) | partition sign-off; gate copies record |
| Scan shift | every chain | 4 of 4 partition chains (release run); 40 of 40 on the first routed top | `make scan-shift-port`, `make scan-shift-top` |
| Four-state reset check | no unknown control output | pass (both forms) | `make xcheck` |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 control | pass | sign-off mutants check |
| Protocol models | no error | no error (34.4M and 1.28M states) | `make model` |

## Closed and open

Closed:

- Specification, interface, integration notes, design review (second
  reading and findings R14 to R18), the two Murphi models, the RTL and its
  testbench, mutants and coverage.
- Floorplan of both levels at the specification's start utilization, with
  every SRAM upright and the root cells beside `core_clk` (floorplan check,
  16 of 16 on the rebuilt top).
- Partition: core and link trees landing together in shift, hold repaired
  as sign-off reads it, SIGNOFF PASS after its ECO stage, repeated by the
  release run.
- Top, up to its route: designed core tree, power grid around the banks
  (IR 1.71% and 1.76%), global route with no overflow, a setup stage on the
  global route, 0 router violations.
- Hand-off: `make views` and `make handoff`, the partition's Liberty checked
  against its own timing, the clock and hold report (`doc/clock_hold.rst`,
  generated; first-pass figures until the release run's top).

Open, each with its figure in `signoff/pending` or the run records:

- Top setup and hold: no ECO'd top judged yet. The ECO stage balances the
  taps again on the extracted parasitics (the routed trunk carries 30 to 50%
  more capacitance than its global route estimate), repairs slew, setup and
  hold with both corners loaded, and puts delay cells at the first pin after
  a startpoint where `repair_timing -hold` stops; joined, both sessions
  share one full signal reroute (`runs/2026-12-27_top_eco_joined.rst`).
- Top clock insertion above 595 ps (the trunk's delay to the north-east
  partition); the trunk nets now get twice the spacing at the tree stage,
  not yet routed.
- Top slew, clock-pin slew, port skew and LVS: fixes in the tree stage and
  the ECO stage, not yet judged by sign-off.
- Flat timing across both levels (`make flat-timing`) on an ECO'd top.

## Release 1.0

The release run of `make signoff` runs in a clean clone with an empty build
folder. It was started at commit d260cae; its checkout was moved forward
during the partition's stages to commits that change only the top's tree
and ECO scripts, records and docs (7c808fc), and it was stopped and resumed
at stage boundaries at each session's end. Its partition steps have passed
(sign-off, scan shift, cell shares, clock report and Liberty comparison,
each with its planted case). Its top's tree stage stopped on a flow error
(the trunk rule read a variable that ORFS does not give that step), fixed at
743880d; the run was resumed from the tree stage with the remaining steps,
stopped by the session's end in the top's detailed route and resumed there;
at this commit it is in the top's ECO stage, whose detailed route is now a
session and make target of its own so that a stop restarts from the route
(`runs/2026-12-27_release_run.rst`). The release
is not yet tagged: it takes the commit at which this run ends, and the
README's table is then brought to its figures.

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
| `make ci` | function checks, coverage and mutants on the top, bench and coverage on the partition, the four-state reset check, the partition through global placement and its placed-design gate, `signoff run --early` on both levels, the floorplan and scan check, each check's planted-fault run, the source date check, the path class test and the ECO marker reading test |
| `make bench`, `make depths`, `make xcheck` | the testbench runs, the workload at FIFO depths 6 and 10, the four-state reset check |
| `make model` | the two Murphi protocol models (outside CI) |
| `make source-dates-test` | checks that a top-level make sets each unchanged source of a fresh clone back to its recorded date, so that only an edited one redoes the stages that read it (Cobbler-MCE Integration Notes, section 1.1) |
| `make eco-markers-test` | the ECO's reading of the router's markers (`flow/lib/eco_route.tcl`) on a routed top's report, and three planted reports that must stop it |
| `make path-classes-test` | `scripts/path_classes.py`, which groups the worst timing paths of a sign-off folder or stage log into classes (Cobbler-MCE Integration Notes, section 1.2), on a hand-made report and its planted faults |
| `make mce_port-final`, `make mce_top-final` | each level's flow to the routed, filled database and GDS; the partition's includes the ECO stage on the routed database |
| `make mce_top-stage-timing MCE_STAGE=5_1_grt` | slack of a saved stage with estimated parasitics (`MCE_STAGE_SDC`, `MCE_PARASITICS` for the tree step's database) |
| `make views` | GDS, LEF, netlist, SPEF and SDC of both levels and the partition's Liberty per corner, in `build/views` |
| `make liberty-compare`, `make handoff` | the partition's Liberty against its own netlist, SPEF and functional SDC at SS, TT and FF; the views and this comparison |
| `make signoff` | every level from the checkout to GDS and views, the sign-off command at each level, and every own check with its planted case; prints one verdict a step (hours, outside CI) |
| `make scan-shift-port`, `make scan-shift-top` | shift through every chain of a routed netlist |
| `make clock-report-port`, `make clock-report-top` | register clock latency, spread and slew against the tree targets, and the slew at every pin of each tree against its limit, in both modes at SS, TT and FF |
| `make flat-timing` | setup and hold across both levels, both modes, SS, TT and FF |
| `make clock-hold-report` | the clock and hold report, `doc/clock_hold.rst`, generated from both routed levels |
| `make cell-shares-port`, `make cell-shares-top` | hold-cell area and SLVT share |
| `make check-floorplan-top` | the floorplan and scan check on the placed top |

A clean clone with an empty HOME passed `bash .ci/run` (`ci: 9 passed, 0
failed`) at commit 41b7bb0 with `NUM_CORES=2`, in about 31 minutes, beside
the release run's top detailed route; the last stop's CI run passed in 777 s.
Build products go to `build/`, which is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and shared units, `port/` the partition, `top/` the top, `sram_models/` simulation models of the two SRAMs |
| `tb/` | testbench and transaction-level reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level setup, floorplan, power grid, scan and clock scripts |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review, clock and hold report (generated) |
| `runs/` | run table and records |
| `scripts/`, `tests/` | own checks and their planted-fault inputs |
