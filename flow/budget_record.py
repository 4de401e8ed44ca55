#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budget_record.py    Budget record from the flat timing reports
# ----------------------------------------------------------------------

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap

CHECKS = {"setup": ("slow", "max"), "hold": ("fast", "min")}


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------
# Flat timing report of one corner
# ----------------------------------------------------------------------
def read_line(report, path, check, line):
    words = line.split()
    if not words:
        return
    key = words[0]
    if key in ("corner", "netlists", "parasitics", "constraints", "libraries"):
        report[key] = words[1:]
    elif key == "instances":
        report["instances"] = words[1:]
    elif key == "unannotated_drivers":
        report["unannotated"] = words[2:]
    elif key == "clock_mean":
        pairs = words[2:]
        report["clock_mean"][words[1]] = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}
    elif key == "path_group":
        match = re.fullmatch(r"path_group (\S+) (\w+) wns_ns (\S+) tns_ns (\S+) failing (\d+)", line)
        if not match or match.group(2) != check:
            raise RecordError(f"{path}: unparsed line: {line}")
        report["path_groups"][match.group(1)] = (float(match.group(3)), float(match.group(4)), int(match.group(5)))
    elif key == "design":
        match = re.fullmatch(r"design (\w+) wns_ns (\S+) tns_ns (\S+)", line)
        if not match or match.group(1) != check:
            raise RecordError(f"{path}: unparsed line: {line}")
        report["design"] = (float(match.group(2)), float(match.group(3)))
    elif key == "port_group":
        match = re.fullmatch(r"port_group (\S+) (input|output) pins (\d+) first (\S+) patterns (.+)", line)
        if not match:
            raise RecordError(f"{path}: unparsed line: {line}")
        report["groups"][match.group(1)] = {"direction": match.group(2), "pins": int(match.group(3)),
                                            "patterns": match.group(5).split()}
    elif key == "ungrouped_ports":
        if words[1] != "0":
            raise RecordError(f"{path}: ports in no group: {' '.join(words[2:])}")
        report["ungrouped"] = 0
    elif key == "port_slack":
        match = re.fullmatch(r"port_slack (\S+) (\S+) (\w+) (none|\S+)(?: from (\S+) to (\S+))?", line)
        if not match or match.group(3) != check:
            raise RecordError(f"{path}: unparsed line: {line}")
        value = None if match.group(4) == "none" else float(match.group(4))
        report["slack"][(match.group(1), match.group(2))] = (value, match.group(5), match.group(6))


def read_report(path, check):
    report = {"groups": {}, "slack": {}, "path_groups": {}, "clock_mean": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RecordError(f"{path}: {error}")

    for line in lines:
        try:
            read_line(report, path, check, line)
        except (ValueError, IndexError):
            raise RecordError(f"{path}: unparsed line: {line}")


    corner = CHECKS[check][0]
    for key in ("corner", "instances", "design", "ungrouped", "netlists", "parasitics", "unannotated"):
        if key not in report:
            raise RecordError(f"{path}: no '{key}' line")
    if report["corner"] != [corner]:
        raise RecordError(f"{path}: corner {' '.join(report['corner'])}, not {corner}")
    if not report["groups"] or not report["path_groups"] or not report["clock_mean"]:
        raise RecordError(f"{path}: no port groups, path groups or clock arrivals")
    for group in report["groups"]:
        for instance in report["instances"]:
            if (group, instance) not in report["slack"]:
                raise RecordError(f"{path}: no slack for {group} at {instance}")
    return report


# ----------------------------------------------------------------------
# Port delays of the block's constraints
# ----------------------------------------------------------------------
def glob_match(pattern, name):
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


PORTS = r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]"


def port_patterns(text):
    match = re.fullmatch(PORTS, text)
    return (match.group(1) or match.group(2)).split() if match else None


def read_budgets(path):
    clocks = {}
    port_lists = {}
    delays = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RecordError(f"{path}: {error}")

    for number, line in enumerate(lines, 1):
        line = line.split(";#")[0].strip()
        if match := re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line):
            clocks[match.group(1)] = match.group(2)
        elif (match := re.fullmatch(r"set (\w+)\s+(\[get_ports .*\])", line)) and port_patterns(match.group(2)):
            port_lists[match.group(1)] = port_patterns(match.group(2))
        elif match := re.fullmatch(r"set_max_delay\s+([0-9.]+)\s+(?:-ignore_clock_latency\s+)?-from\s+(\[get_ports .*\])", line):
            delays.append(("exception", "max", None, float(match.group(1)), port_patterns(match.group(2)) or []))
        elif match := re.fullmatch(r"set_false_path\s+-hold\s+-from\s+(\[get_ports .*\])", line):
            delays.append(("exception", "min", None, None, port_patterns(match.group(1)) or []))
        elif match := re.match(r"(set_input_delay|set_output_delay)\s+(.*)", line):
            fields = re.fullmatch(r"\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?([0-9.]+)\s+(\$\w+|\[get_ports .*\])",
                                  match.group(2).strip())
            if not fields or fields.group(1) not in clocks:
                raise RecordError(f"{path}:{number}: unparsed delay: {line}")
            target = fields.group(4)
            if target.startswith("$"):
                if target[1:] not in port_lists:
                    raise RecordError(f"{path}:{number}: unknown port list {target}")
                patterns = port_lists[target[1:]]
            else:
                patterns = port_patterns(target)
                if not patterns:
                    raise RecordError(f"{path}:{number}: unparsed ports: {target}")
            direction = "input" if match.group(1) == "set_input_delay" else "output"
            sides = [fields.group(2)[1:]] if fields.group(2) else ["max", "min"]
            for side in sides:
                delays.append((direction, side, clocks[fields.group(1)], float(fields.group(3)), patterns))
    if not delays:
        raise RecordError(f"{path}: no port delays found")
    return delays


