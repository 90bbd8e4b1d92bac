#!/bin/sh
# Builds the window unit benches, generates the vectors and runs every case.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${WINDOW_RTL:-$root/rtl}
work=${WINDOW_WORK:-$root/build/window}
mkdir -p "$work"
cd "$work"

sources="$root/rtl/emei_rpt_pkg.sv $root/tb/models/fakeram_256x128.sv $rtl/window_bank.sv $rtl/win_writer.sv $rtl/warp_sampler.sv"
flags="--binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD"

verilator $flags --top-module tb_bank -Mdir obj_bank -o tb_bank $sources "$root/tests/unit/window/tb_bank.sv" > build_bank.log
verilator $flags --top-module tb_window -Mdir obj_window -o tb_window $sources "$root/tests/unit/window/tb_window.sv" > build_window.log
python3 "$root/tests/unit/window/window_cases.py" cases > cases.log
iverilog -g2012 -o xcheck.vvp $sources "$root/tests/unit/window/tb_xcheck.sv" 2> build_xcheck.log

status=0
run() {
  name=$1
  shift
  if "$@" > "$name.log" 2>&1 && grep -q '^PASS' "$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    status=1
  fi
}

run bank obj_bank/tb_bank
run xcheck vvp -n xcheck.vvp
for case in basic positions drop residency markers; do
  run "$case" obj_window/tb_window +case=cases/$case
  run "$case-stalls" obj_window/tb_window +case=cases/$case +stall=1 +seed=7
done
run markers-lag obj_window/tb_window +case=cases/markers +lag=600 +curdelay=300
run residency-ahead obj_window/tb_window +case=cases/residency +ahead=2
run markers-ahead-stalls obj_window/tb_window +case=cases/markers +ahead=2 +stall=1 +seed=11
run throughput obj_window/tb_window +case=cases/throughput +rate=1
run held obj_window/tb_window +case=cases/held
run roll obj_window/tb_window +case=cases/roll +rate=1
run throughput-stalls obj_window/tb_window +case=cases/throughput +stall=1 +seed=3
exit $status
