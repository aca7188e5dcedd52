#!/usr/bin/env bash
# Proves one routed netlist of nru equal to another with eqcheck, register by register (B-step against A-step).
# Usage: tools/equivalence_steps.sh GOLDEN.v CANDIDATE.v OUT_DIR
# Both netlists have the same scan chains, so no port is taken off and scan_en and test_mode stay free.
# eqcheck refuses symbolic links in its paths and inputs in its working folder, so it runs in the real folder
# with inputs below it.
set -euo pipefail
golden=$1
candidate=$2
out=$3
mkdir -p "$out/in"
out=$(realpath "$out")
root=$(pwd)
slow_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$(realpath "${NRU_VIEWS:-build/flow/views}/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")

cp "$golden" "$out/in/golden.v"
cp "$candidate" "$out/in/candidate.v"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'nru'
verilog_design2_top: 'nru'
liberty_files: ['$slow_lib', '$sram_lib']
registers: paired
clock: ['clk', 'ring_clk']
control_rule: off
budget_wall_s: ${EQUIV_SECONDS:-1500}
threads: ${THREADS:-4}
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
  echo "equivalence of the steps: FAIL (exit $status), see $out/run.txt"
  exit 1
fi
echo "equivalence of the steps: PASS"
