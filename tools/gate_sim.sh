#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_sim.sh : scan shift and reset checks of a netlist in poppy
# ----------------------------------------------------------------------------
#
# Usage: bash tools/gate_sim.sh scan|xprop NETLIST WORK_DIR THREADS [CHAIN_CLOCKS]

set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: bash tools/gate_sim.sh scan|xprop NETLIST WORK_DIR THREADS [CHAIN_CLOCKS]" >&2
  exit 2
fi
check="$1"
netlist="$2"
work="$3"
threads="$4"
chain_clocks="${5:-}"

fail() {
  echo "FAIL: $check on $netlist: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rvt=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
for file in "${rvt[@]}" "$cells/empty.v"; do
  [ -s "$file" ] || fail "cell models $file are missing"
done
[ -s "$netlist" ] || fail "the netlist is missing"
mkdir -p "$work" || fail "cannot make $work"

python3 scripts/cell_flavours.py "$work/cell_flavours.v" "${rvt[@]}" > "$work/cell_flavours.log" 2>&1 \
  || { cat "$work/cell_flavours.log"; fail "no L and SL cell models"; }

printf '%s\n' "${rvt[@]}" "$cells/empty.v" "$work/cell_flavours.v" models/*.v "$netlist" > "$work/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

case "$check" in
  scan)
    [ -n "$chain_clocks" ] || fail "no chain clocks given"
    python3 scripts/trace_scan_chains.py "$netlist" "$work/scan_chains.f" --clocks "$chain_clocks" \
      > "$work/scan_trace.log" 2>&1
    status=$?
    cat "$work/scan_trace.log"
    [ $status -eq 0 ] || fail "the chains do not trace"
    echo tb/hqs_scan_tb.sv >> "$work/files.f"
    top=hqs_scan_tb
    options=(-f "$work/scan_chains.f")
    verdict="SCAN PASS"
    ;;
  xprop)
    echo tb/hqs_xprop_tb.sv >> "$work/files.f"
    top=hqs_xprop_tb
    options=()
    verdict="XPROP PASS"
    ;;
  *)
    fail "unknown check"
    ;;
esac

# Four states throughout, from unknown start values, without cell delays
start=$(date +%s.%N)
poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --seed 1 \
  -f "$work/files.f" "${options[@]}" --top "$top" > "$work/$check.log" 2>&1
status=$?
end=$(date +%s.%N)
cat "$work/$check.log"
printf 'simulator wall time %.1f s, log %s\n' "$(echo "$end - $start" | bc)" "$work/$check.log"

[ $status -eq 0 ] || fail "the simulator exited with $status"
grep -qx "$verdict" "$work/$check.log" || fail "no '$verdict' line"
echo "PASS: $check on $netlist"
