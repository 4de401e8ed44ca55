#!/usr/bin/env python3
# ======================================================================
# distance.py : every register's distance to its nearest spare group
# ======================================================================
"""Reads a finished layout and measures, centre to centre, the distance from
each register (flip-flop, latch, clock gate) to the mean place of each spare
group's cells. Fails where a register has no group within --cover, where a
register that --near names has fewer groups than asked within its radius,
where a group lacks a member of group.txt or holds another cell, or where a
group's cells spread beyond --spread. A register listed in --exempt with a
reason is reported and does not fail."""

import argparse
import fnmatch
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout import Layout, Point, is_sequential, port_points, read_lef_sizes, read_port_groups  # noqa: E402

GROUP_NAME = re.compile(r"^spare_(g\d+)_(.+)$")


def read_members(path):
    members = {}
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if words:
                members[words[0]] = words[1]
    return members


def read_exempt(path):
    exempt = []
    if not path:
        return exempt
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            pattern, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"DISTANCE ERROR: exemption {pattern} has no reason")
            exempt.append((pattern, reason.strip()))
    return exempt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--cover", type=float, required=True)
    parser.add_argument("--near", action="append", default=[], help="PATTERN:COUNT:RADIUS")
    parser.add_argument("--spread", type=float, default=40.0, help="largest distance of a cell from its group's place")
    parser.add_argument("--ports", nargs=3, metavar=("LEF", "MACRO", "GROUPS"),
                        help="port groups whose centres need a group within --port-cover")
    parser.add_argument("--port-cover", type=float, default=0.0)
    parser.add_argument("--exempt", help="file of PATTERN REASON lines")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.def_path, read_lef_sizes(arguments.lef))
    members = read_members(arguments.group)
    exempt = read_exempt(arguments.exempt)
    failures = []
    lines = []

    groups = {}
    for c in layout.components:
        match = GROUP_NAME.match(c.name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = c
        elif c.name.startswith("spare_"):
            failures.append(f"{c.name} is named as a spare but belongs to no group")

    if not groups:
        failures.append("no spare group in the layout")
    places = {}
    for group, cells in sorted(groups.items()):
        for member, master in members.items():
            if member not in cells:
                failures.append(f"{group} lacks {member}")
            elif cells[member].master != master:
                failures.append(f"{group} {member} is {cells[member].master}, not {master}")
        for member in cells:
            if member not in members:
                failures.append(f"{group} holds {member}, which no group has")
        centres = [c.centre for c in cells.values()]
        x = sum(p[0] for p in centres) / len(centres)
        y = sum(p[1] for p in centres) / len(centres)
        places[group] = (x, y)
        spread = max(math.hypot(p[0] - x, p[1] - y) for p in centres)
        lines.append(f"group {group} at {x:.1f} {y:.1f} um, {len(cells)} cells, spread {spread:.1f} um")
        if spread > arguments.spread:
            failures.append(f"{group} spreads {spread:.1f} um from its place, over {arguments.spread:g}")

    registers = [c for c in layout.components if is_sequential(c.master) and not c.name.startswith("spare_")]
    if not registers:
        failures.append("no register in the layout")
    if arguments.ports:
        lef, macro, groups_file = arguments.ports
        registers = registers + port_points(layout, lef, macro, read_port_groups(groups_file))

    def nearest(register):
        rx, ry = register.centre
        return sorted((math.hypot(rx - x, ry - y), g) for g, (x, y) in places.items())

    ports = [r for r in registers if isinstance(r, Point)]
    for port in ports:
        distance, group = nearest(port)[0] if places else (math.inf, None)
        lines.append(f"port group {port.name}: nearest group {group} at {distance:.1f} um")
    worst = (0.0, None, None)
    exempted = 0
    for register in registers:
        ranked = nearest(register)
        distance, group = ranked[0] if ranked else (math.inf, None)
        if distance > worst[0]:
            worst = (distance, register.name, group)
        limit = arguments.port_cover if isinstance(register, Point) else arguments.cover
        if distance > limit:
            reason = next((r for p, r in exempt if fnmatch.fnmatchcase(register.name, p)), None)
            if reason:
                exempted += 1
                lines.append(f"exempt {register.name}: nearest group {group} at {distance:.1f} um; {reason}")
            else:
                kind = "port group" if isinstance(register, Point) else register.master
                failures.append(f"{register.name} ({kind}) at {register.centre[0]:.1f} "
                                f"{register.centre[1]:.1f}: nearest group {group} at {distance:.1f} um")

    for text in arguments.near:
        pattern, count, radius = text.rsplit(":", 2)
        count, radius = int(count), float(radius)
        named = [r for r in registers if not isinstance(r, Point) and fnmatch.fnmatchcase(r.name, pattern)]
        if not named:
            failures.append(f"--near {pattern} names no register")
            continue
        fewest = min(sum(1 for d, _ in nearest(r) if d <= radius) for r in named)
        lines.append(f"near {pattern}: {len(named)} registers, each with {fewest} or more groups within {radius:g} um")
        for register in named:
            within = [g for d, g in nearest(register) if d <= radius]
            if len(within) < count:
                failures.append(f"{register.name}: {len(within)} groups within {radius:g} um, {count} asked")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write(f"registers and port groups {len(registers)}, groups {len(groups)}, exempt {exempted}\n")
        if worst[1]:
            out.write(f"largest distance {worst[0]:.1f} um: {worst[1]} to {worst[2]}\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
    print(f"DISTANCE registers and port groups {len(registers)}, groups {len(groups)}, exempt {exempted}")
    if worst[1]:
        print(f"DISTANCE largest {worst[0]:.1f} um: {worst[1]} to {worst[2]}")
    for failure in failures[:20]:
        print(f"DISTANCE FAIL {failure}")
    if failures:
        print(f"DISTANCE FAIL: {len(failures)} failures, see {arguments.report}")
        sys.exit(1)
    print(f"DISTANCE PASS: every register within {arguments.cover:g} um of a group")


if __name__ == "__main__":
    main()
