#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"
passed=0
failed=0
figure=unmeasured

finish() {
  echo "$passed passed, $failed failed"
  echo "FIGURE xcheck_unknown_outputs $figure"
  [ "$failed" -eq 0 ] && exit 0
  exit 1
}

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# Check tools and kit models
for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" >/dev/null || { fail "tool $tool not found"; finish; }
done
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || { fail "kit model $model not found (PDK_ROOT=${PDK_ROOT:-unset})"; finish; }
done

# Read the RTL file list
files=${DAU_RTL:-}
if [ -z "$files" ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || { fail "design.json not readable"; finish; }
fi
read -r -a rtl <<< "$files"
[ ${#rtl[@]} -gt 0 ] || { fail "no RTL files listed"; finish; }
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { fail "RTL file $file not found"; finish; }
done
echo "xcheck: ${#rtl[@]} RTL files"

# Compile the RTL as written. The kit's specify blocks use ifnone on edge
# paths, which Icarus skips with a warning, so those lines are dropped.
bench=tests/xcheck/xcheck_tb.sv
iverilog_flags=(-g2012 -DFUNCTIONAL -s xcheck_tb)
echo "xcheck: iverilog on the RTL as written"
iverilog "${iverilog_flags[@]}" -o "$out/xcheck.vvp" "$bench" "${rtl[@]}" "${models[@]}" \
  > "$out/iverilog_rtl.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$out/iverilog_rtl.log" > "$out/iverilog_rtl.messages"

# Fall back to the RTL as elaborated by read_slang
if [ $status -ne 0 ]; then
  echo "xcheck: Icarus cannot read the RTL as written:"
  head -5 "$out/iverilog_rtl.messages" | sed 's/^/  /'
  echo "xcheck: elaborating with yosys read_slang, proc, no synthesis"
  libs=/opt/orfs/flow/platforms/ihp-sg13g2/lib
  cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $libs/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libs/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang --top dau_top ${rtl[*]}
hierarchy -top dau_top
proc
flatten
write_verilog -noattr $out/dau_top_elaborated.v
EOF
  if ! TMPDIR=/tmp timeout 600 yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1; then
    grep -iE "error" "$out/elaborate.log" | head -5
    fail "yosys elaboration"
    finish
  fi
  iverilog "${iverilog_flags[@]}" -o "$out/xcheck.vvp" "$bench" "$out/dau_top_elaborated.v" "${models[@]}" \
    > "$out/iverilog_elaborated.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -v "ifnone with an edge-sensitive path" "$out/iverilog_elaborated.log" | head -5
    fail "iverilog on the elaborated RTL"
    finish
  fi
fi

# Simulate
echo "xcheck: simulating"
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E "^(xcheck:|PASS|FAIL)" "$out/sim.log"
if [ $status -ne 0 ]; then
  fail "simulation exit status $status"
fi
if ! grep -q "^XCHECK DONE" "$out/sim.log"; then
  fail "simulation did not finish"
  finish
fi

# Count the results
passed=$((passed + $(grep -c "^PASS" "$out/sim.log")))
failed=$((failed + $(grep -c "^FAIL" "$out/sim.log")))
figure=$(sed -n 's/^xcheck: unknown control outputs \([0-9]*\)$/\1/p' "$out/sim.log")
if [ -z "$figure" ]; then
  figure=unmeasured
  fail "no count of unknown outputs in the log"
fi
finish
