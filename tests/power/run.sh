#!/bin/bash
set -eu

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST OUTDIR [SPEF]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
work=$(mkdir -p "${POWER_WORK:-$root/build/power}" && cd "${POWER_WORK:-$root/build/power}" && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
period_ns=0.941
cd "$root"

fail() {
  echo "POWER FAIL: $*" | tee -a "$out/power.txt" >&2
  exit 1
}

netlist=$(realpath -e "$1" 2>/dev/null) || fail "no netlist $1"
spef=""
if [ $# -eq 3 ]; then
  spef=$(realpath -e "$3" 2>/dev/null) || fail "no parasitics file $3"
elif [ ! -f "${POWER_DB:-${netlist%.v}.odb}" ]; then
  fail "no SPEF given and no placed database ${POWER_DB:-${netlist%.v}.odb} for the wire estimate"
fi

# The output holds only what this run writes.
rm -f "$out"/*.log "$out"/*.saif "$out"/*.saif.missing "$out"/*.figures "$out"/power.txt \
  "$out"/*.annotation.txt "$out"/*.unannotated.txt "$out"/*.power.txt
start=$(date +%s)

# CELL MODELS
libraries=""
for vt in LVT SLVT RVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    libraries="$libraries $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)"
  done
done
python3 tests/power/liberty_models.py "$netlist" "$work/cell_models.v" --liberty $libraries \
  --macro fakeram_256x128 fakeregfile_128x64 --also ICGx1_ASAP7_75t_L \
  > "$out/models.log" || fail "cell models, see $out/models.log"

# BUILDS
# The gate-level model is converted on one thread while the RTL bench is built and run on
# the other, because the RTL run gives the window times that the gate runs need.
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
warnings="-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY"
rm -rf "$work/gate" "$work/rtl"

# Tracing with the bench's forked clock processes stops Verilator 5.046 with an internal
# error, and -ftaskify-all-forked avoids it.
verilator --cc --exe --main --timing --timescale 1ns/1ps --trace-saif --trace-underscore -ftaskify-all-forked \
  $warnings --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000 \
  --Mdir "$work/gate" --top-module power_tb -o power_bench -I"$root/tb" \
  "$root/tests/power/trace.vlt" "$work/cell_models.v" "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" "$netlist" "$root/tb/emei_rpt_tb.sv" "$root/tests/power/power_tb.sv" \
  > "$out/gate_build.log" 2>&1 &
gate_pid=$!

(
  verilator --binary --timing --timescale 1ns/1ps $warnings -j 1 --Mdir "$work/rtl" --top-module emei_rpt_tb \
    -o rtl_bench -I"$root/tb" "$work/cell_models.v" tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv \
    $rtl_files tb/emei_rpt_tb.sv > "$out/rtl_build.log" 2>&1
  "$work/rtl/rtl_bench" +test=workload +period_ns=$period_ns > "$out/rtl.log" 2>&1
) &
rtl_pid=$!

wait $rtl_pid || fail "RTL workload run, see $out/rtl_build.log and $out/rtl.log"
wait $gate_pid || fail "netlist conversion, see $out/gate_build.log"
grep -q '^BENCH PASS' "$out/rtl.log" || fail "RTL workload run did not pass, see $out/rtl.log"

# The slow code runs once, so it is compiled without optimization to shorten the build.
make -s -C "$work/gate" -f Vpower_tb.mk -j 2 OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/gate_build.log" 2>&1 \
  || fail "netlist model build, see $out/gate_build.log"
built=$(date +%s)

# WINDOWS
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$2"
}
busy_start=$(figure busy_start_ns "$out/rtl.log")
busy_end=$(figure busy_end_ns "$out/rtl.log")
idle_start=$(figure idle_start_ns "$out/rtl.log")
idle_end=$(figure idle_end_ns "$out/rtl.log")
[ -n "$busy_start" ] && [ -n "$busy_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the RTL workload run printed no window figures"

# GATE-LEVEL RUNS
rm -f "$work/busy_nets.saif" "$work/idle_nets.saif"
# Each run ends with its window, because the simulator counts toggles until the run ends.
# The idle run closes half a cycle after idle_end_ns, so that the bench has printed its
# window figures by then: the bench goes on past the idle window with the roll case, which
# an idle dump to the end of the run would count as idle. Neither run reaches the bench's
# verdict, so they must close their window with no ERROR line; the whole netlist run is
# judged by sign-off's gatesim.
idle_to=$(awk -v end="$idle_end" -v period="$period_ns" 'BEGIN { printf "%.3f", end + period / 2 }')
"$work/gate/power_bench" +test=workload +period_ns=$period_ns +power_from_ns=$busy_start +power_to_ns=$busy_end \
  +power_file="$work/busy_nets.saif" > "$out/busy_sim.log" 2>&1 &
busy_pid=$!
"$work/gate/power_bench" +test=workload +period_ns=$period_ns +power_from_ns=$idle_start +power_to_ns=$idle_to \
  +power_file="$work/idle_nets.saif" > "$out/idle_sim.log" 2>&1 &
idle_pid=$!
wait $busy_pid || fail "gate-level run of the busy window, see $out/busy_sim.log"
wait $idle_pid || fail "gate-level run of the idle window, see $out/idle_sim.log"
for window in busy idle; do
  grep -q '^POWER window closes' "$out/${window}_sim.log" || fail "the $window window did not close, see $out/${window}_sim.log"
  ! grep -q '^ERROR' "$out/${window}_sim.log" || fail "the netlist fails the workload in the $window run, see $out/${window}_sim.log"
done
for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  [ "$(figure $name "$out/idle_sim.log")" = "$(figure $name "$out/rtl.log")" ] \
    || fail "$name differs between the RTL and the netlist, so the windows do not apply"
done
simulated=$(date +%s)

# PIN ACTIVITY
pin_activity() {
  python3 tests/power/pin_activity.py "$netlist" "$work/${1}_nets.saif" "$out/$1.saif" \
    --scope power_tb/bench/dut --from-ns $2 --period-ns $period_ns > "$out/${1}_activity.log" 2>&1 \
    || fail "$1 activity, see $out/${1}_activity.log"
}
pin_activity busy $busy_start
pin_activity idle $idle_start

if bash tests/power/analyse.sh "$netlist" "$out" $spef; then
  status=0
else
  status=1
fi
echo "run time: $((built - start)) s build, $((simulated - built)) s simulation, $(($(date +%s) - simulated)) s analysis" \
  | tee -a "$out/power.txt"
exit $status
