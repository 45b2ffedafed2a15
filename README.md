# Cobbler-MCE

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to multicast
windows; the engine merges them into 64-byte lines in two combining banks and
replicates each line to every port of its group. It is built on ASAP7 for a
1.0 GHz core clock in two levels: the port partition `mce_port`, hardened once
and placed eight times, and the top `mce_top` with the crossbar, the two banks
and their twelve SRAMs, the drain, the fence unit and the AXI4-Lite registers.

![mce_top placed: global-route congestion over the spine](runs/pictures/mce_top_place_congestion.png)

**Not signed off.** The design is at the trial netlist: full RTL that passes
its testbench, and both levels placed on the floorplan. Clock trees, routing,
GDS and the full sign-off run are not done yet.

## Targets and results

The table gives each target of the specification against what has been
measured so far. Placement figures use estimated parasitics at the slow
corner (SS, 5% OCV, 30 ps setup uncertainty) and are not sign-off figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.0 GHz, partition | met at sign-off | +49.1 ps at placement | `runs/2026-12-25_placement.rst`, commit 6d1f908 |
| Setup at 1.0 GHz, top | met at sign-off | -3.7 ps at placement | same |
| Hold at every corner | met | not measured (no clock tree) | |
| `rx_beat_rate_pct` | at least 100 | 100 | testbench workload run, commit 6d1f908 (RTL and bench unchanged since) |
| `bank_beat_rate_pct` | at least 200 | 200 | same |
| One beat per link clock at FIFO depth 6 and 10 | 100 | 100 and 100 | `make depths`, commit 6d1f908 |
| Fence from a source holding nothing | within 4 cycles | answer on edge C+3 (fourth cycle) | testbench fence run |
| Partition cells | about 20,000 | 21,795 synthesized, 21,834 placed | `runs/2026-12-25_first_synthesis.rst` |
| Top cells of its own | about 18,000 | about 76,000 synthesized, 92,381 placed | same; open item |
| Partition utilization at start | 58% | 57.7% of synthesized cells, 67.4% at placement start with scan flops | floorplan check; open item |
| Top utilization at start | 52% | 51.9% of synthesized cells, 55.4% at placement start | floorplan check; open item |
| Die aspect | about 3:2 | 372.8 x 250.6 um (1.49) | placement record |
| Channels between partitions | at most 12 um | 8.2 um | floorplan check |
| Top global route | no overflow at the bank columns | 378,372 overflow (capped trial route), spine saturated | placement record; open |
| SLVT share | at most 28% | 10.8% partition, 10.5% top | placement reports |
| Clock skew and insertion | item 5 of the requirements | not measured (no tree) | |
| Hold-buffer share | 8% partition, 10% top | not measured | |
| Static IR drop | 1% partition, 2% top | not measured | |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | `runs/2026-12-25_mutants.rst` |
| Protocol models | no error | no error (34.4M and 1.28M states) | `make model` |

## Closed and open

Closed:

- Specification, interface, integration notes and the design review of the
  specification (`doc/`), with the plan's earlier findings and the protocol
  models' counterexamples in one table.
- Two Murphi models, clean with every rule of the specification.
- Full RTL of both levels; the twelve testbench runs pass
  (`signoff run --only lock,design,bench` passes on both levels), mutants pass.
- Both levels placed at the slow corner with the worst setup slack within
  50 ps of zero; `signoff run --early` passes on both levels.

Open, each with its figure in `signoff/pending` or in the run records:

- The top's trial global route overflows along the whole spine (378,372 at
  five rip-up passes). The floorplan must change before routing.
- The top holds about four times the estimated cells of its own, over the
  size check's bound of 1.5 x 36,000; the storage that causes it is
  function.
- Utilization at placement start is 67% in the partition and 55% at the top,
  because the outlines are sized before the scan flop swap.
- The SRAMs have no placement halo, and the cfg_clk divider flop is a scan
  flop off every chain.
- Not started: clock trees, routing, GDS, views, the full sign-off run,
  coverage, the scan shift simulation, flat timing, IR drop and the clock
  and hold reports.

RTL freeze has not been declared.

## Using the repository

Tools the project needs, all installed on the build machine and not part of
this repository: the `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, and for `make model` the Debian
package `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: calls `make ci` |
| `make ci` | function checks and mutants on the top, bench on the partition, the partition through global placement, `signoff run --early` on both levels, the floorplan and scan check and its planted-fault run |
| `make bench` | the twelve testbench runs in Verilator |
| `make depths` | the sustained workload at `PORT_FIFO_DEPTH` 6 and 10 |
| `make model` | the two Murphi protocol models (outside CI) |
| `make mce_port-place`, `make mce_top-place` | the flow of each level through global placement and repair |
| `make check-floorplan-top` | the floorplan and scan check on the placed top |
| `make signoff` | every level to GDS and the full sign-off (not complete yet) |

A clean clone with an empty HOME passed `bash .ci/run` in 19 minutes at
commit 6d1f908 (`ci: 6 passed, 0 failed`). Build products go to `build/`,
which is never committed.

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
