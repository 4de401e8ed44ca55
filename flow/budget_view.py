#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budget_view.py    The quarter's timing view held to its port budgets
# ----------------------------------------------------------------------
# Writes, from the quarter's timing view of one corner, a view for the top's
# own flow in which every budgeted port is checked at least as tightly as the
# quarter's budget asks. The top's sign-off keeps the real view.
#
# The budget of a port counts from the mean clock arrival at the quarter's
# registers, which lies the view's insertion delay behind its clock pin. With
# the top's period T and uncertainty U on its own checks:
#   input, setup:  share <= max        setup constraint >= T - U_setup - ins - max
#   input, hold:   share >= min        hold constraint  >= ins + min - U_hold
#   output, late:  top needs <= max    clock to output  >= ins + T - U_setup - max
#   output, early: top needs >= min    clock to output  <= ins + U_hold - min
# Each table value is the tighter of the real one and the budget's, so that
# no check of the budget view is looser than the real view's, and the margin
# arguments tighten the budget's further. The early output times stand in the
# timing groups with an sdf_cond, the late ones in the others, as the view
# writes them.
#
# The scan outputs end at the top's lockup latches, which borrow: their setup
# share is not a fixed time and their maximum budget was kept from the first
# budget, so their late times stay real (--real-late), and only their early
# times take the budget.
#
# A hop (--hop OUT=IN) joins an output of one quarter to the same input of the
# next through the top's wires alone, as the ring does. Budget times at both
# ends of such a path would add both budgets in series, which no share asks
# for, so the hop's outputs keep their real times. The top's share at the
# output is then held through the input's hold constraint: with the output's
# real early time E, the input's real hold constraint H and the output's
# minimum m, the share at the output is at least m when the top's delay w
# meets w >= H + m - ins + (clock pin skew), which the check at the input asks
# for when its constraint is at least H + m - U_hold - ins + E. E is taken at
# the load that a hop puts on the output (--hop-load), as the largest early
# time over the clock transitions up to --hop-clock-slew; a heavier load
# gives a later E and leaves the check looser by the difference.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from budget_record import RecordError, glob_match, read_budgets  # noqa: E402

SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


def budgets_of(delays, name, direction):
    """(clock, max, min) that the last delays set on a port, or None for a port without both."""
    found = {}
    for kind, side, clock, value, targets in delays:
        if kind == direction and any(glob_match(target, name) for target in targets):
            found[side] = (clock, value)
    if "max" not in found or "min" not in found or found["max"][0] != found["min"][0]:
        return None
    return found["max"][0], found["max"][1], found["min"][1]


def transform_values(text, function):
    """Apply the function to every number inside the quoted rows of a values(...) statement."""
    def row(match):
        return '"' + ",".join(f"{function(float(value)):.5f}" for value in match.group(1).split(",")) + '"'
    return re.sub(r'"([^"]*)"', row, text)


