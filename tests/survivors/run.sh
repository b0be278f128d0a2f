#!/usr/bin/env bash
# Probe of the surviving mutants that lie in the tile, the top's and the tile's own, with the tile bench,
# whose checks are exact to the bit of every partial sum. Each patch of tests/survivors is applied to a copy of rtl/, and the tile bench's runs (the
# plusargs of designs/cfp_tile.json) are made on it. The report gives, for each patch, the runs that
# fail on it ("killed by") or "survives all runs". control_*.patch must be killed, as a sign that the
# probe can see a fault. The probe fails when rtl/ itself fails a run, when a run ends without a verdict,
# when a patch does not apply or changes nothing, and when a control survives; a mutant that survives is
# reported, not failed.
set -euo pipefail

patches=()
for patch in "$@"; do
  patches+=("$(realpath "$patch")")
done
cd "$(dirname "$0")/../.."
if [ ${#patches[@]} -eq 0 ]; then
  patches=(tests/survivors/*.patch)
fi

out=build/survivors
timeout_s=${SURVIVOR_TIMEOUT_S:-300}
read -r -a runs <<< "$(python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("designs/cfp_tile.json"))["bench"]["plusargs"]))')"
errors=0

error() {
  echo "ERROR: $1"
  errors=$((errors + 1))
}

# the tile bench and the tile's RTL, with the RTL folder swapped
file_list() {
  local folder=$1 rtl=$2
  make --no-print-directory UNIT="$folder" FILES="tb/cfp_tile_tb.sv \$(patsubst rtl/%,$rtl/%,\$(TILE_RTL))" \
    "$folder/tile.f" > "$folder/list.log" 2>&1
}

# one run through the simulator call of the make include; prints PASS, FAIL, or why there is no verdict
bench() {
  local folder=$1 run=$2 status=0 verdict
  timeout "$timeout_s" make --no-print-directory PROBE_LIST="$folder/tile.f" PROBE_ARGS="+test=$run" \
    --eval 'probe-bench: ; $(call simulate_cells,$(PROBE_LIST),cfp_tile_tb,$(SEED)) $(PROBE_ARGS)' \
    probe-bench > "$folder/$run.log" 2>&1 || status=$?
  verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$folder/$run.log" || true)
  if [ "$status" -eq 124 ]; then
    echo "timeout"
  elif [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "PASS"
  elif [[ $verdict == "BENCH FAIL"* ]]; then
    echo "FAIL"
  else
    echo "none"
  fi
}

# $1 label, $2 folder; prints the label and the runs that failed
probe() {
  local label=$1 folder=$2 run verdict killed=()
  for run in "${runs[@]}"; do
    verdict=$(bench "$folder" "$run")
    case $verdict in
      PASS) ;;
      FAIL) killed+=("$run") ;;
      *) error "$label, run $run: no verdict ($verdict, see $folder/$run.log)" ;;
    esac
  done
  if [ "$label" = unpatched ]; then
    if [ ${#killed[@]} -eq 0 ]; then
      printf '%-34s passes all %d runs\n' "rtl/" "${#runs[@]}"
    else
      printf '%-34s fails %s\n' "rtl/" "${killed[*]}"
    fi
  elif [ ${#killed[@]} -eq 0 ]; then
    printf '%-34s survives all %d runs\n' "$label" "${#runs[@]}"
  else
    printf '%-34s killed by %s\n' "$label" "${killed[*]}"
  fi
  [ ${#killed[@]} -gt 0 ]
}

folder=$out/unpatched
rm -rf "$folder"
mkdir -p "$folder"
if file_list "$folder" rtl; then
  if probe unpatched "$folder"; then
    error "rtl/ itself fails the tile bench"
  fi
else
  error "file list for rtl/ not written (see $folder/list.log)"
fi

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! patch --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
    error "$name: patch does not apply"
    continue
  fi
  if diff -rq rtl "$folder/rtl" > /dev/null; then
    error "$name: patch leaves rtl/ unchanged"
    continue
  fi
  if ! file_list "$folder" "$folder/rtl"; then
    error "$name: file list not written (see $folder/list.log)"
    continue
  fi
  if ! probe "$name" "$folder" && [[ $name == control_* ]]; then
    error "$name: a control patch must be killed"
  fi
done

echo "runs: ${runs[*]}; probe errors: $errors"
[ "$errors" -eq 0 ]
