#!/usr/bin/env bash
# Montgomery array unit bench at 4 and 3 elements
set -euo pipefail
cd "$(dirname "$0")/../../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/mont
mkdir -p "$out"

echo "mont: writing extra vectors"
python3 tests/unit/mont/gen_vectors.py

status=0
for elements in ${ELEMENTS_LIST:-4 3}; do
  echo "mont: building ELEMENTS=$elements"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -DFUNCTIONAL -GELEMENTS="$elements" \
    --top-module mont_tb -Mdir "$out/obj_e$elements" \
    tests/unit/mont/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    rtl/dau_icg.sv rtl/dau_sram.sv rtl/dau_mont_pe.sv rtl/dau_mont_acc.sv rtl/dau_mont.sv \
    tests/unit/mont/mont_tb.sv > "$out/build_e$elements.log" 2>&1 || {
      echo "mont: build failed, see $out/build_e$elements.log"
      status=1
      continue
    }

  echo "mont: running ELEMENTS=$elements"
  log=$out/run_e$elements.log
  "$out/obj_e$elements/Vmont_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-7}" | tee "$log" || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "mont: ELEMENTS=$elements PASS"
  else
    echo "mont: ELEMENTS=$elements FAIL"
    status=1
  fi
done
exit $status