def budget_of(delays, direction, patterns):
    """(clock, max, min) of the ports that the patterns name, as text; the last delay set on a port wins,
    and a maximum delay or a hold false path from the port replaces it."""
    found = set()
    for pattern in patterns:
        name = pattern.replace("*", "0")
        budget = {}
        exceptions = {}
        for kind, side, clock, value, targets in delays:
            if not any(glob_match(target, name) for target in targets):
                continue
            if kind == direction:
                budget[side] = (clock, f"{value:.1f}")
            elif kind == "exception" and direction == "input":
                exceptions[side] = "false path" if value is None else f"max delay {value:g}"
        if "max" not in budget or "min" not in budget or budget["max"][0] != budget["min"][0]:
            raise RecordError(f"no {direction} delay on one clock for {name}")
        found.add((budget["max"][0], exceptions.get("max", budget["max"][1]), exceptions.get("min", budget["min"][1])))
    if len(found) != 1:
        raise RecordError(f"ports {' '.join(patterns)} have different budgets")
    return found.pop()


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise RecordError(f"{path}: {error}")
    return hasher.hexdigest()[:16]


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RecordError("no git commit: " + head.stderr.strip())
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    changed = len(changes.stdout.splitlines())
    return head.stdout.strip() + (f", with {changed} files changed" if changed else "")


# ----------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76) + "\n"


def capacitance_unit(paths):
    """The capacitance unit of the SPEF files, which must agree, in pF."""
    units = set()
    for path in paths:
        try:
            with open(path) as stream:
                header = [next(stream, "") for _ in range(40)]
        except OSError as error:
            raise RecordError(f"{path}: {error}")
        match = next((re.match(r"\*C_UNIT\s+(\S+)\s+PF\b", line) for line in header if line.startswith("*C_UNIT")), None)
        if not match:
            raise RecordError(f"{path}: no *C_UNIT in pF")
        units.add(float(match.group(1)))
    if len(units) != 1:
        raise RecordError(f"the SPEF files of one corner have different capacitance units: {sorted(units)}")
    return units.pop()


def slack_text(value):
    return "no path" if value is None else f"{value:+.3f}"


