#!/bin/sh
# Result times at the top's ports with 16 and with 12 tiles, in the gap run of every top case
# (each CTU finds the block idle), against the latency rules of the plan (scripts/result_times.py)
#
# RESULT_TIMES_RTL replaces rtl/ in the file list, RESULT_TIMES_OUT is the run folder.
# Exit status 2 means a bench run failed, 1 that the times disagree.
# FOUR_STATE_SIM is the simulator's command line up to its source arguments (tools/tools.mk).
set -eu
cd "$(dirname "$0")/.."
: "${FOUR_STATE_SIM:?FOUR_STATE_SIM is not set (see tools/)}"

rtl=${RESULT_TIMES_RTL:-rtl}
out=${RESULT_TIMES_OUT:-build/result_times}
rm -rf "$out"
mkdir -p "$out"

python3 - "$out/files.f" "$rtl" <<'PY'
import glob, json, sys
out, rtl = sys.argv[1:3]
design = json.load(open("design.json"))
files = sorted(glob.glob("tb/models/*.v")) + sorted(glob.glob("tb/cells/*.v"))
files += design["files"] + design["bench"]["files"]
files += ["tests/twelve/gpp_top_tiles12.sv", "tests/twelve/gpp_top_port_times.sv"]
files = [rtl + f[3:] if f.startswith("rtl/") else f for f in files]
open(out, "w").write("\n".join(files) + "\n")
PY

# The 12-tile runs add gpp_top_tiles12 as a top, and +ctus=64 runs every CTU of a case
status=0
for tiles in 16 12; do
    if [ $tiles = 12 ]; then extra="--top gpp_top_tiles12"; else extra=""; fi
    for case in workload config masked edges; do
        log="$out/${case}_$tiles.log"
        # shellcheck disable=SC2086
        $FOUR_STATE_SIM -f "$out/files.f" --top gpp_top_tb --top gpp_top_port_times $extra --seed 1 \
            --timescale 1ns/1ps +test=gap +case=$case +ctus=64 +period_ns=0.952 >"$log" 2>&1 || true
        if [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
            echo "$tiles tiles, $case: bench FAIL, see $log"
            status=2
        fi
    done
done
[ $status = 0 ] || exit $status

python3 scripts/result_times.py 16 "$out"/*_16.log && python3 scripts/result_times.py 12 "$out"/*_12.log
