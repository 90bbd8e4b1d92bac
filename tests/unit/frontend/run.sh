#!/bin/sh
# Builds the template front-end bench, writes its vectors and runs it with and without stalls.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${FRONTEND_RTL:-$root/rtl}
work=${FRONTEND_WORK:-$root/build/frontend}
mkdir -p "$work"
cd "$work"

sources="$root/rtl/emei_rpt_pkg.sv $rtl/clock_gate.sv $root/tests/unit/datapath/icg_model.sv \
  $rtl/skid_buffer.sv $rtl/line_buffer.sv $root/tb/models/fakeregfile_128x64.sv $rtl/tpl_frontend.sv"
flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD"

verilator $flags --top-module tb_tpl_frontend -Mdir obj_frontend -o tb_frontend $sources \
  "$root/tests/unit/frontend/tb_tpl_frontend.sv" > build.log 2>&1
python3 "$root/tests/unit/frontend/frontend_vectors.py" frontend.hex --passes 55 --large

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

run frontend obj_frontend/tb_frontend +vectors=frontend.hex
run frontend-stalls obj_frontend/tb_frontend +vectors=frontend.hex +stalls=1 +seed=5
grep 'item gaps' frontend.log
exit $status
