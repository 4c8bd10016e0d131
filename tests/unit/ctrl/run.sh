#!/bin/sh
# Unit benches of the clock, reset, domain gate, APB filter and ring logic
set -u

cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
unit=tests/unit/ctrl
out=${BUILD_DIR:-build/unit/ctrl}
mkdir -p "$out"
failed=0

# Lint each module
for module in dau_clkrst dau_domain dau_apb_filter dau_ring dau_regs; do
  if verilator --lint-only -Wall --top-module $module "$rtl/$module.sv" "$rtl/dau_sync.sv" "$rtl/dau_icg.sv" \
      $unit/sg13g2_slgcp_1.v > "$out/lint_$module.log" 2>&1; then
    echo "lint $module: clean"
  else
    echo "lint $module: FAIL (see $out/lint_$module.log)"
    failed=$((failed + 1))
  fi
done

# Build and run one bench with the given synchronizer model
run_bench() {
  bench=$1
  run=$2
  sync=$3
  shift 3
  echo "bench $bench ($run): building"
  if ! iverilog -g2012 -o "$out/$run.vvp" -s $bench $unit/$bench.sv "$@" "$sync" "$rtl/dau_icg.sv" \
      $unit/sg13g2_slgcp_1.v > "$out/$run.build.log" 2>&1; then
    echo "bench $bench ($run): FAIL (build, see $out/$run.build.log)"
    failed=$((failed + 1))
    return
  fi
  vvp -n "$out/$run.vvp" | tee "$out/$run.log"
  if ! grep -q "^$bench: PASS" "$out/$run.log"; then
    failed=$((failed + 1))
  fi
}

ring_rtl="$rtl/dau_clkrst.sv $rtl/dau_ring.sv $rtl/dau_regs.sv $rtl/dau_domain.sv"
run_bench ring_tb ring "$rtl/dau_sync.sv" $ring_rtl
run_bench ring_tb ring_jitter $unit/dau_sync_jitter.sv $ring_rtl
run_bench apb_tb apb "$rtl/dau_sync.sv" "$rtl/dau_apb_filter.sv"
run_bench testmode_tb testmode "$rtl/dau_sync.sv" "$rtl/dau_clkrst.sv" "$rtl/dau_domain.sv" "$rtl/dau_apb_filter.sv"

if [ $failed -ne 0 ]; then
  echo "unit ctrl: FAIL ($failed failed)"
  exit 1
fi
echo "unit ctrl: PASS"
