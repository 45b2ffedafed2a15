# ============================================================
# flow.mk  implementation targets for the partition and top
# ============================================================

include scripts/source_dates.mk

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 6
FLOW_BUILD ?= build/flow

# The platform sets DONT_USE_CELLS itself, so it is given on ORFS's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------- ORFS per level ----------------

# $(1) level, then targets and variables
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/$(1)/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$(1) \
    RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
    LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
    REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
    OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
    NUM_CORES=$(or $(FLOW_CORES_$(1)),$(FLOW_CORES)) \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_LEVELS = mce_port mce_top

# The top's global route converged after 59 extra passes on 10 threads and missed by 20 overflow on 3, so the
# top's steps keep one thread count.
FLOW_CORES_mce_top ?= 10
# The partition is laid out before the top, whose synthesis waits for its views, so nothing of size runs beside
# it: its steps through routing and its ECO, which reroutes every signal net, run on 12 threads, leaving three for
# the testbench and probes (its route took 1 h 22 min on 7 threads and its ECO 1 h 29 min on 8).
FLOW_CORES_mce_port ?= 12
MCE_ECO_CORES       ?= 4
MCE_ECO_CORES_mce_port ?= 12
# The top's detailed route took four hours on 10 threads in the first pass, nearly all of it in the router's
# first passes, and runs with nothing else of size beside it: 12 threads, leaving three for sessions beside it.
MCE_ROUTE_CORES_mce_top ?= 12

# Hold sessions after the tree, each MODE:CORNER[:CLOCKS], CLOCKS (comma-separated) left to a later session. A
# session with both corners loaded repairs hold at both while it sees setup at SS, and reads the fast corner up to
# 10 ps better than sign-off's fast session does; a session at the fast corner alone then repairs what is left,
# keeping setup at SS through the functional slack that the tree stage writes (flow/lib/hold.tcl). The partition's
# tree session repairs the functional mode with both corners loaded. At the top the divided clock takes the slow
# latency at the fast corner too when both are loaded, so cfg_clk's paths wait for the fast session.
MCE_HOLD_SESSIONS_mce_port = shift:all shift:fast
MCE_HOLD_SESSIONS_mce_top  = flow:all:cfg_clk flow:fast

# Functional setup slack (ps) at SS that every hold repair keeps, after the tree and in the ECO
export MCE_HOLD_SETUP_MARGIN ?= 20
# A fast session sees a delay cell at its FF delay: HB4xp67 takes 48 ps at FF and 108 ps at SS on the partition's
# reset input path, a ratio of 0.45, and the session keeps 0.4 of the functional setup slack.
export MCE_FAST_SETUP_SCALE ?= 0.4

# Setup repair on the top's global route: the worst tenth of the endpoints, at most this many passes and moves.
# A trial on the rebuilt top took setup from -327.7 to -96.5 ps in its first 850 moves and nothing after them
# (run record of the rebuild).
MCE_GRT_SETUP_mce_top = flow/lib/grt_setup.tcl
export MCE_GRT_SETUP_PASSES     ?= 5
export MCE_GRT_SETUP_ITERATIONS ?= 1000

