#!/usr/bin/env bash
# usage: tile22.sh TASK
# Survivor 22 is the term o = 3, c = 0 of cfp_seq's cordic_any_pick, the patch's default instance. TASK is
# prove or bmc on the bare sequencer. Exits 0 only when the instance is proved equal.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../../.."
"$here/run.sh" tile22 tile22-o3-c0 seq-bare tests/survivors/tile22_cordic_any_pick_term.patch "$1" pass \
  MUTANT_OLDER=3 MUTANT_YOUNGER=0
