# Cobbler-MCE

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to multicast
windows; the engine merges them into 64-byte lines in two combining banks and
replicates each line to every port of its group. It is built on ASAP7 for a
1.0 GHz core clock in two levels: the port partition `mce_port`, hardened once
and placed eight times, and the top `mce_top` with the crossbar, the two banks
and their twelve SRAMs, the drain, the fence unit and the AXI4-Lite registers.

![mce_top routed on the repaired RTL, before its ECO (run of 30 December, lost before its reroute)](runs/pictures/mce_top_current_routed_layout.png)

**Not signed off.** Neither level is laid out and signed off on the current
RTL. The last finished layouts are the partition's on the RTL of 35bdf5c
(SIGNOFF PASS) and the top's release run on the RTL before the repairs
(SIGNOFF FAIL).

- **Partition `mce_port`**: the current RTL adds the flush restart flag of
  the ingress (commits b7d953d and e8bf277), with which the bench answers a
  fence from a source holding nothing on C + 3 at its link reset's start
  at link periods of 0.8 to 1.25 ns. Its layout from synthesis on e8bf277, made again on 31 December after
  the build folder was lost, is routed through its ECO stage with no
  violation, and its sign-off fails on one setup endpoint: -5.2 ps at SS
  from the input `ingress_ready` to `u_ingress.head_entry[84]`; hold +7.8
  ps at FF; SIGNOFF FAIL, 26 steps passed (gate-level bench and mutants
  among them), slack failed; its own checks (scan shift, cell
  shares, clock report, Liberty comparison) pass
  (`runs/2026-12-31_partition_restart_flag.rst`). The last
  signed-off partition is the layout of 35bdf5c in the outline of the RTL
  freeze (94.176 x 85.32 um, 8,035.1 um2 against the goal of 8,040): SIGNOFF
  PASS, setup +11.7 ps at SS, hold +10.2 ps at FF, IR 0.23%; scan shift,
  cell shares, clock report and Liberty comparison pass
  (`runs/2026-12-29_partition_flush_match.rst`).
- **Top `mce_top`**: not laid out on the current RTL. Its run of 29 and 30
  December (on the partition views of 35bdf5c, flow of ec4fdf2 and ECO
  scripts of e20386d) was routed (22 passes, one violation; setup -164.1
  ps, TNS -46.87 ns before its ECO) and through the ECO's functional and
  shift sessions (+0.07 ps, hold +5.0 ps with changed nets unrouted), but
  its build folder was lost when the build machine was replaced, before
  the ECO's reroute (`runs/2026-12-30_top_route.rst`). The next run starts
  from synthesis on the partition views of the current RTL, with two
  changes from that run's reading: the drain's per-bank read selects are
  kept apart from the sequencer's registers in synthesis (a synthesis
  trial showed one 2-bit register driving the beat multiplexers of all
  eight drain buffers, the head of the routed `bus_data` class), and the
  later clocks at failing gated registers are given in the global route's
  setup stage, before the detailed route, as well as in the ECO
  (`runs/2026-12-30_partition_link_periods.rst`). The last finished top
  layout is the release run's, on the RTL before the repairs (below).
- **Top, RTL before the repairs**: SIGNOFF FAIL in the release run
  (`runs/2026-12-27_release_run.rst`): setup -189.9 ps at SS on 1,190
  endpoints, output setup -11.0 ps, hold -5.4 ps at FF, slew, `cfg_clk` port
  skew 122.8 ps and clock-pin slew at TT, one router marker. A
  threshold-voltage ECO took a copy of it to -124.2 ps
  (`runs/2026-12-28_top_vt_eco.rst`), and a rebuild under the 320 ps pin
  limit read -103.3 ps in own timing after its ECO stages, with no sign-off
  (`runs/2026-12-28_top_rebuild_limit.rst`). Flat timing across both levels
  failed on the drain's bus nets (`runs/2026-12-28_flat_timing_read.rst`).

Each figure below names its run record, and each record the commit of its
flow. This README was last brought up to date at the commit that carries it.

## Targets and results

