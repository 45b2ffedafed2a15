# Cobbler-MCE

Cobbler-MCE is the multicast write-combining engine of a PCIe 5.0 accelerator
switch with eight x16 ports. Accelerators send small posted writes to multicast
windows; the engine merges them into 64-byte lines in two combining banks and
replicates each line to every port of its group. It is built on ASAP7 for a
1.0 GHz core clock in two levels: the port partition `mce_port`, hardened once
and placed eight times, and the top `mce_top` with the crossbar, the two banks
and their twelve SRAMs, the drain, the fence unit and the AXI4-Lite registers.

![mce_top placed, slow-corner setup at placement](runs/pictures/mce_top_layout.png)

**Not signed off.** The design is at the trial netlist: full RTL that passes
its testbench, and both levels placed on the floorplan. Clock trees, routing,
GDS and the full sign-off run are not done yet.

## Targets and results

Figures come from commit `FIGURE_COMMIT` unless the row names another run;
each run's record is in `runs/`.

TARGET_TABLE

## Closed and open

CLOSED_OPEN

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

Build products go to `build/`, which is never committed.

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