def main():
    parser = argparse.ArgumentParser(description="Quarter timing view held to the port budgets.")
    parser.add_argument("--lib", required=True, help="the quarter's timing view of one corner")
    parser.add_argument("--sdc", required=True, help="the quarter's functional constraints, which hold the budgets")
    parser.add_argument("--top-sdc", required=True, help="the top's functional constraints, for the clock periods")
    parser.add_argument("--view-log", required=True,
                        help="log of the session that wrote the view, with the mean clock arrival at the quarter's "
                             "registers behind its clock pin (FIGURE CORNER_CLOCK_latency_ns)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--setup-margin", type=float, default=0.0)
    parser.add_argument("--hold-margin", type=float, default=0.0)
    parser.add_argument("--skip", action="append", default=[], help="ports left as the real view has them")
    parser.add_argument("--real-late", action="append", default=[],
                        help="outputs whose late times stay real: they end at lockup latches, which borrow")
    parser.add_argument("--hop", action="append", default=[], metavar="OUT=IN",
                        help="outputs that feed the same inputs of the next quarter through the top alone")
    parser.add_argument("--hop-load", type=float, default=0.05, help="load on a hop's output, pF")
    parser.add_argument("--hop-clock-slew", type=float, default=0.1, help="largest clock transition at the pin, ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        periods = {name: float(period) for name, period in
                   re.findall(r"^create_clock -name (\w+)\s+-period ([\d.]+)", open(args.top_sdc).read(), re.M)}
        insertion = {name: float(value) for name, value in
                     re.findall(rf"^FIGURE {args.corner}_(\w+)_latency_ns ([\d.]+)$", open(args.view_log).read(), re.M)}
        if not periods or not insertion:
            raise ValueError(f"no clock periods in {args.top_sdc} or no insertion delays in {args.view_log}")
        print("BUDGET VIEW periods " + " ".join(f"{name}={value:g}" for name, value in sorted(periods.items())) +
              ", insertion " + " ".join(f"{name}={value:g}" for name, value in sorted(insertion.items())))
        delays = read_budgets(args.sdc)
        lines = open(args.lib).read().split("\n")
    except (RecordError, OSError, ValueError) as error:
        print(f"BUDGET VIEW FAIL: {error}")
        return 1

    hops = {}
    try:
        for entry in args.hop:
            output, _, input_ = entry.partition("=")
            if not input_:
                raise ViewError(f"--hop {entry}: not OUT=IN")
            hops[input_] = hop_term(lines, output, delays, insertion, args.hop_load, args.hop_clock_slew)
            args.skip.append(output)
            print(f"BUDGET VIEW hop {output} -> {input_}: outputs keep their real times; inputs' hold constraint "
                  f"at least the real one + {hops[input_]:.3f} ns")
    except ViewError as error:
        print(f"BUDGET VIEW FAIL: {error}")
        return 1
    args.hops = hops

    out = []
    pin = None
    direction = None
    group = None
    changed = {"setup": 0, "hold": 0, "late": 0, "early": 0}
    tables = {"setup": 0, "hold": 0, "late": 0, "early": 0}
    pins_done = set()
    unbudgeted = set()
    try:
        index = 0
        while index < len(lines):
            line = lines[index]
            match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if match:
                pin, direction = match.group(1), None
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match and pin is not None and direction is None:
                direction = match.group(1)
            if re.match(r"\s*timing\(\)\s*\{", line) and pin is not None:
                # Gather the whole timing group
                depth = 0
                block = []
                while True:
                    block.append(lines[index])
                    depth += lines[index].count("{") - lines[index].count("}")
                    if depth == 0:
                        break
                    index += 1
                out.extend(rewrite_group(block, pin, direction, delays, periods, insertion, args, changed, tables,
                                         pins_done, unbudgeted))
                index += 1
                continue
            out.append(line)
            index += 1
    except ViewError as error:
        print(f"BUDGET VIEW FAIL: {error}")
        return 1

    if not pins_done:
        print("BUDGET VIEW FAIL: no port of the view has a budget")
        return 1
    banner = (f"/* Generated by flow/budget_view.py from {os.path.basename(args.lib)} and "
              f"{os.path.basename(args.sdc)}: the quarter held to its port budgets, for the top's own flow. */")
    with open(args.output, "w") as stream:
        stream.write(banner + "\n" + "\n".join(out))
    print(f"BUDGET VIEW {args.output}: {len(pins_done)} ports held to their budgets, "
          f"{len(unbudgeted)} left as they are ({' '.join(sorted(unbudgeted))})")
    for kind in ("setup", "hold", "late", "early"):
        print(f"BUDGET VIEW {kind}: {changed[kind]} of {tables[kind]} table values tightened")
    return 0


def read_templates(lines):
    """Index vectors of each lookup table template."""
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is not None:
            match = re.match(r'\s*(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)', line)
            if match:
                templates[name][match.group(1)] = match.group(2).strip()
            if "}" in line:
                name = None
    return templates


