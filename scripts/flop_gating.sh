#!/usr/bin/env bash
# Share of flops behind clock gates
set -uo pipefail
cd "$(dirname "$0")/.."

out=${GATING_OUT:-build/checks/gating}
mkdir -p "$out"

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  echo "FIGURE gated_flop_pct unmeasured"
  exit 1
}

command -v openroad >/dev/null || fail "tool openroad not found"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
[ -d "$platform" ] || fail "platform folder $platform not found"

# Take the netlist given, else the flow's newest
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$(ls -t build/flow/results/ihp-sg13g2/*/base/{6_final.odb,6_final.v,1_synth.odb,1_2_yosys.v} 2>/dev/null | head -1)
fi
[ -n "$netlist" ] || fail "no netlist given and none found under build/flow/results"
[ -f "$netlist" ] || fail "netlist $netlist not found"
echo "gating: reading $netlist"

# Trace every flop's clock pin
DAU_PLATFORM_DIR=$platform DAU_NETLIST=$netlist DAU_GATING_REPORT=$out/ungated_flops.txt \
  timeout 1800 openroad -no_init -exit scripts/flop_gating.tcl > "$out/gating.log" 2>&1
status=$?
grep -E "^(gating:|  |PASS|FAIL|[0-9]+ passed|FIGURE)" "$out/gating.log"
if ! grep -q "^FIGURE gated_flop_pct [0-9]" "$out/gating.log"; then
  grep -E "ERROR|Error" "$out/gating.log" | head -5
  fail "openroad ended with status $status and no figure"
fi
exit $status
