# ==============================================================
# Makefile  Cobbler-MCE build, checks and sign-off
# ==============================================================

SHELL       := /bin/bash
NUM_CORES   ?= 8
FLOW_CORES  ?= $(NUM_CORES)
export TMPDIR ?= /tmp

include scripts/source_dates.mk
include tb/tb.mk
include flow/flow.mk
include model/model.mk

PORT_RESULTS := build/flow/mce_port/results
CHECK_SDC    ?= constraints/mce_port_func.sdc
TOP_RESULTS  := build/flow/mce_top/results

.PHONY: all vt-check-fault ci ci-function formal-evict formal-pick ci-flow ci-flow-fault ci-early ci-floorplan ci-floorplan-fault check-floorplan-top \
        check-floorplan-top-fault depths pin-map pin-map-early signoff clean \
        scan-shift-port scan-shift-top scan-shift-fault cell-shares-port cell-shares-top cell-shares-fault feed-points \
        clock-report-port clock-report-top clock-report-fault clock-slew-fault clock-hold-report flat-timing \
        flat-timing-fault signoff-mce_port signoff-mce_top handoff liberty-compare liberty-compare-fault \
        source-dates-test path-classes-test eco-markers-test sram-checks sram-checks-fault

all: mce_top-place

include tb/xcheck/xcheck.mk

# ---------------- continuous integration ----------------

# The function checks run beside the flow; each step prints its own verdict and the summary line counts them.
ci:
	@mkdir -p build/ci; \
	$(MAKE) --no-print-directory ci-function NUM_CORES=$(NUM_CORES) > build/ci/function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; \
	for step in source-dates-test path-classes-test eco-markers-test sram-checks sram-checks-fault formal-evict formal-pick ci-flow ci-flow-fault ci-early ci-floorplan ci-floorplan-fault; do \
	  if $(MAKE) --no-print-directory $$step FLOW_CORES=$(NUM_CORES); then \
	    echo "ci step $$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "ci step $$step: FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if wait $$function_job; then \
	  echo "ci step ci-function: pass"; passed=$$((passed + 1)); \
	else \
	  echo "ci step ci-function: FAIL"; failed=$$((failed + 1)); \
	fi; \
	tail -25 build/ci/function.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The SRAM input checks at 55 ps under both top SDCs, and a planted SDC that derates the SRAMs' delays alone.
sram-checks:
	bash scripts/sram_checks.sh

sram-checks-fault:
	! SRAM_CHECK_SDCS=tests/cases/sram_cell_delay_only.sdc SRAM_CHECK_DIR=build/timing_scripts/sram_checks_fault \
	  bash scripts/sram_checks.sh > build/sram_checks_fault.log 2>&1
	grep -q "FAIL  tests/cases/sram_cell_delay_only.sdc: fakeram7_64x256 we_in library hold time 50.00 ps" \
	  build/sram_checks_fault.log

# Proof that the open line's eviction request flop equals the expression it replaced (tests/formal): the proof
# must pass and its planted case (the fence mask inverted in the reference) must fail.
formal-evict:
	@rm -rf build/formal && mkdir -p build/formal && cp tests/formal/evict_want.sby tests/formal/evict_want.sv build/formal/
	@sed -i 's|^\.\./\.\./|$(CURDIR)/|' build/formal/evict_want.sby
	@cd build/formal && sby -f evict_want.sby proof > proof.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' proof.log; then echo "FAIL  evict_want proof (build/formal/proof.log)"; exit 1; fi
	@cd build/formal && sby -f evict_want.sby plant > plant.log 2>&1; \
	  if ! grep -q 'DONE (FAIL' plant.log; then echo "FAIL  evict_want planted case not caught (build/formal/plant.log)"; exit 1; fi
	@echo "PASS  evict_want: proved by k-induction; the planted case fails"

# Proof that the bank rows' pick flop equals the expression it replaced (tests/formal): the proof must pass
# and its planted case (the reference reads the fence mask a cycle early) must fail.
formal-pick:
	@rm -rf build/formal-pick && mkdir -p build/formal-pick && cp tests/formal/pick_ready.sby tests/formal/pick_ready.sv build/formal-pick/
	@sed -i 's|^\.\./\.\./|$(CURDIR)/|' build/formal-pick/pick_ready.sby
	@cd build/formal-pick && sby -f pick_ready.sby proof > proof.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' proof.log; then echo "FAIL  pick_ready proof (build/formal-pick/proof.log)"; exit 1; fi
	@cd build/formal-pick && sby -f pick_ready.sby plant > plant.log 2>&1; \
	  if ! grep -q 'DONE (FAIL' plant.log; then echo "FAIL  pick_ready planted case not caught (build/formal-pick/plant.log)"; exit 1; fi
	@echo "PASS  pick_ready: proved by k-induction; the planted case fails"

