#!/usr/bin/env python3
"""Holds a placed tile DEF to the floorplan and scan targets of its flow settings."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict


def read_settings(paths):
    """Plain 'set NAME VALUE' lines of each file in turn, a later file over an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if not match:
                    continue
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_netlist_cells(path):
    cells = []
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                cells.append(match.group(1))
    return cells


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return None
    return [statement.split() for statement in body.group(1).split(";") if statement.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)
        self.tracks = defaultdict(set)
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
            self.tracks[(layer, axis)].update(range(int(start), int(start) + int(count) * int(step), int(step)))

        self.components = {}
        for words in def_statements(text, "COMPONENTS") or []:
            if words[0] == "-":
                placed = "PLACED" in words or "FIXED" in words
                self.components[words[1]] = (words[2], placed)

        self.pins = {}
        for words in def_statements(text, "PINS") or []:
            if words[0] != "-":
                continue
            pin = {"layer": None, "box": None, "at": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["box"] = [int(words[index + k]) for k in (3, 4, 7, 8)]
                elif word in ("FIXED", "PLACED") and words[index + 1] == "(":
                    pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            self.pins[words[1]] = pin

        self.nets = {}
        for words in def_statements(text, "NETS") or []:
            if words[0] != "-":
                continue
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = terms

        self.special_layers = set()
        for words in def_statements(text, "SPECIALNETS") or []:
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])

    def pin_shape(self, name):
        pin = self.pins[name]
        x, y = pin["at"]
        box = pin["box"]
        return pin["layer"], (x + box[0], y + box[1], x + box[2], y + box[3]), y


class Check:
    def __init__(self):
        self.failures = []

    def require(self, condition, passed, failed):
        if condition:
            print(f"ok: {passed}")
        else:
            print(f"FAIL: {failed}")
            self.failures.append(failed)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"{name} is no routing layer")
    return int(match.group(1))


