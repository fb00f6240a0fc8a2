#!/usr/bin/env python3

import argparse
import math
import re
import sys

SPARE_NAME = re.compile(r"^(spare_(\d+)_(\d+))_([a-z0-9]+?)(?:_(\d+))?$")
REGISTER = re.compile(r"^(SDFH|DFF)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path, macros):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        sys.exit(f"spares: {path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    cells = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            sys.exit(f"spares: unreadable component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        if master not in macros or not macros[master]["size"]:
            sys.exit(f"spares: no LEF size for {master}")
        width, height = macros[master]["size"]
        placement = PLACEMENT.search(rest)
        if not placement:
            cells.append({"name": name, "master": master, "placed": False})
            continue
        x, y = int(placement.group(2)) / scale, int(placement.group(3)) / scale
        if placement.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append({"name": name.replace("\\", ""), "master": master, "placed": True,
                      "status": placement.group(1), "box": (x, y, x + width, y + height),
                      "centre": (x + width / 2, y + height / 2), "orient": placement.group(4),
                      "class": macros[master]["class"]})
    if len(cells) != int(section.group(1)):
        sys.exit(f"spares: {len(cells)} components read, the DEF declares {section.group(1)}")
    return cells


def islands_of(cells):
    islands = {}
    for cell in cells:
        match = SPARE_NAME.match(cell["name"])
        if not match:
            continue
        if not cell["placed"]:
            sys.exit(f"spares: {cell['name']} is not placed")
        cell["island"] = match.group(1)
        cell["kind"] = match.group(4)
        islands.setdefault(match.group(1), []).append(cell)
    centres = {}
    for island, members in islands.items():
        left = min(cell["box"][0] for cell in members)
        bottom = min(cell["box"][1] for cell in members)
        right = max(cell["box"][2] for cell in members)
        top = max(cell["box"][3] for cell in members)
        centres[island] = ((left + right) / 2, (bottom + top) / 2)
    return islands, centres


# The band lies between the top edge of the lower row of tiles and the bottom
# edge of the upper row.
def band_of(cells, tile):
    tiles = [cell["box"] for cell in cells if cell["master"] == tile and cell["placed"]]
    if not tiles:
        sys.exit(f"spares: no {tile} in the layout")
    middle = (min(box[1] for box in tiles) + max(box[3] for box in tiles)) / 2
    below = [box[3] for box in tiles if box[3] < middle]
    above = [box[1] for box in tiles if box[1] > middle]
    if not below or not above:
        sys.exit(f"spares: the {tile} instances form no two rows")
    return max(below), min(above)


def covered_cells(cells, cover, band):
    chosen = []
    outside = []
    for cell in cells:
        if not cell["placed"] or "island" in cell or cell["class"] != "CORE":
            continue
        if cover == "registers":
            if REGISTER.match(cell["master"]):
                chosen.append(cell)
            continue
        if cell["master"].startswith("BUF"):
            continue
        if band and not band[0] <= cell["centre"][1] <= band[1]:
            outside.append(cell)
        else:
            chosen.append(cell)
    return chosen, outside


def check(arguments):
    cells = read_def(arguments.def_file, read_lefs(arguments.lef))
    islands, centres = islands_of(cells)
    band = band_of(cells, arguments.band) if arguments.band else None
    chosen, outside = covered_cells(cells, arguments.cover, band)
    if not islands:
        sys.exit(f"spares: no spare islands in {arguments.def_file}")
    if not chosen:
        sys.exit(f"spares: no {arguments.cover} to cover in {arguments.def_file}")

    for cell in outside[:10]:
        print(f"FAIL: {cell['name']} ({cell['master']}) lies outside the band")

    kinds = {}
    for members in islands.values():
        for cell in members:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    spares = sum(kinds.values())
    print(f"spares: {spares} cells in {len(islands)} islands: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    far = []
    worst = (0.0, None, None)
    for cell in chosen:
        x, y = cell["centre"]
        distance, island = min((math.hypot(x - ix, y - iy), name) for name, (ix, iy) in centres.items())
        if distance > worst[0]:
            worst = (distance, cell, island)
        if distance > arguments.bound:
            far.append((distance, cell["name"], island))
    distance, cell, island = worst
    print(f"spares: {len(chosen)} registers covered" if arguments.cover == "registers"
          else f"spares: {len(chosen)} logic cells covered, buffers left out")
    if cell:
        print(f"spares: worst distance {distance:.2f} um, from {cell['name']} to {island}")
    for distance, name, island in sorted(far, reverse=True)[:10]:
        print(f"FAIL: {name} lies {distance:.2f} um from the nearest island ({island})")
    if far or outside:
        print(f"spares: {len(far)} cells farther than {arguments.bound} um, {len(outside)} outside the band")
        return 1
    print(f"spares: every one within {arguments.bound} um of an island")
    return 0


def listing(arguments):
    cells = read_def(arguments.def_file, read_lefs(arguments.lef))
    islands, centres = islands_of(cells)
    if not islands:
        sys.exit(f"spares: no spare islands in {arguments.def_file}")
    rows = [("name", "kind", "master", "x_um", "y_um", "orient")]
    for island in sorted(islands, key=lambda name: [int(part) for part in name.split("_")[1:]]):
        for cell in sorted(islands[island], key=lambda cell: cell["name"]):
            rows.append((cell["name"], cell["kind"], cell["master"], f"{cell['box'][0]:.3f}",
                         f"{cell['box'][1]:.3f}", cell["orient"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(arguments.output, "w") as table:
        for row in rows:
            table.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"spares: {len(rows) - 1} cells of {len(islands)} islands listed in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "list"):
        command = commands.add_parser(name)
        command.add_argument("def_file")
        command.add_argument("--lef", action="append", required=True)
    commands.choices["check"].add_argument("--bound", type=float, required=True)
    commands.choices["check"].add_argument("--cover", choices=("registers", "logic"), required=True)
    commands.choices["check"].add_argument("--band", help="master of the tiles that bound the band")
    commands.choices["list"].add_argument("--output", required=True)
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else listing(arguments)


if __name__ == "__main__":
    sys.exit(main())