# ECO on the routed partition: slew and shift-mode hold with the extracted parasitics, keeping the functional
# setup slack that a session of its own writes first.
MCE_ECO_mce_port = flow/lib/eco.tcl
MCE_ECO_FUNC_SLACK_mce_port = 1
# ECO on the routed top: slew, setup and hold in the flow's constraints with both corners loaded; then a second
# session repairs hold in shift, keeping each endpoint's functional setup slack (the flow's constraints are
# functional, and shift times the scan inputs into the partitions' first link flops and the D pins at 10 ns).
# Joined (MCE_ECO_JOIN), the first session hands its unrouted result, its changed cells and its setup slack to the
# second, which routes once for both; otherwise each session routes its own result and the second reads the
# first's extraction. A full signal reroute of the top costs about its first detailed route (2 h 40 min).
MCE_ECO_mce_top = flow/mce_top/eco.tcl
MCE_ECO_SHIFT_mce_top = flow/mce_top/eco_shift.tcl
MCE_ECO_JOIN_mce_top = 1
# Joined, the detailed route (about four hours on the top) is a session and make target of its own after the two
# repair sessions, each of which has its own done mark, so that a stop during the route restarts from the route.
MCE_ECO_DETAIL_mce_top = flow/mce_top/eco_detail.tcl
# The final stage is made again from the routed database first, so that a new ECO run starts from the route and
# not from an earlier ECO's result.
MCE_ECO_REFINISH_mce_top = 1
MCE_ECO_CORES_mce_top = 12
export MCE_ECO_SETUP_ITERATIONS ?= 300
# Hold misses that repair_timing leaves get delay cells at the first pin after their startpoint, at most this
# many rounds, strongest cell first (flow/mce_top/eco.tcl). On the routed top of the M5 pass a round took the
# worst miss about 23 ps at FF (two rounds: -77.3 to -54.1 ps, 558 cells, setup unchanged).
export MCE_ECO_HOLD_ROUNDS ?= 6
export MCE_ECO_HOLD_CELLS ?= HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
# Later clocks at the clock gates of failing registers in the top's ECO (flow/lib/gate_skew.tcl): at most this
# many rounds of one buffer a gate, for registers failing by more than MIN_GAIN ps whose launched paths keep
# MARGIN ps after a stage of STAGE_PS (one BUFx2 ahead of a gate's CLK pin took 25 to 31 ps at SS on the saved
# global route); 0 rounds leaves the clocks as the tree built them.
export MCE_GATE_SKEW_ROUNDS   ?= 3
export MCE_GATE_SKEW_BUFFER   ?= BUFx2_ASAP7_75t_R
export MCE_GATE_SKEW_MIN_GAIN ?= 5
export MCE_GATE_SKEW_MARGIN   ?= 20
export MCE_GATE_SKEW_STAGE_PS ?= 28
# Then at most this many rounds of one buffer ahead of the CLK pin of each register still failing, with the same
# limits (mce_register_skew).
export MCE_REGISTER_SKEW_ROUNDS ?= 2
# The same rounds in the setup stage on the global route, before the detailed route; the ECO's rounds then take
# what the routed wires leave.
export MCE_GRT_GATE_SKEW_ROUNDS     ?= 3
export MCE_GRT_REGISTER_SKEW_ROUNDS ?= 2
# Nets still over the slew limit on the extracted wires after repair_design: loads split in groups of at most
# MCE_ECO_SPLIT_LOADS behind buffers of this cell (flow/lib/eco_route.tcl)
export MCE_ECO_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_R
export MCE_ECO_SPLIT_LOADS ?= 12
# Leaf drivers of register clock pins over MCE_ECO_CLOCK_SLEW ps at SS take the stronger cell (flow/mce_top/eco.tcl)
export MCE_ECO_CLOCK_SLEW ?= 70
export MCE_ECO_CLOCK_SIZES ?= ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_R \
                              BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                              BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export MCE_ECO_REROUTE ?= all
