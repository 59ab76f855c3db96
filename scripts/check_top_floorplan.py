#!/usr/bin/env python3
"""Holds a placed or routed gpp_top DEF to the floorplan, pin and scan rules of the top."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

from check_floorplan import Check, read_lef_sizes, read_settings

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    return found


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    return set()


def wires(words, vias, special):
    """(layer, box) for each wire segment and via of a net statement, in database units."""
    shapes = []
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    index = 0
    while index < len(words):
        if words[index] not in keywords or index + 1 >= len(words):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        width = 0
        if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        previous = None
        while index < len(words) and words[index] not in keywords:
            word = words[index]
            if word == "(":
                x = previous[0] if previous and words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if previous and words[index + 2] == "*" else int(words[index + 2])
                close = words.index(")", index)
                if previous is not None:
                    half = width // 2
                    shapes.append((layer, (min(previous[0], x) - (half if x == previous[0] else 0),
                                           min(previous[1], y) - (half if y == previous[1] else 0),
                                           max(previous[0], x) + (half if x == previous[0] else 0),
                                           max(previous[1], y) + (half if y == previous[1] else 0))))
                previous = (x, y)
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                close = words.index(")", index + 1)
                index = close + 1
            elif word in ("MASK", "SHAPE", "STYLE", "TAPERRULE", "+"):
                index += 2 if word != "+" else 1
            elif previous is not None:
                layers = via_layers(word, vias)
                for via_layer in layers:
                    shapes.append((via_layer, (previous[0], previous[1], previous[0], previous[1])))
                if layer in layers and len(layers) == 2:
                    layer = (layers - {layer}).pop()
                index += 1
            else:
                index += 1
    return shapes


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def inside(box, area):
    return box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]


def interface_edges(path):
    edges = {}
    with open(path) as handle:
        in_top = False
        for line in handle:
            if line.startswith(".. table:: ``gpp_top``"):
                in_top = True
            elif line.startswith(".. table::"):
                in_top = False
            match = re.match(r"\s*``(\w+)``\s+(in|out)\s+\d+\s+(north|south|east|west)\b", line)
            if in_top and match:
                edges[match.group(1)] = match.group(3)
    return edges


def memory_pin_offsets(paths):
    """Centre height of each memory's first M4 signal pin, um, as the macro stage takes it."""
    offsets = {}
    for path in paths:
        macro = pin = None
        signal = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin, signal, layer = words[1], False, None
                elif words[:2] == ["USE", "SIGNAL"]:
                    signal = True
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and pin and signal and layer == "M4" and macro not in offsets:
                    offsets[macro] = (float(words[2]) + float(words[4])) / 2
    return offsets


