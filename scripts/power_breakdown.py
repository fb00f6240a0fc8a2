#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

STAGES = [
    ("1_synth", "synthesis"),
    ("2_1_floorplan", "floorplan"),
    ("2_3_floorplan_tapcell", "floorplan"),
    ("3_3_place_gp", "placement"),
    ("3_4_place_resized", "placement"),
    ("3_5_place_dp", "placement"),
    ("4_1_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_2_route", "detailed route"),
    ("5_3_fillcell", "detailed route"),
    ("5_4_eco", "ECO"),
    ("6_final", "ECO"),
]
TOLERANCE = 0.001
VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Failure(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def rows(path, columns):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[: len(columns)] != columns:
        raise Failure(f"{path}: header is not {' '.join(columns)}")
    found = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            raise Failure(f"{path} line {number}: cannot parse {line[:80]!r}")
        found.append(fields)
    return found


def power_table(path):
    table = {}
    for fields in rows(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            table[fields[0]] = (fields[1], *map(float, fields[2:6]))
        except ValueError:
            raise Failure(f"{path}: cannot parse the figures of {fields[0]}")
    return table


def activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path} line {number}: cannot parse {line[:80]!r}")
        try:
            found[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Failure(f"{path} line {number}: cannot parse {line[:80]!r}")
    if not found:
        raise Failure(f"{path} holds no activity")
    return found


def cell_list(path):
    cells, fillers = {}, collections.Counter()
    areas = {}
    for name, master, area in rows(path, ["instance", "master", "area_um2"]):
        try:
            area = float(area)
            if name.startswith("*"):
                fillers[master] += int(name[1:])
                areas[master] = area
                continue
        except ValueError:
            raise Failure(f"{path}: cannot parse the line of {name}")
        cells[name] = (master, area)
    return cells, fillers, areas


def macro_mw(config):
    """The power.macro_mw table of a sign-off configuration and its includes."""
    found = {}
    data = tomllib.loads(need(config).read_text())
    for include in data.get("include", []):
        found |= macro_mw(pathlib.Path(config).parent.parent / include)
    found |= data.get("power", {}).get("macro_mw", {})
    return found


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return VT[match[1]] if match else None


def mw(watts):
    return f"{watts * 1e3:.4f}"


def text_table(title, header, body):
    widths = [max(len(str(row[column])) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in body]
    return "\n".join(lines + [rule, ""])


# CELL KINDS
def first_stage(stages_dir):
    first = {}
    for stage, step in STAGES:
        cells, _, _ = cell_list(stages_dir / f"{stage}.tsv")
        for name in cells:
            first.setdefault(name, (stage, step))
    return first


def kinds(cells, clock, first):
    kind = {}
    for name, (master, _) in cells.items():
        role = clock.get(name, {}).get("role")
        stage, step = first.get(name, ("", "unknown stage"))
        if master.startswith("TAPCELL"):
            kind[name] = "taps and end caps"
        elif name.startswith("spare_"):
            kind[name] = "spare cells"
        elif not vt_of(master):
            kind[name] = "macro"
        elif master.startswith("TIE"):
            kind[name] = "tie cells"
        elif master.startswith("ICG"):
            kind[name] = "clock gates"
        elif role == "root_tree":
            kind[name] = "clock tree ahead of the gates"
        elif role == "gated_tree":
            kind[name] = "clock trees behind the gates"
        elif re.match(r"(input|output)\d+$|scan_port_", name):
            kind[name] = "port buffers"
        elif re.match(r"hold\d+$", name):
            kind[name] = f"hold buffers, {step}"
        elif step == "synthesis":
            kind[name] = "registers" if role == "register" else "logic from synthesis"
        elif re.match(r"(BUF|INV|HB)", master):
            kind[name] = f"repair buffers, {step}"
        else:
            kind[name] = f"other added cells, {step}"
    return kind


def cells_report(cells, fillers, filler_areas, kind):
    count, area = collections.Counter(), collections.Counter()
    for name, (master, size) in cells.items():
        count[kind[name]] += 1
        area[kind[name]] += size
    body = [[name, count[name], f"{area[name]:.2f}"] for name in sorted(count, key=lambda name: (name == "macro", name))]
    filler_count = sum(fillers.values())
    filler_area = sum(fillers[master] * filler_areas[master] for master in fillers)
    body.append(["fillers", filler_count, f"{filler_area:.2f}"])
    standard = [name for name in count if name not in ("macro", "taps and end caps")]
    body.append(["placed standard cells, without taps and fillers", sum(count[name] for name in standard),
                 f"{sum(area[name] for name in standard):.2f}"])
    return text_table("Placed cells by kind", ["Kind", "Cells", "Area (um2)"], body), count, area


# POWER
def split_power(full, quiet, kind):
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    leakage = collections.Counter()
    for name, (master, internal, switching, leak, total) in full.items():
        if master.startswith(("FILLER", "TAPCELL")):
            if total:
                raise Failure(f"{name} ({master}) draws {total} W")
            continue
        if name not in kind:
            raise Failure(f"{name} is in the power table but not in the layout")
        group = kind[name]
        if group == "macro":
            continue
        if re.match(r"(hold|repair) buffers", group):
            group = group.split(",")[0]
        elif group in ("port buffers", "tie cells", "logic from synthesis") or group.startswith("other added"):
            group = "other combinational logic"
        leakage[vt_of(master)] += leak
        if group == "registers":
            if name not in quiet:
                raise Failure(f"{name} is missing from the run with the data pins at rest")
            clock_pin = quiet[name][1]
            if quiet[name][2] > 1e-12:
                raise Failure(f"{name} still switches {quiet[name][2]} W with its data pins at rest")
            parts["register clock pins"][0] += clock_pin
            parts["register data"][0] += internal - clock_pin
            parts["register data"][1] += switching
            parts["register data"][2] += leak
            continue
        parts[group][0] += internal
        parts[group][1] += switching
        parts[group][2] += leak
    return parts, leakage


def power_report(args, full, quiet, cells, kind, figures):
    parts, leakage = split_power(full, quiet, kind)
    order = ["clock tree ahead of the gates", "clock gates", "clock trees behind the gates", "register clock pins",
             "register data", "hold buffers", "repair buffers", "spare cells", "other combinational logic"]
    unknown = set(parts) - set(order)
    if unknown:
        raise Failure(f"power groups without a place in the table: {', '.join(sorted(unknown))}")
    body = []
    total = 0.0
    for group in order:
        internal, switching, leak = parts.get(group, [0.0, 0.0, 0.0])
        dynamic = internal + switching
        total += dynamic + leak
        body.append([group, mw(internal), mw(switching), mw(dynamic), mw(leak), mw(dynamic + leak)])

    macros = []
    if args.tile_signoff:
        tile_mw = json.loads(need(pathlib.Path(args.tile_signoff) / "report.json").read_text())["figures"]["power_mw"]
        added = macro_mw(args.config) if args.config else {}
        for name, (master, _) in sorted(cells.items()):
            if kind[name] != "macro":
                continue
            if master in added:
                liberty = full[name][4]
                watts = liberty + added[master] / 1e3
                macros.append([f"{name} ({master}), estimate", watts, full[name][3]])
            elif master == "ufd_tile":
                macros.append([f"{name} (own run)", tile_mw / 1e3, None])
            else:
                raise Failure(f"no power figure for the macro {name} ({master})")
    for name, watts, leak in macros:
        total += watts
        body.append([name, "", "", "", mw(leak) if leak is not None else "", mw(watts)])

    signed = figures["power_mw"] / 1e3
    body.append(["total", "", "", "", "", mw(total)])
    body.append(["sign-off power_mw", "", "", "", "", mw(signed)])
    text = text_table("Power at the workload (mW)",
                      ["Part", "Internal", "Switching", "Dynamic", "Leakage", "Total"], body)
    std_leak = sum(leakage.values())
    vt_body = [[vt, mw(leakage[vt]), f"{100 * leakage[vt] / std_leak:.1f}"] for vt in ("SLVT", "LVT", "RVT")]
    vt_body.append(["standard cells", mw(std_leak), "100.0"])
    text += "\n" + text_table("Standard-cell leakage by threshold voltage (mW)", ["Vt", "Leakage", "Share (%)"], vt_body)
    error = abs(total - signed) / signed
    text += f"\nThe parts add up to {total * 1e3:.4f} mW against the sign-off's {signed * 1e3:.4f} mW ({100 * error:.4f}%).\n"
    return text, error


# CLOCK GATES AND UNGATED REGISTERS
def gating_report(clock, toggles, full):
    def rate(pin):
        if pin not in toggles:
            raise Failure(f"no activity for {pin}")
        return toggles[pin]

    behind = collections.Counter(row["gate"] for row in clock.values() if row["role"] == "register")
    gate_body = []
    for name, row in sorted(clock.items()):
        if row["role"] != "gate":
            continue
        clk, gclk, ena = rate(f"{name}.CLK"), rate(f"{name}.GCLK"), rate(f"{name}.ENA")
        gate_body.append([name, row["root"], behind[name], f"{100 * gclk[0] / clk[0]:.2f}", f"{100 * ena[1]:.2f}"])
    text = text_table("Clock gates", ["Gate", "Clock", "Registers", "Enabled cycles (%)", "ENA high (%)"], gate_body)

    kinds_of_gate = collections.defaultdict(list)
    for name, root, registers, enabled, _ in gate_body:
        kinds_of_gate[re.sub(r"\[\d+\]", "[*]", name)].append((registers, float(enabled), root))
    summary = []
    for name, members in sorted(kinds_of_gate.items()):
        shares = [member[1] for member in members]
        summary.append([name, members[0][2], len(members), sum(member[0] for member in members),
                        f"{min(shares):.2f} to {max(shares):.2f}"])
    text += "\n" + text_table("Clock gates by kind", ["Gate", "Clock", "Gates", "Registers", "Enabled cycles (%)"], summary)

    groups = collections.defaultdict(list)
    for name, row in clock.items():
        if row["role"] != "register" or row["gate"] != "-":
            continue
        output = f"{name}.QN" if f"{name}.QN" in toggles else f"{name}.Q"
        cycles = rate(f"{name}.CLK")[0] / 2
        changes = rate(output)[0] / cycles if cycles else 0.0
        register = re.sub(r"\$_\w+$", "", name)
        groups[re.sub(r"\[\d+\]", "[*]", register)].append((changes, full[name][4], row["root"]))
    body = []
    for group, members in sorted(groups.items(), key=lambda item: -sum(member[1] for member in item[1])):
        shares = [member[0] for member in members]
        roots = sorted({member[2] for member in members})
        body.append([group, "/".join(roots), len(members), f"{100 * max(shares):.2f}",
                     f"{100 * min(1.0, sum(shares)):.2f}", f"{sum(member[1] for member in members) * 1e3:.4f}"])
    ungated = sum(len(members) for members in groups.values())
    text += "\n" + text_table(f"Registers under no clock gate ({ungated})",
                              ["Register", "Clock", "Bits", "Busiest bit (%)", "Any bit, at most (%)", "Power (mW)"], body)
    return text


# HOLD CLASSES
def hold_class(start, end, macros):
    if start.startswith("syn"):
        return "stream inputs"
    if start.startswith("scan_in"):
        return "scan inputs"
    if end.endswith("/SI"):
        return "scan chains"
    if end.startswith("u_tile_"):
        return "tile pins"
    owner = end.rsplit("/", 1)[0]
    if macros.get(owner, "").startswith("fakeram"):
        return "SRAM pins"
    return "internal"


def hold_report(hold_dir, cells, signed_slack):
    macros = {name: master for name, (master, _) in cells.items()}
    columns = ["startpoint", "endpoint", "slack_ns", "start_arrival_ns", "launch_clock_ns", "capture_clock_ns",
               "hold_time_ns", "hold_buffers", "buffer_delay_ns", "buffers"]

    def endpoints(path):
        found = {}
        for fields in rows(path, columns):
            try:
                found[fields[1]] = {"start": fields[0], "slack": float(fields[2]), "start_arrival": float(fields[3]),
                                    "launch": float(fields[4]), "capture": float(fields[5]), "hold": float(fields[6]),
                                    "delay": float(fields[8]), "buffers": {}}
                for item in fields[9].split(",") if fields[9] != "-" else []:
                    name, delay = item.rsplit(":", 1)
                    found[fields[1]]["buffers"][name] = float(delay)
            except ValueError:
                raise Failure(f"{path}: cannot parse the line of {fields[1]}")
        return found

    with_buffers = endpoints(hold_dir / "endpoints_with.tsv")
    worst = min(row["slack"] for row in with_buffers.values())
    if abs(worst - signed_slack) > 0.0005:
        raise Failure(f"the hold session's worst slack {1e3 * worst:.1f} ps is not the sign-off's {1e3 * signed_slack:.1f} ps")
    without = endpoints(hold_dir / "endpoints_without.tsv")
    buffers = {fields[0]: fields[2].split(",") for fields in rows(hold_dir / "hold_buffers.tsv", ["buffer", "master", "loads"])}

    # A path starts at the launching register's clock pin, or at a port whose
    # min input delay is zero here, so that its start arrival is the clock of
    # the SDC's reference register.
    def launch(row):
        return row["start_arrival"]

    def class_of(end):
        return hold_class(with_buffers[end]["start"] if end in with_buffers else "", end, macros)

    owner, delay = collections.defaultdict(set), {}
    for end, row in with_buffers.items():
        for name, ns in row["buffers"].items():
            owner[name].add(class_of(end))
            delay[name] = ns
    walked = 0
    for name, loads in buffers.items():
        if name in owner:
            continue
        timed = [load for load in loads if load in with_buffers]
        owner[name].add(class_of(timed[0] if timed else loads[0]))
        walked += 1
    unknown = set(owner) - set(buffers)
    if unknown:
        raise Failure(f"hold buffers on timed paths that the buffer list lacks, such as {sorted(unknown)[0]}")
    shared = sum(1 for classes in owner.values() if len(classes) > 1)

    groups = ["stream inputs", "tile pins", "SRAM pins", "scan inputs", "scan chains", "internal"]
    ends = {group: [end for end, row in with_buffers.items() if row["buffers"] and class_of(end) == group] for group in groups}
    body = []
    for group in groups:
        members = [name for name in buffers if group in owner[name]]
        measured = [delay[name] for name in members if name in delay]
        if not ends[group]:
            body.append([group, 0, len(members), "", "", "", "", "", "", ""])
            continue
        missing = [end for end in ends[group] if end not in without]
        if missing:
            raise Failure(f"{len(missing)} endpoints of {group} are not timed without the hold buffers, such as {missing[0]}")
        before = [with_buffers[end]["slack"] for end in ends[group]]
        after = [without[end]["slack"] for end in ends[group]]
        skew = [with_buffers[end]["capture"] - launch(with_buffers[end]) for end in ends[group]]
        on_path = [with_buffers[end]["delay"] for end in ends[group]]
        hold = [with_buffers[end]["hold"] for end in ends[group]]
        count = len(ends[group])
        body.append([group, count, len(members), f"{1e3 * sum(measured) / len(measured):.1f}" if measured else "",
                     f"{1e3 * sum(on_path) / count:.1f}", f"{1e3 * min(before):.1f}", f"{1e3 * min(after):.1f}",
                     sum(1 for slack in after if slack < 0), f"{1e3 * sum(skew) / count:.1f}",
                     f"{1e3 * sum(hold) / count:.1f}"])
    text = text_table("Hold-buffered endpoints at FF, functional mode",
                      ["Class", "Endpoints", "Hold buffers", "Delay per buffer (ps)", "Buffer delay per endpoint (ps)",
                       "Worst slack (ps)", "Worst slack without (ps)", "Failing without", "Capture minus launch clock (ps)",
                       "Hold time (ps)"],
                      body)
    text += (f"\n{len(buffers)} hold buffers, {len(buffers) - walked} of them on an endpoint's worst hold path and "
             f"{walked} classed by the pins that their chain drives; {shared} serve endpoints of two classes "
             f"and count in both.\n")

    # Input ports count from the reference register's clock, which is their
    # start arrival when the input delay is zero.
    ports = collections.defaultdict(list)
    for end in ends["stream inputs"]:
        row = with_buffers[end]
        ports["stream inputs"].append((row["start_arrival"], row["capture"]))
    if ports["stream inputs"]:
        pairs = ports["stream inputs"]
        text += (f"Stream inputs start at {1e3 * sum(pair[0] for pair in pairs) / len(pairs):.1f} ps on average (the reference "
                 f"register's clock at FF) and are captured at {1e3 * min(pair[1] for pair in pairs):.1f} to "
                 f"{1e3 * max(pair[1] for pair in pairs):.1f} ps.\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Power, cell and hold breakdown of one signed-off level.")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
    parser.add_argument("--work", required=True, help="folder with the outputs of the Tcl scripts")
    parser.add_argument("--tile-signoff", help="sign-off run folder of the tile, for the top's tiles")
    parser.add_argument("--config", help="sign-off configuration with power.macro_mw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signoff, work = pathlib.Path(args.signoff), pathlib.Path(args.work)

    figures = json.loads(need(signoff / "report.json").read_text())["figures"]
    full = power_table(signoff / "power" / "instances.tsv")
    rerun = power_table(work / "power_full.tsv")
    quiet = power_table(work / "power_clock_only.tsv")
    drift = [name for name, row in rerun.items() if abs(row[4] - full[name][4]) > 1e-6 * max(abs(full[name][4]), 1e-9)]
    if drift:
        raise Failure(f"the rerun does not reproduce the sign-off's power of {len(drift)} instances, such as {drift[0]}")

    clock = {fields[0]: dict(zip(["master", "role", "gate", "root"], fields[1:]))
             for fields in rows(work / "clock.tsv", ["instance", "master", "role", "gate", "root"])}
    cells, fillers, filler_areas = cell_list(work / "cells_final.tsv")
    kind = kinds(cells, clock, first_stage(work / "stages"))

    text, count, area = cells_report(cells, fillers, filler_areas, kind)
    power_text, error = power_report(args, full, quiet, cells, kind, figures)
    text = power_text + "\n" + text
    text += "\n" + gating_report(clock, activity(signoff / "activity" / "activity.tcl"), full)
    if (work / "hold").is_dir():
        text += "\n" + hold_report(work / "hold", cells, figures["hold_slack_func_FF_ns"])
    pathlib.Path(args.out).write_text(text)
    print(text)
    if error > TOLERANCE:
        raise Failure(f"the parts miss the sign-off's power_mw by {100 * error:.3f}%, more than {100 * TOLERANCE:.1f}%")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
