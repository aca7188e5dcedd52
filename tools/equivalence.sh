#!/usr/bin/env bash
# Proves a gate netlist of nru equal to the RTL with eqcheck, in functional mode.
# Usage: tools/equivalence.sh NETLIST.v OUT_DIR (NRU_DESIGN names the design description, design.json by default)
# Registers are paired one to one; the copies of clock gates that the clock trunk makes stand for their
# original (cloned_gates), which the unpaired search could not relate.
# The scan outputs are taken off both designs and scan_en and test_mode held at 0,
# because the RTL has no chains. eqcheck refuses symbolic links in its paths and
# inputs in its working folder, so it runs in the real folder with inputs below it.
set -euo pipefail
netlist=$1
out=$2
mkdir -p "$out/in"
out=$(realpath "$out")
root=$(pwd)
slow_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$(realpath "${NRU_VIEWS:-build/flow/views}/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
rtl=$(python3 scripts/design_files.py "${NRU_DESIGN:-design.json}")

gatesyn ref --top nru --lib "$slow_lib" --lib "$sram_lib" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/in/findings.txt" $rtl > "$out/ref.log" 2>&1

python3 scripts/drop_port.py nru scan_out < "$netlist" > "$out/in/net.v"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'nru'
verilog_design2_top: 'nru'
liberty_files: ['$slow_lib', '$sram_lib']
mode: replace
registers: paired
cloned_gates: allow
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: ${EQUIV_SECONDS:-1500}
threads: ${THREADS:-8}
report_json: out/report.json
log_file: out/eqcheck.log
JOB

cd "$out"
mkdir -p out
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -h "Verdict" run.txt || tail -5 run.txt
cd "$root"
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $out/run.txt"
  exit 1
fi
echo "equivalence: PASS"