Partition figures come from the sign-off of the partition laid out on the
RTL of 35bdf5c in the freeze outline (`runs/2026-12-29_partition_flush_match.rst`)
and its own checks; the current RTL differs from it in the ingress's flush
restart flag, and its layout has not been signed off. Top figures marked "release" come from the release run's
top sign-off (`runs/2026-12-27_release_run.rst`), on the RTL before the
repairs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.0 GHz, partition | met at sign-off | +11.7 ps SS, +150.5 ps TT, +219.1 ps FF | partition sign-off |
| Hold, partition, func | met at every corner | +26.1 ps SS, +15.7 ps TT, +10.2 ps FF | same |
| Hold, partition, shift | met at every corner | +19.0 ps SS, +15.7 ps TT, +10.2 ps FF | same |
| Setup at 1.0 GHz, top | met at sign-off | release -189.9 ps SS on 1,190 of 38,905 endpoints, output setup -11.0 ps | release run, top sign-off; open |
| Hold, top | met at every corner | release -5.4 ps FF on 10 endpoints (func) and 11 (shift); every other mode and corner met, shift output hold included | same; open |
| `rx_beat_rate_pct` | at least 100 | 100 | partition sign-off (bench) |
| `bank_beat_rate_pct` | at least 200 | 200 | same |
| One beat per link clock at FIFO depth 6 and 10 | 100 | 100 and 100 | `make depths`, commit 6d1f908 (RTL before the repairs; not run since) |
| Line rates by shape | specification, section 11.2 | 100% full line and both two-write shapes, 44.5% four one-beat writes, 18.1% eight | bench, credit run (`line_rates`) |
| SRAM input setup and hold | 55 ps with the 10% derate | 55.00 ps under both top SDCs | `make sram-checks` |
| Fence from a source holding nothing | within 4 cycles | bench on the current RTL: answer on edge C+3 (fourth cycle), also with its link reset starting, at link periods of 0.8 to 1.25 ns (1,030 cases) and after a second flush a cycle later (64 cases); not yet in a signed-off partition (the signed-off layout of 35bdf5c holds C+3 at 1.0 ns links only); under 2 ns after the pin's fall C+4 in some phases (open, below) | testbench fence, link reset and core reset runs, commit ec3c299 |
| Partition cells | planned 20,000, bound 30,000 | 22,387 synthesized; sign-off's size check counts 20,813 without buffers and ties | partition sign-off (size) |
| Partition Liberty against its own timing | within 10 ps, or explained | pass at SS, TT and FF | `make liberty-compare` on the partition's views |
| Top cells of its own | planned 80,000, bound 120,000 | repaired 87,925 synthesized (release 85,750); the size check counts 80,995 without buffers and ties | `signoff run --only size` passes, RTL of commit 14ebb3d |
| Utilization at start | 58% partition, 52% top | release 58.0%, 51.8%; with the repaired RTL in the frozen outline 59.4% partition | floorplan check (release run: 16 of 16 on the top); partition floorplan's `outline.txt` |
| Die | about 3:2; 8,040 and 104,700 um2 goals | partition 8,035.1 um2 (goal check passes); top 394.85 x 265.14 um (1.49), 104,690 um2 in the release run, the same outline kept | partition sign-off (goals); release run |
| Channels between partitions | at most 12 um | 2.59 um | floorplan check |
| SLVT share | at most 28% | 7.29% partition; release top 12.32% of its standard cells | `make cell-shares-port`, `make cell-shares-top`, release run |
| core_clk, partition alone | within 595 ps and 100 ps | 320.0 ps at most, spread 29.6 ps (func, SS) | `make clock-report-port` |
| lnk_clk | 350 ps, 80 ps | 274.4 ps at most, spread 40.3 ps | same |
| Partition trees in shift | land together | pass in shift at SS, TT and FF; scan_clk port skew 36.4 ps at SS | same; partition sign-off (clocks) |
| core_clk flat across top and partitions | 595 ps and 100 ps | release at most 566.1 ps, spread 66.1 ps (func, SS); each of the 6 mode and corner runs passes | `make clock-report-top`, release run |
| cfg_clk | 420 ps | release 404.3 ps | same |
| lnk_clk at the top | 350 ps, 80 ps | release 268.7 ps at most, spread 45.7 ps | same |
| Hold-buffer share | 8% partition, 10% top | 5.23% partition; release top 5.46% | `make cell-shares-port`, release run |
| Static IR drop | 1% partition, 2% top | partition 0.22% VDD, 0.23% VSS; release top 1.69% VDD, 1.74% VSS | partition sign-off; release run, top sign-off |
| Routing, DRC and LVS | clean | partition clean; release top: DRC 0, LVS items all pass, one M2 spacing router marker at a partition margin | partition sign-off; release run, open (`runs/2026-12-27_route_markers.rst`) |
| Power | reported | partition 8.33 mW on the workload at TT; release top 96.64 mW on the workload at TT (SRAM and partition power from their views, an estimate) | release run, top sign-off |
| Scan shift | every chain | 4 of 4 partition chains; 40 of 40 top chains | `make scan-shift-port`, `make scan-shift-top`, release run |
| Four-state reset check | no unknown control output | pass (both forms) | `make xcheck` |
| Coverage | 90% lines and branches | partition 100% lines and branches | partition sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30, 18 of 20 control | partition sign-off mutants check |
| Protocol models | no error | no error (34.4M and 1.28M states) | `make model` |

