#!/usr/bin/env bash
# Synthesis with a counter shift module ahead of the SHA-256 engine
# Usage: scripts/synth_order.sh ROUNDS FOLDER [make arguments]
# ROUNDS 0 synthesizes the RTL as it is. FOLDER is created and must be outside the checkout.
# DAU_REVISION names a commit to take the RTL from instead of the working tree.
set -euo pipefail

rounds=$1
folder=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Copy the RTL and add the shift module to the top
# The shift module is placed first in the top, or with DAU_SHIFT_PARENT=hash in the hash
# unit after the engine, which makes it the module that the canonicalize step's proc
# pass takes just ahead of the engine.
mkdir -p "$folder/rtl"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
revision=${DAU_REVISION:-}
for file in $rtl; do
  if [ -n "$revision" ]; then
    git show "$revision:$file" > "$folder/rtl/$(basename "$file")"
  else
    cp "$file" "$folder/rtl/"
  fi
done
echo "synth_order: RTL from ${revision:-the working tree}"
if [ "$rounds" -gt 0 ]; then
  echo "synth_order: shift module of $rounds rounds in $folder"
  sed "s/parameter int ROUNDS = 2/parameter int ROUNDS = $rounds/" \
    tests/cases/synth_order/dau_counter_shift.sv > "$folder/rtl/dau_counter_shift.sv"
  awk '
    !port && /^\) \($/ { print; print "  output logic [31:0]  shift_out,"; port = 1; next }
    port == 1 && /^\);$/ { print; print ""; print "  dau_counter_shift u_counter_shift (";
                           print "    .data_in  (trng_data),"; print "    .data_out (shift_out)";
                           print "  );"; port = 2; next }
    { print }' "$folder/rtl/dau_top.sv" > "$folder/rtl/dau_top.sv.new"
  mv "$folder/rtl/dau_top.sv.new" "$folder/rtl/dau_top.sv"
  if [ "${DAU_SHIFT_PARENT:-top}" = hash ]; then
    echo "synth_order: shift module in the hash unit"
    awk '
      /dau_sha256 u_sha256 \($/ { engine = 1 }
      { print }
      engine && /^  \);$/ { print ""; print "  (* keep *) logic [31:0] shift_word;";
                            print "  dau_counter_shift u_counter_shift (";
                            print "    .data_in  (trng_data),"; print "    .data_out (shift_word)";
                            print "  );"; engine = 0 }' "$folder/rtl/dau_hash.sv" > "$folder/rtl/dau_hash.sv.new"
    mv "$folder/rtl/dau_hash.sv.new" "$folder/rtl/dau_hash.sv"
    grep -q u_counter_shift "$folder/rtl/dau_hash.sv"
    sed -i '/^  dau_counter_shift u_counter_shift (/,/^  );/d; /shift_out/d' "$folder/rtl/dau_top.sv"
  fi
  grep -q u_counter_shift "$folder/rtl/dau_top.sv" "$folder/rtl/dau_hash.sv"
  rtl="rtl/dau_counter_shift.sv $rtl"
else
  echo "synth_order: RTL as it is in $folder"
fi

# Synthesize from the copy
relative=$(python3 -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' "$folder" "$root")
sources=""
for file in $rtl; do
  sources="$sources $relative/rtl/$(basename "$file")"
done
make engine-depth WORK="$folder/flow" DAU_RTL="${sources# }" "$@"

# Keep the engine's netlist for comparison
netlist="$folder/flow/results/ihp-sg13g2/dau/base/1_2_yosys.v"
python3 scripts/engine_netlist.py "$netlist" > "$folder/engine.v"
echo "synth_order: engine netlist $folder/engine.v, $(grep -c "^  sg13g2_" "$folder/engine.v") cells"