def write_record(args, reports, delays, sources, revision):
    setup, hold = reports["setup"], reports["hold"]
    instances = setup["instances"]
    if hold["instances"] != instances or set(hold["groups"]) != set(setup["groups"]):
        raise RecordError("the setup and hold reports cover different instances or groups")

    for report in (setup, hold):
        if len(report["unannotated"]) > args.unannotated_limit:
            raise RecordError(f"{len(report['unannotated'])} drivers have no parasitics, over the limit of"
                              f" {args.unannotated_limit}: the SPEF files do not fit the netlists")
    setup_scale = capacitance_unit(setup["parasitics"])
    hold_scale = capacitance_unit(hold["parasitics"])
    title = f"Budget record, run {args.run_name}"
    out = [
        ".. " + "=" * 75,
        ".. budget_record.rst : generated by flow/budget_record.py, make " + args.target,
        ".. " + "=" * 75,
        "",
        title,
        "=" * len(title),
        "",
        paragraph(f"""The quarter's port budgets are set here against flat timing of the correlator with its
            {len(instances)} quarters. This file is generated by ``flow/budget_record.py`` from the reports of
            ``make {args.target}``, and is overwritten at every run."""),
        "1 Sources",
        "=========",
        "",
        paragraph(f"The run read the files below, at commit {revision}."),
        table(["Item", "File", "SHA-256 (first 16)"], [[name.replace("_", " "), f"``{path}``", sha] for name, path, sha in sources]),
        "2 Conditions",
        "============",
        "",
        paragraph(f"""Both levels are linked from their netlists. Each level's SPEF is extracted from its DEF with the
            technology LEF's cut resistances, and the quarter's is read once for each instance. The top's
            functional constraints are read with propagated clocks. Setup is timed at the slow corner with the
            wire capacitance scaled by {setup_scale:g}, and hold at the fast corner with it scaled by
            {hold_scale:g}. The resistance stays nominal at both corners. Each corner is timed in a session of
            its own."""),
        paragraph("Every driven net has parasitics." if not setup["unannotated"] else
                  f"""The nets of {len(setup['unannotated'])} drivers have no parasitics and are timed without
                  wires: {', '.join(f'``{driver}``' for driver in setup['unannotated'][:10])}."""),
        paragraph(f"""Of the pins that the SPEF files name, {args.spef_pins_missing} are not in the netlists, so
            their pin loads are left out.""" if args.spef_pins_missing else "Every pin that the SPEF files name is in the netlists."),
        paragraph("""Read flat, the top's port delays count from the mean clock arrival over every register of the
            design, the quarters' included, whereas the top's own sign-off takes the mean of its own registers.
            The means are given in section 4."""),
        "3 Slack by path group",
        "=====================",
        "",
        paragraph("""The following table gives the worst and total negative slack of each path group, in ns, with
            the number of failing endpoints."""),
    ]

    rows = []
    for group in sorted(set(setup["path_groups"]) | set(hold["path_groups"])):
        row = [group.replace("_", " ")]
        for report in (setup, hold):
            if group in report["path_groups"]:
                wns, tns, failing = report["path_groups"][group]
                row += [f"{wns:+.3f}", f"{tns:.3f}", str(failing)]
            else:
                row += ["-", "-", "-"]
        rows.append(row)
    rows.append(["design", f"{setup['design'][0]:+.3f}", f"{setup['design'][1]:.3f}", "",
                 f"{hold['design'][0]:+.3f}", f"{hold['design'][1]:.3f}", ""])
    out.append(table(["Path group", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing"], rows))

    out += [
        "4 Mean clock arrival",
        "====================",
        "",
        paragraph("""The following table gives the mean clock arrival, in ns, over the registers of the whole
            design, of the top alone and of each quarter."""),
    ]
    rows = []
    for check, report in (("setup", setup), ("hold", hold)):
        for clock, means in sorted(report["clock_mean"].items()):
            rows.append([clock, CHECKS[check][0]] + [f"{means[scope]:.3f}" for scope in ["all", "top"] + instances])
    out.append(table(["Clock", "Corner", "Design", "Top"] + instances, rows))

    for number, check in ((5, "setup"), (6, "hold")):
        report = reports[check]
        side = CHECKS[check][1]
        heading = f"{number} {check.capitalize()} slack by quarter port group"
        out += [
            heading,
            "=" * len(heading),
            "",
            paragraph(f"""The following table gives the quarter's {'largest' if side == 'max' else 'smallest'}
                input or output delay of each port group, which is its budget counted from the mean clock
                arrival at the quarter's registers, and the worst flat {check} slack through the group's pins in
                each placement, in ns."""),
        ]
        rows = []
        for group, info in report["groups"].items():
            clock, largest, smallest = budget_of(delays, info["direction"], info["patterns"])
            budget = largest if side == "max" else smallest
            row = [group.replace("_", " "), "in" if info["direction"] == "input" else "out",
                   str(info["pins"]), clock, budget]
            row += [slack_text(report["slack"][(group, instance)][0]) for instance in instances]
            rows.append(row)
        out.append(table(["Group", "Dir", "Pins", "Clock", "Budget"] + instances, rows))

    out += [
        "7 Worst paths",
        "=============",
        "",
        paragraph("""The following table names the worst path of each group and placement whose setup slack is
            under 0.5 ns or whose hold slack is under 0.1 ns."""),
    ]
    rows = []
    for check, limit in (("setup", 0.5), ("hold", 0.1)):
        for group in reports[check]["groups"]:
            for instance in instances:
                value, start, end = reports[check]["slack"][(group, instance)]
                if value is not None and value < limit:
                    rows.append([check, group.replace("_", " "), instance, f"{value:+.3f}", f"``{start}``", f"``{end}``"])
    if rows:
        out.append(table(["Check", "Group", "Placement", "Slack", "From", "To"], rows))
    else:
        out.append(paragraph("No path is that close."))

    with open(args.output, "w") as stream:
        stream.write("\n".join(out).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the budget record from the flat timing reports.")
    parser.add_argument("--setup", required=True, help="report of the slow corner")
    parser.add_argument("--hold", required=True, help="report of the fast corner")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--target", required=True, help="make target that runs this")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--unannotated-limit", type=int, default=100, help="most drivers without parasitics")
    parser.add_argument("--spef-pins-missing", type=int, required=True, help="SPEF pins that the netlists lack")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        reports = {"setup": read_report(args.setup, "setup"), "hold": read_report(args.hold, "hold")}
        delays = read_budgets(args.sdc)
        sources = []
        for entry in args.source + [f"block_constraints={args.sdc}"]:
            name, _, path = entry.partition("=")
            if not path:
                raise RecordError(f"--source {entry}: no path")
            sources.append((name, path, digest(path)))
        write_record(args, reports, delays, sources, commit())
    except RecordError as error:
        print(f"BUDGET RECORD FAIL: {error}")
        return 1
    print(f"BUDGET RECORD written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
