#!/usr/bin/env python3
"""Cell area of a placed or routed level by class, from its DEF and the cells' LEF sizes.

The classes sum to the cell area that sign-off reports, which leaves out fillers, decaps, taps and
macros; the taps (tap and end cells) and the macros (tiles and memories) are listed apart. A cell belongs to the first class that
takes it:

  spare cells     instances named spare_*
  hold buffers    hold*, the hold repair's delay cells and buffers
  port buffers    input* and output*, the buffers on the level's ports
  clock tree      clkbuf*, clkload*, the tree builder's buffers
  clock gates     ICG cells
  repair buffers  rebuffer*, split*, wire*, max_*, buffers and inverters that repair inserted
  registers       flip-flops and latches (masters with a clock pin in the LEF's class CORE
                  whose name starts with DFF, SDF, DHL, DLL, ASYNC)
  logic           everything else, the repair's remapped gates included

Usage: area_table.py --def FILE --lef FILE [--lef FILE ...] [--json OUT] [--label NAME]
"""

import argparse
import json
import re
import sys

CLASSES = ["logic", "registers", "clock tree", "clock gates", "port buffers",
           "repair buffers", "hold buffers", "spare cells"]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "CLASS":
                    kinds[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, kinds


def components(def_path):
    inside = False
    pending = ""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if words and words[0] == "-":
                yield words[1], words[2]


def classify(name, master, kind):
    base = name.split("/")[-1]
    if kind.startswith("CORE WELLTAP") or master.startswith("TAPCELL"):
        return "taps"
    if kind.startswith("BLOCK"):
        return "macros"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if base.startswith("spare_"):
        return "spare cells"
    if base.startswith("hold"):
        return "hold buffers"
    if base.startswith(("input", "output")):
        return "port buffers"
    if base.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if base.startswith(("rebuffer", "split", "wire", "max_")):
        return "repair buffers"
    if REGISTER.match(master):
        return "registers"
    return "logic"


def table(def_path, lefs):
    sizes, kinds = lef_sizes(lefs)
    area = {name: 0.0 for name in CLASSES + ["taps", "macros"]}
    count = {name: 0 for name in CLASSES + ["taps", "macros"]}
    missing = set()
    for name, master in components(def_path):
        if master not in sizes:
            missing.add(master)
            continue
        group = classify(name, master, kinds.get(master, ""))
        if group == "fill":
            continue
        area[group] += sizes[master]
        count[group] += 1
    if missing:
        sys.exit("area_table: no LEF size for " + ", ".join(sorted(missing)))
    total = sum(area[name] for name in CLASSES)
    cells = sum(count[name] for name in CLASSES)
    return {"classes": {name: {"cells": count[name], "area_um2": round(area[name], 4)} for name in CLASSES},
            "taps": {"cells": count["taps"], "area_um2": round(area["taps"], 4)},
            "macros": {"cells": count["macros"], "area_um2": round(area["macros"], 4)},
            "cells": cells, "cell_area_um2": round(total, 4)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    result = table(args.def_path, args.lef)
    result["def"] = args.def_path
    print(f"{args.label or args.def_path}: {result['cells']} cells, {result['cell_area_um2']:.1f} um2")
    for name in CLASSES:
        entry = result["classes"][name]
        share = 100.0 * entry["area_um2"] / result["cell_area_um2"]
        print(f"  {name:15s} {entry['cells']:6d} {entry['area_um2']:9.2f} um2 {share:5.2f}%")
    for name in ("taps", "macros"):
        if result[name]["cells"]:
            print(f"  {name + ' (apart)':15s} {result[name]['cells']:6d} {result[name]['area_um2']:9.2f} um2")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
