#!/usr/bin/env bash
# Build and run the hash unit bench
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/hash
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

echo "hash: generating vectors"
python3 tests/unit/hash/gen_vectors.py "$out"

echo "hash: building"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --top-module dau_hash_tb -Mdir "$out/obj" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  rtl/dau_icg.sv rtl/dau_add32.sv rtl/dau_sha256.sv rtl/dau_hash_msg.sv rtl/dau_hash.sv \
  tests/unit/hash/dau_hash_tb.sv > "$out/build.log" 2>&1 || {
    echo "hash: build failed, see $out/build.log"
    exit 1
  }

echo "hash: running"
log=$out/run.log
"$out/obj/Vdau_hash_tb" +vectors="$out" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" | tee "$log"
grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"
