#!/usr/bin/env python3
# ======================================================================
# plan.py : places of the spare groups of one level, from its routed DEF
# ======================================================================
"""Choose where the spare groups of a level go, from the release's routed
layout, so that every register (flip-flop, latch, clock gate) has a group
within the cover radius and the registers named by --near have as many groups
as asked within the near radius. Candidate places lie on a grid over the core,
outside macros and placement blockages, with room for a group among the
fillers around them. Registers come first where fewest candidates reach them;
then the fewest groups are kept that still meet both conditions.

The plan is written as a list of cells with their target places, which the
layout script reads; the legalizer then puts each cell into the nearest free
sites. The radii here are the check's (distance.py) less a margin for that
move and for the spread of a group's cells."""

import argparse
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout import (Layout, Point, is_filler, is_sequential, port_points, read_lef_sizes,  # noqa: E402
                    read_port_groups, read_wire_use)


def read_group(path):
    members = []
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            member, master, ties = line[0], line[1], line[2:]
            members.append((member, master, [tuple(t.split("=")) for t in ties]))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True, help="group.txt")
    parser.add_argument("--cover", type=float, required=True, help="planning radius for every register, um")
    parser.add_argument("--near", action="append", default=[],
                        help="PATTERN:COUNT:RADIUS, registers whose names match need COUNT groups within RADIUS")
    parser.add_argument("--grid", type=float, default=10.0)
    parser.add_argument("--room", type=float, default=3.0,
                        help="filler area round a candidate, in groups' areas")
    parser.add_argument("--window", type=float, default=25.0, help="half side of the room window, um")
    parser.add_argument("--slots", type=int, default=2,
                        help="free runs round a candidate as long as the widest member, at least")
    parser.add_argument("--wire-use", type=float, default=1.0,
                        help="largest share of Metal2 tracks that wires use round a candidate")
    parser.add_argument("--spacing", type=float, default=60.0, help="least distance between two groups, um")
    parser.add_argument("--order", choices=("hardest", "most"), default="hardest",
                        help="cover the least reachable register first, or take the candidate that reaches most")
    parser.add_argument("--ports", nargs=3, metavar=("LEF", "MACRO", "GROUPS"),
                        help="port groups of a placed block, each of whose centres needs a group")
    parser.add_argument("--port-cover", type=float, default=0.0, help="planning radius for a port group's centre, um")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    layout = Layout(arguments.def_path, sizes)
    members = read_group(arguments.group)
    for _, master, _ in members:
        if master not in sizes:
            sys.exit(f"PLAN ERROR: no LEF size for {master}")
    group_area = sum(sizes[m][0] * sizes[m][1] for _, m, _ in members)

    registers = [c for c in layout.components if is_sequential(c.master) and not c.name.startswith(arguments.prefix)]
    if not registers:
        sys.exit("PLAN ERROR: no register found")
    register_count = len(registers)
    if arguments.ports:
        lef, macro, groups_file = arguments.ports
        registers = registers + port_points(layout, lef, macro, read_port_groups(groups_file))
    fillers = [c for c in layout.components if is_filler(c.master)]
    placed = [c for c in layout.components if not is_filler(c.master)]
    macros = [c for c in layout.components if c.height > 3.78 + 1e-6]

    # Where groups may not stand: macros with a margin, and hard blockages
    margin = 5.0
    keep_out = [(c.x - margin, c.y - margin, c.x + c.width + margin, c.y + c.height + margin) for c in macros]
    keep_out += [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in layout.blockages]
    if not layout.rows:
        sys.exit("PLAN ERROR: no rows")
    core_x0 = min(r[1] for r in layout.rows)
    core_x1 = max(r[2] for r in layout.rows)
    core_y0 = min(r[0] for r in layout.rows)
    core_y1 = max(r[0] for r in layout.rows) + 3.78

    # Free runs of a row: fillers that abut, merged. A flip-flop needs a run
    # as long as itself, so the room round a candidate counts runs of that
    # length as well as filler area.
    widest = max(sizes[m][0] for _, m, _ in members)
    runs = []
    by_row = {}
    for c in fillers:
        by_row.setdefault(round(c.y, 3), []).append((c.x, c.x + c.width))
    for y, spans in by_row.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end + 1e-6:
                end = max(end, x1)
            else:
                runs.append((y, start, end))
                start, end = x0, x1
        runs.append((y, start, end))

    bucket = arguments.window
    filler_area = {}
    long_runs = {}
    for y, x0, x1 in runs:
        key = (int(((x0 + x1) / 2) // bucket), int((y + 1.89) // bucket))
        filler_area[key] = filler_area.get(key, 0.0) + (x1 - x0) * 3.78
        if x1 - x0 >= widest:
            long_runs[key] = long_runs.get(key, 0) + int((x1 - x0) // widest)

    def room(x, y):
        total = 0.0
        slots = 0
        for i in range(int((x - bucket) // bucket), int((x + bucket) // bucket) + 1):
            for j in range(int((y - bucket) // bucket), int((y + bucket) // bucket) + 1):
                total += filler_area.get((i, j), 0.0)
                slots += long_runs.get((i, j), 0)
        return total, slots

    # Metal2 carries the ties' way into the pins. Where the release's wires
    # already fill most of its tracks, the router had to move many wires to
    # reach the spares' pins and did not close, so such places are left out.
    use_tile = 20.0
    wire_use = read_wire_use(arguments.def_path, {"Metal2"}, use_tile)
    metal2_capacity = use_tile * use_tile / 0.48

    def metal2_use(x, y):
        i, j = int(x // use_tile), int(y // use_tile)
        total = sum(wire_use.get(("Metal2", a, b), 0.0) for a in range(i - 1, i + 2) for b in range(j - 1, j + 2))
        return total / (9 * metal2_capacity)

    def blocked(x, y):
        half = arguments.window / 2
        for x0, y0, x1, y1 in keep_out:
            if x0 - half < x < x1 + half and y0 - half < y < y1 + half:
                return True
        return False

    # A partial blockage holds placement under half its area. A group may
    # stand in one only where the fillers round it leave that so after it.
    window_area = (3 * arguments.window) ** 2

    def over_partial(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in layout.partial_blockages)

    candidates = []
    step = arguments.grid
    nx = int((core_x1 - core_x0 - 2 * arguments.window) // step) + 1
    ny = int((core_y1 - core_y0 - 2 * arguments.window) // step) + 1
    for i in range(max(nx, 1)):
        for j in range(max(ny, 1)):
            x = core_x0 + arguments.window + i * step
            y = core_y0 + arguments.window + j * step
            if blocked(x, y):
                continue
            area, slots = room(x, y)
            if area < arguments.room * group_area or slots < arguments.slots:
                continue
            if metal2_use(x, y) > arguments.wire_use:
                continue
            if over_partial(x, y) and area - group_area < 0.5 * window_area:
                continue
            candidates.append((x, y))
    if not candidates:
        sys.exit("PLAN ERROR: no candidate place")

    # Each point's radius: the cover radius for a register, the port radius
    # for a port group's centre
    radius = arguments.cover
    centres = [r.centre for r in registers]
    limits = [arguments.port_cover if isinstance(r, Point) else radius for r in registers]
    step = max(limits)
    grid = {}
    for index, (x, y) in enumerate(centres):
        grid.setdefault((int(x // step), int(y // step)), []).append(index)

    def within(x, y):
        found = []
        for i in range(int((x - step) // step), int((x + step) // step) + 1):
            for j in range(int((y - step) // step), int((y + step) // step) + 1):
                for index in grid.get((i, j), ()):
                    rx, ry = centres[index]
                    if math.hypot(rx - x, ry - y) <= limits[index]:
                        found.append(index)
        return found

    reach = [set(within(x, y)) for x, y in candidates]

    # Needs: every register one group within the cover radius; each near
    # pattern COUNT groups within its radius
    near = []
    for text in arguments.near:
        pattern, count, near_radius = text.rsplit(":", 2)
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        indices = [i for i, r in enumerate(registers) if expression.match(r.name)]
        if not indices:
            sys.exit(f"PLAN ERROR: --near {pattern} names no register")
        near.append((pattern, int(count), float(near_radius), indices))

    chosen = []

    def far_enough(candidate):
        x, y = candidates[candidate]
        return all(math.hypot(x - candidates[c][0], y - candidates[c][1]) >= arguments.spacing for c in chosen)

    # Near needs first: the candidate that meets most of what is still missing
    for pattern, count, near_radius, indices in near:
        missing = {i: count for i in indices}
        near_reach = {}
        for c, (x, y) in enumerate(candidates):
            inside = [i for i in indices if math.hypot(centres[i][0] - x, centres[i][1] - y) <= near_radius]
            if inside:
                near_reach[c] = inside
        for chosen_c in chosen:
            for i in near_reach.get(chosen_c, ()):
                missing[i] = max(0, missing[i] - 1)
        while any(missing.values()):
            best, best_score = None, 0
            for c, inside in near_reach.items():
                if c in chosen or not far_enough(c):
                    continue
                score = sum(1 for i in inside if missing[i] > 0)
                if score > best_score:
                    best, best_score = c, score
            if best is None:
                break
            chosen.append(best)
            for i in near_reach[best]:
                missing[i] = max(0, missing[i] - 1)

    # Cover: the register that fewest candidates reach, by the candidate that
    # reaches most of the uncovered ones among those that reach it
    reached_by = [[] for _ in registers]
    for c, inside in enumerate(reach):
        for i in inside:
            reached_by[i].append(c)
    covered = set()
    for c in chosen:
        covered |= reach[c]
    unreachable = [i for i in range(len(registers)) if not reached_by[i]]
    uncovered = set(range(len(registers))) - covered - set(unreachable)
    while uncovered:
        if arguments.order == "hardest":
            hardest = min(uncovered, key=lambda i: (len(reached_by[i]), i))
            options = [c for c in reached_by[hardest] if c not in chosen and far_enough(c)]
            if not options:
                options = [c for c in reached_by[hardest] if c not in chosen]
        else:
            options = [c for c in range(len(candidates)) if c not in chosen and reach[c] & uncovered]
        best = max(options, key=lambda c: (len(reach[c] & uncovered), -c))
        chosen.append(best)
        covered |= reach[best]
        uncovered -= reach[best]

    # Prune: drop a group whose registers all keep a group within reach and
    # whose near needs stay met, the least useful first
    def meets(groups):
        cover_count = {}
        for c in groups:
            for i in reach[c]:
                cover_count[i] = cover_count.get(i, 0) + 1
        if any(i not in cover_count for i in range(len(registers)) if reached_by[i]):
            return False
        for _, count, near_radius, indices in near:
            for i in indices:
                n = sum(1 for c in groups
                        if math.hypot(centres[i][0] - candidates[c][0], centres[i][1] - candidates[c][1]) <= near_radius)
                if n < count:
                    return False
        return True

    changed = True
    while changed:
        changed = False
        for c in sorted(chosen, key=lambda c: (len(reach[c]), c)):
            trial = [g for g in chosen if g != c]
            if meets(trial):
                chosen = trial
                changed = True
                break

    # Merge: two groups whose registers one other candidate reaches, with
    # every other need still met, become that one
    def merge_once():
        for a in range(len(chosen)):
            for b in range(a + 1, len(chosen)):
                ga, gb = chosen[a], chosen[b]
                ax, ay = candidates[ga]
                bx, by = candidates[gb]
                if math.hypot(ax - bx, ay - by) > 2 * step:
                    continue
                rest = [g for g in chosen if g not in (ga, gb)]
                kept = set()
                for g in rest:
                    kept |= reach[g]
                needed = (reach[ga] | reach[gb]) - kept
                mx, my = (ax + bx) / 2, (ay + by) / 2
                for c in range(len(candidates)):
                    if c in rest:
                        continue
                    cx, cy = candidates[c]
                    if math.hypot(cx - mx, cy - my) > step:
                        continue
                    if needed <= reach[c] and meets(rest + [c]):
                        chosen[:] = rest + [c]
                        return True
        return False

    while merge_once():
        pass

    # Groups numbered from west to east, then south to north
    chosen.sort(key=lambda c: (candidates[c][0], candidates[c][1]))
    cells = 0
    with open(arguments.output, "w") as out:
        out.write("# generated by flow/spare/plan.py from %s; do not edit\n" % arguments.def_path)
        out.write("# group x_um y_um member master ties\n")
        for number, c in enumerate(chosen):
            x, y = candidates[c]
            for member, master, ties in members:
                tie_text = " ".join(f"{pin}={tie}" for pin, tie in ties) or "-"
                out.write(f"g{number:02d} {x:.2f} {y:.2f} {member} {master} {tie_text}\n")
                cells += 1

    start_cells = len(placed)
    with open(arguments.summary, "w") as out:
        def say(text):
            out.write(text + "\n")
            print("PLAN " + text)
        say(f"registers {register_count}")
        say(f"port group centres {len(registers) - register_count}")
        say(f"candidates {len(candidates)}")
        say(f"groups {len(chosen)}")
        say(f"cells per group {len(members)}")
        say(f"spare cells {cells}")
        say(f"placed cells before (fill aside) {start_cells}")
        say(f"share {100.0 * cells / start_cells:.2f}%")
        say(f"group area {group_area:.1f} um2")
        for number, c in enumerate(chosen):
            x, y = candidates[c]
            say(f"g{number:02d} at {x:.2f} {y:.2f}: {len(reach[c])} registers within {radius:g} um, "
                f"Metal2 use {100 * metal2_use(x, y):.0f}%")
        for i in unreachable:
            say(f"unreachable {registers[i].name} at {centres[i][0]:.1f} {centres[i][1]:.1f}: "
                f"no candidate with room for a group within {limits[i]:g} um")


if __name__ == "__main__":
    main()
