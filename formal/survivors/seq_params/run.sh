#!/usr/bin/env bash
# usage: run.sh CHECK NAME CONTEXT PATCH TASK EXPECT [PARAMETER=VALUE ...]
# Builds the miter of the RTL against a patched copy in build/formal/seq_params/NAME and runs the task
# TASK of CHECK.sby on it (or dprove on its AIG). With PATCH given as -, the RTL alone is checked
# against the assertions of CONTEXT.sv. CONTEXT.sv, where it exists, is copied into the miter. EXPECT pass
# exits 0 only when the check is proved, EXPECT fail only when it fails.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../../.."
check=$1 name=$2 context=$3 patch=$4 task=$5 expect=$6
shift 6

expose=""
case $context in
  seq-bare)     top=cfp_seq          unit=         module=                cut=""                                          reset=24 compare=24 ;;
  seq-tile)     top=cfp_tile         unit=u_seq    module=cfp_seq         cut=""                                          reset=24 compare=25 ;;
  params-bare)  top=cfp_tile_params  unit=         module=                cut=""                                          reset=24 compare=24 ;;
  params-tile)  top=cfp_tile         unit=u_params module=cfp_tile_params cut="constant_data_0 constant_data_1 phase_data" reset=24 compare=25 ;;
  seq-lemma)    top=cfp_tile         unit=u_seq    module=cfp_seq         cut=""                                          reset=24 compare=25
                expose="rst_n slice_start cma_ahead_valid cordic_ahead_valid" ;;
  params-lemma) top=cfp_tile         unit=u_params module=cfp_tile_params cut="constant_data_0 constant_data_1 phase_data" reset=24 compare=25
                expose="rst_n constant_write_1 constant_index_1" ;;
  rotator-lemma) top=cfp_tile     unit=u_strike_rot module=cfp_strike_rot cut=""                           reset=24 compare=25
                expose="rst_n fin_valid" ;;
  *) echo "unknown context $context"; exit 2 ;;
esac

out=build/formal/seq_params
mkdir -p "$out"
out=$(cd "$out" && pwd)

prepare() {
  local rtl=$1 copy=$2 folder=$3
  RTL_DIR=$rtl TOP=$top UNIT=$unit UNIT_MODULE=$module CUT=$cut EXPOSE=$expose NAME=$copy OUT=$folder \
    timeout 1200 yosys -q -l "$folder/$copy.log" -c "$here/prepare.tcl" > /dev/null
}

# unmutated copy, shared by every check in the same context; GOLD_PATCH gives a lemma's control a faulty copy
gold=$out/gold-$context
sources="rtl $here/prepare.tcl $here/gate_to_enable.py $here/cfp_clock_gate.sv"
if [ -n "${GOLD_PATCH:-}" ]; then
  gold=$gold-$(basename "$GOLD_PATCH" .patch)
  sources="$sources $GOLD_PATCH"
fi
if [ ! -f "$gold/gold.json" ] || [ -n "$(find $sources -newer "$gold/gold.json")" ]; then
  rm -rf "$gold"
  mkdir -p "$gold"
  if [ -n "${GOLD_PATCH:-}" ]; then
    cp -r rtl "$gold/rtl"
    patch --batch --forward --no-backup-if-mismatch -p1 -d "$gold" < "$GOLD_PATCH" > "$gold/patch.log"
    prepare "$gold/rtl" gold "$gold"
  else
    prepare "$PWD/rtl" gold "$gold"
  fi
fi

# mutated copy, kept while its sources, patch and settings are unchanged
folder=$out/$name
if [ "$patch" = - ]; then
  rm -rf "$folder"
  mkdir -p "$folder"
else
  settings="$context $patch $*"
  if [ -f "$folder/gate.prepared.json" ] && [ "$(cat "$folder/settings.txt" 2>/dev/null)" = "$settings" ] \
     && [ -z "$(find $sources "$patch" -newer "$folder/gate.prepared.json")" ]; then
    reuse=1
  else
    reuse=0
  fi
  if [ "$reuse" -eq 0 ]; then
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    patch --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch" > "$folder/patch.log"
    for setting in "$@"; do
      parameter=${setting%%=*}
      value=${setting#*=}
      sed -i -E "s/(parameter int $parameter +=) [0-9]+/\1 $value/" "$folder/rtl/cfp_seq.sv"
      grep -q -E "parameter int $parameter += $value" "$folder/rtl/cfp_seq.sv"
    done
    if diff -rq rtl "$folder/rtl" > /dev/null; then
      echo "$name: the patch leaves rtl/ unchanged"
      exit 2
    fi
    prepare "$folder/rtl" gate "$folder"
    mv "$folder/gate.json" "$folder/gate.prepared.json"
    echo "$settings" > "$folder/settings.txt"
  fi
fi

# start values: registers of the same name in gold and gate start equal, each with a free value
python3 "$here/share_start.py" "$gold/gold.json" "$folder/gold.json" gold > /dev/null
gate_json=-
if [ "$patch" != - ]; then
  python3 "$here/share_start.py" "$folder/gate.prepared.json" "$folder/gate.json" gate > /dev/null
  gate_json=$folder/gate.json
else
  echo '{"creator": "", "modules": {}}' > "$folder/gate.json"
fi
constraints=()
if [ -f "$here/$context.sv" ]; then
  constraints=("$here/$context.sv")
fi
python3 "$here/miter.py" "$folder/gold.json" "$gate_json" "$folder/miter.sv" "$reset" "$compare" "${constraints[@]}"
cp "$here/$check.sby" "$folder/check.sby"

status=0
start=$(date +%s)
if [ "$task" = dprove ]; then
  # sequential equivalence of the miter's AIG: induction with signal correspondence, then PDR
  (cd "$folder" && yosys -q -l aiger.log "$here/aiger.ys" > /dev/null 2>&1)
  (cd "$folder" && timeout 1260 yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; dprove -v -A 60 -T 900") \
    > "$folder/$task.log" 2>&1 || status=$?
  echo "$name $task: yosys-abc exit $status after $(( $(date +%s) - start )) s"
  grep -v -E '^ *[0-9]+ : ' "$folder/$task.log" | tail -6
  verdict=none
  if grep -q 'Networks are equivalent' "$folder/$task.log"; then
    verdict=PASS
  elif grep -qi 'networks are not equivalent' "$folder/$task.log"; then
    verdict=FAIL
  fi
else
  (cd "$folder" && timeout 1260 sby -f -d "$task" check.sby "$task") > "$folder/$task.log" 2>&1 || status=$?
  echo "$name $task: sby exit $status after $(( $(date +%s) - start )) s"
  grep -E 'summary|DONE|Assert failed|Status' "$folder/$task.log" | tail -12
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$folder/$task.log" | tail -1)
fi
echo "$name $task: ${verdict:-none}"

# a bounded check that finds nothing is no proof
case $expect in
  pass) [ "$verdict" = PASS ] && { [ "$task" = dprove ] || [ "$task" = prove ]; } ;;
  fail) [ "$verdict" = FAIL ] && { [ "$task" = dprove ] || ls "$folder/$task"/engine_*/trace*.vcd > /dev/null 2>&1; } ;;
  *) exit 2 ;;
esac
