# ============================================================
# xcheck.mk  four-state reset check of the top in Icarus
# ============================================================

XCHECK_BUILD  ?= build/xcheck
XCHECK_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MODELS := rtl/sram_models/fakeram7_64x256.sv \
                 rtl/sram_models/fakeram7_64x28.sv \
                 tb/ICGx2_ASAP7_75t_R.sv
XCHECK_BENCH  := tb/xcheck/mce_xcheck_tb.sv
XCHECK_FAULTS := $(wildcard tests/cases/xcheck_*.args)
XCHECK_SIMLIB := $(shell yosys-config --datdir)/simlib.v

# source forms
# Icarus 13 cannot index a packed array of arrays by a variable, which the RTL does throughout, so
# the Yosys SystemVerilog reader writes the RTL out as Verilog with its hierarchy kept. In the
# "proc" form the processes stay if and case statements, so an unknown condition takes the else
# branch as in the RTL. In the "mux" form they are lowered to multiplexers, which merge unknown
# selects as gates do. The SRAM models and the clock gate cell are compiled as written.
XCHECK_FORMS     := proc mux
XCHECK_READ_proc := --no-proc
XCHECK_READ_mux  :=

.PHONY: xcheck xcheck-fault
.PRECIOUS: $(XCHECK_BUILD)/mce_top_%.v

$(XCHECK_BUILD)/mce_top_%.v: $(XCHECK_RTL) design.json tb/xcheck/xcheck.mk
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL list read from design.json"; exit 1; }
	mkdir -p $(XCHECK_BUILD)
	TMPDIR=/tmp yosys -q -l $(XCHECK_BUILD)/convert_$*.log -p "read_slang -j 1 -I rtl/common \
	  $(XCHECK_READ_$*) --keep-hierarchy --ignore-assertions --blackboxed-module fakeram7_64x256 \
	  --blackboxed-module fakeram7_64x28 --blackboxed-module ICGx2_ASAP7_75t_R \
	  $(XCHECK_RTL) $(XCHECK_MODELS) --top mce_top; write_verilog -sv -noattr $@"

# The simulation library supplies the bit-wise multiplexer that variable-index writes become.
$(XCHECK_BUILD)/mce_xcheck_%.vvp: $(XCHECK_BUILD)/mce_top_%.v $(XCHECK_MODELS) $(XCHECK_BENCH)
	iverilog -g2012 -s mce_xcheck_tb -o $@ $(XCHECK_BENCH) $< $(XCHECK_MODELS) -l $(XCHECK_SIMLIB) \
	  > $(XCHECK_BUILD)/compile_$*.log 2>&1 || { tail -20 $(XCHECK_BUILD)/compile_$*.log; exit 1; }

# Each form passes only with exit status 0, a PASS line and no FAIL line.
xcheck: $(foreach form,$(XCHECK_FORMS),$(XCHECK_BUILD)/mce_xcheck_$(form).vvp)
	@failed=0; \
	for form in $(XCHECK_FORMS); do \
	  log=$(XCHECK_BUILD)/xcheck_$$form.log; \
	  start=$$(date +%s.%N); \
	  vvp -n $(XCHECK_BUILD)/mce_xcheck_$$form.vvp > $$log 2>&1; \
	  status=$$?; \
	  echo "xcheck $$form form: simulation took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	  grep -e '^XCHECK' -e '^note:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log || grep -q '^XCHECK FAIL' $$log; then \
	    echo "xcheck $$form form: FAIL"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Every planted case must be reported, with an unknown control output named.
xcheck-fault: $(XCHECK_BUILD)/mce_xcheck_proc.vvp $(XCHECK_FAULTS)
	@test -n "$(XCHECK_FAULTS)" || { echo "xcheck-fault: no planted case found"; exit 1; }
	@failed=0; \
	for case in $(XCHECK_FAULTS); do \
	  name=$$(basename $$case .args); \
	  log=$(XCHECK_BUILD)/$$name.log; \
	  vvp -n $(XCHECK_BUILD)/mce_xcheck_proc.vvp $$(grep -v '^#' $$case) > $$log 2>&1; \
	  status=$$?; \
	  grep -m 3 '^XCHECK ERROR' $$log; \
	  grep '^XCHECK FAIL' $$log; \
	  if [ $$status -ne 0 ] && grep -q '^XCHECK FAIL' $$log && grep -q '^XCHECK ERROR .* is [01]*[xz]' $$log; then \
	    echo "xcheck fails on the planted case $$name"; \
	  else \
	    echo "xcheck-fault: the planted case $$name was not reported"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
