#!/usr/bin/env python3
"""Every result's cycle at the top's ports against the plan's latency rules, from gap-run logs."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
import gpp_model as model  # noqa: E402

# Latency rules, from the plan's sections on the 12-tile block walk and on latency and result bursts
WALK_START = 1292
BANK_AFTER_ROW = {16: 60, 12: 52}
BLOCK_ROWS = 36
CHECK_START = 20
SAMPLE_BEATS = 1024


def port_events(path):
    sources = []
    results = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("BENCH "):
                verdict = line.strip()
            if not line.startswith("PORT "):
                continue
            words = line.split()
            if len(words) != 4 or words[2] not in ("src", "res"):
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            event = (int(words[1]), int(words[3], 16))
            if words[2] == "src":
                sources.append(event)
            else:
                results.append(event)
    return sources, results, verdict


def headers(sources):
    """Cycle at which each CTU's header was taken, with the mask in force."""
    mask = model.ALL_SHAPES
    found = []
    index = 0
    while index < len(sources):
        cycle, data = sources[index]
        kind = data >> 56
        if kind == model.CTU_HEADER:
            found.append((cycle, mask))
            index += 1 + SAMPLE_BEATS
        else:
            if kind == model.CONFIG_HEADER:
                mask = (data >> 16) & model.ALL_SHAPES
            index += 1
    return found


def second_pass_ends(units):
    """Row, counted from 1 at the walk's start, at which each unit's last pass ends (12 tiles)."""
    ends = []
    start = 0
    block = []
    for number, unit in enumerate(units):
        block.append(unit)
        rows = sum(member.gh for member in block)
        if rows < BLOCK_ROWS and number + 1 < len(units):
            continue
        # A short block's second pass waits for idle cycles until BLOCK_ROWS after its first
        second = start + max(rows, BLOCK_ROWS)
        for member in block:
            second += member.gh
            ends.append(second)
        start += max(rows, BLOCK_ROWS) + rows
        block = []
    return ends


def expected_times(mask, tiles):
    """(walk index, cycle from the walk's start at which its result leaves) of each unit."""
    units = model.enabled_units(mask)
    if tiles == 16:
        ends = []
        row = 0
        for unit in units:
            row += unit.gh
            ends.append(row)
    else:
        ends = second_pass_ends(units)
    times = []
    leave = 0
    for unit, end in zip(units, ends):
        bank = end + BANK_AFTER_ROW[tiles]
        leave = max(bank + CHECK_START, leave) + unit.w * unit.h // 8
        times.append((unit.index, leave))
    return times


def check(path, tiles):
    sources, results, verdict = port_events(path)
    problems = []
    if verdict != "BENCH PASS":
        problems.append(f"bench verdict {verdict or 'missing'}")
    ctus = headers(sources)
    if not ctus:
        problems.append("no CTU header at the source port")
    taken = 0
    for number, (header, mask) in enumerate(ctus):
        expected = expected_times(mask, tiles)
        got = results[taken:taken + len(expected)]
        taken += len(expected)
        if len(got) < len(expected):
            problems.append(f"CTU {number}: {len(got)} results of {len(expected)}")
            continue
        late = []
        for (cu, leave), (cycle, data) in zip(expected, got):
            # The result leaves at the edge after which res_valid rises, and res_ready is high, so
            # it moves at the next edge
            want = header + WALK_START + leave + 1
            if data >> 56 != cu:
                problems.append(f"CTU {number}: result for cu {data >> 56} where cu {cu} was due")
                break
            if cycle != want:
                late.append((cu, cycle - want))
        if late:
            shown = ", ".join(f"cu {cu} {offset:+d}" for cu, offset in late[:6])
            problems.append(f"CTU {number} (mask {mask:#06x}): {len(late)} of {len(expected)} results "
                            f"off their cycle ({shown})")
        if expected:
            print(f"  CTU {number} mask {mask:#06x}: {len(expected)} results, first at header + "
                  f"{got[0][0] - header}, last at header + {got[-1][0] - header}")
        else:
            print(f"  CTU {number} mask {mask:#06x}: no results")
    if taken != len(results):
        problems.append(f"{len(results) - taken} results beyond those of the CTUs")
    return problems


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("16", "12"):
        sys.exit("usage: result_times.py 16|12 LOG...")
    tiles = int(sys.argv[1])
    failed = False
    for path in sys.argv[2:]:
        print(f"{path} ({tiles} tiles)")
        try:
            problems = check(path, tiles)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        for problem in problems:
            print(f"  FAIL {problem}")
        failed = failed or bool(problems)
    print("RESULT TIMES FAIL" if failed else "RESULT TIMES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