## Closed and open

Closed:

- Specification, interface, integration notes, design review (second
  reading and findings R14 to R18), the two Murphi models, the RTL and its
  testbench, mutants and coverage.
- Floorplan of both levels at the specification's start utilization, with
  every SRAM upright and the root cells beside `core_clk` (floorplan check,
  16 of 16 on the rebuilt top).
- Partition on the RTL of 35bdf5c, in the outline of the RTL freeze:
  SIGNOFF PASS after its ECO stage, with its own checks
  (`runs/2026-12-29_partition_flush_match.rst`).
- RTL repairs of 28 December, the ingress flush match of 29 December and
  the flush restart flag of 30 December, each with a bench check that fails
  on the RTL before it (`runs/2026-12-28_rtl_repairs.rst`,
  `runs/2026-12-29_partition_flush_match.rst`,
  `runs/2026-12-30_partition_link_periods.rst`), the SRAM check derate with
  its own check, the size limits and the interface corrections.
- Top, through its ECO stage in the release run: designed core tree with
  its taps balanced at 543.8 ps on the extracted parasitics (the trunk's
  double spacing), power grid around the banks (IR 1.69% and 1.74%), DRC
  clean, LVS items passing, scan shift through 40 chains, hold cells 5.46%,
  SLVT 12.32%, floorplan check 16 of 16; the joined ECO's reroute ended at
  one marker. The flat clock report passes at every mode and corner
  (`core_clk` at most 566.1 ps, spread 66.1 ps at SS; `cfg_clk` 404.3 ps).
- Hand-off: `make views` and `make handoff`, the partition's Liberty checked
  against its own timing, the clock and hold report (`doc/clock_hold.rst`,
  generated from the release run's databases).

Open, each with its figure in `signoff/pending` or the run records:

- The partition's layout on the current RTL: routed through its ECO stage,
  SIGNOFF FAIL on setup by 5.2 ps at one endpoint (`ingress_ready` into the
  ingress head entries, func SS); an ECO on the routed database for that
  path and a sign-off again are next
  (`runs/2026-12-31_partition_restart_flag.rst`, `signoff/pending`).

- The top's layout and sign-off on the current RTL and partition views.
  Its run of 29 and 30 December was lost with its build folder before the
  ECO's reroute; the next run starts from synthesis on the partition views
  of the current RTL. From synthesis it takes about ten hours: about 2 h 20
  min to the global route's setup stage, the detailed route (about three
  hours on 12 threads, capped at 22 passes), the final stage and the ECO's
  two sessions (about 50 min), the ECO's reroute (about two hours), the
  threshold-voltage ECO, sign-off and the top's own checks, flat timing
  and the pin map (about two hours). The pin map
  (`doc/integration_pins.rst`) is still the one generated from the
  partition's view of 35bdf5c and the top's abstract after its global
  route (`make pin-map-early`), and is made again from the final views by
  `make pin-map`. Every top sign-off figure in this README is of the RTL
  before the repairs.
- Top setup on the current RTL: -63.8 ps at the end of the global route's
  setup stage, -164.1 ps (TNS -46.87 ns) once routed, before the ECO. The
  worst classes run from plain registers late in their trees into gated
  registers early in theirs; the ECO now delays the clocks of such gates
  and registers (`flow/lib/gate_skew.tcl`) before its repairs, and its
  sessions read +0.07 ps and hold +5.0 ps with changed nets unrouted. On
  the routed top the global route's estimates are 31.6 ps optimistic on
  average below 100 ps of slack, most on the wide read muxes' select nets
  (`runs/2026-12-30_top_route.rst`). The ECO's reroute did not finish. The
  next run gives the later clocks in the global route's setup stage too,
  and keeps the drain's per-bank read selects apart in synthesis; neither
  has been laid out yet.
