#!/usr/bin/env bash
# usage: tile22.sh TASK [CLASSES]
# Survivor 22 has one candidate for each term (o, c) of the unrolled loop. For each c, the eleven
# candidates are shown equivalent to one of them (o = 0, or 1 for c = 0) with CLASSES=1, and that one
# gets the miter check TASK (prove or bmc) on the bare sequencer. Exits 0 only when every candidate
# is proved equal.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../../.."
task=$1
patch=tests/survivors/tile22_cordic_any_pick_term.patch
out=build/formal/seq_params/tile22-classes

if [ "${2:-0}" = 1 ]; then
  rm -rf "$out"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  patch --batch --forward --no-backup-if-mismatch -p1 -d "$out" < "$patch" > "$out/patch.log"
  SEQ=$PWD/$out/rtl/cfp_seq.sv timeout 1200 yosys -q -l "$out/classes.log" -c "$here/tile22_classes.tcl" > "$out/classes.txt"
  echo "tile22: $(grep -c equivalent "$out/classes.txt") of 120 candidates equivalent to their class's check"
fi

proved=0
for younger in $(seq 0 11); do
  older=0
  if [ "$younger" -eq 0 ]; then
    older=1
  fi
  if "$here/run.sh" tile22 "tile22-c$younger" seq-bare "$patch" "$task" pass \
       MUTANT_OLDER=$older MUTANT_YOUNGER=$younger > "build/formal/seq_params/tile22-c$younger.out" 2>&1; then
    proved=$((proved + 1))
  fi
  grep -E '^tile22-c[0-9]+ [a-z]+: ' "build/formal/seq_params/tile22-c$younger.out" | tail -n 2
done
echo "tile22: $proved of 12 classes proved equal"
[ "$proved" -eq 12 ]