# Passes of the ECO's full reroute. The joined ECO's reroute of the M5 pass's top came down to 12 violations by
# pass 32 and stayed there to pass 44, each late pass taking up to 18 minutes; the first route of that top had
# reached 0 at pass 26 (run record 2026-12-27_top_eco_joined). The markers left go to the marker rounds below.
# That reroute stood at 13 violations from pass 27 to 31 and at 12 from 32: passes 30 to 39 took about 20
# minutes for one violation, and the route's first 30 passes about 3 h 55 min, so the cap is 30, which lets the
# release run's reroute end inside the session that starts it.
export MCE_ECO_ROUTE_PASSES ?= 30
# Markers that the ECO's detailed route leaves: the nets that they name and those of the cells within the reach
# (um) and of at most MCE_ECO_MARKER_MAX_PINS pins are routed again, at most this many rounds
# (flow/lib/eco_route.tcl). Off: both trials on the M5 pass's routed top stopped on DRT-1231 at a scan enable pin
# far from the markers, whose net they had not touched (run record 2026-12-27_top_eco_joined). The report is read
# either way.
export MCE_ECO_MARKER_ROUNDS ?= 0
export MCE_ECO_MARKER_REACH ?= 1.0
export MCE_ECO_MARKER_PASSES ?= 20
export MCE_ECO_MARKER_MAX_PINS ?= 20
# Second ECO round on the top (flow/mce_top/eco_round2.tcl), on the first round's routed and extracted result:
# its functional session, then the first round's shift session and detailed route under the stem 6_2_eco. It
# routes again only the nets near the cells that it changes (MCE_ECO_REROUTE = near), so that every other wire
# stays as the repair timed it.
MCE_ECO_ROUND_mce_top = flow/mce_top/eco_round.tcl
# Rounds to run after the first, such as 2 3 (the third makes the drivers of nets still over the slew limit
# stronger). Off: the second round's reroute, on the release run's top, stopped at 4,533 router violations after
# 30 passes, and its extracted result read -253.3 ps setup at SS against the first round's -189.9 (run record
# 2026-12-28_top_eco_rounds).
MCE_ECO_ROUNDS_mce_top ?=
export MCE_ECO2_SETUP_ITERATIONS ?= 600
# Setup margin (ps) for the nets that the round changes, timed without wires until they are routed
export MCE_ECO2_SETUP_MARGIN ?= 10
# Register clock pins over this slew (ps, SS) behind a clock gate of the strongest cell get a gate copy
export MCE_ECO2_GATE_SLEW ?= 66
# cfg_clk port registers more than MCE_PORT_CLOCK_EARLY ps before the clock's mean arrival at SS are brought to
# about MCE_PORT_CLOCK_LAND ps before it (sign-off's port skew limit on cfg_clk: 100 ps), at the tree stage and in
# a later ECO round
export MCE_PORT_CLOCK_EARLY ?= 60
export MCE_PORT_CLOCK_LAND ?= 30
# Threshold-voltage ECO on the routed top (flow/mce_top/eco_vt.tcl), after the ECO and its later rounds, on the
# final stage's database and SPEF: the taps balanced by the flavour of their chain buffers (MCE_VT_BALANCE), then
# setup repaired by the flavour of the cells on the worst paths. Nothing is added, moved or routed, so the
# extracted wires stay those that the session timed.
MCE_ECO_VT_mce_top = flow/mce_top/eco_vt.tcl
export MCE_VT_BALANCE ?= 1
# Rounds of the flavour repair; endpoints under the margin (ps) are repaired, and a cell whose data pins hold less
# than the floor (ps) of hold slack keeps its flavour.
export MCE_VT_ROUNDS ?= 4
export MCE_VT_SETUP_MARGIN ?= 5
export MCE_VT_HOLD_FLOOR ?= 15
# Rounds of hold repair by the next slower flavour, keeping MCE_VT_SETUP_FLOOR ps of setup at each changed cell
export MCE_VT_HOLD_ROUNDS ?= 4
export MCE_VT_SETUP_FLOOR ?= 30

define flow_level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-place-report $(1)-cts $(1)-route $(1)-final $(1)-orfs $(1)-stage-timing \
        $(1)-stage-views

# Sign-off and the early check read the synthesized netlist as 1_synth.v.
$(1)-synth:
	$$(call flow_orfs,$(1)) synth
	cp $(FLOW_BUILD)/$(1)/results/1_2_yosys.v $(FLOW_BUILD)/$(1)/results/1_synth.v

$(1)-floorplan: $(1)-synth
	$$(call flow_orfs,$(1)) floorplan

$(1)-place: $(1)-floorplan
	$$(call flow_orfs,$(1)) place

$(1)-place-report: $(1)-place
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	    MCE_PICTURE_DIR=$(FLOW_BUILD)/$(1)/reports OPENROAD_CMD="openroad -gui -no_init -threads $(FLOW_CORES)"
	sed -n '/GRT-0096/,/GRT-0014/p' $(FLOW_BUILD)/$(1)/logs/3_place_report.log > $(FLOW_BUILD)/$(1)/reports/3_place_congestion.txt
	grep -q GRT-0096 $(FLOW_BUILD)/$(1)/reports/3_place_congestion.txt
	cat $(FLOW_BUILD)/$(1)/reports/3_place_congestion_columns.txt >> $(FLOW_BUILD)/$(1)/reports/3_place_congestion.txt

