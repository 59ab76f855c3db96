#!/bin/sh
# The unit weights on every tile's accumulate stage, and the tile bench's split runs
#
# 1. The top bench's runs of releases 1.4 (16 tiles) and 3.1 (12 tiles) with the check of
#    tests/weights/unit_weights.sv bound into every tile_accumulate: each run must pass with no
#    failed assertion, and every tile must have checked units.
# 2. The tile bench's split runs, which put idle cycles inside units, on the 1.4 and 3.1 tiles:
#    each must pass.
# 3. Bad inputs: the check bound into 3.1's tile under a split run must fail, since its idle
#    cycles inside units carry random weights; and each split run must fail on a copy of 3.1's
#    tile whose unit-weight clock gate is held open.
# 4. For information, not judged: the split runs on a copy of 1.4's tile with the same change.
#
# Run from the project's root after make has written build/vr/src, build/vr11/src and
# build/t12v/src. FOUR_STATE_SIM is the simulator's command line up to its source arguments
# (tools/tools.mk).
set -eu
: "${FOUR_STATE_SIM:?FOUR_STATE_SIM is not set (see tools/)}"
out=${WEIGHTS_OUT:-build/weights}
check=tests/weights/unit_weights.sv
rm -rf "$out"
mkdir -p "$out"
status=0
fail() { echo "FAIL: $*"; status=1; }

# $1 label, $2 design JSON: file list of the top bench with the check bound, and its runs
top_lists() {
    python3 - "$2" "$out/$1" "$check" <<'PY'
import glob, json, os, sys
design, out, check = sys.argv[1:4]
d = json.load(open(design))
src = d["files"][0].split("/rtl/")[0]
os.makedirs(out, exist_ok=True)
files = sorted(glob.glob(src + "/tb/models/*.v")) + sorted(glob.glob(src + "/tb/cells/*.v"))
files += d["files"] + [f for f in d["bench"]["files"] if f not in d["files"]] + [check]
open(out + "/files.f", "w").write("\n".join(files) + "\n")
open(out + "/runs.txt", "w").write("".join(f"{i} {p}\n" for i, p in enumerate(d["bench"]["plusargs"])))
PY
}

# $1 label, $2 design JSON, $3 tiles
top_runs() {
    top_lists "$1" "$2"
    while read -r index plusargs; do
        # shellcheck disable=SC2086
        $FOUR_STATE_SIM -f "$out/$1/files.f" --top gpp_top_tb --seed 1 --timescale 1ns/1ps $plusargs \
            +period_ns=0.952 >"$out/$1/run_$index.log" 2>&1 || true
        log="$out/$1/run_$index.log"
        verdict=$(grep '^BENCH' "$log" | tail -n 1)
        failed=$(grep -c 'assertion failed' "$log" || true)
        tiles=$(grep -c '^UNIT_WEIGHTS .*: [1-9][0-9]* units checked' "$log" || true)
        units=$(sed -n 's/^UNIT_WEIGHTS .*: \([0-9]*\) units checked/\1/p' "$log" | awk '{ s += $1 } END { print s + 0 }')
        if [ "$verdict" = "BENCH PASS" ] && [ "$failed" -eq 0 ] && [ "$tiles" -eq "$3" ]; then
            echo "$1 top, $plusargs: pass, $units units checked over $tiles tiles"
        else
            fail "$1 top, $plusargs: ${verdict:-no verdict}, $failed failed assertions, $tiles of $3 tiles with units checked, see $log"
        fi
    done <"$out/$1/runs.txt"
}

# $1 label, $2 folder of the tile's RTL, $3 source tree of the bench, $4 extra file or empty
tile_list() {
    mkdir -p "$out/$1"
    {
        echo "$3/tb/cells/ICGx1_ASAP7_75t_L.v"
        for unit in gpp_clock_gate tile_crossing tile_accumulate tile_reciprocal tile_score tile_merge gpp_tile; do
            echo "$2/$unit.sv"
        done
        echo "$3/tb/tb_tile_model.sv"
        echo "$3/tb/gpp_tile_tb.sv"
        if [ -n "$4" ]; then echo "$4"; fi
    } >"$out/$1/files.f"
}

# $1 label, $2 seed, $3 source tree: prints the log's path
tile_run() {
    log="$out/$1/split_$2.log"
    $FOUR_STATE_SIM -f "$out/$1/files.f" --top gpp_tile_tb --seed 1 --timescale 1ns/1ps +test=split +seed="$2" \
        +cases="$3/tests/cases" +period_ns=0.952 >"$log" 2>&1 || true
    echo "$log"
}

verdict_of() { grep '^BENCH' "$1" | tail -n 1; }

# $1 label, $2 source tree of the RTL: a copy of its tile with the unit-weight gate held open
open_gate_copy() {
    mkdir -p "$out/$1/rtl"
    cp "$2"/rtl/*.sv "$out/$1/rtl/"
    python3 - "$out/$1/rtl/tile_accumulate.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    .en      (load_unit | !rst_n),\n    .test_en (scan_en),"
if text.count(old) != 1:
    sys.exit("tile_accumulate.sv: the unit-weight gate was not found once")
open(path, "w").write(text.replace(old, "    .en      (load_unit | !rst_n),\n    .test_en (1'b1),"))
PY
}

# 1. The top's runs
top_runs top_14 build/vr/gpp_top.json 16
top_runs top_31 build/t12v/gpp_top.json 12

# 2. Split runs on both tiles
for release in 14:build/vr/src 31:build/vr11/src; do
    label=tile_${release%%:*}; src=${release#*:}
    tile_list "$label" "$src/rtl" "$src" ""
    for seed in 1 2 3; do
        log=$(tile_run "$label" "$seed" "$src")
        if [ "$(verdict_of "$log")" = "BENCH PASS" ] && ! grep -q 'assertion failed' "$log"; then
            echo "$label split seed $seed: pass"
        else
            fail "$label split seed $seed: $(verdict_of "$log"), see $log"
        fi
    done
done

# 3. Bad inputs
tile_list check_bad build/vr11/src/rtl build/vr11/src "$check"
log=$(tile_run check_bad 1 build/vr11/src)
bad=$(grep -c 'assertion failed: unit weights changed' "$log" || true)
if [ "$bad" -gt 0 ]; then
    echo "the check refuses the 3.1 tile's split run: $bad failed assertions"
else
    fail "the check passed the 3.1 tile's split run, whose idle cycles inside units carry random weights, see $log"
fi

open_gate_copy open_31 build/vr11/src
tile_list open_31 "$out/open_31/rtl" build/vr11/src ""
for seed in 1 2 3; do
    log=$(tile_run open_31 "$seed" build/vr11/src)
    if [ "$(verdict_of "$log")" = "BENCH FAIL" ]; then
        echo "split seed $seed refuses 3.1's tile with the unit-weight gate held open: $(grep -m 1 'mismatch' "$log" | cut -c 1-60)"
    else
        fail "split seed $seed: $(verdict_of "$log") on 3.1's tile with the unit-weight gate held open, see $log"
    fi
done

# 4. Information
open_gate_copy open_14 build/vr/src
tile_list open_14 "$out/open_14/rtl" build/vr/src ""
for seed in 1 2 3; do
    log=$(tile_run open_14 "$seed" build/vr/src)
    echo "information, not judged: split seed $seed on 1.4's tile with the unit-weight gate held open: $(verdict_of "$log")"
done

[ $status -eq 0 ] && echo "unit weights: every check passed" || echo "unit weights: FAILED"
exit $status
