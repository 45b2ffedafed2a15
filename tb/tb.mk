# ============================================================
# tb.mk  build and run the top-level testbench
# ============================================================

TB_BUILD   ?= build/tb
TB_THREADS ?= 3

TB_RTL := rtl/common/mce_pkg.sv \
          $(filter-out rtl/common/mce_pkg.sv,$(wildcard rtl/common/*.sv)) \
          $(wildcard rtl/sram_models/*.sv) \
          $(wildcard rtl/port/*.sv) \
          $(wildcard rtl/top/*.sv)

# The kit's clock gate model uses a UDP, so the bench build takes a behavioural one.
TB_FILES := tb/ICGx2_ASAP7_75t_R.sv tb/mce_ref_model.sv tb/mce_tb.sv

# one run per entry; commas separate the plusargs of a run
TB_RUNS := test=workload \
           test=holes \
           test=sequences \
           test=fence \
           test=credit \
           test=groups \
           test=axi \
           test=reset_core \
           test=reset_link \
           test=reset_min,verilator+rand+reset+2 \
           test=random,seed=1 \
           test=random,seed=2

TB_VERILATOR_FLAGS := --binary -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                      --x-initial unique --x-assign unique --top-module mce_tb -j $(TB_THREADS)

.PHONY: bench bench-build

bench-build: $(TB_BUILD)/obj/mce_tb

$(TB_BUILD)/obj/mce_tb: $(TB_RTL) $(TB_FILES) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/obj -o mce_tb -Irtl/common $(TB_RTL) $(TB_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || { tail -30 $(TB_BUILD)/build.log; exit 1; }

# A run passes only if its last line other than figures and simulator lines is BENCH PASS.
bench: bench-build
	@failed=0; \
	start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=1.0"; \
	  log=$(TB_BUILD)/run.$$run.log; \
	  run_start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/mce_tb +verilator+seed+1 $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run ($$seconds s)"; \
	  else \
	    echo "FAIL $$run ($$seconds s): $$(grep -m1 -e 'BENCH ERROR' -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	echo "bench runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed
