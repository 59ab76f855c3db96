#!/usr/bin/env python3
"""Routing congestion map of a globally routed layout, from the router's guides and the layout's DEF.

Per layer and gcell, usage is the number of nets whose guides on that layer run through the gcell
(a guide of one gcell is pin access or a via stack, and is left out), and capacity the number of
the layer's preferred-direction tracks that cross it, less the track length under the layer's power
straps; each gcell is drawn by its worst usage / capacity over the layers.
"""

import argparse
import bisect
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

GENERATOR = "scripts/congestion_map.py"
COLOURS = [(0.0, (0, 0, 255)), (1 / 3, (0, 190, 0)), (2 / 3, (255, 230, 0)), (1.0, (255, 0, 0))]
BOX = re.compile(r"(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    raise SystemExit(f"congestion_map: {message}")


def layer_list(text):
    names = []
    for part in text.split(","):
        ends = re.fullmatch(r"\s*M(\d+)(?:-M(\d+))?\s*", part) or fail(f"can't read layers {text!r}")
        names += [f"M{k}" for k in range(int(ends[1]), int(ends[2] or ends[1]) + 1)]
    return names


def read_guides(path, layers):
    nets, sides, left_out = defaultdict(list), Counter(), Counter()
    state, name = "outside", None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            box = BOX.fullmatch(line.strip()) if state == "inside" else None
            if box and int(box[3]) > int(box[1]) and int(box[4]) > int(box[2]):
                x0, y0, x1, y1 = map(int, box.groups()[:4])
                sides[min(x1 - x0, y1 - y0)] += 1
                if box[5] in layers:
                    nets[name].append((box[5], x0, y0, x1, y1))
                else:
                    left_out[box[5]] += 1
            elif state == "outside" and len(words) == 1 and words[0] not in "()":
                name, state = words[0], "named"
            elif (state, words) in (("named", ["("]), ("inside", [")"])):
                state = "inside" if state == "named" else "outside"
            elif words:
                fail(f"{path}:{number}: can't read guide line {line.strip()!r}")
    if state != "outside":
        fail(f"{path} ends inside the guide of net {name}")
    if not nets:
        fail(f"{path}: no guide read on {', '.join(layers)}")
    return nets, sides, left_out


def read_directions(path):
    directions, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("LAYER ") or words[:2] == ["END", layer]:
                layer = words[1] if words[0] == "LAYER" else None
            elif layer and words[:1] == ["DIRECTION"]:
                directions.setdefault(layer, words[1])
    return directions


def read_def(path, layers, directions):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    xs, ys = zip(*[(int(x), int(y)) for x, y in POINT.findall(die.group(1))])

    tracks = defaultdict(set)
    statement = r"^\s*TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);"
    for axis, start, count, step, names in re.findall(statement, text, re.M):
        for layer in names.split():
            if layer in layers and (axis == "Y") == (directions.get(layer) == "HORIZONTAL"):
                tracks[layer].update(int(start) + k * int(step) for k in range(int(count)))

    # power straps as rectangles
    straps = defaultdict(list)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    wiring = r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\b(?:NEW|ROUTED|FIXED|COVER)\b|;)"
    for layer, width, rest in re.findall(wiring, section.group(1) if section else "", re.S):
        half = int(width) / 2
        points = []
        for x, y in POINT.findall(rest):
            points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if layer in layers and half and (x0 == x1 or y0 == y1):
                straps[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return int(units.group(1)), (min(xs), min(ys), max(xs), max(ys)), tracks, straps


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    statement = r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    return [(name.replace("\\", ""), int(x), int(y)) for name, x, y in re.findall(statement, section.group(1) if section else "", re.S)]


def index(edges, value):
    return min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)


def capacities(x_edges, y_edges, tracks, straps, horizontal):
    along, across = (x_edges, y_edges) if horizontal else (y_edges, x_edges)
    lines = sorted(tracks)
    counts = [bisect.bisect_left(lines, high) - bisect.bisect_left(lines, low) for low, high in zip(across, across[1:])]
    capacity = [[float(count) for count in counts] for _ in along[1:]]
    for x0, y0, x1, y1 in straps:
        start, end, low, high = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        for line in lines[bisect.bisect_left(lines, low):bisect.bisect_right(lines, high)]:
            c = index(across, line)
            for a in range(index(along, start), index(along, end) + 1):
                overlap = min(end, along[a + 1]) - max(start, along[a])
                if overlap > 0:
                    capacity[a][c] -= overlap / (along[a + 1] - along[a])
    return {(i, j): capacity[i][j] if horizontal else capacity[j][i]
            for i in range(len(x_edges) - 1) for j in range(len(y_edges) - 1)}