# Hold is repaired on the built tree in sessions of their own, once per tree: MODE:CORNER pairs, each a
# constraint file's mode and a corner's libraries ("all" loads every corner).
$(1)-cts: $(1)-place
	$$(call flow_orfs,$(1)) cts
	$$(MAKE) -f flow/flow.mk $(FLOW_BUILD)/$(1)/results/4_hold.done

$(FLOW_BUILD)/$(1)/results/4_hold.done: $(FLOW_BUILD)/$(1)/results/4_1_cts.odb
	for session in $$(MCE_HOLD_SESSIONS_$(1)); do \
	  mode=$$$${session%%:*}; rest=$$$${session#*:}; corner=$$$${rest%%:*}; skip=; \
	  case $$$$rest in *:*) skip=$$$${rest#*:};; esac; \
	  $$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/hold.tcl RUN_LOG_NAME_STEM=4_2_hold_$$$${mode}_$$$${corner} \
	    MCE_HOLD_MODE=$$$$mode MCE_HOLD_CORNER=$$$$corner MCE_HOLD_SKIP_CLOCKS="$$$$skip" NUM_CORES=2 || exit 1; \
	done
	touch $$@

# Where MCE_GRT_SETUP names a script, setup is repaired on the global route in a stage of its own before the
# detailed route.
$(1)-route: $(1)-cts
	$$(if $$(MCE_GRT_SETUP_$(1)),$$(call flow_orfs,$(1)) grt && $$(MAKE) -f flow/flow.mk $(FLOW_BUILD)/$(1)/results/5_1_setup.done)
	$$(call flow_orfs,$(1)) route $$(if $$(MCE_ROUTE_CORES_$(1)),NUM_CORES=$$(MCE_ROUTE_CORES_$(1)))

# A level with a clock step on the global route (MCE_GRT_CLOCK_TCL in its config) runs it first, in a session of
# its own.
$(FLOW_BUILD)/$(1)/results/5_1_setup.done: $(FLOW_BUILD)/$(1)/results/5_1_grt.odb $$(MCE_GRT_SETUP_$(1)) \
        flow/lib/gate_skew.tcl
	if grep -q '^export MCE_GRT_CLOCK_TCL' flow/$(1)/config.mk; then \
	  $$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/grt_clock.tcl RUN_LOG_NAME_STEM=5_1_grt_clock || exit 1; \
	fi
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_GRT_SETUP_$(1)) RUN_LOG_NAME_STEM=5_1_grt_setup
	touch $$@

# The flow's final stage is called only when its GDS is missing or older than the routed or filled database. Its
# stream-out depends on a phony target and so runs at every call, and each new GDS carries new timestamps: in the
# release run the partition's GDS was streamed again by every later step, so the top's sign-off named a GDS that
# no partition sign-off had judged (its levels check failed).
$(1)-final: $(1)-route
	if [ -f $(FLOW_BUILD)/$(1)/results/6_final.gds ] && [ -z "$$$$(find $(FLOW_BUILD)/$(1)/results -maxdepth 1 \
	     \( -name 5_route.odb -o -name 6_1_fill.odb \) -newer $(FLOW_BUILD)/$(1)/results/6_final.gds)" ]; then \
	  echo "$(1): final stage up to date (6_final.gds)"; \
	else \
	  $$(call flow_orfs,$(1)) finish; \
	fi
	$$(if $$(MCE_ECO_$(1)),$$(MAKE) -f flow/flow.mk $(FLOW_BUILD)/$(1)/results/6_eco.done)
	$$(foreach round,$$(MCE_ECO_ROUNDS_$(1)),$$(MAKE) -f flow/flow.mk $(FLOW_BUILD)/$(1)/results/6_eco$$(round).done && ) true
	$$(if $$(MCE_ECO_VT_$(1)),$$(MAKE) -f flow/flow.mk $(FLOW_BUILD)/$(1)/results/6_vt.done)

