#!/usr/bin/env python3
"""Counts a level's hold buffers by the register group that they feed.

The repair names its buffers hold*. Each buffer is followed down its chain of hold buffers to the
first other cell that the chain drives, and counted under that cell's first hierarchy name with
indices and the synthesis suffix taken off (row_data, u_score and so on), so the groups add up to
the buffer count. With two DEFs the table compares them.
"""
import argparse
import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    cells = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    driven = {}
    loads = {}
    for block in nets.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
        for inst, pin in pins:
            if inst.startswith("hold") and pin == "Y":
                driven[inst] = name.group(1)
        loads[name.group(1)] = [inst for inst, pin in pins]
    return cells, driven, loads


def group(inst):
    head = inst.replace("\\", "").split(".")[0]
    return re.sub(r"\$.*", "", re.sub(r"\[.*", "", head))


def count(path):
    cells, driven, loads = read_def(path)
    buffers = [name for name in cells if name.startswith("hold")]
    if not buffers:
        sys.exit(f"{path}: no hold buffers")
    def sink(buffer, depth=0):
        net = driven.get(buffer)
        if net is None or depth > len(buffers):
            sys.exit(f"{path}: hold buffer {buffer} drives no net, or its chain loops")
        others = [inst for inst in loads[net] if inst != buffer]
        ends = [inst for inst in others if not inst.startswith("hold")]
        if ends:
            return "port" if ends[0] == "PIN" else group(ends[0])
        if not others:
            sys.exit(f"{path}: hold buffer {buffer} drives nothing")
        return sink(others[0], depth + 1)

    sinks = collections.Counter(sink(buffer) for buffer in buffers)
    return len(buffers), sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a final DEF (once or twice)")
    parser.add_argument("--label", action="append", help="a label for each DEF")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()
    labels = args.label or args.defs
    if len(labels) != len(args.defs) or len(args.defs) > 2:
        sys.exit("give one or two DEFs, each with a label")
    counts = [count(path) for path in args.defs]
    total = collections.Counter()
    for _, sinks in counts:
        total.update(sinks)
    print("hold buffers: " + ", ".join(f"{label} {n}" for label, (n, _) in zip(labels, counts)))
    print("sinks by group: " + " | ".join(labels))
    for name, _ in total.most_common(args.rows):
        print(f"  {name:16s} " + " ".join(f"{sinks[name]:6d}" for _, sinks in counts))


if __name__ == "__main__":
    main()
