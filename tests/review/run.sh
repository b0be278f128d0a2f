#!/usr/bin/env bash
# The bench runs on a patch's "bench runs:" line must fail on a copy of rtl/ with the patch applied,
# and pass on rtl/ itself. Patches may be given as arguments, and by default all of tests/review are run.
set -euo pipefail

patches=()
for patch in "$@"; do
  patches+=("$(realpath "$patch")")
done
cd "$(dirname "$0")/../.."
if [ ${#patches[@]} -eq 0 ]; then
  patches=(tests/review/*.patch)
fi

out=build/review
timeout_s=${REVIEW_TIMEOUT_S:-600}
passed=0
failed=0

fail() {
  echo "$1"
  failed=$((failed + 1))
}

# bench and design files, written by the unit benches' rule with the RTL folder swapped
file_list() {
  local folder=$1 rtl=$2
  make --no-print-directory UNIT="$folder" FILES="tb/cfp_tb.sv \$(patsubst rtl/%,$rtl/%,\$(TOP_RTL))" \
    "$folder/top.f" > "$folder/list.log" 2>&1
}

# One run through the simulator call of the make include. Prints the verdict line, or why there is none.
bench() {
  local folder=$1 run=$2 status=0 verdict
  timeout "$timeout_s" make --no-print-directory REVIEW_LIST="$folder/top.f" REVIEW_ARGS="+test=$run" \
    --eval 'review-bench: ; $(call simulate_cells,$(REVIEW_LIST),cfp_tb,$(SEED)) $(REVIEW_ARGS)' \
    review-bench > "$folder/$run.log" 2>&1 || status=$?
  verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$folder/$run.log" || true)
  if [ "$status" -eq 124 ]; then
    echo "timed out after $timeout_s s"
  elif [ "$verdict" = "BENCH PASS" ] && [ "$status" -ne 0 ]; then
    echo "BENCH PASS, but the run ended with status $status"
  elif [ -n "$verdict" ]; then
    echo "$verdict"
  else
    echo "no verdict, build or run ended with status $status (see $folder/$run.log)"
  fi
}

# $1 label, $2 folder, $3 run, $4 the verdict wanted
expect() {
  local label=$1 folder=$2 run=$3 wanted=$4 start verdict seconds
  start=$EPOCHREALTIME
  verdict=$(bench "$folder" "$run")
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  printf '%-18s %-13s %6s s  %s\n' "$label" "$run" "$seconds" "$verdict"
  if [[ $verdict == "BENCH $wanted" || ($wanted == FAIL && $verdict == "BENCH FAIL "*) ]]; then
    passed=$((passed + 1))
  else
    fail "$label $run: BENCH $wanted wanted"
  fi
}

# runs named by each patch
declare -A patch_runs
all_runs=()
for patch in "${patches[@]}"; do
  runs=$(sed -n 's/^bench runs: *//p' "$patch" | head -n 1)
  if [ -z "$runs" ]; then
    fail "$patch names no bench run"
    continue
  fi
  patch_runs[$patch]=$runs
  for run in $runs; do
    [[ " ${all_runs[*]} " == *" $run "* ]] || all_runs+=("$run")
  done
done

# the design as it stands
folder=$out/unpatched
rm -rf "$folder"
mkdir -p "$folder"
if file_list "$folder" rtl; then
  for run in "${all_runs[@]}"; do
    expect unpatched "$folder" "$run" PASS
  done
else
  fail "file list for rtl/ not written (see $folder/list.log)"
fi

# each fix undone
for patch in "${patches[@]}"; do
  [ -n "${patch_runs[$patch]:-}" ] || continue
  name=$(basename "$patch" .patch)
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! patch --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
    fail "$name: patch does not apply"
    sed 's/^/  /' "$folder/patch.log"
    continue
  fi
  if diff -rq rtl "$folder/rtl" > /dev/null; then
    fail "$name: patch leaves rtl/ unchanged"
    continue
  fi
  if ! file_list "$folder" "$folder/rtl"; then
    fail "$name: file list not written (see $folder/list.log)"
    continue
  fi
  for run in ${patch_runs[$patch]}; do
    expect "$name" "$folder" "$run" FAIL
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