def partner(name):
    if name.startswith("in_"):
        return "out_" + name[3:]
    return name.replace("scan_in", "scan_out", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a grade's own file may follow the level's")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the area at the floorplan")
    parser.add_argument("--reference", help="a DEF whose die, rows and pins this one must keep, for a "
                        "grade that takes an earlier release's outline as fixed figures")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in settings["vt_flavours"]:
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour.replace('VT', '')}_1x_220121a.lef"))
    sizes = read_lef_sizes(lefs)
    layout = Def(args.def_path)
    unit = layout.units
    check = Check()

    # Utilization
    core = 0.0
    edges = []
    for site, x, y, across, up in layout.rows:
        width, height = sizes[site]
        core += int(across) * int(up) * width * height
        x, y = int(x) / unit, int(y) / unit
        edges.append((x, y, x + int(across) * width, y + int(up) * height))
    check.require(core > 0, f"core of {core:.1f} um2 in rows", "the DEF has no rows")
    synthesized = read_netlist_cells(args.netlist)
    missing = sorted({cell for cell in synthesized if cell not in sizes})
    check.require(not missing and synthesized, f"{len(synthesized)} synthesized cells found in the LEFs",
                  f"synthesized cells without a LEF size: {' '.join(missing[:5]) or 'none read'}")
    synthesized_area = sum(sizes[cell][0] * sizes[cell][1] for cell in synthesized if cell in sizes)
    start = 100 * synthesized_area / core if core else 0
    if args.reference:
        # The outline is the reference's: the same die, the same rows and every pin on the same
        # layer, box and place. The netlist's share of the core is reported, not held.
        reference = Def(args.reference)
        check.require(reference.units == unit and reference.die == layout.die,
                      f"die {layout.die} equals the reference's",
                      f"die {layout.die} differs from the reference's {reference.die}")
        check.require(reference.rows == layout.rows and layout.rows,
                      f"{len(layout.rows)} rows equal the reference's",
                      f"rows differ from the reference's ({len(layout.rows)} against {len(reference.rows)})")
        moved = sorted(name for name in set(reference.pins) | set(layout.pins)
                       if reference.pins.get(name) != layout.pins.get(name))
        check.require(not moved, f"{len(layout.pins)} pins equal the reference's",
                      f"{len(moved)} pins differ from the reference's, such as {' '.join(moved[:3])}")
        print(f"note: the synthesized cells take {start:.2f}% of the fixed core")
    elif "core_sites" in settings:
        # The outline is derived in whole sites and rows with the level's margin, and the
        # netlist's share of it is reported, not held.
        sites, count = int(settings["core_sites"]), int(settings["core_rows"])
        site_width, row_height = sizes[layout.rows[0][0]] if layout.rows else (0, 0)
        margin = round(float(settings["core_margin"]) * unit)
        wanted = [0, 0, round(sites * site_width * unit) + 2 * margin, round(count * row_height * unit) + 2 * margin]
        check.require(layout.die == wanted,
                      f"die {wanted[2] / unit:.3f} x {wanted[3] / unit:.3f} um: {sites} sites by {count} rows and "
                      f"a margin of {margin / unit} um",
                      f"die {layout.die[2] / unit:.3f} x {layout.die[3] / unit:.3f} um, not the "
                      f"{wanted[2] / unit:.3f} x {wanted[3] / unit:.3f} um of {sites} sites by {count} rows")
        shapes = {(int(x), int(across), int(up)) for _, x, _, across, up in layout.rows}
        check.require(len(layout.rows) == count and shapes == {(margin, sites, 1)},
                      f"{count} rows of {sites} sites from x = {margin / unit} um",
                      f"{len(layout.rows)} rows of {' '.join(sorted({str(shape[1]) for shape in shapes}))} sites, "
                      f"not {count} of {sites}")
        print(f"note: the synthesized cells take {start:.2f}% of the core")
        aspect = (count * row_height) / (sites * site_width) if sites and site_width else 0
        wanted_aspect = float(settings["core_aspect_ratio"])
        check.require(abs(aspect - wanted_aspect) <= 0.02 * wanted_aspect,
                      f"core height over width {aspect:.3f} (target {wanted_aspect})",
                      f"core height over width is {aspect:.3f}, not {wanted_aspect} within 2%")
    else:
        target = float(settings["core_utilization"])
        check.require(abs(start - target) <= 0.5,
                      f"utilization at the floorplan {start:.2f}% (target {target}%)",
                      f"utilization at the floorplan is {start:.2f}%, not {target}% within 0.5")
        aspect = 0
        if edges:
            width = max(edge[2] for edge in edges) - min(edge[0] for edge in edges)
            height = max(edge[3] for edge in edges) - min(edge[1] for edge in edges)
            aspect = height / width
        wanted_aspect = float(settings["core_aspect_ratio"])
        check.require(abs(aspect - wanted_aspect) <= 0.02 * wanted_aspect,
                      f"core height over width {aspect:.3f} (target {wanted_aspect})",
                      f"core height over width is {aspect:.3f}, not {wanted_aspect} within 2%")
    unplaced = [name for name, (master, placed) in layout.components.items() if not placed]
    check.require(not unplaced, f"all {len(layout.components)} components placed",
                  f"{len(unplaced)} components unplaced, such as {' '.join(unplaced[:3])}")
    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    check.require(not unknown, "every placed master has a LEF size",
                  f"masters without a LEF size: {' '.join(unknown[:5])}")
    placed_area = sum(sizes[master][0] * sizes[master][1]
                      for master, _ in layout.components.values() if master in sizes)
    ceiling = float(settings["placed_utilization_max"])
    placed = 100 * placed_area / core if core else 0
    check.require(placed <= ceiling, f"utilization after placement {placed:.2f}% (at most {ceiling}%)",
                  f"utilization after placement is {placed:.2f}%, over {ceiling}%")

    # Routing layers
    top = layer_number(limits["routing"]["top_layer"])
    top_supply = layer_number(limits["routing"]["top_supply_layer"])
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in settings[key].split("-"))
        check.require(1 <= low <= high <= top, f"{key} {settings[key]} within M1-M{top}",
                      f"{key} {settings[key]} leaves M1-M{top}")
    supply = sorted(layer_number(name) for name in layout.special_layers if re.fullmatch(r"M\d+", name))
    check.require(supply and supply[-1] == top_supply,
                  f"power grid on M{supply[0] if supply else '?'} to M{supply[-1] if supply else '?'}, top M{top_supply}",
                  f"power grid tops out at M{supply[-1] if supply else 'nothing'}, not M{top_supply}")
    check.require(settings["supply_pin_layer"] == f"M{top_supply}",
                  f"supply pins on {settings['supply_pin_layer']}",
                  f"supply pins on {settings['supply_pin_layer']}, not M{top_supply}")

    # Pin sides and tracks
    x_low, y_low, x_high, y_high = layout.die
    chain_layers = settings["chain_pin_layers"]
    west = sorted(name for name in layout.pins if name.startswith(("in_", "scan_in")))
    east = sorted(name for name in layout.pins if name.startswith(("out_", "scan_out")))
    north = ["clk", "scan_en"]
    known = set(west) | set(east) | set(north) | {"VDD", "VSS"}
    strays = sorted(set(layout.pins) - known)
    check.require(not strays, "every pin belongs to the chain, the clock or the scan enable",
                  f"pins with no stated side: {' '.join(strays[:5])}")
    check.require(len(west) == len(east) and west, f"{len(west)} west and {len(east)} east chain pins",
                  f"{len(west)} west pins against {len(east)} east pins")
    faults = []
    for name in west + east:
        layer, box, _ = layout.pin_shape(name)
        edge = box[0] == x_low if name in west else box[2] == x_high
        if not edge:
            faults.append(f"{name} is off the {'west' if name in west else 'east'} edge")
        if layer not in chain_layers:
            faults.append(f"{name} is on {layer}")
    for name in west:
        other = partner(name)
        if other not in layout.pins:
            faults.append(f"{name} has no partner {other}")
            continue
        layer, _, y = layout.pin_shape(name)
        other_layer, _, other_y = layout.pin_shape(other)
        if (layer, y) != (other_layer, other_y):
            faults.append(f"{other} is at {other_layer} y={other_y / unit:.3f}, "
                          f"off {name}'s track at {layer} y={y / unit:.3f}")
        elif y not in layout.tracks[(layer, "Y")]:
            faults.append(f"{name} and {other} are between tracks of {layer} at y={y / unit:.3f}")
    check.require(not faults, f"west and east pins on their edges, on {' and '.join(chain_layers)}, "
                  "each out_ pin on its in_ partner's track",
                  "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
    faults = []
    for name in north:
        if name not in layout.pins:
            faults.append(f"{name} is missing")
            continue
        layer, box, _ = layout.pin_shape(name)
        middle = (box[0] + box[2]) / 2
        if box[3] != y_high or layer != settings["north_pin_layer"]:
            faults.append(f"{name} is not on the north edge on {settings['north_pin_layer']}")
        if abs(middle - (x_low + x_high) / 2) > 0.05 * (x_high - x_low):
            faults.append(f"{name} is {abs(middle - (x_low + x_high) / 2) / unit:.2f} um from the middle")
    check.require(not faults, "clk and scan_en in the middle of the north edge", "; ".join(faults))

    # Scan chains, traced through the nets: from each scan_in pin over buffers and inverters
    # to an SI pin, from that flop's QN to the next SI, and at last to the scan_out pin.
    loads = defaultdict(list)
    drives = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            drives[(inst, pin)] = net
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _) in layout.components.items()
             if re.match(r"(DFF|ASYNC_DFF)", master)
             and not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in settings.get("scan_exclude", []))]
    check.require(not plain, f"{len(flops)} scan flops and no plain flop outside the exclusions",
                  f"{len(plain)} flops without scan, such as {' '.join(plain[:3])}")

    def is_repeater(inst):
        master = layout.components.get(inst, ("", False))[0]
        return re.match(r"(BUF|INV|HB)", master) is not None

    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    stops.append((inst, pin))
                elif is_repeater(inst) and pin == "A" and (inst, "Y") in drives:
                    pending.append(drives[(inst, "Y")])
        return stops

    lengths = {}
    covered = set()
    faults = []
    for name in sorted(n for n in layout.pins if n.startswith("scan_in")):
        net = drives.get(("PIN", name))
        count = 0
        while True:
            stops = next_stops(net) if net else []
            if len(stops) != 1:
                faults.append(f"chain from {name} has {len(stops)} ways on after {count} flops")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != partner(name):
                    faults.append(f"chain from {name} ends at {pin}")
                break
            if inst in covered:
                faults.append(f"{inst} is on two chains")
                break
            covered.add(inst)
            count += 1
            net = drives.get((inst, "QN"))
        lengths[name] = count
    missed = flops - covered
    chains = int(settings["scan_chains"])
    check.require(not faults and len(lengths) == chains,
                  f"{len(lengths)} chains, scan_in[k] to scan_out[k]",
                  "; ".join(faults) or f"{len(lengths)} chains, not {chains}")
    check.require(not missed, "every scan flop is on a chain", f"{len(missed)} scan flops on no chain")
    spread = max(lengths.values()) - min(lengths.values()) if lengths else None
    check.require(spread is not None and spread <= 1,
                  "chains balanced: " + ", ".join(f"{name} {count}" for name, count in lengths.items()),
                  "chains unbalanced: " + ", ".join(f"{name} {count}" for name, count in lengths.items()))

    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