ci-function: xcheck
	signoff run signoff/mce_top.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/ci_function
	signoff run signoff/mce_port.toml --only lock,design,bench,coverage -j $(NUM_CORES) --out build/signoff/ci_function_port

# The partition through global placement and repair, then a gate that fails on a name in the SDC that matches
# nothing, an unconstrained endpoint, an illegal placement or macro, or a supply pin on no net.
ci-flow: mce_port-place-report
	$(call flow_orfs,mce_port) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_place_check \
	  MCE_PLACED=$(PORT_RESULTS)/3_place.odb MCE_SDC=$(CHECK_SDC)

# The same gate must fail on an SDC that names a port the partition does not have.
ci-flow-fault: ci-flow
	mkdir -p build/checks
	! $(MAKE) --no-print-directory -o mce_port-place-report ci-flow CHECK_SDC=tests/cases/unmatched_port.sdc > build/checks/flow_fault.log 2>&1
	grep -q "FAIL  sdc/unmatched" build/checks/flow_fault.log
	@echo "placed-design gate fails on the planted unmatched name"

ci-early: ci-flow
	signoff run signoff/mce_port.toml --early $(PORT_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/ci_early_port
	$(MAKE) --no-print-directory mce_top-synth MCE_ABSTRACT_STAGE=3_place
	signoff run signoff/mce_top.toml --early $(TOP_RESULTS)/1_synth.v -j $(NUM_CORES) --out build/signoff/ci_early_top

ci-floorplan: ci-flow
	MCE_LEVEL=mce_port MCE_START_ODB=$(PORT_RESULTS)/2_1_floorplan.odb MCE_PLACED=$(PORT_RESULTS)/3_place.odb \
	  MCE_CONFIG=flow/mce_port/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check must fail on a partition with a pin on the wrong edge and a broken chain.
ci-floorplan-fault: ci-flow
	mkdir -p build/checks
	MCE_PLACED=$(PORT_RESULTS)/3_place.odb MCE_FAULTY=build/checks/faulty.odb \
	  openroad -exit -no_init tests/cases/floorplan_fault.tcl > build/checks/fault.log 2>&1
	! MCE_LEVEL=mce_port MCE_START_ODB=$(PORT_RESULTS)/2_1_floorplan.odb MCE_PLACED=build/checks/faulty.odb \
	  MCE_CONFIG=flow/mce_port/config.mk openroad -exit -no_init scripts/check_floorplan.tcl > build/checks/fault_check.log 2>&1
	grep -q "FAIL  pins/sides" build/checks/fault_check.log
	grep -q "FAIL  scan/chains" build/checks/fault_check.log
	@echo "floorplan check fails on the planted faults"

# The top is placed outside CI. Its root cells are judged after the tree, which may move cells.
check-floorplan-top: mce_top-cts
	MCE_LEVEL=mce_top MCE_START_ODB=$(TOP_RESULTS)/2_1_floorplan.odb MCE_PLACED=$(TOP_RESULTS)/3_place.odb \
	  MCE_TREE_ODB=$(TOP_RESULTS)/4_cts.odb MCE_CONFIG=flow/mce_top/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# The same check must fail on a copy of the placed top with one SRAM turned by 90 degrees.
check-floorplan-top-fault: mce_top-cts
	mkdir -p build/checks
	MCE_PLACED=$(TOP_RESULTS)/3_place.odb MCE_FAULTY=build/checks/top_turned_sram.odb \
	  openroad -exit -no_init tests/cases/floorplan_turned_sram.tcl > build/checks/top_fault.log 2>&1
	! MCE_LEVEL=mce_top MCE_START_ODB=$(TOP_RESULTS)/2_1_floorplan.odb MCE_PLACED=build/checks/top_turned_sram.odb \
	  MCE_TREE_ODB=$(TOP_RESULTS)/4_cts.odb MCE_CONFIG=flow/mce_top/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl > build/checks/top_fault_check.log 2>&1
	grep -q "FAIL  macros/upright" build/checks/top_fault_check.log
	@echo "floorplan check fails on the turned SRAM"

# ---------------- own checks ----------------

depths:
	bash tests/run_depths.sh

# In a fresh clone, unchanged sources take their recorded dates back and an edited one redoes the rule that reads
# it. Both planted cases must fail: the restore step left out, and a manifest that already holds the edit.
source-dates-test:
	bash tests/source_dates.sh
	mkdir -p build/checks
	! bash tests/source_dates.sh --without-restore > build/checks/source_dates_without_restore.log 2>&1
	grep -q "FAIL  dates/unchanged" build/checks/source_dates_without_restore.log
	! bash tests/source_dates.sh --stale-manifest > build/checks/source_dates_stale.log 2>&1
	grep -q "FAIL  make/rebuild" build/checks/source_dates_stale.log
	@echo "source date check fails on both planted cases"

# Worst paths grouped by start and end, for the run records: a hand-made sign-off folder (one mode, its three
# corners) and a stage log against their expected tables, which the script wrote and which were checked by hand
# against the reports. The planted cases must fail: a report cut inside a path, a corner without its hold
# report, and times that read as neither ps nor ns.
PATH_CLASSES_DIR := build/checks/path_classes
PATH_CLASSES     := python3 scripts/path_classes.py

# The ECO's reading of the router's markers (flow/lib/eco_route.tcl) on a routed top's report and three planted
# reports that must stop it
eco-markers-test:
	openroad -no_init -no_splash -exit tests/eco_markers.tcl

# The threshold-voltage ECO's checks (flow/mce_top/eco_vt.tcl) on a routed top: one buffer given a cell of another
# footprint must stop the session on FLW-0804, one net without its wire on FLW-0813.
vt-check-fault: mce_top-final
	! $(MAKE) -f flow/flow.mk mce_top-orfs ORFS_TARGETS="run RUN_SCRIPT=flow/mce_top/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=6_vt_fault" MCE_VT_PLANT=footprint > $(TOP_RESULTS)/../logs/vt_check_fault.out 2>&1
	grep -q "FLW-0804" $(TOP_RESULTS)/../logs/6_vt_fault.log
	! $(MAKE) -f flow/flow.mk mce_top-orfs ORFS_TARGETS="run RUN_SCRIPT=flow/mce_top/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=6_vt_fault_wire" MCE_VT_PLANT=wire > $(TOP_RESULTS)/../logs/vt_check_fault_wire.out 2>&1
	grep -q "FLW-0813" $(TOP_RESULTS)/../logs/6_vt_fault_wire.log
	@echo "vt-check-fault: the checks stopped both planted cases"

path-classes-test:
	rm -rf $(PATH_CLASSES_DIR)
	for corner in SS TT FF; do \
	  mkdir -p $(PATH_CLASSES_DIR)/signoff/timing/func/$$corner && \
	  cp tests/cases/path_classes/setup.rpt tests/cases/path_classes/hold.rpt \
	    $(PATH_CLASSES_DIR)/signoff/timing/func/$$corner/ || exit 1; \
	done
	$(PATH_CLASSES) --paths 5 $(PATH_CLASSES_DIR)/signoff > $(PATH_CLASSES_DIR)/signoff.txt
	diff tests/cases/path_classes/expected_signoff.txt $(PATH_CLASSES_DIR)/signoff.txt
	$(PATH_CLASSES) --depth 2 --tsv tests/cases/path_classes/stage_timing.rpt > $(PATH_CLASSES_DIR)/stage.tsv
	diff tests/cases/path_classes/expected_stage.tsv $(PATH_CLASSES_DIR)/stage.tsv
	head -n 100 tests/cases/path_classes/setup.rpt > $(PATH_CLASSES_DIR)/cut.rpt
	! $(PATH_CLASSES) $(PATH_CLASSES_DIR)/cut.rpt > $(PATH_CLASSES_DIR)/cut.log 2>&1
	grep -q "FAIL .*has no slack" $(PATH_CLASSES_DIR)/cut.log
	rm $(PATH_CLASSES_DIR)/signoff/timing/func/TT/hold.rpt
	! $(PATH_CLASSES) $(PATH_CLASSES_DIR)/signoff > $(PATH_CLASSES_DIR)/missing.log 2>&1
	grep -q "FAIL .*missing report for mode func at TT" $(PATH_CLASSES_DIR)/missing.log
	! $(PATH_CLASSES) tests/cases/path_classes/units_unknown.rpt > $(PATH_CLASSES_DIR)/units.log 2>&1
	grep -q "FAIL .*units undecidable" $(PATH_CLASSES_DIR)/units.log
	@echo "path classes match the expected tables and fail on the three planted cases"

# Shift through every chain of a routed level's netlist; the top's 32 partition chains run through the
# partition's netlist. The planted case breaks two chains of a copy and must fail on them.
scan-shift-port: mce_port-final
	scripts/scan_shift.sh mce_port $(PORT_RESULTS)/6_final.v

scan-shift-top: mce_top-final
	scripts/scan_shift.sh mce_top $(TOP_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.v

scan-shift-fault: mce_port-final
	tests/cases/scan_shift_fault.sh $(PORT_RESULTS)/6_final.v

# The top's bump feed points on its M9 straps, 40 um apart for each rail, with the SRAMs' estimated power, as
# sign-off's power table. The generated file is committed.
feed-points: mce_top-final
	MCE_ODB=$(TOP_RESULTS)/6_final.odb MCE_FEED_PITCH=40 MCE_POWER_TOML=signoff/mce_top.power.toml \
	  MCE_MACRO_MW="fakeram7_64x256 6.0 fakeram7_64x28 1.5" openroad -exit -no_init scripts/feed_points.tcl

# Clock trees in both modes at SS, TT and FF: latency from each entry port, spread and clock-pin slew, judged
# against the specification's tree targets in func at SS, and the slew at every pin of each tree against its
# limit in every run; the top's core_clk is read flat through the partitions' netlists. The first planted case
# tightens the link skew target to 1 ps, the second sets a 20 ps clock-path slew limit in the SDC; both must fail.
clock-report-port: mce_port-final
	bash scripts/clock_report.sh mce_port

clock-report-top: mce_top-final
	bash scripts/clock_report.sh mce_top

clock-report-fault: mce_port-final
	mkdir -p build/timing_scripts/fault
	! CLOCK_MODES=func CLOCK_CORNERS=slow MCE_LINK_SKEW_PS=1 CLOCK_REPORT_DIR=build/timing_scripts/fault \
	  bash scripts/clock_report.sh mce_port > build/timing_scripts/fault/clock.log 2>&1
	grep -q "FAIL  skew" build/timing_scripts/fault/clock.log

clock-slew-fault: mce_port-final
	mkdir -p build/timing_scripts/fault
	! CLOCK_MODES=func CLOCK_CORNERS=slow FUNC_SDC=tests/cases/clock_slew_tight.sdc \
	  CLOCK_REPORT_DIR=build/timing_scripts/fault/slew bash scripts/clock_report.sh mce_port \
	  > build/timing_scripts/fault/slew.log 2>&1
	grep -q "FAIL  slew" build/timing_scripts/fault/slew.log

# The clock and hold report, doc/clock_hold.rst, generated from the clock reports, timing and hold-cell census
# of both routed levels. A measurement older than its databases is taken again. CLOCK_HOLD_RUN names the run in
# the document and CLOCK_HOLD_RECORD its record.
CLOCK_HOLD_RUN    ?= release run of make signoff, with the partition rebuilt with its trees aligned in shift and the top \
                     through its joined ECO stage (runs/2026-12-27_release_run.rst)
CLOCK_HOLD_RECORD ?= runs/2026-12-27_release_run.rst

clock-hold-report: mce_top-final
	CLOCK_HOLD_RUN="$(CLOCK_HOLD_RUN)" CLOCK_HOLD_RECORD="$(CLOCK_HOLD_RECORD)" bash scripts/clock_hold_report.sh

# Setup and hold across the hierarchy: both netlists, each partition's SPEF by path, both modes, SS, TT and FF.
# The planted case adds 1.5 ns of setup uncertainty and must fail.
flat-timing: mce_top-final
	bash scripts/flat_timing.sh

flat-timing-fault: mce_top-final
	mkdir -p build/timing_scripts/fault
	! FLAT_MODES=func FLAT_CORNERS=slow FUNC_SDC=tests/cases/flat_tight_func.sdc \
	  FLAT_TIMING_DIR=build/timing_scripts/fault/flat bash scripts/flat_timing.sh > build/timing_scripts/fault/flat.log 2>&1
	grep -q "FAIL  setup" build/timing_scripts/fault/flat.log

# Pin map tables of both levels for the integration notes, from the LEF views. The generated file is committed.
pin-map: views
	tclsh scripts/pin_map.tcl doc/integration_pins.rst $(VIEWS)/mce_top/mce_top.lef $(VIEWS)/mce_port/mce_port.lef

# The same tables before the top's final view: its LEF abstract written from a saved stage (MCE_STAGE, default
# the global route after its setup stage), whose pins and straps are those fixed at the floorplan.
pin-map-early: views-mce_port
	$(MAKE) --no-print-directory mce_top-orfs FLOW_CORES_mce_top=2 ORFS_TARGETS="run RUN_SCRIPT=flow/lib/abstract_lef.tcl \
	  RUN_LOG_NAME_STEM=abstract_lef MCE_STAGE=$(or $(MCE_STAGE),5_1_grt) MCE_ABSTRACT_LEF=$(abspath build/views/mce_top_early.lef)"
	PIN_MAP_SOURCE="the top's LEF abstract of its $(or $(MCE_STAGE),5_1_grt) database and the partition's LEF view (make pin-map-early)" \
	  tclsh scripts/pin_map.tcl doc/integration_pins.rst build/views/mce_top_early.lef $(VIEWS)/mce_port/mce_port.lef

# The partition's Liberty at each corner against its own netlist, SPEF and functional SDC at that corner: the
# worst input-to-register, register-to-output and input-to-output figures, each difference split into its causes.
# The planted case reads the fast model at SS and must fail.
liberty-compare: mce_port-abstract
	bash scripts/liberty_compare.sh

liberty-compare-fault: mce_port-abstract
	mkdir -p build/timing_scripts/fault
	! LIBERTY_CORNERS=slow LIBERTY_MODEL_slow=$(MCE_PORT_VIEWS)/mce_port_fast.lib \
	  LIBERTY_COMPARE_DIR=build/timing_scripts/fault/liberty bash scripts/liberty_compare.sh \
	  > build/timing_scripts/fault/liberty.log 2>&1
	grep -q "FAIL  model against the netlist" build/timing_scripts/fault/liberty.log
	@echo "Liberty comparison fails on the fast model read at SS"

# Hold-cell area and SLVT share of each routed level.
cell-shares-port: mce_port-final
	MCE_ODB=$(PORT_RESULTS)/6_final.odb openroad -no_init -threads 1 -exit scripts/cell_shares.tcl

cell-shares-top: mce_top-final
	MCE_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -threads 1 -exit scripts/cell_shares.tcl

# The planted cases must fail: delay cells under no hold name worth 12% of the area, and the limit tightened to
# a tenth of a percent.
cell-shares-fault: mce_port-final
	mkdir -p build/checks/fault
	MCE_ODB=$(PORT_RESULTS)/6_final.odb MCE_FAULTY=build/checks/fault/delay_cells.odb \
	  openroad -no_init -threads 1 -exit tests/cases/cell_shares_delay_cells.tcl
	! MCE_ODB=build/checks/fault/delay_cells.odb openroad -no_init -threads 1 -exit scripts/cell_shares.tcl \
	  > build/checks/fault/delay_cells.log 2>&1
	grep -q "FAIL  shares/hold" build/checks/fault/delay_cells.log
	! MCE_ODB=$(PORT_RESULTS)/6_final.odb MCE_HOLD_LIMIT_PCT=0.1 openroad -no_init -threads 1 -exit \
	  scripts/cell_shares.tcl > build/checks/fault/hold_limit.log 2>&1
	grep -q "FAIL  shares/hold" build/checks/fault/hold_limit.log

# ---------------- sign-off ----------------

# make signoff rebuilds both levels from the checkout to GDS and the hand-off views, runs the sign-off command
# at each level and every own check, and prints each verdict; it takes hours and stays outside CI. A step that
# fails does not stop the later ones, and the summary fails if any step failed.
SIGNOFF_STEPS = signoff-mce_port scan-shift-port scan-shift-fault cell-shares-port cell-shares-fault clock-report-port \
                clock-report-fault clock-slew-fault liberty-compare liberty-compare-fault views feed-points \
                signoff-mce_top check-floorplan-top check-floorplan-top-fault scan-shift-top cell-shares-top \
                clock-report-top flat-timing flat-timing-fault clock-hold-report xcheck xcheck-fault vt-check-fault \
                sram-checks sram-checks-fault

signoff:
	@mkdir -p build/signoff; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	    echo "signoff step $$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "signoff step $$step: FAIL (build/signoff/$$step.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "make signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The views of both levels, and the partition's Liberty held to its own timing
handoff: views liberty-compare

signoff-mce_port: views-mce_port
	signoff run signoff/mce_port.toml -j $(NUM_CORES) --record --out build/signoff/mce_port

signoff-mce_top: views-mce_top feed-points
	signoff run signoff/mce_top.toml -j $(NUM_CORES) --record --out build/signoff/mce_top

clean:
	rm -rf build/flow build/signoff build/tb build/checks build/views build/timing_scripts build/source_dates_test