- A fence accepted less than 2 ns after its source's link reset pin falls,
  with a beat that the flush drops still in the FIFO, can be answered on
  C + 4 in some phases (scratch runs, not in the bench). The interface does
  not say how soon after the fall a source counts as in link reset; the
  bench holds C + 3 from two core cycles after it
  (`runs/2026-12-30_partition_link_periods.rst`).
- Top setup (-189.9 ps), output setup (-11.0 ps) and hold (-5.4 ps at FF)
  at the release run's sign-off. The worst class is the banks' fence masks
  into the open lines' gated byte registers, with a data path of about
  1,057 ps; every tap's registers land within 544.9 to 559.1 ps, and the
  capture clock is early by the 5% derates on the 470 ps of clock path that
  two taps do not share. The crossbar's `b1_data` and the drain's
  `bus_data` classes follow. A second ECO round on the routed top repaired
  to -95.8 ps before its reroute, which did not converge in the spine
  (4,533 router violations, -253.3 ps after it): the repairs belong before
  the route. The threshold-voltage ECO, which needs no route, took a copy
  of that top to -124.2 ps and met output setup at a sign-off probe; the
  fence class is left, with its data path of the fastest flavour along its
  length (`runs/2026-12-28_top_vt_eco.rst`).
- Top slew (43 pins over 320 ps at SS), clock-pin slew at TT (35 pins over
  60 ps) and the `cfg_clk` port skew (122.8 ps). The tree stage now copies a
  clock gate at 20 registers at most and delays the early `cfg_clk` port
  registers, at the tree stage and again on the global route. Both steps
  ran in the top run of 29 December on the current partition views (on the
  global route, 29 port registers on four leaf nets given 1 to 2 buffers
  each); no top has been routed with them.
- One router marker at a partition's side margin in the release run; the
  fix (routing obstructions at the abstracts' open edges, made after the
  power grid) is in the floorplan, and the rebuild's first detailed route
  ended with no marker; its ECO reroute and sign-off are still to come.
- Flat timing across both levels (release run): func SS setup -499.9 ps on
  the drain's bus registers into two partitions' formatter registers (the
  1.62 ns edges above; now limited by the top's SDC, not yet built under
  it), hold -5.4 ps at FF and -10.3 ps in shift at SS. The link ports' rx
  and tx classes read worse flat than at sign-off because the two count the
  link budgets from different references; which one the chip uses is open
  (`doc/integration.rst`, section 9).

## Release 1.0

The release run of `make signoff` runs in a clean clone with an empty build
folder (`runs/2026-12-27_release_run.rst`). It was started at commit
d260cae; its checkout was moved forward at stage boundaries to commits that
change only stages not yet run, records and docs, and it was stopped and
resumed at stage boundaries at each session's end. Every partition step
passed. The top's flow ran through its tree stage (resumed after a flow
error fixed at 743880d), global route, detailed route and joined ECO stage
(commit 41b7bb0 for its scripts), and its sign-off gave SIGNOFF FAIL with
the figures above; the views, feed points, floorplan check, scan shift and
cell shares, clock report, clock and hold report and four-state steps
passed, and flat timing failed; the run ended on 27 December at 22:35 with
every step passed but the top's sign-off and flat timing. Its checkout
stood at 04336e2 at the end. After the end, at 47d82be, the partition's
sign-off was run again (SIGNOFF PASS, the same figures) and the top's
levels and LVS checks with it (both pass).

Release 1.0 is the tag `v1.0`, on commit 9ef1ddc.
It is not signed off at the top: it goes ahead from the release run's
routed databases (the partition signed off, the top through its ECO stage)
with the misses listed above, in `signoff/pending` and in
`doc/integration.rst`.

## RTL freeze

RTL freeze is declared at commit 95ef7b8, the RTL of every run in this pass.
From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

Changes since the freeze: the open line's eviction request is kept in a flop
loaded with its expression of the flops' next values (the cycle behaviour is
unchanged, proved by `make formal-evict`), since the fence mask compare was
the head of the top's worst setup class in three passes
(`runs/2026-12-28_top_eco_rounds.rst`). The bank rows' pick signal
`pick_ready` is kept in a flop in the same way (proved by `make
formal-pick`), because with the request in a flop the fence masks still
headed the worst classes through the rows' eviction pick
(`runs/2026-12-28_top_rebuild_limit.rst`). With both flops the fence mask
register ends at the rows' two pick registers and no longer reaches the
line switch. The release run and every top run before 28 December were
made on the frozen RTL; the top rebuild of 28 December runs the RTL of
893cb46 (the request flop only), and the pick flop (7a5e84e) is not yet in
any layout. The mutant check passed on it (29 of 30, 17 of 20 control), with
two new survivors in bank 1's row age logic (rows 42 and 20) that the bench
did not catch; the bench now ages out a line in every row of both banks and
catches both (hand mutations in scratch copies), and the check then read 30
of 30 and 18 of 20 control (`runs/2026-12-28_mutants_age.rst`). The two
older survivors, read as unobservable at legal inputs, stand as listed in
`runs/2026-12-25_mutants.rst`.

