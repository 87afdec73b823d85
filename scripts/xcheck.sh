#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

fault=0
netlist=""
for argument in "$@"; do
  case "$argument" in
    --fault) fault=1 ;;
    -*) echo "usage: scripts/xcheck.sh [--fault] [NETLIST]" >&2; exit 2 ;;
    *) netlist="$argument" ;;
  esac
done
if [ "$fault" = 1 ] && [ -n "$netlist" ]; then
  echo "--fault applies to the RTL only" >&2
  exit 2
fi

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
STDCELL="$FLOW_HOME/platforms/asap7/verilog/stdcell"
BUILD=build/xcheck
mkdir -p "$BUILD"

# CELL MODELS
# The kit ships RVT models only. LVT and SLVT cells have the same functions, so the
# RVT files are copied under each threshold suffix. Repeated UDP definitions are accepted.
for threshold in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$STDCELL"/asap7sc7p5t_*.v "$STDCELL/empty.v"
done > "$BUILD/cells.v"

# DESIGN
if [ -n "$netlist" ]; then
  name=netlist
  design=("$netlist" macros/fakeram7_64x256.sv)
else
  name=rtl
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

  # One ready register loses its reset, so that the check is seen to fail.
  if [ "$fault" = 1 ]; then
    name=fault
    rm -rf "$BUILD/fault"
    mkdir -p "$BUILD/fault"
    cp rtl/*.sv "$BUILD/fault/"
    sed -i -e 's/if (!rst_early_n) begin/if (1'"'"'b0) begin/' -e 's/end else if (!rst_n) begin/end else if (1'"'"'b0) begin/' \
      "$BUILD/fault/mci_fill_port.sv"
    if cmp -s rtl/mci_fill_port.sv "$BUILD/fault/mci_fill_port.sv"; then
      echo "the ready reset of mci_fill_port was not found"
      exit 1
    fi
    sources=("${sources[@]/#rtl\//$BUILD/fault/}")
  fi

  # Icarus 13 cannot elaborate the indexed selects into packed arrays in mci_address, so
  # Yosys elaborates the RTL into plain Verilog first. The x that proc puts on unreachable
  # mux inputs is removed, because it would keep the reset-free ahb_hreadyout unknown.
  yosys -q -l "$BUILD/$name.yosys.log" -p "
    read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
    read_slang ${sources[*]} macros/fakeram7_64x256.sv --top funen_mci
    hierarchy -top funen_mci
    proc
    bwmuxmap
    opt_expr -mux_undef
    opt_clean
    write_verilog -noattr $BUILD/$name.v"
  design=("$BUILD/$name.v")
fi

# SIMULATION
if ! iverilog -g2012 -o "$BUILD/$name.vvp" -s funen_mci_xcheck_tb "${design[@]}" "$BUILD/cells.v" \
  tests/xcheck/funen_mci_xcheck_tb.sv > "$BUILD/$name.iverilog.log" 2>&1; then
  grep -v "sorry:" "$BUILD/$name.iverilog.log" | head -20
  echo "XCHECK FAIL"
  exit 1
fi
vvp -n "$BUILD/$name.vvp" | tee "$BUILD/$name.log" || true
grep -q "^XCHECK PASS" "$BUILD/$name.log"