# The threshold-voltage ECO, on the final stage's database and SPEF after the ECO and its later rounds
$(FLOW_BUILD)/$(1)/results/6_vt.done: $(FLOW_BUILD)/$(1)/results/6_eco.done \
        $$(foreach round,$$(MCE_ECO_ROUNDS_$(1)),$(FLOW_BUILD)/$(1)/results/6_eco$$(round).done) $$(MCE_ECO_VT_$(1)) \
        flow/mce_top/clock_trunk.tcl
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_VT_$(1)) RUN_LOG_NAME_STEM=6_vt \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES))
	$$(call flow_orfs,$(1)) do-6_report do-gds
	touch $$@

# The ECO stage repairs the routed database and writes 6_1_fill, from which the final report, extraction and
# stream-out are made again.
$(FLOW_BUILD)/$(1)/results/6_eco.done: $(FLOW_BUILD)/$(1)/results/5_route.odb $$(MCE_ECO_$(1)) $$(MCE_ECO_SHIFT_$(1)) \
        $$(MCE_ECO_DETAIL_$(1)) flow/lib/eco_func_slack.tcl
	$$(if $$(MCE_ECO_JOIN_$(1)),$$(MAKE) -f flow/flow.mk $(FLOW_BUILD)/$(1)/results/6_0_eco_detail.done,\
	$$(if $$(MCE_ECO_REFINISH_$(1)),$$(call flow_orfs,$(1)) do-finish && )\
	$$(if $$(MCE_ECO_FUNC_SLACK_$(1)),$$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/eco_func_slack.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_func_slack NUM_CORES=$$(MCE_ECO_CORES) && )\
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_$(1)) RUN_LOG_NAME_STEM=6_0_eco \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_JOIN=0)
	$$(if $$(and $$(MCE_ECO_SHIFT_$(1)),$$(if $$(MCE_ECO_JOIN_$(1)),,1)),$$(call flow_orfs,$(1)) do-6_report && \
	    $$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/eco_func_slack.tcl RUN_LOG_NAME_STEM=6_0_eco_func_slack \
	        NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) && \
	    $$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_SHIFT_$(1)) RUN_LOG_NAME_STEM=6_0_eco_shift \
	        NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)))
	$$(call flow_orfs,$(1)) do-6_report do-gds
	touch $$@

# The joined ECO's three sessions, each with its done mark: the functional repair (after the final stage is made
# again from the routed database), the shift repair with the global part of the reroute, and the detailed route.
$(FLOW_BUILD)/$(1)/results/6_0_eco_func.done: $(FLOW_BUILD)/$(1)/results/5_route.odb $$(MCE_ECO_$(1)) \
        flow/lib/gate_skew.tcl
	$$(if $$(MCE_ECO_REFINISH_$(1)),$$(call flow_orfs,$(1)) do-finish)
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_$(1)) RUN_LOG_NAME_STEM=6_0_eco \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_JOIN=1
	touch $$@

$(FLOW_BUILD)/$(1)/results/6_0_eco_shift.done: $(FLOW_BUILD)/$(1)/results/6_0_eco_func.done $$(MCE_ECO_SHIFT_$(1))
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_SHIFT_$(1)) RUN_LOG_NAME_STEM=6_0_eco_shift \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_JOIN=1
	touch $$@

$(FLOW_BUILD)/$(1)/results/6_0_eco_detail.done: $(FLOW_BUILD)/$(1)/results/6_0_eco_shift.done $$(MCE_ECO_DETAIL_$(1))
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_DETAIL_$(1)) RUN_LOG_NAME_STEM=6_0_eco_detail \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_JOIN=1
	touch $$@

# Slack of a saved stage, such as MCE_STAGE=5_1_grt, with global route parasitics, or MCE_STAGE=4_1_cts with
# MCE_STAGE_SDC=4_cts.sdc and MCE_PARASITICS=placement
$(1)-stage-timing:
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/stage_timing.tcl RUN_LOG_NAME_STEM=$$(MCE_STAGE)_timing \
	    MCE_STAGE=$$(MCE_STAGE) MCE_STAGE_SDC=$$(or $$(MCE_STAGE_SDC),$$(MCE_STAGE).sdc) \
	    MCE_PARASITICS=$$(or $$(MCE_PARASITICS),global_routing)

