#!/bin/sh
# Builds and runs the control unit testbenches with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/control/unit}
rtl=${RTL:-$root/rtl}
here=$root/tests/unit/control
flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps"

run() {
  bench=$1
  shift
  verilator $flags --top-module "$bench" -Mdir "$out/$bench" -o "$bench" "$@" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1
  "$out/$bench/$bench" > "$out/$bench.log" 2>&1 || true
  grep -E "^(ERROR|TEST)" "$out/$bench.log" || true
  if ! grep -q "^TEST PASS" "$out/$bench.log" || grep -q -E "^(ERROR|TEST FAIL)" "$out/$bench.log"; then
    echo "FAIL $bench"
    exit 1
  fi
}

mkdir -p "$out"
for bench in ${BENCHES:-tb_ring_node tb_res_out tb_pass_ctrl}; do
  case $bench in
    tb_ring_node)
      run tb_ring_node "$rtl/emei_rpt_pkg.sv" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/ring_node.sv" ;;
    tb_res_out)
      run tb_res_out "$here/icg_model.sv" "$rtl/clock_gate.sv" "$rtl/skid_buffer.sv" "$rtl/res_out.sv" ;;
    tb_pass_ctrl)
      run tb_pass_ctrl "$rtl/emei_rpt_pkg.sv" "$rtl/pass_ctrl.sv" ;;
  esac
done