def hop_term(lines, output, delays, insertion, load, clock_slew):
    """m - U_hold - ins + E of a hop's outputs, E the largest early time at the given load, over the clock
    transitions up to the given one."""
    templates = read_templates(lines)
    early = []
    pin = None
    in_early = False
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        if pin is not None and re.sub(r"\[\d+\]$", "", pin) == output:
            if re.match(r"\s*timing\(\)", line):
                in_early = False
            if "sdf_cond" in line:
                in_early = True
            match = re.match(r"\s*(cell_rise|cell_fall)\((\w+)\)", line)
            if in_early and match:
                template = templates.get(match.group(2))
                if template is None or template.get("variable_1") != "input_net_transition" or \
                        template.get("variable_2") != "total_output_net_capacitance":
                    raise ViewError(f"hop output {pin}: table {match.group(2)} is not of clock transition and load")
                slews = [float(value) for value in template["index_1"].split(",")]
                loads = [float(value) for value in template["index_2"].split(",")]
                text = ""
                while ";" not in text:
                    index += 1
                    text += lines[index]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]
                if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                    raise ViewError(f"hop output {pin}: table {match.group(2)} does not fit its template")
                for slew, row in zip(slews, rows):
                    if slew <= clock_slew:
                        early.append(interpolate(loads, row, load))
        index += 1
    if not early:
        raise ViewError(f"hop output {output}: no early times in the view")
    budget = budgets_of(delays, f"{output}[0]", "output")
    if budget is None:
        raise ViewError(f"hop output {output}: no budget")
    clock, largest, smallest = budget
    return smallest - HOLD_UNCERTAINTY - insertion[clock] + max(early)


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    return values[-1]


def rewrite_group(block, pin, direction, delays, periods, insertion, args, changed, tables, pins_done, unbudgeted):
    text = "\n".join(block)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    if not related or not kind:
        return block
    clock, timing_type = related.group(1), kind.group(1)
    base = re.sub(r"\[\d+\]$", "", pin)
    if pin in args.skip or base in args.skip:
        unbudgeted.add(pin)
        return block
    if timing_type in ("setup_rising", "hold_rising"):
        port_direction = "input"
    elif timing_type == "rising_edge" and direction == "output":
        port_direction = "output"
    else:
        return block
    budget = budgets_of(delays, pin, port_direction)
    if budget is None:
        unbudgeted.add(pin)
        return block
    budget_clock, largest, smallest = budget
    if budget_clock != clock:
        raise ViewError(f"{pin}: the view relates it to {clock}, the budget to {budget_clock}")
    if clock not in periods or clock not in insertion:
        raise ViewError(f"{pin}: no period or insertion delay given for {clock}")
    period, ins = periods[clock], insertion[clock]

    if timing_type == "setup_rising":
        limit, tighter, check = period - SETUP_UNCERTAINTY - ins - largest + args.setup_margin, max, "setup"
        names = ("rise_constraint", "fall_constraint")
    elif timing_type == "hold_rising":
        limit, tighter, check = ins + smallest - HOLD_UNCERTAINTY + args.hold_margin, max, "hold"
        names = ("rise_constraint", "fall_constraint")
        if base in args.hops:
            term = args.hops[base] + args.hold_margin
            budget_limit = limit
            limit = None
            tighter = lambda value, _: max(value, budget_limit, value + term)  # noqa: E731
    elif "sdf_cond" in text:
        limit, tighter, check = ins + HOLD_UNCERTAINTY - smallest - args.hold_margin, min, "early"
        names = ("cell_rise", "cell_fall")
    elif pin in args.real_late or base in args.real_late:
        return block
    else:
        limit, tighter, check = ins + period - SETUP_UNCERTAINTY - largest + args.setup_margin, max, "late"
        names = ("cell_rise", "cell_fall")
    pins_done.add(pin)

    def apply(value):
        tables[check] += 1
        result = tighter(value, limit)
        if result != value:
            changed[check] += 1
        return result

    # Each table statement: NAME(template) { values(...); }
    pattern = re.compile(r"(\b(?:%s)\([^)]*\)\s*\{\s*)(values\((?:[^;]*)\);)" % "|".join(names), re.S)
    text = pattern.sub(lambda match: match.group(1) + transform_values(match.group(2), apply), text)
    return text.split("\n")


if __name__ == "__main__":
    sys.exit(main())