# Netlist and estimated SPEF (one per corner) of a saved stage, such as MCE_STAGE=4_1_cts with
# MCE_STAGE_SDC=4_cts.sdc, for the clock report before routing; MCE_PARASITICS=global_routing on a stage that
# holds a global route
$(1)-stage-views:
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=flow/lib/stage_views.tcl RUN_LOG_NAME_STEM=$$(MCE_STAGE)_views \
	    MCE_STAGE=$$(MCE_STAGE) MCE_STAGE_SDC=$$(or $$(MCE_STAGE_SDC),$$(MCE_STAGE).sdc) \
	    MCE_PARASITICS=$$(or $$(MCE_PARASITICS),placement)

# Any ORFS target, such as ORFS_TARGETS="do-floorplan do-place" to redo stages without their dependencies
$(1)-orfs:
	$$(call flow_orfs,$(1)) $$(ORFS_TARGETS)
endef

# A later ECO round's three sessions, each with its done mark, on the previous round's final database and SPEF
# (6_final after the previous round's done mark): $(2) is the round, $(3) the previous round's done mark, $(4)
# its router report, $(5) whether drivers of nets over the slew limit are made stronger, $(6) the reach (um)
# around changed cells whose nets are routed again. Its detailed route
# writes 6_1_fill again, and the final report, extraction and stream-out are made from it.
define flow_eco_round
$(FLOW_BUILD)/$(1)/results/6_$(2)_eco_func.done: $(FLOW_BUILD)/$(1)/results/$(3) $$(MCE_ECO_ROUND_$(1)) \
        flow/mce_top/edge_obstructions.tcl
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_ROUND_$(1)) RUN_LOG_NAME_STEM=6_$(2)_eco \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_STEM=6_$(2)_eco MCE_ECO_REROUTE=near \
	    MCE_ECO_MARKER_REPORT=$(4) MCE_ECO_UPSIZE=$(5)
	touch $$@

$(FLOW_BUILD)/$(1)/results/6_$(2)_eco_shift.done: $(FLOW_BUILD)/$(1)/results/6_$(2)_eco_func.done $$(MCE_ECO_SHIFT_$(1))
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_SHIFT_$(1)) RUN_LOG_NAME_STEM=6_$(2)_eco_shift \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_JOIN=1 MCE_ECO_STEM=6_$(2)_eco MCE_ECO_REROUTE=near \
	    MCE_ECO_REROUTE_REACH=$(6)
	touch $$@

$(FLOW_BUILD)/$(1)/results/6_$(2)_eco_detail.done: $(FLOW_BUILD)/$(1)/results/6_$(2)_eco_shift.done $$(MCE_ECO_DETAIL_$(1))
	$$(call flow_orfs,$(1)) run RUN_SCRIPT=$$(MCE_ECO_DETAIL_$(1)) RUN_LOG_NAME_STEM=6_$(2)_eco_detail \
	    NUM_CORES=$$(or $$(MCE_ECO_CORES_$(1)),$$(MCE_ECO_CORES)) MCE_ECO_JOIN=1 MCE_ECO_STEM=6_$(2)_eco MCE_ECO_REROUTE=near
	touch $$@

$(FLOW_BUILD)/$(1)/results/6_eco$(2).done: $(FLOW_BUILD)/$(1)/results/6_$(2)_eco_detail.done
	$$(call flow_orfs,$(1)) do-6_report do-gds
	touch $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(eval $(call flow_eco_round,mce_top,2,6_eco.done,eco_shift_route_drc.rpt,0,0.5))
$(eval $(call flow_eco_round,mce_top,3,6_eco2.done,6_2_eco_route_drc.rpt,1,2.0))

# ---------------- partition abstract ----------------

# Each corner's view is written in a session of its own, since with several corners loaded every view gets the
# slow corner's clock-to-output. The typical view serves sign-off's power check. MCE_ABSTRACT_STAGE picks the
# database: the routed partition for the top's build, the placed one (with a trial tree) for CI's early checks.
MCE_ABSTRACT_STAGE ?= 6_final

