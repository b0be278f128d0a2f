#!/usr/bin/env bash
# build.sh OUT UNIT HARNESS PATCH RTL_FILES...
# Writes OUT/model.il (for sby) and OUT/miter.aig with OUT/miter.map (for yosys-abc).
set -euo pipefail

out=$1
unit=$2
harness=$3
patch=$4
shift 4
here=formal/survivors/clock_gates
export TMPDIR=/tmp

rm -rf "$out"
mkdir -p "$out/reference" "$out/mutant"
for file in "$@"; do
  mkdir -p "$out/reference/$(dirname "$file")" "$out/mutant/$(dirname "$file")"
  cp "$file" "$out/reference/$file"
  cp "$file" "$out/mutant/$file"
done

# mutated copy
patch --quiet -d "$out/mutant" -p1 < "$patch"
if diff -rq "$out/reference" "$out/mutant" > /dev/null; then
  echo "ERROR: $patch changes none of the unit's files"
  exit 1
fi
diff -ru "$out/reference" "$out/mutant" > "$out/mutant.diff" || true

# each copy flattened, with the clock gates kept as cells
for copy in reference mutant; do
  files=()
  for file in "$@"; do
    files+=("$out/$copy/$file")
  done
  yosys -q -l "$out/$copy.log" -p "
    read_slang ${files[*]} $here/cfp_clock_gate.sv --top $unit --empty-blackboxes
    hierarchy -top $unit
    proc
    setundef -zero
    flatten
    memory
    opt_clean
    rename $unit ${copy}_unit
    write_rtlil $out/$copy.il"
done

# miter of the two copies
yosys -q -l "$out/miter.log" -p "
  read_rtlil $out/reference.il
  read_rtlil $out/mutant.il
  read_verilog -sv -formal $here/cfp_clock_gate.sv $here/formal_reset.sv $here/$harness.sv
  hierarchy -top $harness
  proc
  flatten
  opt_clean
  write_rtlil $out/flat.il"

python3 $here/netlist_model.py "$out/flat.il" "$out/model.il" --top "$harness" --clock clk_core \
  --report "$out/model.txt" ${LEMMAS:+--lemmas "$LEMMAS"}
cat "$out/model.txt"

yosys -q -l "$out/aiger.log" -p "
  read_rtlil $out/model.il
  hierarchy -top $harness
  check -assert
  chformal -remove
  delete t:\$scopeinfo
  techmap
  setundef -zero
  setundef -zero -init
  opt_clean
  aigmap
  opt_clean
  write_aiger -zinit -map $out/miter.map $out/miter.aig
  write_rtlil $out/aiger.il"
