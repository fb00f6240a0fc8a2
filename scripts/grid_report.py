#!/usr/bin/env python3
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 0.7
NETS = ("VDD", "VSS")
NOMINAL_V = {"VDD": SUPPLY_V, "VSS": 0.0}
MARGIN = 1.25                   # the limit applies at 1.25 times the workload's power
CHIP_LIMIT_PCT = 3.0            # the specification's limit, shared by the levels
POWER_PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")
SRAM_CELLS = re.compile(r"fakeram|sram", re.IGNORECASE)


class InputError(Exception):
    pass


# INPUTS

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing (is the sign-off run still going?)")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    if not report.get("verdict"):
        raise InputError(f"{path}: no verdict, so the run has not ended")
    figures = report.get("figures") or {}
    wanted = ["power_mw", "clock_power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return report


def read_voltages(path, net):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        columns = [name.strip() for name in reader.fieldnames or []]
        reader.fieldnames = columns
        if not columns:
            raise InputError(f"{path}: empty")
        if "X location" not in columns or "Y location" not in columns:
            raise InputError(f"{path}: the header ({', '.join(columns)}) holds no X and Y location, "
                             "so the worst drop cannot be placed")
        if "Voltage" not in columns:
            raise InputError(f"{path}: the header ({', '.join(columns)}) holds no Voltage column")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: header only, no points")
    try:
        x = np.array([float(row["X location"]) for row in rows])
        y = np.array([float(row["Y location"]) for row in rows])
        volts = np.array([float(row["Voltage"]) for row in rows])
    except (TypeError, ValueError) as error:
        raise InputError(f"{path}: a row is not numeric ({error})")
    if not np.all(np.isfinite(volts)):
        raise InputError(f"{path}: a voltage is not finite")
    drop = np.abs(volts - NOMINAL_V[net])
    names = [(row.get("Instance") or "").replace("\\", "") for row in rows]
    pins = [row.get("Terminal") or "" for row in rows]
    layers = [row.get("Layer") or "" for row in rows]
    return {"x": x, "y": y, "drop": drop, "instance": names, "pin": pins, "layer": layers,
            "named": "Instance" in columns, "layered": "Layer" in columns}


def read_currents(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        rows = list(reader)
    if not header:
        raise InputError(f"{path}: empty")
    current = [index for index, name in enumerate(header) if "current" in name.lower()]
    if not current:
        raise InputError(f"{path}: the header ({', '.join(header)}) holds no current column")
    if not rows:
        raise InputError(f"{path}: header only, no segments")
    try:
        amps = np.array([abs(float(row[current[0]])) for row in rows])
    except (IndexError, ValueError) as error:
        raise InputError(f"{path}: a row has no numeric current ({error})")
    worst = int(np.argmax(amps))
    return {"count": len(rows), "amps": float(amps[worst]),
            "segment": dict(zip(header, rows[worst]))}


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        columns = reader.fieldnames or []
        if not {"instance", "cell", "total_w"} <= set(columns):
            raise InputError(f"{path}: the header ({', '.join(columns)}) lacks instance, cell or total_w")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: header only, no instances")
    try:
        power = {row["instance"]: float(row["total_w"]) for row in rows}
    except (TypeError, ValueError) as error:
        raise InputError(f"{path}: a power is not numeric ({error})")
    cells = {row["instance"]: row["cell"] for row in rows}
    srams = sorted(name for name, cell in cells.items() if SRAM_CELLS.search(cell))
    return {"power": power, "cells": cells, "srams": srams}


def signoff_drop(report, net):
    """The sign-off's own item drop/NET: (percent text, mV text, instance, x, y, bar)."""
    items = (report.get("checks", {}).get("ir") or {}).get("items", [])
    item = next((item for item in items if item.get("name") == f"drop/{net}"), None)
    if item is None:
        return None
    found = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)", item.get("text", ""))
    if not found:
        return None
    return found.groups()


def load_level(folder):
    report = read_report(folder)
    instances = read_instances(folder / "power" / "instances.tsv")
    nets = {}
    for net in NETS:
        nets[net] = read_voltages(folder / "ir" / f"{net}.voltage.csv", net)
        nets[net]["segments"] = read_currents(folder / "ir" / f"{net}.current.csv")
        nets[net]["worst"] = worst_point(nets[net], instances["power"])
    return {"folder": folder, "report": report, "instances": instances, "nets": nets,
            "name": report.get("name") or folder.name, "estimate": bool(instances["srams"])}


def worst_point(data, power):
    """The row of the worst drop, and how many other rows share its node."""
    drop = data["drop"]
    tied = np.flatnonzero(drop == drop.max())
    # Fillers and taps share the node of the cell beside them, so name a cell that draws current where there is one.
    loads = [index for index in tied if power.get(data["instance"][index], 0.0) > 0]
    index = int(loads[0] if loads else tied[0])
    return index, float(drop[index]), len(tied) - 1


# TEXT REPORT

def where(data, index):
    text = f"({data['x'][index]:g}, {data['y'][index]:g}) um"
    text += f" on {data['layer'][index]}" if data["layered"] else ", the CSV names no layer"
    if data["named"] and data["instance"][index]:
        text += f", at {data['instance'][index]}" + (f"/{data['pin'][index]}" if data["pin"][index] else "")
    elif data["named"]:
        text += ", at no instance"
    else:
        text += ", the CSV names no instance"
    return text


def describe(level, share_pct, other):
    report, figures = level["report"], level["report"]["figures"]
    mark = " (estimate)" if level["estimate"] else ""
    limit_pct = share_pct / MARGIN
    lines = [f"{level['name']}: static drop at the workload's power",
             f"sign-off run {level['folder']}, verdict {report['verdict']}", ""]

    # POWER
    lines.append(f"power at the workload, typical corner: {figures['power_mw']:.4g} mW{mark}")
    kinds = [f"{part} {figures[part + '_power_mw']:.4g}" for part in POWER_PARTS[:3] if part + "_power_mw" in figures]
    groups = [f"{part} {figures[part + '_power_mw']:.4g}" for part in POWER_PARTS[3:] if part + "_power_mw" in figures]
    if kinds:
        lines.append(f"  by kind (cells as timed): {', '.join(kinds)} mW")
    lines.append(f"  by group: {', '.join(groups)} mW")
    listed = sum(level["instances"]["power"].values()) * 1e3
    if abs(listed - figures["power_mw"]) > 0.0005:
        lines.append(f"  instances.tsv sums to {listed:.4g} mW, and the sign-off adds "
                     f"{figures['power_mw'] - listed:.4g} mW of fixed macro power")
    if level["estimate"]:
        lines.append(f"  The SRAMs ({', '.join(level['instances']['srams'])}) have typical-only views, "
                     "so every power and drop figure of this level is an estimate.")
    lines.append("")

    # DROP
    lines.append(f"limit: {share_pct:g}% of {SUPPLY_V:g} V at {MARGIN:g} times the power "
                 f"({share_pct * SUPPLY_V * 10:.3g} mV), {limit_pct:.3g}% at 1.0 times")
    lines.append(f"The static drop is linear in the current, so at {MARGIN:g} times the power it is "
                 f"{MARGIN:g} times the drop at 1.0 times.")
    lines.append("")
    lines.append(f"{'net':<5}{'1.0 times':>20}{f'{MARGIN:g} times':>20}  against {share_pct:g}%")
    problems = []
    for net in NETS:
        data = level["nets"][net]
        index, drop, shared = data["worst"]
        pct = 100 * drop / SUPPLY_V
        verdict = "pass" if MARGIN * pct <= share_pct else "FAIL"
        lines.append(f"{net:<5}{drop * 1e3:>10.2f} mV {pct:>6.3f}%{MARGIN * drop * 1e3:>10.2f} mV "
                     f"{MARGIN * pct:>6.3f}%  {verdict}{mark}")
        lines.append(f"     worst at {where(data, index)}" + (f", a node shared by {shared} more points" if shared else ""))
        segments = data["segments"]
        segment = segments["segment"]
        place = ""
        if {"Node0 Layer", "Node0 X location", "Node0 Y location"} <= segment.keys():
            place = f" on {segment['Node0 Layer']} at ({segment['Node0 X location']}, {segment['Node0 Y location']}) um"
        lines.append(f"     largest current of its {segments['count']} segments: {segments['amps'] * 1e3:.3g} mA{place}")
    lines.append("")

    # CROSS-CHECK
    lines.append("cross-check with the sign-off's own figures in report.json:")
    for net in NETS:
        index, drop, _ = level["nets"][net]["worst"]
        pct = 100 * drop / SUPPLY_V
        own = signoff_drop(report, net)
        if own is None:
            problems.append(f"report.json has no item drop/{net} to compare with")
            continue
        own_pct, bar, own_mv, own_instance, own_x, own_y = own
        same = f"{pct:.5g}" == own_pct and f"{drop * 1e3:.3g}" == own_mv
        lines.append(f"  {net}: {pct:.5g}% {drop * 1e3:.3g} mV here, {own_pct}% {own_mv} mV at {own_instance} "
                     f"({own_x}, {own_y}) in drop/{net}: {'equal' if same else 'DIFFERENT'}")
        if not same:
            problems.append(f"{net}: the worst drop here differs from the sign-off's drop/{net}")
        if abs(float(bar) - limit_pct) > 1e-9:
            problems.append(f"{net}: the sign-off judged against {bar}% at 1.0 times, not {limit_pct:.3g}%")
    highest = max(level["nets"][net]["worst"][1] for net in NETS)
    pct, mv = 100 * highest / SUPPLY_V, 1e3 * highest
    same = f"{pct:.5g}" == f"{figures['ir_drop_pct']:.5g}" and f"{mv:.5g}" == f"{figures['ir_drop_mv']:.5g}"
    lines.append(f"  worse net: {pct:.5g}% {mv:.5g} mV here, ir_drop_pct {figures['ir_drop_pct']:.5g}% "
                 f"and ir_drop_mv {figures['ir_drop_mv']:.5g} mV: {'equal' if same else 'DIFFERENT'}")
    if not same:
        problems.append("the worse net's drop differs from the figures ir_drop_pct and ir_drop_mv")

    # BOTH LEVELS
    if other is not None:
        lines.append("")
        estimate = " (estimate)" if level["estimate"] or other["estimate"] else ""
        lines.append(f"{level['name']} and {other['name']} added, at {MARGIN:g} times the power, "
                     f"against the specification's {CHIP_LIMIT_PCT:g}%:")
        for net in NETS:
            own = MARGIN * 100 * level["nets"][net]["worst"][1] / SUPPLY_V
            theirs = MARGIN * 100 * other["nets"][net]["worst"][1] / SUPPLY_V
            total = own + theirs
            verdict = "pass" if total <= CHIP_LIMIT_PCT else "FAIL"
            lines.append(f"  {net}: {own:.3f}% + {theirs:.3f}% = {total:.3f}% "
                         f"({total * SUPPLY_V * 10:.3g} mV)  {verdict}{estimate}")
    if problems:
        lines += ["", "problems:"] + [f"  {problem}" for problem in problems]
    return lines, problems


# PICTURE

FONT = {
    "0": ("###", "#.#", "#.#", "#.#", "###"), "1": (".#.", "##.", ".#.", ".#.", "###"),
    "2": ("###", "..#", "###", "#..", "###"), "3": ("###", "..#", ".##", "..#", "###"),
    "4": ("#.#", "#.#", "###", "..#", "..#"), "5": ("###", "#..", "###", "..#", "###"),
    "6": ("###", "#..", "###", "#.#", "###"), "7": ("###", "..#", "..#", ".#.", ".#."),
    "8": ("###", "#.#", "###", "#.#", "###"), "9": ("###", "#.#", "###", "..#", "###"),
    ".": ("...", "...", "...", "...", ".#."), " ": ("...", "...", "...", "...", "..."),
    "m": (".....", "##.#.", "#.#.#", "#.#.#", "#.#.#"), "V": ("#.#", "#.#", "#.#", "#.#", ".#."),
    "D": ("##.", "#.#", "#.#", "#.#", "##."), "S": (".##", "#..", ".#.", "..#", "##."),
}
SCALE_STEPS = 200
BACKGROUND, OUTLINE, BLACK, WHITE, OVER = 250, 251, 252, 253, 254


def palette():
    anchors = np.array([(30, 40, 130), (30, 140, 220), (60, 200, 120), (240, 210, 40), (200, 30, 30)], float)
    positions = np.linspace(0, 1, len(anchors))
    steps = np.linspace(0, 1, SCALE_STEPS)
    colours = np.zeros((256, 3), np.uint8)
    for channel in range(3):
        colours[:SCALE_STEPS, channel] = np.round(np.interp(steps, positions, anchors[:, channel]))
    colours[BACKGROUND] = (205, 205, 205)
    colours[OUTLINE] = (120, 120, 120)
    colours[BLACK] = (0, 0, 0)
    colours[WHITE] = (255, 255, 255)
    colours[OVER] = (230, 0, 230)
    return colours


def shade(drop, limit):
    level = np.asarray(drop) / limit
    index = np.minimum((level * SCALE_STEPS).astype(int), SCALE_STEPS - 1)
    return np.where(level > 1, OVER, index).astype(np.uint8)


def write_text(image, text, left, top, colour, size=2):
    for glyph in text:
        for row, bits in enumerate(FONT[glyph]):
            for column, bit in enumerate(bits):
                if bit == "#":
                    image[top + row * size:top + (row + 1) * size,
                          left + column * size:left + (column + 1) * size] = colour
        left += (len(FONT[glyph][0]) + 1) * size
    return left


def write_png(path, image, colours):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", colours.tobytes())
                     + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, net, data, figures, limit_mv, width=400):
    pad, title, bar = 8, 20, 12
    # Take the die from the placement figures, so that an empty edge shows as empty.
    right = max(figures.get("die_width_um", 0.0), float(data["x"].max()))
    top = max(figures.get("die_height_um", 0.0), float(data["y"].max()))
    left, bottom = min(0.0, float(data["x"].min())), min(0.0, float(data["y"].min()))
    map_width = width - 2 * pad
    per_um = map_width / (right - left)
    map_height = int(round((top - bottom) * per_um))
    height = title + map_height + pad + bar + 16 + pad
    image = np.full((height, width), WHITE, np.uint8)

    # Bins of about 1 um take the worst drop of their points.
    bin_px = max(2, int(round(per_um)))
    columns, rows = -(-map_width // bin_px), -(-map_height // bin_px)
    column = np.clip(((data["x"] - left) * per_um / bin_px).astype(int), 0, columns - 1)
    row = np.clip(((top - data["y"]) * per_um / bin_px).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), data["drop"] * 1e3)
    cells = np.where(worst < 0, BACKGROUND, shade(worst, limit_mv)).astype(np.uint8)
    area = np.repeat(np.repeat(cells, bin_px, axis=0), bin_px, axis=1)[:map_height, :map_width]
    image[title:title + map_height, pad:pad + map_width] = area

    # Die outline
    image[title, pad:pad + map_width] = OUTLINE
    image[title + map_height - 1, pad:pad + map_width] = OUTLINE
    image[title:title + map_height, pad] = OUTLINE
    image[title:title + map_height, pad + map_width - 1] = OUTLINE

    # Worst point
    index = data["worst"][0]
    centre_x = pad + (data["x"][index] - left) * per_um
    centre_y = title + (top - data["y"][index]) * per_um
    yy, xx = np.mgrid[0:height, 0:width]
    distance = np.hypot(xx - centre_x, yy - centre_y)
    image[(distance >= 7) & (distance < 9)] = WHITE
    image[(distance >= 5) & (distance < 7)] = BLACK

    # Title and scale
    write_text(image, net, pad, 5, BLACK)
    bar_top = title + map_height + pad
    steps = np.linspace(0, limit_mv, map_width, endpoint=False)
    image[bar_top:bar_top + bar, pad:pad + map_width] = shade(steps, limit_mv)[None, :]
    labels_top = bar_top + bar + 4
    write_text(image, "0", pad, labels_top, BLACK)
    middle = f"{limit_mv / 2:.3g}"
    write_text(image, middle, pad + map_width // 2 - 4 * len(middle), labels_top, BLACK)
    end = f"{limit_mv:.3g} mV"
    span = sum(len(FONT[glyph][0]) + 1 for glyph in end) * 2 - 2
    write_text(image, end, pad + map_width - span, labels_top, BLACK)
    write_png(path, image, palette())


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power and worst static drop of one level, from its sign-off run.")
    parser.add_argument("folder", type=Path, help="the level's sign-off folder, e.g. build/signoff/ufd_tile")
    parser.add_argument("name", help="the level's name, as report.json gives it")
    parser.add_argument("share", type=float, help="the level's share of the drop limit, in %% at 1.25 times the power")
    parser.add_argument("out", type=Path, help="output folder")
    parser.add_argument("--other", type=Path, help="the other level's sign-off folder, to add both levels' drops")
    args = parser.parse_args()
    if not 0 < args.share <= CHIP_LIMIT_PCT:
        parser.error(f"the share must lie above 0 and at most {CHIP_LIMIT_PCT:g}%")

    try:
        level = load_level(args.folder)
        if level["report"].get("name") not in (None, args.name):
            raise InputError(f"{args.folder / 'report.json'} is the run of {level['report']['name']}, not {args.name}")
        level["name"] = args.name
        other = load_level(args.other) if args.other else None
    except InputError as error:
        print(f"grid_report: {error}", file=sys.stderr)
        return 1

    lines, problems = describe(level, args.share, other)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    limit_mv = args.share / MARGIN * SUPPLY_V * 10
    for net in NETS:
        draw_map(args.out / f"{net.lower()}.png", net, level["nets"][net], level["report"]["figures"], limit_mv)
    print("\n".join(lines))
    if problems:
        print(f"grid_report: {len(problems)} problems, see {args.out / 'report.txt'}", file=sys.stderr)
    return 2 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