MCE_PORT_VIEWS   = $(FLOW_BUILD)/mce_port/abstract
MCE_PORT_STAGE   = $(if $(filter 6_final,$(MCE_ABSTRACT_STAGE)),final,place)
MCE_PORT_CORNERS = slow fast typical
MCE_PORT_LIBS    = $(foreach corner,$(MCE_PORT_CORNERS),$(MCE_PORT_VIEWS)/mce_port_$(corner).lib)

.PHONY: mce_port-abstract
mce_port-abstract: mce_port-$(MCE_PORT_STAGE)
	$(MAKE) -f flow/flow.mk $(MCE_PORT_VIEWS)/mce_port.lef $(MCE_PORT_LIBS) \
	    $(foreach corner,$(MCE_PORT_CORNERS),$(MCE_PORT_VIEWS)/mce_port_clock_$(corner).txt)

# The slow session also writes the LEF, and before the partition has its own tree it builds the trial tree that
# the other sessions reuse, so it runs first.
abstract_session = $(call flow_orfs,mce_port) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
    MCE_VIEW_CORNER=$(1) MCE_ABSTRACT_STAGE=$(MCE_ABSTRACT_STAGE) MCE_VIEW_DIR=$(MCE_PORT_VIEWS)

$(MCE_PORT_VIEWS)/mce_port.lef $(MCE_PORT_VIEWS)/mce_port_slow.lib $(MCE_PORT_VIEWS)/mce_port_clock_slow.txt &: \
        $(FLOW_BUILD)/mce_port/results/$(MCE_ABSTRACT_STAGE).odb
	$(call abstract_session,slow)

$(MCE_PORT_VIEWS)/mce_port_%.lib $(MCE_PORT_VIEWS)/mce_port_clock_%.txt: \
        $(FLOW_BUILD)/mce_port/results/$(MCE_ABSTRACT_STAGE).odb | $(MCE_PORT_VIEWS)/mce_port.lef
	$(call abstract_session,$*)

mce_top-synth: mce_port-abstract

# ---------------- hand-off views ----------------

# GDS, LEF, netlist and SPEF of each routed level, the partition's Liberty and register clock arrivals for each
# corner, and the SDC of each mode, gathered under one folder. The top's GDS holds the partition's layout, which
# its stream-out merges (ADDITIONAL_GDS; only the SRAMs may stay empty there). The kit's extraction rules hold one
# corner, so one SPEF a level serves the slow, typical and fast timing alike.
VIEWS = build/views

.PHONY: views views-mce_port views-mce_top
views: views-mce_port views-mce_top

views-mce_port: mce_port-abstract
	mkdir -p $(VIEWS)/mce_port
	cp $(FLOW_BUILD)/mce_port/results/6_final.gds  $(VIEWS)/mce_port/mce_port.gds
	cp $(FLOW_BUILD)/mce_port/results/6_final.v    $(VIEWS)/mce_port/mce_port.v
	cp $(FLOW_BUILD)/mce_port/results/6_final.spef $(VIEWS)/mce_port/mce_port.spef
	cp $(MCE_PORT_VIEWS)/mce_port.lef $(MCE_PORT_LIBS) $(VIEWS)/mce_port/
	cp $(foreach corner,$(MCE_PORT_CORNERS),$(MCE_PORT_VIEWS)/mce_port_clock_$(corner).txt) $(VIEWS)/mce_port/
	cp constraints/mce_port_func.sdc constraints/mce_port_shift.sdc $(VIEWS)/mce_port/

views-mce_top: mce_top-final
	mkdir -p $(VIEWS)/mce_top
	$(call flow_orfs,mce_top) run RUN_SCRIPT=flow/lib/lef.tcl RUN_LOG_NAME_STEM=lef MCE_LEF=$(VIEWS)/mce_top/mce_top.lef
	cp $(FLOW_BUILD)/mce_top/results/6_final.gds  $(VIEWS)/mce_top/mce_top.gds
	cp $(FLOW_BUILD)/mce_top/results/6_final.v    $(VIEWS)/mce_top/mce_top.v
	cp $(FLOW_BUILD)/mce_top/results/6_final.spef $(VIEWS)/mce_top/mce_top.spef
	cp constraints/mce_top_func.sdc constraints/mce_top_shift.sdc $(VIEWS)/mce_top/
