#!/usr/bin/env bash
# check.sh prove|differ OUT UNIT HARNESS PATCH RTL_FILES...
# prove passes only when yosys-abc proves the miter's output constant 0 ("Networks are equivalent").
# differ passes only when it finds a trace on which the output rises, and writes OUT/trace.vcd.
set -euo pipefail

mode=$1
out=$2
harness=$4
shift
here=formal/survivors/clock_gates
limit=${PROOF_TIMEOUT_S:-1200}
abc_script=${PROOF_ABC:-"dprove -v -A 80 -T 900"}

"$here/build.sh" "$@" 2>&1 | grep -v "Treating undriven bit" || exit 1

status=0
start=$(date +%s)
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; print_stats; $abc_script; write_cex -a $out/cex.aiw" \
  > "$out/abc.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Networks are|Output 0 of miter|Property|UNDECIDED|Reached|[Pp]roved" "$out/abc.log" | tail -n 4 || true
echo "yosys-abc: exit $status after $seconds s ($abc_script)"

if grep -qE "Networks are equivalent|^Property proved" "$out/abc.log"; then
  verdict=equal
elif grep -qiE "networks are not equivalent|was asserted in frame" "$out/abc.log"; then
  verdict=different
  yosys -q -l "$out/trace.log" -p "
    read_rtlil $out/aiger.il
    hierarchy -top $harness
    sim -clock clk_core -r $out/cex.aiw -map $out/miter.map -vcd $out/trace.vcd -scope $harness -hdlname" \
    2>&1 | grep -v "Treating undriven bit" || true
  python3 "$here/trace.py" "$out/trace.vcd" --signals rst_n bad --only-changes | grep "bad=1" | head -n 1 \
    > "$out/first_difference.txt" || true
  if [ ! -s "$out/first_difference.txt" ]; then
    echo "ERROR: the trace does not replay to a difference"
    verdict=undecided
  else
    echo "first difference: $(cat "$out/first_difference.txt") (trace $out/trace.vcd)"
  fi
else
  verdict=undecided
fi
echo "VERDICT $verdict"

case $mode:$verdict in
  prove:equal | differ:different) exit 0 ;;
  *) exit 1 ;;
esac
