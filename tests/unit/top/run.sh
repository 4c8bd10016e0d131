#!/bin/bash
# Top-level smoke test
# Usage: tests/unit/top/run.sh [1024|1088|2048|3008|3072 ...]
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/ctrla/smoke}
RTL=${RTL:-rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LENGTHS=${*:-1024}

# Build
echo "smoke: building in $BUILD"
mkdir -p "$BUILD"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module dau_top_smoke -Mdir "$BUILD" -o smoke \
  "$RTL"/*.sv tests/unit/top/sg13g2_slgcp_1.v \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/unit/top/dau_top_smoke.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "smoke: build failed"; exit 1; }

# Run one session per modulus length
passed=0
failed=0
for length in $LENGTHS; do
  echo "smoke: key$length"
  "$BUILD/smoke" +key=tests/cases/key$length.hex | tee "$BUILD/key$length.log"
  if grep -q "^[0-9]* passed, 0 failed$" "$BUILD/key$length.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "smoke: $passed passed, $failed failed"
[ $failed -eq 0 ]
