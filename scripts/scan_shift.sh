#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/funen_mci/base
design="$RESULTS/6_final.odb"
chains="$RESULTS/scan_chains.tsv"
work=build/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$2"; shift 2 ;;
    --chains) chains="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    *) echo "usage: scripts/scan_shift.sh [--design NETLIST.v|DATABASE.odb] [--chains FILE] [--work DIR]" >&2
       exit 2 ;;
  esac
done

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

[ -f "$design" ] || fail "$design does not exist"
[ -f "$chains" ] || fail "the chain list $chains does not exist"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
STDCELL="$FLOW_HOME/platforms/asap7/verilog/stdcell"
mkdir -p "$work"

# NETLIST
if [[ "$design" == *.odb ]]; then
  netlist="$work/netlist.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_verilog.tcl"
  openroad -exit -no_splash -threads 1 "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 ||
    fail "write_verilog failed, see $work/write_verilog.log"
else
  netlist="$design"
fi

# CELL MODELS
# The kit ships RVT models only, so they are copied under each threshold suffix. Its
# sequential models are left out for our own, which Verilator schedules correctly.
for threshold in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$STDCELL"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v \
    "$STDCELL/empty.v" tests/power/sequential_cells.v
done > "$work/cells.v"

# CHAIN LENGTHS AND INVERSIONS
# Every SDFH inverts, because SI is taken from the previous QN. A lockup latch would not.
# Any other cell in a chain stops the check, and so does a spare flop outside the chains.
python3 - "$chains" "$netlist" "$work/chains.args" <<'EOF' || fail "the chain list does not match the netlist"
import re
import sys

chains_path, netlist_path, args_path = sys.argv[1:4]
masters = {}
instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
with open(netlist_path) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match:
            masters[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)

chains = {}
with open(chains_path) as listing:
    header = listing.readline().rstrip("\n").split("\t")
    if header[:4] != ["chain", "position", "clock", "instance"]:
        sys.exit(f"unexpected header {header}")
    for line in listing:
        chain, position, clock, name = line.rstrip("\n").split("\t")
        chains.setdefault(int(chain), []).append((int(position), name.replace("\\", "")))

problems = []
if sorted(chains) != list(range(16)):
    problems.append(f"chains {sorted(chains)} listed, 0 to 15 expected")
arguments = []
chained_spares = []
for chain, flops in sorted(chains.items()):
    flops.sort()
    if [position for position, _ in flops] != list(range(len(flops))):
        problems.append(f"chain {chain}: positions are not 0 to {len(flops) - 1}")
    inversions = 0
    spares = 0
    for _, name in flops:
        master = masters.get(name)
        if master is None:
            problems.append(f"chain {chain}: {name} is not in the netlist")
        elif master.startswith("SDFH"):
            inversions += 1
        elif not master.startswith("DLL"):
            problems.append(f"chain {chain}: {name} is a {master}")
        if name.startswith("spare_"):
            spares += 1
    chained_spares.append(spares)
    arguments.append(f"+length{chain}={len(flops)} +inverts{chain}={inversions % 2}")
with open(args_path, "w") as args:
    args.write(" ".join(arguments) + "\n")

# SPARE FLOPS
spare_flops = [name for name, master in masters.items()
               if re.match(r"spare_.+_flop_\d+$", name) and master.startswith("SDFH")]
print(f"spare flops in the chains: {sum(chained_spares)} of {len(spare_flops)} in the netlist, by chain {chained_spares}")
if sum(chained_spares) != len(spare_flops):
    problems.append(f"{len(spare_flops) - sum(chained_spares)} spare flops are not in the chains")
for problem in problems[:20]:
    print(problem, file=sys.stderr)
sys.exit(1 if problems else 0)
EOF

# SIMULATION
rm -rf "$work/obj"
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module funen_mci_scan_tb \
  --Mdir "$work/obj" -o scan_sim "$work/cells.v" macros/fakeram7_64x256.sv "$netlist" \
  tests/scan/funen_mci_scan_tb.sv > "$work/build.log" 2>&1 || fail "the build failed, see $work/build.log"
"$work/obj/scan_sim" $(cat "$work/chains.args") | tee "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log"