def colour(ratio):
    ratio = min(max(ratio, 0.0), 1.0)
    (low, start), (high, end) = next(pair for pair in zip(COLOURS, COLOURS[1:]) if ratio <= pair[1][0])
    return tuple(round(a + (b - a) * (ratio - low) / (high - low)) for a, b in zip(start, end))


def write_png(path, rows, note):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", len(rows[0]) // 3, len(rows), 8, 2, 0, 0, 0)
    image = zlib.compress(b"".join(b"\x00" + bytes(row) for row in rows), 9)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\x00" + note.encode())
                     + chunk(b"IDAT", image) + chunk(b"IEND", b""))


def draw(path, x_edges, y_edges, worst, gcell, scale, band_edges, note):
    margin = 12
    xs = [round((x - x_edges[0]) / gcell * scale) + margin for x in x_edges]
    ys = [round((y - y_edges[0]) / gcell * scale) for y in y_edges]
    width, height = xs[-1] + margin + 1, ys[-1] + 2 * margin + 1
    rows = [bytearray(b"\xff" * 3 * width) for _ in range(height)]

    def paint(x0, x1, y0, y1, rgb):
        for y in range(y0, y1):
            rows[y][3 * x0:3 * x1] = bytes(rgb) * (x1 - x0)

    # die outline and band ticks
    top, bottom = margin, height - margin
    paint(xs[0] - 1, xs[-1] + 1, top - 1, bottom + 1, (0, 0, 0))
    for x in (round((x - x_edges[0]) / gcell * scale) + margin for x in band_edges):
        paint(x, x + 1, 2, top - 1, (0, 0, 0))
        paint(x, x + 1, bottom + 1, height - 2, (0, 0, 0))

    for (i, j), ratio in worst.items():
        paint(xs[i], xs[i + 1], bottom - ys[j + 1], bottom - ys[j], colour(ratio))
    write_png(path, rows, note)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guide", required=True, help="route guides of the global route")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout at the same stage")
    parser.add_argument("--lef", help="technology LEF, for the layers' directions (default: asap7's under $FLOW_HOME)")
    parser.add_argument("--out", help="PNG map")
    parser.add_argument("--summary", help="text summary, also printed")
    parser.add_argument("--gcell", type=int, help="gcell size in dbu (default: the most common guide box side)")
    parser.add_argument("--scale", type=int, help="pixels per gcell (default: the die about 450 pixels tall)")
    parser.add_argument("--layers", default="M2-M6")
    parser.add_argument("--band", type=float, default=4.0, help="width of the west and east pin bands, um")
    parser.add_argument("--cells", action="append", default=[], metavar="NAME=PATTERN",
                        help="a further region: the gcells that hold cells whose names match the pattern")
    args = parser.parse_args()

    layers = layer_list(args.layers)
    platform = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    lef = args.lef or os.path.join(os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set: give --lef"), platform)
    for path in (args.guide, args.def_path, lef):
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    directions = read_directions(lef)
    nets, sides, left_out = read_guides(args.guide, layers)
    used = [layer for layer in layers if any(box[0] == layer for boxes in nets.values() for box in boxes)]
    units, die, tracks, straps = read_def(args.def_path, used, directions)
    for layer in used:
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{lef} gives no routing direction for {layer}")
        if not tracks[layer]:
            fail(f"{args.def_path} has no {directions[layer].lower()} TRACKS for {layer}")

    # gcell grid
    gcell = args.gcell or sides.most_common(1)[0][0]
    x_edges = list(range(die[0], die[2] - gcell + 1, gcell)) + [die[2]]
    y_edges = list(range(die[1], die[3] - gcell + 1, gcell)) + [die[3]]
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    if columns < 1 or rows < 1:
        fail(f"a gcell of {gcell} dbu doesn't fit the die")

    # usage and ratio
    usage = {layer: Counter() for layer in used}
    for boxes in nets.values():
        spans = [(layer, index(x_edges, x0), index(x_edges, x1 - 1), index(y_edges, y0), index(y_edges, y1 - 1))
                 for layer, x0, y0, x1, y1 in boxes]
        covered = {(layer, i, j) for layer, i0, i1, j0, j1 in spans if (i0, j0) != (i1, j1)
                   for i in range(i0, i1 + 1) for j in range(j0, j1 + 1)}
        for layer, i, j in covered:
            usage[layer][i, j] += 1
    capacity = {layer: capacities(x_edges, y_edges, tracks[layer], straps[layer], directions[layer] == "HORIZONTAL")
                for layer in used}
    # a gcell blocked to under one track counts one
    ratio = {layer: {cell: usage[layer][cell] / max(capacity[layer][cell], 1.0) for cell in capacity[layer]}
             for layer in used}
    worst = ratio["worst"] = {cell: max(ratio[layer][cell] for layer in used) for cell in ratio[used[0]]}

    # regions
    band = args.band * units
    def region(i):
        centre = (x_edges[i] + x_edges[i + 1]) / 2
        return "west band" if centre < die[0] + band else "east band" if centre > die[2] - band else "interior"
    regions = {"die": list(worst)}
    for cell in worst:
        regions.setdefault(region(cell[0]), []).append(cell)
    placed = read_cells(args.def_path) if args.cells else []
    for spec in args.cells:
        name, _, pattern = spec.partition("=")
        matcher = re.compile(pattern)
        held = {(index(x_edges, x), index(y_edges, y)) for cell, x, y in placed if matcher.search(cell)}
        if not name or not held:
            fail(f"no placed cell matches the region {spec!r}")
        regions[name] = sorted(held)

    # summary
    um = lambda value: f"{value / units:.3f}"
    lines = [f"Congestion summary generated by {GENERATOR} from {args.guide} and {args.def_path}",
             f"die {um(die[2] - die[0])} x {um(die[3] - die[1])} um, gcell {um(gcell)} um, "
             f"grid {columns} x {rows}, {len(nets)} nets, bands {args.band:g} um",
             "ratio = nets over tracks less power straps per gcell; worst = highest ratio over the layers"]
    lines += [f"left out: {layer} ({count} boxes)" for layer, count in sorted(left_out.items())]
    lines += [f"no guides on {layer}" for layer in layers if layer not in used]
    row = "{:<10} {:<6} {:>6} {:>7} {:>6} {:>6} {:>6} {:>6}"
    lines += ["", row.format("region", "layer", "gcells", "tracks", "mean", "max", ">=0.9", ">1.0")]
    for name, cells in regions.items():
        for layer in used + ["worst"]:
            values = [ratio[layer][cell] for cell in cells]
            tracks_mean = f"{sum(capacity[layer][cell] for cell in cells) / len(cells):.1f}" if layer in capacity else ""
            lines.append(row.format(name, layer, len(cells), tracks_mean, f"{sum(values) / len(values):.3f}",
                                    f"{max(values):.3f}", sum(v >= 0.9 for v in values), sum(v > 1.0 for v in values)))
        lines.append("")
    row = "{:<11} {:>15} {:>15}  {:<10} {:<6} {:>5} {:>7} {:>6}"
    lines.append(row.format("worst gcell", "x um", "y um", "region", "layer", "nets", "tracks", "ratio"))
    for rank, (i, j) in enumerate(sorted(worst, key=lambda cell: -worst[cell])[:10], 1):
        layer = max(used, key=lambda layer: ratio[layer][i, j])
        lines.append(row.format(rank, f"{um(x_edges[i])}-{um(x_edges[i + 1])}", f"{um(y_edges[j])}-{um(y_edges[j + 1])}",
                                region(i), layer, usage[layer][i, j], f"{capacity[layer][i, j]:.1f}", f"{worst[i, j]:.3f}"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)

    if args.out:
        scale = args.scale or max(1, round(450 / rows))
        note = f"Congestion map generated by {GENERATOR} from {args.guide}; blue 0, green, yellow, red 1.0 and over"
        draw(args.out, x_edges, y_edges, worst, gcell, scale, (die[0] + band, die[2] - band), note)


if __name__ == "__main__":
    main()
