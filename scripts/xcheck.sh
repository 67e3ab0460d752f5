#!/bin/sh
set -u
cd "$(dirname "$0")/.."

mode=${1:-check}
build=build/xcheck
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ELABORATE
# Icarus 13 cannot elaborate the lane and configuration RTL, so Yosys writes the
# elaborated RTL as plain Verilog first. Macros and the clock-gate cell stay
# instances, simulated below with the kit models.
printf '(* blackbox *)\nmodule sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);\nendmodule\n' \
  > "$build/cells_blackbox.v"
yosys -q -l "$build/yosys.log" -p "
  read_verilog -DFUNCTIONAL -lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $build/cells_blackbox.v
  read_slang --top ssm --keep-hierarchy $files
  hierarchy -check -top ssm
  proc
  opt_clean
  write_verilog -noattr $build/ssm_rtl.v" > /dev/null 2>&1 ||
  { tail -n 20 "$build/yosys.log"; echo "FAIL yosys could not elaborate the RTL"; exit 2; }

# BUILD
iverilog -g2012 -DFUNCTIONAL -s ssm_xcheck_tb -o "$build/xcheck.vvp" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$build/ssm_rtl.v" tb/ssm_xcheck_tb.sv > "$build/iverilog.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$build/iverilog.log" | tail -n 20; echo "FAIL iverilog could not build the check"; exit 2; }

# RUN
if [ "$mode" = fault ]; then
  vvp -n "$build/xcheck.vvp" +skip_reset > "$build/fault.log" 2>&1
  status=$?
  grep "^FAIL\|^PASS" "$build/fault.log"
  if [ $status -ne 0 ] && grep -q "^FAIL" "$build/fault.log"; then
    echo "PASS the check fails without reset, as it must"
    exit 0
  fi
  echo "FAIL the check passed without reset"
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
grep "^cycle\|^FAIL\|^PASS" "$build/xcheck.log"
if [ $status -eq 0 ] && grep -q "^PASS" "$build/xcheck.log"; then
  exit 0
fi
echo "FAIL see $build/xcheck.log"
exit 1
