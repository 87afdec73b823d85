#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/funen_mci/base
netlist="$RESULTS/6_final.v"
spef="$RESULTS/6_final.spef"
idle_max_pct=15
half_max_pct=60
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --spef) spef="$2"; shift 2 ;;
    --no-spef) spef=""; shift ;;
    --idle-max-pct) idle_max_pct="$2"; shift 2 ;;
    --half-max-pct) half_max_pct="$2"; shift 2 ;;
    *) echo "usage: scripts/power.sh [--netlist FILE] [--spef FILE | --no-spef] [--idle-max-pct N]" \
         "[--half-max-pct N]" >&2
       exit 2 ;;
  esac
done

fail() {
  echo "$1"
  echo "POWER FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist does not exist"
[ -z "$spef" ] || [ -f "$spef" ] || fail "$spef does not exist"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
STDCELL="$FLOW_HOME/platforms/asap7/verilog/stdcell"
work=build/power/work
mkdir -p "$work"
rm -f "$work"/*.vcd "$work"/*.done "$work"/*.json "$work"/*.log build/power/*.rpt

# The flow may rewrite its results during the run, so the simulation and the power tool
# both read one copy.
echo "netlist $(realpath "$netlist")" > "$work/inputs.txt"
cp "$netlist" "$work/netlist.v"
netlist="$work/netlist.v"
if [ -n "$spef" ]; then
  echo "parasitics $(realpath "$spef")" >> "$work/inputs.txt"
  cp "$spef" "$work/parasitics.spef"
  spef="$work/parasitics.spef"
fi

# CELL MODELS
# The kit ships RVT models only, so they are copied under each threshold suffix. Its
# sequential models are left out for our own, which Verilator schedules correctly.
for threshold in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$STDCELL"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v \
    "$STDCELL/empty.v" tests/power/sequential_cells.v
done > "$work/cells.v"

# TESTBENCH ON THE NETLIST
# The build takes minutes, so it is skipped when its inputs are unchanged.
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
sources=("$work/cells.v" macros/fakeram7_64x256.sv "$netlist" "${bench[@]}" tests/power/power_main.cpp
  tests/power/tracing.vlt)
stamp=$(cat "${sources[@]}" | sha256sum)
if [ ! -x "$work/obj/power_sim" ] || [ "$stamp" != "$(cat "$work/obj/stamp" 2>/dev/null)" ]; then
  rm -rf "$work/obj"
  verilator --cc --exe --build -j "${THREADS:-4}" --timing --trace --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module funen_mci_tb --prefix Vfunen_mci_tb --Mdir "$work/obj" \
    -o power_sim -I"$PWD/tb" \
    "$PWD/tests/power/tracing.vlt" "$PWD/$work/cells.v" "$PWD/macros/fakeram7_64x256.sv" "$PWD/$netlist" \
    "${bench[@]/#/$PWD/}" "$PWD/tests/power/power_main.cpp" > "$work/build.log" 2>&1 ||
    fail "the testbench did not build on $netlist, see $work/build.log"
  echo "$stamp" > "$work/obj/stamp"
fi

# ACTIVITY
# Each run goes twice: the first finds the window that the testbench reports, the second
# dumps the design over that window only.
declare -A test=([idle]=idle [half]=halfload [full]=workload)
for load in idle half full; do
  (
    "$work/obj/power_sim" "+test=${test[$load]}" > "$work/$load.window.log" 2>&1
    from_ns=$(awk '/^FIGURE power_start_ns/ { print $3 }' "$work/$load.window.log")
    to_ns=$(awk '/^FIGURE power_end_ns/ { print $3 }' "$work/$load.window.log")
    [ -n "$from_ns" ] && [ -n "$to_ns" ] || exit 1
    from_ps=$(awk -v t="$from_ns" 'BEGIN { printf "%d", t * 1000 }')
    to_ps=$(awk -v t="$to_ns" 'BEGIN { printf "%d", t * 1000 }')
    "$work/obj/power_sim" "+test=${test[$load]}" "+vcd=$work/$load.vcd" "+from_ps=$from_ps" "+to_ps=$to_ps" \
      > "$work/$load.log" 2>&1
    touch "$work/$load.done"
  ) &
done
wait
for load in idle half full; do
  for log in "$work/$load.window.log" "$work/$load.log"; do
    grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log" ||
      fail "the ${test[$load]} run fails on the netlist, see $log"
  done
  [ -f "$work/$load.done" ] && [ -s "$work/$load.vcd" ] ||
    fail "no activity was dumped for ${test[$load]}, see $work/$load.log"
done

# POWER AT SS
for load in idle half full; do
  POWER_NETLIST="$netlist" POWER_SPEF="$spef" POWER_INPUTS="$work/inputs.txt" POWER_VCD="$work/$load.vcd" \
    POWER_SCOPE=TOP/funen_mci_tb/dut POWER_REPORT="build/power/$load.rpt" POWER_JSON="$work/$load.json" \
    sta -no_init -no_splash -exit -threads 1 scripts/power.tcl > "$work/$load.sta.log" 2>&1 &
done
wait
for load in idle half full; do
  [ -s "$work/$load.json" ] || fail "no power for $load, see $work/$load.sta.log"
done

# RATIOS
python3 - "$work" "$idle_max_pct" "$half_max_pct" "$spef" <<'EOF'
import json
import math
import sys

work, idle_max, half_max, spef = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
problems = []
power = {}
for load in ("idle", "half", "full"):
    counts = {}
    inside = False
    for line in open(f"{work}/{load}.sta.log"):
        words = line.split()
        if line.startswith("ANNOTATION"):
            inside = words[1] == "BEGIN"
        elif inside and len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    pins = sum(counts.values())
    annotated = counts.get("vcd", 0)
    if pins == 0 or annotated < 0.95 * pins:
        problems.append(f"{load}: the dump gives the activity of {annotated} of {pins} pins")
    text = open(f"{work}/{load}.json").read().replace("-nan", "NaN").replace("nan", "NaN")
    groups = json.loads(text)
    cells = groups["Total"]["total"] - groups["Macro"]["total"]
    if math.isnan(cells) or cells <= 0:
        problems.append(f"{load}: no standard-cell power")
    power[load] = (cells, groups["Macro"]["total"], annotated, pins)
    with open(f"build/power/{load}.rpt", "a") as report:
        report.write(f"\nStandard cells {cells:.4e} W, the total less the macro row\n")

if not spef:
    print("parasitics: none, so wires add no load (development run)")
print("load  cells (mW)  macros, excluded (mW)  annotated pins")
for load, (cells, macro, annotated, pins) in power.items():
    print(f"{load:5} {1e3 * cells:10.3f} {1e3 * macro:12.3f} {annotated:15d} of {pins}")
for problem in problems:
    print(problem)
if problems:
    print("POWER FAIL")
    sys.exit(1)
idle_pct = 100 * power["idle"][0] / power["full"][0]
half_pct = 100 * power["half"][0] / power["full"][0]
print(f"idle/full {idle_pct:.1f}% (limit {idle_max:g}%)")
print(f"half/full {half_pct:.1f}% (limit {half_max:g}%)")
passed = idle_pct <= idle_max and half_pct <= half_max
print("POWER PASS" if passed else "POWER FAIL")
sys.exit(0 if passed else 1)
EOF
