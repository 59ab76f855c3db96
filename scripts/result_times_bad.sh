#!/bin/sh
# Bad input for the result-time check: a copy of the RTL whose sequencer adds a short block's rows
# to its idle cycles instead of subtracting them. Every bench run must still pass, and the check
# must fail on the times alone.
set -eu
cd "$(dirname "$0")/.."
out=build/result_times_bad
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

good="wait_q <= 6'(BLOCK_ROWS) - rows;"
bad="wait_q <= 6'(BLOCK_ROWS) + rows;"
if [ "$(grep -cF "$good" "$out/rtl/gpp_sequencer.sv")" != 1 ]; then
    echo "FAIL: the idle-cycle line is not in the sequencer exactly once"
    exit 1
fi
python3 - "$out/rtl/gpp_sequencer.sv" "$good" "$bad" <<'PY'
import sys
path, good, bad = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(good, bad))
PY
if [ "$(grep -cF "$bad" "$out/rtl/gpp_sequencer.sv")" != 1 ]; then
    echo "FAIL: the change was not made"
    exit 1
fi

status=0
RESULT_TIMES_RTL="$out/rtl" RESULT_TIMES_OUT="$out/run" scripts/result_times.sh >"$out/check.log" 2>&1 || status=$?
grep 'FAIL' "$out/check.log" || true
case $status in
    1) echo "bad sequencer refused on result times, benches passed: pass" ;;
    0) echo "FAIL: the check passed a sequencer with the wrong idle cycles"; exit 1 ;;
    *) echo "FAIL: exit status $status, see $out/check.log"; exit 1 ;;
esac