def on_grid(value, origin, step):
    return origin + -(-(value - origin) // step) * step


def stack_places(masters, bottom, core_bottom, row, track_origin, track_step, heights, offsets, unit):
    """Lowest corner of each memory of a stack asked for at bottom, placed as the macro stage places
    them: each on a row, at the lowest row on which its M4 pins fall on the M4 tracks."""
    places = []
    y = on_grid(bottom, core_bottom, row)
    for master in masters:
        offset = round(offsets[master] * unit)
        for _ in range(track_step):
            if (y + offset - track_origin) % track_step == 0:
                break
            y += row
        else:
            return None
        places.append(y)
        y = on_grid(y + round(heights[master] * unit), core_bottom, row)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True, help="interface description with the top's port table")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the die's width and height, um, which the DEF must equal")
    parser.add_argument("--reference", help="a placed top whose memories and interface pins the DEF must keep")
    parser.add_argument("--derive", action="store_true",
                        help="hold the die to its width and to the larger of the tiles' and the column's heights")
    parser.add_argument("--moved-reference", help="a placed top whose column and interface pins the DEF must keep, "
                        "moved as placed on this die")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    memories = settings["memory_masters"]
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), args.tile_lef]
    for flavour in settings["vt_flavours"]:
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour.replace('VT', '')}_1x_220121a.lef"))
    lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in memories]
    sizes = read_lef_sizes(lefs)

    with open(args.def_path) as handle:
        text = handle.read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)
    check = Check()

    # Components
    components = {}
    for words in parts.get("COMPONENTS", []):
        if words[0] != "-":
            continue
        name, master = plain(words[1]), words[2]
        placed = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")), None)
        if placed is None:
            components[name] = (master, None, None)
            continue
        x, y = int(words[placed + 2]), int(words[placed + 3])
        orient = words[placed + 5]
        width, height = sizes.get(master, (0, 0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        components[name] = (master, orient, (x, y, x + round(width * unit), y + round(height * unit)))
    unplaced = [name for name, (_, orient, _) in components.items() if orient is None]
    check.require(not unplaced, f"all {len(components)} components placed",
                  f"{len(unplaced)} components unplaced, such as {' '.join(unplaced[:3])}")
    unknown = sorted({master for master, _, _ in components.values() if master not in sizes})
    check.require(not unknown, "every master has a LEF size", f"masters without a LEF size: {' '.join(unknown[:5])}")

    # Tiles
    tile_master = settings["tile_master"]
    tiles = {}
    for name, (master, orient, box) in components.items():
        if master == tile_master:
            numbers = re.findall(r"\d+", name)
            tiles[int(numbers[0])] = (name, orient, box)
    count = len(tiles)
    per_row = count // 2
    check.require(count and sorted(tiles) == list(range(count)) and count % 2 == 0,
                  f"{count} tiles, 0 to {count - 1}", f"tiles are not 0 to N-1 in two rows: {sorted(tiles)}")
    if not count:
        sys.exit(1)
    south = [tiles[index] for index in range(per_row)]
    north = [tiles[index] for index in range(per_row, count)]
    wrong = [f"{name} {ORIENTATIONS.get(orient, orient)}" for name, orient, _ in south if orient != "N"]
    wrong += [f"{name} {ORIENTATIONS.get(orient, orient)}" for name, orient, _ in north if orient != "S"]
    check.require(not wrong, "south row in R0 and north row in R180", f"tiles in the wrong orientation: {', '.join(wrong)}")
    check.require(max(box[3] for _, _, box in south) <= min(box[1] for _, _, box in north),
                  f"tiles 0 to {per_row - 1} form the south row", "the south row overlaps or lies above the north row")

    # Channels
    channel = float(settings["tile_channel"])
    after = int(settings["keepout_after_tile"])
    gap_needed = float(settings["keepout_size"]) + 2 * float(settings["keepout_clearance"])
    wide = []
    for row, step in ((south, 1), (north, -1)):
        for first, second in zip(row, row[1:]):
            gap = (second[2][0] - first[2][2]) / unit if step > 0 else (first[2][0] - second[2][2]) / unit
            if row is south and first is south[after]:
                check.require(gap >= gap_needed, f"keep-out gap {gap:.3f} um after tile {after}",
                              f"keep-out gap {gap:.3f} um after tile {after} is under {gap_needed} um")
            elif gap > channel or gap < 0:
                wide.append(f"{first[0]}/{second[0]} {gap:.3f} um")
    rows_gap = (min(box[1] for _, _, box in north) - max(box[3] for _, _, box in south)) / unit
    if rows_gap > channel:
        wide.append(f"between the rows {rows_gap:.3f} um")
    check.require(not wide, f"channels at most {channel} um (between the rows {rows_gap:.3f} um)",
                  f"channels over {channel} um or overlapping: {', '.join(wide)}")

    # Keep-out
    size = round(float(settings["keepout_size"]) * unit)
    middle = (south[after][2][2] + south[after + 1][2][0]) // 2
    keepout = (middle - size // 2, die[1], middle + size // 2, die[1] + size)
    closed = set(settings["keepout_layers"])
    blocked = set()
    for words in parts.get("BLOCKAGES", []):
        if words[0] != "-" or "RECT" not in words:
            continue
        at = words.index("RECT")
        rect = (int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7]))
        covers = rect[0] <= keepout[0] + 1 and rect[1] <= keepout[1] and rect[2] >= keepout[2] - 1 and rect[3] >= keepout[3]
        if covers:
            blocked.add("PLACEMENT" if words[1] == "PLACEMENT" else words[2])
    missing = sorted((closed | {"PLACEMENT"}) - blocked)
    check.require(not missing, f"keep-out ({', '.join(f'{value / unit:.3f}' for value in keepout)}) blocked for placement and on {' '.join(sorted(closed))}",
                  f"keep-out lacks blockages: {' '.join(missing)}")
    intruders = [name for name, (_, _, box) in components.items() if box and inside(box, keepout)]
    check.require(not intruders, "no cell in the keep-out", f"{len(intruders)} cells in the keep-out, such as {' '.join(intruders[:3])}")

    vias = {}
    for words in parts.get("VIAS", []):
        if words[0] == "-":
            vias[words[1]] = {word for word in words if re.fullmatch(r"M\d+", word)}
    routed = defaultdict(set)
    in_keepout = []
    for kind in ("NETS", "SPECIALNETS"):
        for words in parts.get(kind, []):
            if words[0] != "-":
                continue
            for layer, box in wires(words, vias, kind == "SPECIALNETS"):
                routed[kind].add(layer)
                if layer in closed and inside(box, keepout):
                    in_keepout.append(f"{plain(words[1])} on {layer}")
    check.require(not in_keepout, f"no wire on {' '.join(sorted(closed))} in the keep-out",
                  f"{len(in_keepout)} wires in the keep-out, such as {', '.join(in_keepout[:3])}")

    # Macros
    memory_orients = [f"{name} {ORIENTATIONS.get(orient, orient)}" for name, (master, orient, _) in components.items()
                      if master in memories and orient not in ("N", "FN")]
    memory_count = sum(1 for master, _, _ in components.values() if master in memories)
    check.require(memory_count and not memory_orients, f"{memory_count} memories in R0 or MY",
                  f"memories in other orientations: {', '.join(memory_orients) or 'no memory found'}")

    # Pin sides
    edges = interface_edges(args.interface)
    misplaced = []
    pin_layers = set()
    seen = set()
    for words in parts.get("PINS", []):
        if words[0] != "-" or "SPECIAL" in words:
            continue
        name = plain(words[1])
        base = name.split("[")[0]
        placed = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if "LAYER" in words:
            pin_layers.add(words[words.index("LAYER") + 1])
        if base not in edges or placed is None:
            misplaced.append(f"{name} (no edge in the interface, or unplaced)")
            continue
        seen.add(base)
        x, y = int(words[placed + 2]), int(words[placed + 3])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != edges[base]:
            misplaced.append(f"{name} on the {side} edge, not {edges[base]}")
    absent = sorted(set(edges) - seen)
    check.require(not misplaced and not absent, f"every port on its edge ({len(edges)} ports in the interface)",
                  f"ports off their edge: {', '.join(misplaced[:5] + absent[:5])}")

    # Layers
    top_signal = max(layer_number(layer) for layer in settings["signal_layers"].split("-"))
    high = sorted(layer for layer in routed["NETS"] | pin_layers if (layer_number(layer) or 0) > top_signal)
    check.require(not high, f"signal wires and pins on M1 to M{top_signal} ({' '.join(sorted(routed['NETS'])) or 'not routed yet'})",
                  f"signal wires or pins above M{top_signal}: {' '.join(high)}")
    mesh = {settings["mesh_horizontal"][0], settings["mesh_vertical"][0]}
    check.require(mesh <= routed["SPECIALNETS"], f"supply mesh on {' '.join(sorted(mesh))}",
                  f"supply mesh missing on {' '.join(sorted(mesh - routed['SPECIALNETS']))}")

    # Scan chains
    masters = {name: master for name, (master, _, _) in components.items()}
    loads = defaultdict(list)
    net_of = {}
    for words in parts.get("NETS", []):
        if words[0] != "-":
            continue
        net = plain(words[1])
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            inst, pin = plain(words[index + 1]), plain(words[index + 2])
            loads[net].append((inst, pin))
            net_of[(inst, pin)] = net
            index += 4

    def next_stops(net, chain):
        found = []
        queue = deque([net])
        visited = {net}
        while queue:
            current = queue.popleft()
            for inst, pin in loads[current]:
                master = masters.get(inst, "")
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("port", None))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", inst))
                elif master == tile_master and pin == f"scan_in[{chain}]":
                    found.append(("tile", inst))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output and output not in visited:
                        visited.add(output)
                        queue.append(output)
        return found

    def trace(chain):
        flops, order = 0, []
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        for _ in range(len(components) + 1):
            if net is None:
                return flops, order, "a net ends open"
            stops = next_stops(net, chain)
            if len(stops) != 1:
                return flops, order, f"{len(stops)} successors after {flops} flops"
            kind, inst = stops[0]
            if kind == "port":
                return flops, order, None
            if kind == "flop":
                flops += 1
                net = net_of.get((inst, "QN"))
            else:
                order.append(int(re.findall(r"\d+", inst)[0]))
                net = net_of.get((inst, f"scan_out[{chain}]"))
        return flops, order, "the chain loops"

    own = [int(chain) for chain in settings["scan_chains"]]
    lengths = []
    for chain in sorted(set(range(max(own) + 1))):
        flops, order, fault = trace(chain)
        if chain in own:
            check.require(fault is None and not order, f"scan chain {chain}: {flops} top flops",
                          f"scan chain {chain}: {fault or f'runs through tiles {order}'}")
            lengths.append(flops)
        else:
            check.require(fault is None and order == list(range(count)) and flops == 0,
                          f"scan chain {chain}: through tiles 0 to {count - 1} in order",
                          f"scan chain {chain}: {fault or f'tiles {order}, {flops} top flops'}")
    check.require(lengths and max(lengths) - min(lengths) <= 1, f"top chains balanced ({min(lengths)} to {max(lengths)} flops)",
                  f"top chains unbalanced: {lengths}")

    # Die and the column against a reference
    if args.die:
        size = [round(value * unit) for value in args.die]
        check.require([die[2] - die[0], die[3] - die[1]] == size,
                      f"die {args.die[0]:.3f} x {args.die[1]:.3f} um",
                      f"die {(die[2] - die[0]) / unit:.3f} x {(die[3] - die[1]) / unit:.3f} um, "
                      f"not {args.die[0]:.3f} x {args.die[1]:.3f} um")
    if args.reference:
        with open(args.reference) as handle:
            reference = sections(handle.read())
        expected = {}
        for words in reference.get("COMPONENTS", []):
            if words[0] == "-" and words[2] in memories:
                placed = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                expected[plain(words[1])] = (words[placed + 2], words[placed + 3], words[placed + 5])
        moved = []
        for name, place in expected.items():
            master, orient, box = components.get(name, (None, None, None))
            if box is None or (str(box[0]), str(box[1]), orient) != place:
                moved.append(name)
        check.require(expected and not moved, f"{len(expected)} memories where the reference has them",
                      f"memories moved from the reference: {' '.join(moved[:5]) or 'none in the reference'}")

        def pins(found):
            placed = {}
            for words in found.get("PINS", []):
                if words[0] != "-" or "SPECIAL" in words:
                    continue
                name = plain(words[1])
                if not name.startswith(("src_", "res_", "pred_")):
                    continue
                at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
                placed[name] = None if at is None else (words[at + 2], words[at + 3], layer)
            return placed

        held = pins(reference)
        ours = pins(parts)
        shifted = sorted(name for name in held if ours.get(name) != held[name])
        check.require(held and not shifted, f"{len(held)} source, result and prediction pins where the reference has them",
                      f"interface pins moved from the reference: {' '.join(shifted[:5]) or 'none in the reference'}")

    # Die and column against their derivations
    if args.derive or args.moved_reference:
        heights = {master: size[1] for master, size in sizes.items()}
        offsets = memory_pin_offsets([path for path in lefs if os.path.basename(path)[:-4] in memories])
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)
        row = round(sizes[rows[0][0]][1] * unit) if rows else 0
        site = round(sizes[rows[0][0]][0] * unit) if rows else 0
        margin = round(float(settings["core_margin"]) * unit)
        core_bottom = die[1] + margin
        tracks = re.search(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER M4 ;", text, re.M)
        check.require(rows and tracks and set(offsets) == set(memories),
                      "rows, M4 tracks and the memories' pins read for the derivations",
                      "the DEF lacks rows or M4 tracks, or a memory LEF lacks an M4 pin")
        if not (rows and tracks and set(offsets) == set(memories)):
            print(f"{len(check.failures)} failed")
            sys.exit(1)
        track_origin, track_step = int(tracks.group(1)), int(tracks.group(2))

        stacks = defaultdict(list)
        for name, (master, orient, box) in components.items():
            if master in memories:
                stacks[(master, box[0])].append((box[1], name, master))
        stacks = {key: sorted(members) for key, members in stacks.items()}

        def fits(core_rows):
            height = core_rows * row + 2 * margin
            for members in stacks.values():
                masters = [master for _, _, master in members]
                total = sum(round(heights[master] * unit) for master in masters)
                bottom = die[1] + round((height - total) / 2)
                places = stack_places(masters, bottom, core_bottom, row, track_origin, track_step, heights, offsets, unit)
                if places is None or bottom < core_bottom or \
                        places[-1] + round(heights[masters[-1]] * unit) > core_bottom + core_rows * row:
                    return False
            return True

        tile_width, tile_height = sizes[settings["tile_master"]]
        channel = float(settings["tile_channel"])
        keepout_gap = float(settings["keepout_size"]) + 2 * float(settings["keepout_clearance"])
        width = float(settings["column_width"]) + per_row * tile_width + (per_row - 2) * channel \
            + keepout_gap + float(settings["uturn_width"])
        tile_die = 2 * float(settings["edge_margin"]) + 2 * tile_height + channel
        core_sites = -(-(round(width * unit) - 2 * margin) // site)
        tile_rows = -(-(round(tile_die * unit) - 2 * margin) // row)
        tallest = max(sum(round(heights[master] * unit) for _, _, master in members) for members in stacks.values())
        floor_rows = tallest // row
        while not fits(floor_rows) and floor_rows < tallest:
            floor_rows += 1
        want_width = core_sites * site + 2 * margin
        want_height = max(tile_rows, floor_rows) * row + 2 * margin
        floor = floor_rows * row + 2 * margin
        actual = (die[2] - die[0], die[3] - die[1])
        print(f"note: height {tile_rows * row / unit + 2 * margin / unit:.3f} um from the tiles, "
              f"{floor / unit:.3f} um from the memory column")
        check.require(actual[1] >= floor, f"die height {actual[1] / unit:.3f} um at or over the column's floor "
                      f"of {floor / unit:.3f} um",
                      f"die height {actual[1] / unit:.3f} um is below the column's floor of {floor / unit:.3f} um")
        check.require(actual == (want_width, want_height),
                      f"die {actual[0] / unit:.3f} x {actual[1] / unit:.3f} um as derived",
                      f"die {actual[0] / unit:.3f} x {actual[1] / unit:.3f} um, derived "
                      f"{want_width / unit:.3f} x {want_height / unit:.3f} um")

        misplaced = []
        for (master, x), members in stacks.items():
            masters = [member[2] for member in members]
            total = sum(round(heights[name] * unit) for name in masters)
            bottom = die[1] + round((actual[1] - total) / 2)
            places = stack_places(masters, bottom, core_bottom, row, track_origin, track_step, heights, offsets, unit) or []
            for (y, name, _), place in zip(members, places):
                if y != place:
                    misplaced.append(f"{name} at y {y / unit:.3f}, derived {place / unit:.3f}")
        check.require(not misplaced, f"{sum(len(members) for members in stacks.values())} memories in "
                      f"{len(stacks)} stacks centred on their grid",
                      f"memories off their derived places: {'; '.join(misplaced[:3])}")

    if args.moved_reference:
        with open(args.moved_reference) as handle:
            reference = sections(handle.read())
        theirs = {}
        for words in reference.get("COMPONENTS", []):
            if words[0] == "-" and words[2] in memories:
                placed = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                theirs[plain(words[1])] = (int(words[placed + 2]), int(words[placed + 3]), words[placed + 5])
        moved = []
        shifts = set()
        for name, (x, y, orient) in theirs.items():
            master, our_orient, box = components.get(name, (None, None, None))
            if box is None or box[0] != x or our_orient != orient:
                moved.append(name)
            else:
                shifts.add(box[1] - y)
        check.require(theirs and not moved, f"{len(theirs)} memories keep the reference's x and orientation, "
                      f"moved by {', '.join(f'{shift / unit:+.3f}' for shift in sorted(shifts))} um in y",
                      f"memories off the reference's x or orientation: {' '.join(moved[:5]) or 'none in the reference'}")

        def interface(found, die_box):
            placed = {}
            for words in found.get("PINS", []):
                if words[0] != "-" or "SPECIAL" in words:
                    continue
                name = plain(words[1])
                if not name.startswith(("src_", "res_", "pred_")):
                    continue
                at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
                placed[name] = (int(words[at + 2]), int(words[at + 3]), layer)
            return placed

        reference_text = open(args.moved_reference).read()
        reference_die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                          reference_text).groups()]
        held = interface(reference, reference_die)
        ours = interface(parts, die)
        faults = []
        for name, (x, y, layer) in held.items():
            if name not in ours:
                faults.append(f"{name} missing")
                continue
            our_x, our_y, our_layer = ours[name]
            if our_layer != layer:
                faults.append(f"{name} on {our_layer}, not {layer}")
            elif name.startswith("pred_") and (our_x != x or die[3] - our_y != reference_die[3] - y):
                faults.append(f"{name} off the reference's place on the north edge")
            elif not name.startswith("pred_") and our_x - die[0] != x - reference_die[0]:
                faults.append(f"{name} off the west edge")
        west = sorted((name for name in held if not name.startswith("pred_")), key=lambda name: held[name][1])
        order = sorted((name for name in west if name in ours), key=lambda name: ours[name][1])
        if order != [name for name in west if name in ours]:
            faults.append("the west pins changed their order along the edge")
        check.require(held and not faults, f"{len(held)} source, result and prediction pins as the reference has them, "
                      "the prediction pins above the column and the west pins in their order",
                      f"interface pins moved from the reference: {'; '.join(faults[:5]) or 'none in the reference'}")

    print(f"{len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
