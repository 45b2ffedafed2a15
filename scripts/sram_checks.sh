#!/usr/bin/env bash
# ============================================================
# sram_checks.sh  SRAM input check times under each top SDC
# ============================================================

set -uo pipefail

# The SRAMs have a typical view only, and the specification (section 4, the SRAM table) asks for 55 ps of input
# setup and hold with the 10% derate. Each top SDC's derate lines that name the SRAMs are applied to one flop
# driving each SRAM's write enable, and the library check times that the timer then reports are compared.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
sdcs=${SRAM_CHECK_SDCS:-constraints/mce_top_func.sdc constraints/mce_top_shift.sdc}
expected=${SRAM_CHECK_PS:-55.00}
out=${SRAM_CHECK_DIR:-build/timing_scripts/sram_checks}
mkdir -p "$out"

cat >"$out/sram_pair.v" <<'VERILOG'
module sram_pair (input clk, input d);
  wire enable_256;
  wire enable_28;
  DFFHQNx1_ASAP7_75t_R launch_256 (.CLK(clk), .D(d), .QN(enable_256));
  DFFHQNx1_ASAP7_75t_R launch_28 (.CLK(clk), .D(d), .QN(enable_28));
  fakeram7_64x256 sram_256 (.clk(clk), .we_in(enable_256), .ce_in(1'b1));
  fakeram7_64x28 sram_28 (.clk(clk), .we_in(enable_28), .ce_in(1'b1));
endmodule
VERILOG

failed=0
for sdc in $sdcs; do
    name=$(basename "$sdc" .sdc)
    if [[ ! -f $sdc ]]; then
        echo "FAIL  $sdc: no such file"
        failed=1
        continue
    fi
    grep -E '^\s*set_timing_derate\b.*fakeram7_' "$sdc" >"$out/$name.derates"
    if [[ ! -s $out/$name.derates ]]; then
        echo "FAIL  $sdc: no derate names the SRAMs"
        failed=1
        continue
    fi

    cat >"$out/$name.tcl" <<TCL
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_verilog $out/sram_pair.v
link_design sram_pair
create_clock -name core_clk -period 1000 [get_ports clk]
source $out/$name.derates
foreach sram {sram_256 sram_28} {
    report_checks -to \$sram/we_in -path_delay max -format full
    report_checks -to \$sram/we_in -path_delay min -format full
}
TCL
    sta -no_init -no_splash -exit -threads 1 "$out/$name.tcl" >"$out/$name.log" 2>&1
    setups=$(grep -c 'library setup time' "$out/$name.log")
    holds=$(grep -c 'library hold time' "$out/$name.log")
    if [[ $setups -ne 2 || $holds -ne 2 ]] || grep -q '^Error' "$out/$name.log"; then
        echo "FAIL  $sdc: the timer reported $setups setup and $holds hold checks of 2 each ($out/$name.log)"
        failed=1
        continue
    fi
    # the checks come in the order of the script: setup and hold of each SRAM
    checks=("fakeram7_64x256 we_in" "fakeram7_64x256 we_in" "fakeram7_64x28 we_in" "fakeram7_64x28 we_in")
    index=0
    while read -r value _ _ check _; do
        value=${value#-}
        if [[ $value != "$expected" ]]; then
            echo "FAIL  $sdc: ${checks[$index]} library $check time $value ps, expected $expected"
            failed=1
        else
            echo "pass  $sdc: ${checks[$index]} library $check time $value ps"
        fi
        index=$((index + 1))
    done < <(grep -E 'library (setup|hold) time' "$out/$name.log")
done
exit $failed
