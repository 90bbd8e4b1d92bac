#!/bin/sh
# Builds the linearize lane and normal-equation array benches, writes their vectors and runs them,
# then a four-state reset check of every datapath and front-end unit in Icarus.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${DATAPATH_RTL:-$root/rtl}
work=${DATAPATH_WORK:-$root/build/datapath}
mkdir -p "$work"
cd "$work"

common="$root/rtl/emei_rpt_pkg.sv $rtl/clock_gate.sv $root/tests/unit/datapath/icg_model.sv"
flags="--binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD"

verilator $flags --top-module tb_lin_lane -Mdir obj_lin -o tb_lin $common $rtl/lin_lane.sv \
  "$root/tests/unit/datapath/tb_lin_lane.sv" > build_lin.log 2>&1
verilator $flags --top-module tb_ne_array -Mdir obj_ne -o tb_ne $common $rtl/ne_array.sv \
  "$root/tests/unit/datapath/tb_ne_array.sv" > build_ne.log 2>&1
iverilog -g2012 -s tb_xcheck -o xcheck.vvp $common $rtl/skid_buffer.sv $rtl/line_buffer.sv \
  "$root/tb/models/fakeregfile_128x64.sv" $rtl/tpl_frontend.sv $rtl/lin_lane.sv $rtl/ne_array.sv \
  "$root/tests/unit/datapath/tb_xcheck.sv" > build_xcheck.log 2>&1
python3 "$root/tests/unit/datapath/lin_vectors.py" lin.hex --passes 60 --samples 500
python3 "$root/tests/unit/datapath/ne_vectors.py" ne.hex --passes 8 --samples 6000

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

run lin_lane obj_lin/tb_lin +vectors=lin.hex +bubbles=0
run lin_lane-bubbles obj_lin/tb_lin +vectors=lin.hex +bubbles=1 +seed=3
run ne_array obj_ne/tb_ne +vectors=ne.hex +bubbles=0
run ne_array-bubbles obj_ne/tb_ne +vectors=ne.hex +bubbles=1 +seed=4
run xcheck vvp -n xcheck.vvp
exit $status
