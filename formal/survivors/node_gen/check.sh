#!/usr/bin/env bash
# usage: check.sh NAME PATCH [DEFINE...], from the repository's root; ENGINE=sby runs NAME.sby in
# place of the ABC proof, and LEMMAS lists the registers that may differ, all others being asserted equal
# exit 0 when the miter is proved, 1 when it fails, 2 when the proof is undecided or cannot run
set -euo pipefail

name=$1
patch_file=$2
shift 2
here=formal/survivors/node_gen
out=build/formal/node_gen/$name
limit_s=${PROOF_LIMIT_S:-1200}

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/cfp_node_gen.sv "$out/rtl/"
patch -s -p1 -d "$out" < "$patch_file" || exit 2
if cmp -s rtl/cfp_node_gen.sv "$out/rtl/cfp_node_gen.sv"; then
  echo "$name: the patch changes nothing"
  exit 2
fi
sed 's/^module cfp_node_gen /module cfp_node_gen_mutant /' "$out/rtl/cfp_node_gen.sv" > "$out/mutant.sv"

defines=()
for define in "$@"; do
  defines+=("-D$define")
done

# miter, flattened, with the gates and the shared start
export TMPDIR=/tmp
yosys -q -l "$out/miter.log" -p "read_slang ${defines[*]} $here/cfp_clock_gate.sv rtl/cfp_add.sv rtl/cfp_csa_tree.sv \
  rtl/cfp_mul.sv rtl/cfp_node_gen.sv $out/mutant.sv $here/miter.sv --top node_gen_miter; \
  hierarchy -top node_gen_miter; proc; flatten; opt_clean; write_rtlil $out/miter.il" || exit 2
python3 "$here/prepare.py" "$out/miter.il" "$out/model.il" ${LEMMAS:+"$LEMMAS"} | tee "$out/prepare.log" || exit 2

yosys -q -l "$out/aiger.log" -p "read_rtlil $out/model.il; hierarchy -top node_gen_miter; chformal -lower; \
  async2sync; formalff -assume; setundef -undriven -anyseq; opt -full; techmap; opt -fast; \
  formalff -clk2ff -ff2anyinit; simplemap; dffunmap; aigmap; opt_clean; stat; \
  write_aiger -zinit -map $out/model.aim $out/model.aig" 2> "$out/aiger.warnings" || exit 2

# BMC or k-induction as the .sby file of NAME says
if [ "${ENGINE:-dprove}" = sby ]; then
  start=$(date +%s)
  status=0
  timeout "$limit_s" sby -f -d "$out/sby" "$here/$name.sby" > "$out/sby.log" 2>&1 || status=$?
  echo "$name: $(( $(date +%s) - start )) s, sby exit $status" | tee -a "$out/sby.log"
  grep -E "Assert failed|BMC failed|Status|VCD" "$out/sby.log" | sed 's/.*engine_[0-9]*[^:]*: //' | tail -6 || true
  case $status in
    0) exit 0 ;;
    2) exit 1 ;;
    *) exit 2 ;;
  esac
fi

# k-induction in ABC over all asserted outputs at once
if [ "${ENGINE:-dprove}" = ind ]; then
  start=$(date +%s)
  status=0
  (cd "$out" && timeout "$limit_s" yosys-abc -c "read_aiger model.aig; fold; orpos; print_stats; ind -F ${DEPTH:-2} -v") \
    > "$out/ind.log" 2>&1 || status=$?
  echo "$name: $(( $(date +%s) - start )) s, exit $status" | tee -a "$out/ind.log"
  grep -iE "proved|failed|undecided|timeout" "$out/ind.log" | tail -3
  if grep -q "Property proved" "$out/ind.log"; then
    exit 0
  fi
  exit 2
fi

# unbounded proof; BMC first to 60 cycles, PDR last
start=$(date +%s)
status=0
# the unsolved reduced miter is written to the working folder, so run there
(cd "$out" && timeout "$limit_s" yosys-abc -c "read_aiger model.aig; fold; print_stats; dprove -v -A 60 -T $((limit_s - 120))") \
  > "$out/dprove.log" 2>&1 || status=$?
echo "$name: $(( $(date +%s) - start )) s, exit $status" | tee -a "$out/dprove.log"
grep -iE "Networks are|was asserted|Reached timeout" "$out/dprove.log" | tail -3

if grep -q "Networks are equivalent" "$out/dprove.log"; then
  exit 0
elif grep -qi "Networks are not equivalent" "$out/dprove.log"; then
  exit 1
fi
exit 2
