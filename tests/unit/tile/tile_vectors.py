#!/usr/bin/env python3
"""Command and detector vectors for the tile testbench, with the reference model's expected reports."""

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.decoder import WindowDecoder  # noqa: E402

NOP, DROP, FLOOD, SYNC, GROW_WHOLE, GROW_HALF = range(6)
QUEUE_DEPTH = 8
VOLUME_LAG = 3          # ports cycles from the last growth change to an exact volume at DROP
TILES = 8


class Generator:
    def __init__(self, seed, depth, density):
        self.rng = random.Random(seed)
        self.model = WindowDecoder(depth)
        self.density = density
        self.queue = []
        self.overflow = False
        self.last_growth_change = -VOLUME_LAG
        self.lines = []
        self.plan = []
        self.drops = 0
        self.volume_checks = 0
        self.reset_cycles = 0

    def round_word(self):
        word = 0
        for bit in range(40):
            if self.rng.random() < self.density:
                word |= 1 << bit
        return word

    # COMMAND PLAN
    # A round follows the sequencer's schedule on the model's own flags, with
    # random commands, idle cycles and resets mixed in.

    def plan_round(self):
        plan = [("push", None)] * self.rng.choice((0, 1, 1, 2))
        plan += [("idle", None)] * self.rng.randint(0, 3)
        plan.append(("cmd", DROP))
        plan.append(("merge", None))
        plan.append(("grow", None))
        return plan

    def next_command(self, cycle):
        if self.rng.random() < 0.004:
            return ("reset", self.rng.randint(1, 4))
        if self.rng.random() < 0.03:
            return ("cmd", self.rng.choice((NOP, DROP, FLOOD, SYNC, GROW_WHOLE, GROW_HALF, 6, 7)))
        if not self.plan:
            self.plan = self.plan_round()
        kind, value = self.plan.pop(0)
        if kind == "merge":
            self.plan[:0] = [("flood", None)]
            return self.next_command(cycle)
        if kind == "flood":
            self.plan.insert(0, ("flood_or_sync", FLOOD))
            return ("cmd", FLOOD)
        if kind == "flood_or_sync":
            if self.changed:
                self.plan.insert(0, ("flood_or_sync", FLOOD))
                return ("cmd", FLOOD)
            self.plan.insert(0, ("sync_loop", None))
            return ("cmd", SYNC)
        if kind == "sync_loop":
            if self.changed:
                self.plan.insert(0, ("sync_loop", None))
                return ("cmd", SYNC)
            return self.next_command(cycle)
        if kind == "grow":
            if not self.model.active_any():
                return self.next_command(cycle)
            self.plan[:0] = [("merge", None), ("grow_half", None)]
            return ("cmd", GROW_WHOLE)
        if kind == "grow_half":
            if not self.model.active_any():
                return self.next_command(cycle)
            self.plan[:0] = [("merge", None), ("grow", None)]
            return ("cmd", GROW_HALF)
        if kind == "push":
            return ("push", None)
        if kind == "idle":
            return ("cmd", NOP)
        return ("cmd", value)

    # ONE CYCLE AT THE TILE PORTS

    def emit(self, cycle, rst, command, push, x_word, z_word):
        flags_checked = 1
        changed = 0
        active = 0
        dropped = 0
        volume_checked = 0
        flips = [0] * TILES
        volumes = [0] * TILES
        model = self.model

        if rst:
            model.reset()
            self.queue.clear()
            self.overflow = False
            self.last_growth_change = cycle
        else:
            if command == DROP:
                if self.queue:
                    volume_checked = int(cycle - self.last_growth_change >= VOLUME_LAG)
                    commit = model.drop(*self.queue.pop(0))
                    dropped = 1
                    flips = commit.tile_flips
                    volumes = commit.tile_volumes
                    self.last_growth_change = cycle
                    self.drops += 1
                    self.volume_checks += volume_checked
            elif command == FLOOD:
                changed = int(model.flood())
            elif command == SYNC:
                sync_changed, _ = model.sync()
                changed = int(sync_changed)
            elif command == GROW_WHOLE:
                model.grow_whole()
                self.last_growth_change = cycle
            elif command == GROW_HALF:
                model.grow_half()
                self.last_growth_change = cycle
            active = int(model.active_any())
            if push:
                if len(self.queue) < QUEUE_DEPTH:
                    self.queue.append((x_word, z_word))
                else:
                    self.overflow = True

        self.changed = changed
        fields = [rst, command, push, x_word, z_word, flags_checked, changed, active, dropped, volume_checked,
                  int(self.overflow)]
        line = " ".join(f"{value:x}" for value in fields)
        line += " " + " ".join(f"{value:07x}" for value in flips)
        line += " " + " ".join(f"{value:03x}" for value in volumes)
        self.lines.append(line)

    # DIRECTED OPENING
    # A DROP beside a push into the empty queue is not acted on, a push beside a DROP into the full
    # queue is taken, and a push into the full queue alone is lost.

    def opening(self):
        cycle = 0
        for _ in range(2):
            self.emit(cycle, 1, NOP, 0, 0, 0)
            cycle += 1
        steps = [(DROP, 1)] + [(NOP, 1)] * 7 + [(DROP, 1), (NOP, 1), (NOP, 0)]
        for command, push in steps:
            self.emit(cycle, 0, command, push, self.round_word(), self.round_word())
            cycle += 1
        if len(self.queue) != QUEUE_DEPTH or not self.overflow:
            raise AssertionError("opening did not fill the queue and overflow it once")
        for _ in range(QUEUE_DEPTH):
            self.emit(cycle, 0, DROP, 0, 0, 0)
            self.emit(cycle + 1, 0, FLOOD, 0, 0, 0)
            cycle += 2
        return cycle

    def run(self, cycles):
        self.changed = 0
        cycle = self.opening()
        pending_push = 0
        while cycle < cycles:
            kind, value = self.next_command(cycle)
            if kind == "reset":
                for _ in range(value):
                    self.emit(cycle, 1, self.rng.randrange(8), self.rng.randrange(2), self.round_word(),
                              self.round_word())
                    self.reset_cycles += 1
                    cycle += 1
                self.plan = []
                continue
            if kind == "push":
                pending_push += 1
                continue
            push = 0
            x_word = z_word = 0
            if pending_push or self.rng.random() < 0.02:
                push = 1
                pending_push = max(0, pending_push - 1)
                x_word = self.round_word()
                z_word = self.round_word()
            self.emit(cycle, 0, value, push, x_word, z_word)
            cycle += 1


def window_depth(package):
    """WINDOW_DEPTH of the RTL package that the tile is built with."""
    match = re.search(r"WINDOW_DEPTH\s*=\s*(\d+)", package.read_text())
    if match is None:
        raise SystemExit(f"no WINDOW_DEPTH in {package}")
    return int(match[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "ufd_pkg.sv",
                        help="RTL package whose WINDOW_DEPTH the vectors are made for")
    parser.add_argument("--depth", type=int, help="window depth, by default the package's")
    parser.add_argument("--density", type=float, default=0.04)
    args = parser.parse_args()

    depth = args.depth if args.depth is not None else window_depth(args.package)
    generator = Generator(args.seed, depth, args.density)
    generator.run(args.cycles)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(generator.lines) + "\n")
    print(f"depth {depth}, {len(generator.lines)} cycles, {generator.drops} drops, "
          f"{generator.volume_checks} volume checks, {generator.reset_cycles} reset cycles")


if __name__ == "__main__":
    main()