The repairs of 28 December (`runs/2026-12-28_rtl_repairs.rst`) mend four
faults that bench checks found: a fence that waited behind another, or was
accepted during its source's link reset, let later beats out before its
answer (new partition input `fence_wait`); a write of `AGE_PERIOD` did not
restart the period; STATUS missed a waiting fence; and the header credit
loop held lines of several writes below the rates of specification section
11.2 (header queue 11 entries, freed with a write's first beat). On the
repaired RTL the sign-off bench, coverage and mutant checks pass on both
levels. The top's two control survivors are the two read before (a flush
acknowledge synchronizer, a formatter slot gate); the partition's run lists
two control survivors (the header queue's entry 2 write gate, the core reset
flop). All of them are read in `runs/2026-12-29_mutants_repaired.rst`: the
bench now fills each header queue entry and runs a core reset in shift,
which catches the write gate and a link root multiplexer stuck in shift, and
the others change nothing at the top's ports at legal inputs.

The later ECO round of the top (`flow/mce_top/eco_round.tcl`, make target
`6_eco2.done`) and the probes in `runs/probes/` stay in the tree outside the
build and CI. They were last run on the release run's databases at commit
2fe961c; the tree-stage steps that the new layout takes from the round
(gate copies, port register chains) are in `flow/mce_top/clock.tcl` and
`flow/mce_top/clock_grt.tcl`.

## Using the repository

Tools the project needs, all installed on the build machine and not part of
this repository: the `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog (`make xcheck`),
and for `make model` the Debian package `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: calls `make ci` |
| `make ci` | function checks, coverage and mutants on the top, bench and coverage on the partition, the four-state reset check, the partition through global placement and its placed-design gate, `signoff run --early` on both levels, the floorplan and scan check, each check's planted-fault run, the source date check, the path class test, the ECO marker reading test, the SRAM input check with its planted SDC and the two k-induction proofs of the flops added after the freeze (`make formal-evict`, `make formal-pick`) |
| `make bench`, `make depths`, `make xcheck` | the testbench runs, the workload at FIFO depths 6 and 10, the four-state reset check |
| `make model` | the two Murphi protocol models (outside CI) |
| `make source-dates-test` | checks that a top-level make sets each unchanged source of a fresh clone back to its recorded date, so that only an edited one redoes the stages that read it (Cobbler-MCE Integration Notes, section 1.1) |
| `make sram-checks`, `make sram-checks-fault` | the SRAMs' input setup and hold check times (55 ps) under each top SDC, and a planted SDC with delay derates alone that must fail |
| `make eco-markers-test` | the ECO's reading of the router's markers (`flow/lib/eco_route.tcl`) on a routed top's report, and three planted reports that must stop it |
| `make path-classes-test` | `scripts/path_classes.py`, which groups the worst timing paths of a sign-off folder or stage log into classes (Cobbler-MCE Integration Notes, section 1.2), on a hand-made report and its planted faults |
| `make mce_port-final`, `make mce_top-final` | each level's flow to the routed, filled database and GDS; the partition's includes the ECO stage on the routed database, the top's its ECO stage and then the threshold-voltage ECO (`flow/mce_top/eco_vt.tcl`: flavour swaps of one footprint only, no route) |
| `make vt-check-fault` | the threshold-voltage ECO's checks on the routed top, each with a planted fault that must stop the session (a cell of another footprint, a net without its wire); a step of `make signoff` |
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
| `make -f flow/flow.mk mce_top-final MCE_ECO_ROUNDS_mce_top="2"` | later ECO rounds on the top's ECO'd routed database (off by default: the second round's reroute did not converge) |

A clean clone with an empty HOME passed `bash .ci/run` (`ci: 13 passed, 0
failed`, `sram-checks`, `sram-checks-fault`, `formal-evict` and `formal-pick`
among them) at commit ec3c299 with `NUM_CORES=12`, in 24 minutes; the
commits after it change documents only.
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
