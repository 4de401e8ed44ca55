#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budget_record.py    Budget record from the flat timing reports
# ----------------------------------------------------------------------

import argparse
import csv
import hashlib
import math
import re
import subprocess
import sys
import textwrap

# Flat sessions: name, mode, corner, checks
SESSIONS = [
    ("func_slow", "func", "slow", ("setup", "hold")),
    ("func_fast", "func", "fast", ("hold",)),
    ("shift_slow", "shift", "slow", ("setup", "hold")),
    ("shift_fast", "shift", "fast", ("hold",)),
    ("correlation_slow", "func", "slow_cap", ("setup",)),
    ("correlation_fast", "func", "fast_cap", ("hold",)),
]

# Guard bands of the rebudget, in ns, each part with its source
GUARD = {
    "setup": [
        ("extraction", 0.03, "flat against the top's sign-off, worst of the 20 correlation endpoints at slow"),
        ("pin OCV", 0.10, "5% derate on the 2.0 ns of top clock insertion to the quarter pins at slow, "
                          "which the quarter's own timing does not see"),
        ("ECO shift", 0.07, "arrival moved at a pin by resizing and rebuffering on the routed top"),
    ],
    "hold": [
        ("extraction", 0.01, "flat against the top's sign-off, worst of the 20 correlation endpoints at fast"),
        ("pin OCV", 0.05, "5% derate on the 1.0 ns of top clock insertion to the quarter pins at fast"),
        ("ECO shift", 0.02, "arrival moved at a pin by hold buffers on the routed top"),
    ],
}
BUDGET_STEP = 0.05

# Scan groups are budgeted in both modes, the others in the functional one.
# The resets are bounded by a maximum delay from the port, and the scan
# outputs end at the top's lockup latches, which borrow: their setup share is
# not a fixed time, so their maximum stays, and the flat run times them whole.
SCAN_GROUPS = {"scan_in", "scan_out", "scan_in_ring", "scan_out_ring"}
RESET_GROUPS = {"rst_n", "ring_rst_n"}
LATCH_OUTPUT_GROUPS = {"scan_out", "scan_out_ring"}
TOP_RESET_BOUND = 8.333


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------
# Flat timing report of one session
# ----------------------------------------------------------------------
def parse_line(report, line):
    words = line.split()
    key = words[0]
    if key in ("corner", "mode", "checks", "netlists", "parasitics", "constraints", "libraries", "instances"):
        report[key] = words[1:]
    elif key == "unannotated_drivers":
        report["unannotated"] = words[2:]
    elif key == "open_outputs":
        report["open_outputs"] = int(words[1])
    elif key == "latches":
        report["latches"] = [word.strip("{}") for word in words[2:]]
    elif key == "clock_mean":
        pairs = words[2:]
        report["clock_mean"][words[1]] = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}
    elif key == "clock_period":
        report["clock_period"][words[1]] = float(words[2])
    elif key == "path_group":
        match = re.fullmatch(r"path_group (\S+) (setup|hold) wns_ns (\S+) tns_ns (\S+) failing (\d+) at_latches (\d+)", line)
        if not match:
            return False
        report["path_groups"][(match.group(2), match.group(1))] = (
            float(match.group(3)), float(match.group(4)), int(match.group(5)), int(match.group(6)))
    elif key == "design":
        match = re.fullmatch(r"design (setup|hold) wns_ns (\S+) tns_ns (\S+)", line)
        if not match:
            return False
        report["design"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
    elif key == "endpoint":
        match = re.fullmatch(r"endpoint (setup|hold) (\S+) (\w+) (?:over (\S+)|(\S+) from (\S+) to (\S+))", line)
        if not match:
            return False
        value = None if match.group(4) else float(match.group(5))
        report["endpoints"][(match.group(1), match.group(2), match.group(3))] = (value, match.group(6), match.group(7))
    elif key == "latch_launch":
        match = re.fullmatch(r"latch_launch (setup|hold) (\S+) (?:none|(\S+) to (\S+))", line)
        if not match:
            return False
        value = None if match.group(3) is None else float(match.group(3))
        report["latch_launch"][(match.group(1), match.group(2))] = (value, match.group(4))
    elif key == "port_group":
        match = re.fullmatch(r"port_group (\S+) (input|output) pins (\d+) first (\S+) patterns (.+)", line)
        if not match:
            return False
        report["groups"][match.group(1)] = {"direction": match.group(2), "pins": int(match.group(3)),
                                            "patterns": match.group(5).split()}
    elif key == "ungrouped_ports":
        if words[1] != "0":
            raise RecordError(f"ports in no group: {' '.join(words[2:])}")
        report["ungrouped"] = 0
    elif key == "port_slack":
        match = re.fullmatch(r"port_slack (\S+) (\S+) (setup|hold) (none|\S+)(?: from (\S+) to (\S+))?", line)
        if not match:
            return False
        value = None if match.group(4) == "none" else float(match.group(4))
        report["slack"][(match.group(3), match.group(1), match.group(2))] = (value, match.group(5), match.group(6))
    elif key == "share":
        match = re.fullmatch(r"share (\S+) (\S+) (setup|hold) (?:none|(\S+) at (\S+))", line)
        if not match:
            return False
        value = None if match.group(4) is None else float(match.group(4))
        report["share"][(match.group(3), match.group(1), match.group(2))] = (value, match.group(5))
    elif key == "correlation":
        match = re.fullmatch(r"correlation (setup|hold) (\S+) (none|\S+)", line)
        if not match:
            return False
        report["correlation"][(match.group(1), match.group(2))] = None if match.group(3) == "none" else float(match.group(3))
    else:
        return False
    return True


def read_report(path, mode, corner, checks):
    report = {"groups": {}, "slack": {}, "share": {}, "path_groups": {}, "design": {}, "clock_mean": {},
              "clock_period": {}, "endpoints": {}, "latch_launch": {}, "correlation": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RecordError(f"{path}: {error}")

    # The lines of the tool's own path reports follow the last keyed line
    for line in lines:
        if not line.strip():
            continue
        if line.startswith(("Startpoint", "Endpoint", "max_delay", "min_delay", "No paths")) or line[0] in " -=":
            break
        try:
            parsed = parse_line(report, line)
        except (ValueError, IndexError):
            parsed = False
        if not parsed:
            raise RecordError(f"{path}: unparsed line: {line}")

    for key in ("corner", "mode", "checks", "instances", "ungrouped", "netlists", "parasitics", "unannotated", "open_outputs",
                "latches"):
        if key not in report:
            raise RecordError(f"{path}: no '{key}' line")
    if report["corner"] != [corner] or report["mode"] != [mode] or tuple(report["checks"]) != checks:
        raise RecordError(f"{path}: {report['mode']} {report['corner']} {report['checks']}, not {mode} {corner} {checks}")
    if not report["groups"] or not report["clock_mean"]:
        raise RecordError(f"{path}: no port groups or clock arrivals")
    for check in checks:
        if check not in report["design"]:
            raise RecordError(f"{path}: no design line for {check}")
        for group in report["groups"]:
            for instance in report["instances"]:
                if (check, group, instance) not in report["slack"] or (check, group, instance) not in report["share"]:
                    raise RecordError(f"{path}: no {check} slack or share for {group} at {instance}")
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
            fields = re.fullmatch(r"(?:\{\*\}\$(\w+)|-clock (\w+))\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(\$\w+|\[get_ports .*\])",
                                  match.group(2).strip())
            if not fields or (fields.group(1) and fields.group(1) not in clocks):
                raise RecordError(f"{path}:{number}: unparsed delay: {line}")
            clock = clocks[fields.group(1)] if fields.group(1) else fields.group(2)
            target = fields.group(5)
            if target.startswith("$"):
                if target[1:] not in port_lists:
                    raise RecordError(f"{path}:{number}: unknown port list {target}")
                patterns = port_lists[target[1:]]
            else:
                patterns = port_patterns(target)
                if not patterns:
                    raise RecordError(f"{path}:{number}: unparsed ports: {target}")
            direction = "input" if match.group(1) == "set_input_delay" else "output"
            sides = [fields.group(3)[1:]] if fields.group(3) else ["max", "min"]
            for side in sides:
                delays.append((direction, side, clock, float(fields.group(4)), patterns))
    if not delays:
        raise RecordError(f"{path}: no port delays found")
    return delays


def budget_of(delays, direction, patterns):
    """(clock, max, min, max delay) of the ports that the patterns name; the last delay set on a port
    wins. The max delay is the last set_max_delay from an input port, if any."""
    found = set()
    for pattern in patterns:
        name = pattern.replace("*", "0")
        budget = {}
        exceptions = []
        for kind, side, clock, value, targets in delays:
            if not any(glob_match(target, name) for target in targets):
                continue
            if kind == direction:
                budget[side] = (clock, value)
            elif kind == "exception" and direction == "input" and value is not None:
                exceptions.append(value)
        if "max" not in budget or "min" not in budget or budget["max"][0] != budget["min"][0]:
            raise RecordError(f"no {direction} delay on one clock for {name}")
        found.add((budget["max"][0], budget["max"][1], budget["min"][1], exceptions[-1] if exceptions else None))
    if len(found) != 1:
        raise RecordError(f"ports {' '.join(patterns)} have different budgets")
    return found.pop()


# ----------------------------------------------------------------------
# Sign-off's slack records of the top
# ----------------------------------------------------------------------
def signoff_slacks(path, check):
    """Endpoint, start and slack of each register-to-register record of one check, worst first."""
    side = {"setup": "max", "hold": "min"}[check]
    records = []
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7 or fields[1] != side or fields[2] != check:
                    continue
                records.append((float(fields[4]), fields[5], fields[6]))
    except (OSError, ValueError) as error:
        raise RecordError(f"{path}: {error}")
    if not records:
        raise RecordError(f"{path}: no {check} slack records")
    return sorted(records)


def inside_top(pin, instances=("u_quarter_",)):
    return "/" in pin and not pin.startswith(instances)


def command_endpoints(args):
    records = [record for record in signoff_slacks(args.signoff, args.check)
               if inside_top(record[1]) and inside_top(record[2])]
    if len(records) < args.count:
        raise RecordError(f"{args.signoff}: {len(records)} top-internal {args.check} records, fewer than {args.count}")
    with open(args.output, "w") as stream:
        for slack, end, start in records[:args.count]:
            stream.write(f"{args.check} {{{start}}} {{{end}}}\n")
    print(f"ENDPOINTS {args.count} worst top-internal {args.check} endpoints written to {args.output}")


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


def spef_units(path):
    """Resistance and capacitance scale of a SPEF header, in ohm and pF."""
    units = {}
    try:
        with open(path) as stream:
            for _, line in zip(range(40), stream):
                if match := re.match(r"\*(R|C)_UNIT\s+(\S+)\s+(OHM|PF)\b", line):
                    units[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise RecordError(f"{path}: {error}")
    if set(units) != {"R", "C"}:
        raise RecordError(f"{path}: no *R_UNIT in ohm and *C_UNIT in pF")
    return units["R"], units["C"]


# ----------------------------------------------------------------------
# The one rebudget
# ----------------------------------------------------------------------
def floor_step(value):
    return math.floor(value / BUDGET_STEP + 1e-9) * BUDGET_STEP


def ceil_step(value):
    return math.ceil(value / BUDGET_STEP - 1e-9) * BUDGET_STEP


def guard(check):
    return round(sum(part[1] for part in GUARD[check]), 3)


def share_table(reports, instances, mode):
    """Top share of each group and placement: setup at slow, hold the smaller of fast and slow."""
    slow, fast = reports[f"{mode}_slow"], reports[f"{mode}_fast"]
    shares = {}
    for group in slow["groups"]:
        for instance in instances:
            setup = slow["share"][("setup", group, instance)][0]
            holds = [value for value in (fast["share"][("hold", group, instance)][0],
                                         slow["share"][("hold", group, instance)][0]) if value is not None]
            shares[(group, instance)] = (setup, min(holds) if holds else None)
    return shares


def budget_margins(reports, instances, delays, shift_delays):
    """Share and margin to the budget of each mode, group and placement: (setup share, setup margin, hold
    share, hold margin), the setup share at slow against the maximum and the smaller hold share at fast and
    slow against the minimum. A group whose pins no path reaches has no share."""
    margins = {}
    for mode, sdc_delays in (("func", delays), ("shift", shift_delays)):
        shares = share_table(reports, instances, mode)
        for group, info in reports[f"{mode}_slow"]["groups"].items():
            clock, largest, smallest, max_delay = budget_of(sdc_delays, info["direction"], info["patterns"])
            entry = {"shares": {}}
            if group in RESET_GROUPS:
                if max_delay is None:
                    raise RecordError(f"{mode} {group}: the quarter's constraints hold no bound")
                limit = TOP_RESET_BOUND - max_delay
                entry["budget"] = f"arrival {limit:.3f}"
            else:
                entry["budget"] = f"{largest:.2f} / {smallest:.2f}"
            for instance in instances:
                setup, hold = shares[(group, instance)]
                setup_margin = hold_margin = None
                if group in RESET_GROUPS:
                    hold = None
                    if setup is not None:
                        setup_margin = limit - setup
                else:
                    if group in LATCH_OUTPUT_GROUPS:
                        setup = None
                    if setup is not None:
                        setup_margin = largest - setup
                    if hold is not None:
                        hold_margin = hold - smallest
                entry["shares"][instance] = (setup, setup_margin, hold, hold_margin)
            margins[(mode, group)] = entry
    return margins


def rebudget_rows(reports, instances, delays, shift_delays):
    """One row for each group and mode whose budget the port delays set."""
    rows = []
    shares_shift = share_table(reports, instances, "shift")
    for mode, sdc_delays in (("func", delays), ("shift", shift_delays)):
        shares = share_table(reports, instances, mode)
        for group, info in reports[f"{mode}_slow"]["groups"].items():
            if mode == "shift" and group not in SCAN_GROUPS:
                continue
            clock, largest, smallest, max_delay = budget_of(sdc_delays, info["direction"], info["patterns"])
            setup = [shares[(group, instance)][0] for instance in instances]
            hold = [shares[(group, instance)][1] for instance in instances]
            row = {"mode": mode, "group": group, "direction": info["direction"], "clock": clock,
                   "first_max": f"{largest:.2f}", "first_min": f"{smallest:.2f}",
                   "first_max_delay": "" if max_delay is None else f"{max_delay:.3f}", "new_max_delay": ""}
            for instance, value in zip(instances, setup):
                row[f"setup_{instance}"] = "" if value is None else f"{value:.3f}"
            for instance, value in zip(instances, hold):
                row[f"hold_{instance}"] = "" if value is None else f"{value:.3f}"
            known_setup = [value for value in setup if value is not None]
            known_hold = [value for value in hold if value is not None]
            row["new_max"], row["new_min"] = row["first_max"], row["first_min"]
            if group in RESET_GROUPS:
                both = known_setup + [value for value in (shares_shift.get((group, instance), (None,))[0]
                                                          for instance in instances) if value is not None]
                row["new_max_delay"] = f"{floor_step(TOP_RESET_BOUND - max(both) - guard('setup')):.2f}"
                row["basis"] = "max delay: top bound less the top share and guard band"
            elif not known_setup or not known_hold:
                row["basis"] = "kept: no path"
            elif group in LATCH_OUTPUT_GROUPS:
                row["new_min"] = f"{min(smallest, floor_step(min(known_hold) - guard('hold'))):.2f}"
                row["basis"] = "max kept: ends at a lockup latch; min from the top share"
            else:
                row["new_max"] = f"{ceil_step(max(known_setup) + guard('setup')):.2f}"
                row["new_min"] = f"{floor_step(min(known_hold) - guard('hold')):.2f}"
                row["basis"] = "top share and guard band"
            rows.append(row)
    return rows


def write_rebudget(path, rows, instances, run_name):
    fields = ["mode", "group", "direction", "clock", "first_max", "first_min"] + \
             [f"setup_{instance}" for instance in instances] + [f"hold_{instance}" for instance in instances] + \
             ["first_max_delay", "new_max", "new_min", "new_max_delay", "basis"]
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by flow/budget_record.py (make flat-timing REBUDGET_OPTION=--write-rebudget), "
                     f"run {run_name}: the one rebudget of the quarter's ports\n")
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_rebudget(path):
    try:
        with open(path) as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        raise RecordError(f"{path}: {error}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise RecordError(f"{path}: no rows")
    return rows


def check_applied(rows, reports, delays, shift_delays):
    """The budgets that the quarter's constraints now hold must be the rebudget's."""
    for row in rows:
        sdc_delays = delays if row["mode"] == "func" else shift_delays
        info = reports[f"{row['mode']}_slow"]["groups"].get(row["group"])
        if info is None:
            raise RecordError(f"rebudget group {row['group']} is not a port group of the flat run")
        clock, largest, smallest, max_delay = budget_of(sdc_delays, info["direction"], info["patterns"])
        if abs(largest - float(row["new_max"])) > 1e-6 or abs(smallest - float(row["new_min"])) > 1e-6:
            raise RecordError(f"{row['mode']} {row['group']}: the constraints hold {largest:g}/{smallest:g}, "
                              f"the rebudget set {row['new_max']}/{row['new_min']}")
        if row["new_max_delay"] and (max_delay is None or abs(max_delay - float(row["new_max_delay"])) > 1e-6):
            raise RecordError(f"{row['mode']} {row['group']}: the constraints bound it by {max_delay}, "
                              f"the rebudget set {row['new_max_delay']}")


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


def heading(number, text):
    title = f"{number} {text}"
    return [title, "=" * len(title), ""]


def slack_text(value):
    return "no path" if value is None else f"{value:+.3f}"


def name(group):
    return group.replace("_", " ")


# ----------------------------------------------------------------------
# Verdict: every placement, both modes, setup at slow and hold at both corners
# ----------------------------------------------------------------------
# A latch that borrows ends its path at exactly zero slack, which prints as
# -0.000; the time is charged to the path that the latch launches.
LATCH_FLOOR = -0.0005


def misses(reports):
    found = []
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        report = reports[session]
        for check in report["checks"]:
            for (entry_check, scope, kind), (value, _, end) in report["endpoints"].items():
                if entry_check != check or value is None:
                    continue
                if value < (LATCH_FLOOR if kind == "latch" else 0.0):
                    found.append(f"{session} {check} {scope} {kind} {value:+.3f} at {end}")
            for (entry_check, latch), (value, end) in report["latch_launch"].items():
                if entry_check == check and value is not None and value < 0.0:
                    found.append(f"{session} {check} launched by {latch} {value:+.3f} at {end}")
            for (entry_check, group, instance), (value, _, end) in report["slack"].items():
                if entry_check == check and value is not None and value < 0.0 and \
                        not (value >= LATCH_FLOOR and end in report["latches_d"]):
                    found.append(f"{session} {check} {group} {instance} {value:+.3f} at {end}")
    return found


def write_record(args, reports, delays, shift_delays, rebudget, sources, revision):
    func_slow, func_fast = reports["func_slow"], reports["func_fast"]
    instances = func_slow["instances"]
    for session, report in reports.items():
        if report["instances"] != instances:
            raise RecordError(f"{session} covers other instances")
        if len(report["unannotated"]) > args.unannotated_limit:
            raise RecordError(f"{session}: {len(report['unannotated'])} drivers have no parasitics, over the limit of"
                              f" {args.unannotated_limit}: the SPEF files do not fit the netlists")
        report["latches_d"] = {f"{latch}/D" for latch in report["latches"]}

    units = {}
    for session, report in reports.items():
        scales = {spef_units(path) for path in report["parasitics"]}
        if len(scales) != 1:
            raise RecordError(f"{session}: the SPEF files of one corner are scaled differently: {sorted(scales)}")
        units[report["corner"][0]] = scales.pop()
    signoff_units = {corner: spef_units(path) for corner, path in
                     (("slow", args.signoff_spef_slow), ("fast", args.signoff_spef_fast))}

    found = misses(reports)
    outside = [1 for entry in budget_margins(reports, instances, delays, shift_delays).values()
               for setup, setup_margin, hold, hold_margin in entry["shares"].values()
               for margin in (setup_margin, hold_margin) if margin is not None and margin < 0.0]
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
        paragraph("Flat timing passes in every placement, in both modes, for setup at the slow corner and for hold "
                  "at the fast and slow corners." if not found else
                  f"Flat timing fails at {len(found)} checks, listed in section 12."),
        paragraph("The top's share lies within the quarter's budget in every group and placement, in both modes "
                  "(section 9)." if not outside else
                  f"The top's share lies outside the quarter's budget in {len(outside)} places (section 9), and "
                  f"the run fails."),
    ]

    out += heading(1, "Sources")
    out += [paragraph(f"The run read the files below, at commit {revision}."),
            table(["Item", "File", "SHA-256 (first 16)"],
                  [[name(item), f"``{path}``", sha] for item, path, sha in sources])]

    out += heading(2, "Conditions")
    slow_r, slow_c = units["slow"]
    fast_r, fast_c = units["fast"]
    out += [
        paragraph(f"""Both levels are linked from netlists written from their final databases, with every cell
            of the layout, antenna diodes included. Each level's SPEF is extracted from its DEF with the
            technology LEF's cut resistances, and the quarter's is read once for each instance. The top's
            constraints of each mode are read with propagated clocks, and each mode and corner is timed in a
            session of its own. Setup is timed at the slow corner with maximum RC (resistance x {slow_r:g},
            capacitance x {slow_c:g} against the nominal extraction), and hold at the fast corner with minimum
            RC (x {fast_r:g}, x {fast_c:g}) and at the slow corner with maximum RC."""),
        paragraph(f"""The top's own sign-off, whose records section 7 compares, scales the capacitance alone
            (resistance x {signoff_units['slow'][0]:g} and capacitance x {signoff_units['slow'][1]:g} at slow,
            x {signoff_units['fast'][0]:g} and x {signoff_units['fast'][1]:g} at fast, read from its SPEF
            headers). The comparison is therefore made on flat sessions with the same scaling, and the flat
            slack at maximum or minimum RC is given beside it."""),
        paragraph(("Every driven net has parasitics, and every pin that the SPEF files name is in the netlists."
                   + (f""" {func_slow['open_outputs']} outputs are on no net (the spare cells' outputs, left open for
                   a metal fix); they have no wire and no load to time.""" if func_slow["open_outputs"] else ""))
                  if not func_slow["unannotated"] else
                  f"""The nets of {len(func_slow['unannotated'])} drivers have no parasitics and are timed without
                  wires: {', '.join(f'``{driver}``' for driver in func_slow['unannotated'][:10])}."""),
        paragraph("""Read flat, the top's port delays count from the mean clock arrival over every register of
            the design, the quarters' included, whereas the top's own sign-off takes the mean of its own
            registers. The means are given in section 6."""),
    ]

    out += heading(3, "Slack by path group")
    out += [paragraph("""The following table gives the worst and total negative slack of each path group, in ns,
        with the number of failing endpoints and how many of those are lockup latches.""")]
    rows = []
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        report = reports[session]
        for check in report["checks"]:
            for (entry_check, group), (wns, tns, failing, at_latches) in sorted(report["path_groups"].items()):
                if entry_check == check:
                    rows.append([report["mode"][0], report["corner"][0], check, name(group), f"{wns:+.3f}",
                                 f"{tns:.3f}", str(failing), str(at_latches)])
            wns, tns = report["design"][check]
            rows.append([report["mode"][0], report["corner"][0], check, "design", f"{wns:+.3f}", f"{tns:.3f}", "", ""])
    out.append(table(["Mode", "Corner", "Check", "Path group", "WNS", "TNS", "Failing", "Latches"], rows))
    out.append(paragraph(f"""A failing endpoint at a lockup latch has a slack of -0.000 ns: the latch borrows
        exactly the time that its input path needs, and the path it launches is charged with it (section 5).
        Such an endpoint counts as met here."""))

    out += heading(4, "Worst endpoint by kind and level")
    out += [paragraph("""The following table gives the worst slack, in ns, at flip-flops, lockup latches,
        memories and output ports of the top and of each quarter, in the functional mode. An empty cell
        means no endpoint of that kind within 2 ns.""")]
    rows = []
    for scope in ["top"] + instances:
        for kind in ("flip_flop", "latch", "memory", "port"):
            cells = []
            for session, check in (("func_slow", "setup"), ("func_fast", "hold"), ("func_slow", "hold")):
                value = reports[session]["endpoints"].get((check, scope, kind), (None,))[0]
                cells.append("" if value is None else f"{value:+.3f}")
            if any(cells):
                rows.append([scope, name(kind)] + cells)
    out.append(table(["Level", "Endpoint", "Setup slow", "Hold fast", "Hold slow"], rows))

    out += heading(5, "Lockup latches")
    out += [paragraph("""The following table gives, for each lockup latch, the worst slack of the paths that
        it launches, in ns: what is left after the latch has borrowed.""")]
    rows = []
    for latch in func_slow["latches"]:
        cells = []
        for session, check in (("func_slow", "setup"), ("func_fast", "hold"), ("shift_slow", "setup"),
                               ("shift_fast", "hold")):
            value = reports[session]["latch_launch"].get((check, latch), (None,))[0]
            cells.append(slack_text(value))
        rows.append([f"``{latch}``"] + cells)
    out.append(table(["Latch", "Func setup", "Func hold", "Shift setup", "Shift hold"], rows))

    out += heading(6, "Mean clock arrival")
    out += [paragraph("""The following table gives the mean clock arrival, in ns, over the registers of the
        whole design, of the top alone and of each quarter.""")]
    rows = []
    for session in ("func_slow", "func_fast"):
        report = reports[session]
        for clock, means in sorted(report["clock_mean"].items()):
            rows.append([clock, report["corner"][0]] + [f"{means[scope]:.3f}" for scope in ["all", "top"] + instances])
    out.append(table(["Clock", "Corner", "Design", "Top"] + instances, rows))

    out += heading(7, "Correlation with the top's sign-off")
    out += [paragraph("""The following table compares the slack of the 20 worst top-internal endpoints of the
        top's own sign-off at each corner with the flat run, in ns: flat with the sign-off's scaling, the
        difference, and flat at maximum (setup) or minimum (hold) RC.""")]
    rows = []
    worst_difference = 0.0
    for check, corner_session, rc_session, records_path in (
            ("setup", "correlation_slow", "func_slow", args.signoff_slow),
            ("hold", "correlation_fast", "func_fast", args.signoff_fast)):
        signoff = {end: slack for slack, end, _ in signoff_slacks(records_path, check)}
        for (entry_check, end), value in reports[corner_session]["correlation"].items():
            if entry_check != check:
                continue
            if value is None:
                raise RecordError(f"{corner_session}: no flat path to {end}")
            rc_value = reports[rc_session]["correlation"].get((check, end))
            difference = value - signoff[end]
            worst_difference = max(worst_difference, abs(difference))
            rows.append([check, f"``{end}``", f"{signoff[end]:+.3f}", f"{value:+.3f}", f"{difference:+.3f}",
                         slack_text(rc_value)])
    if len(rows) != 2 * args.correlation_count:
        raise RecordError(f"{len(rows)} correlation rows, not {2 * args.correlation_count}")
    out.append(table(["Check", "Endpoint", "Sign-off", "Flat", "Difference", "Flat RC"], rows))
    out.append(paragraph(f"The largest difference is {worst_difference * 1000:.0f} ps." + (
        """ The flat run extracts with the layout tool and the sign-off with its own program, from the same
        rules; where they part by more than 20 ps, the run's record in runs/ gives the nets and the
        cause.""" if worst_difference > 0.020 else "")))

    out += heading(8, "Rebudget")
    setup_parts = ", ".join(f"{label} {value:.2f} ns ({reason})" for label, value, reason in GUARD["setup"])
    hold_parts = ", ".join(f"{label} {value:.2f} ns ({reason})" for label, value, reason in GUARD["hold"])
    out += [
        paragraph(f"""The top's share of a port path is the data arrival at the quarter pin (inputs), or the time
            that the top needs after the pin (outputs), counted from the mean clock arrival at that quarter's
            registers. The new budget of a group is the largest setup share over the four placements plus a
            guard band of {guard('setup'):.2f} ns, rounded up to {BUDGET_STEP:g} ns, and the smallest hold
            share, at fast or slow, less {guard('hold'):.2f} ns, rounded down. One set serves all four
            placements."""),
        paragraph(f"The setup band is made of: {setup_parts}."),
        paragraph(f"The hold band is made of: {hold_parts}."),
        paragraph(f"""The following table gives, in ns, the first budget of each group, the top share in each
            placement measured on the layouts of the rebudget run, and the new budget. It is read from
            ``{args.rebudget}``, which the rebudget run wrote; the quarter's constraints hold its budgets."""),
    ]
    rows = []
    for row in rebudget:
        first = f"{row['first_max']} / {row['first_min']}"
        new = f"{row['new_max']} / {row['new_min']}"
        if row["new_max_delay"]:
            first, new = f"max delay {row['first_max_delay']}", f"max delay {row['new_max_delay']}"
        rows.append([row["mode"], name(row["group"]), "in" if row["direction"] == "input" else "out", row["clock"],
                     first] +
                    [f"{row[f'setup_{instance}'] or '-'} / {row[f'hold_{instance}'] or '-'}" for instance in instances] +
                    [new])
    out.append(table(["Mode", "Group", "Dir", "Clock", "First max / min"] + instances + ["New max / min"], rows))
    out.append(paragraph("""The scan outputs end at the top's lockup latches, which borrow, so their setup share
        is not a fixed time and their maximum is kept. The resets are bounded by a maximum delay from the port
        at both levels: the top share is the arrival at the quarter pin, and the quarter's bound is the top's
        8.333 ns less the largest share in either mode and the setup guard band."""))

    out += heading(9, "Top share against the budget")
    out += [paragraph("""The following table gives, for each mode, group and placement, the top share on the
        layouts of this run and, in brackets, its margin to the budget that the quarter's constraints hold, in
        ns: the setup share at slow against the maximum, and the smaller hold share at fast and at slow against
        the minimum. A negative margin lies outside the budget, and fails the run. The resets' share is their
        arrival at the quarter pin, against the top's 8.333 ns less the quarter's own bound. The scan outputs'
        setup share is not given: they end at the top's lockup latches, which borrow (section 8).""")]
    out += [paragraph("""The top's own flow holds these budgets since release 1.1: its placement, clock tree
        repair, global route and ECO time the quarters with views whose checks are the tighter of the real
        view's and the budget's (``flow/budget_view.py``), while the top's sign-off and this flat run use the
        real views.""")]
    margins = budget_margins(reports, instances, delays, shift_delays)
    rows = []
    for (mode, group), entry in margins.items():
        cells = []
        for instance in instances:
            setup, setup_margin, hold, hold_margin = entry["shares"][instance]
            setup_text = "-" if setup is None else f"{setup:.3f} ({setup_margin:+.3f})"
            hold_text = "-" if hold is None else f"{hold:.3f} ({hold_margin:+.3f})"
            cells.append(f"{setup_text} / {hold_text}")
        rows.append([mode, name(group), entry["budget"]] + cells)
    out.append(table(["Mode", "Group", "Budget max / min"] + instances, rows))

    over = []
    smallest_margin = None
    for (mode, group), entry in margins.items():
        for instance in instances:
            setup, setup_margin, hold, hold_margin = entry["shares"][instance]
            for check, share, margin in (("setup", setup, setup_margin), ("hold", hold, hold_margin)):
                if share is None:
                    continue
                if smallest_margin is None or margin < smallest_margin[0]:
                    smallest_margin = (margin, mode, group, instance, check)
                if margin < 0.0:
                    over.append(f"{mode} {name(group)} at ``{instance}``: {check} share {share:.3f} ns, "
                                f"{'over the maximum' if check == 'setup' else 'under the minimum'} "
                                f"by {-margin:.3f} ns")
    if smallest_margin is None:
        raise RecordError("no top share was measured")
    margin, mode, group, instance, check = smallest_margin
    out.append(paragraph(f"""The smallest margin is {margin:+.3f} ns: the {check} share of {name(group)} at
        ``{instance}`` in the {'functional' if mode == 'func' else 'shift'} mode."""))
    if over:
        out.append(paragraph(f"""The top's share lies outside the quarter's budget in {len(over)} places, and the
            run fails:"""))
        out += [f"- {line}" for line in over] + [""]
    else:
        out.append(paragraph("The top's share lies within the quarter's budget in every group and placement, "
                             "in both modes."))
    args.budget_over = over
    args.smallest_margin = smallest_margin

    number = 10
    for mode, sdc_delays in (("func", delays), ("shift", shift_delays)):
        out += heading(number, f"Flat slack by quarter port group, {'functional' if mode == 'func' else 'shift'} mode")
        number += 1
        out += [paragraph("""The following table gives the worst flat slack through each group's pins in each
            placement, in ns: setup at slow, hold at fast and hold at slow.""")]
        rows = []
        slow, fast = reports[f"{mode}_slow"], reports[f"{mode}_fast"]
        for group, info in slow["groups"].items():
            clock = budget_of(sdc_delays, info["direction"], info["patterns"])[0]
            for check, report, corner in (("setup", slow, "slow"), ("hold", fast, "fast"), ("hold", slow, "slow")):
                rows.append([name(group), clock, f"{check} {corner}"] +
                            [slack_text(report["slack"][(check, group, instance)][0]) for instance in instances])
        out.append(table(["Group", "Clock", "Check"] + instances, rows))

    out += heading(12, "Worst paths and misses")
    out += [paragraph("""The following table names the worst path of each group and placement whose setup slack
        is under 0.3 ns or whose hold slack is under 0.1 ns.""")]
    rows = []
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        report = reports[session]
        for (check, group, instance), (value, start, end) in report["slack"].items():
            if value is not None and value < (0.3 if check == "setup" else 0.1):
                rows.append([session.replace("_", " "), check, name(group), instance, f"{value:+.3f}",
                             f"``{start}``", f"``{end}``"])
    out.append(table(["Session", "Check", "Group", "Placement", "Slack", "From", "To"], rows) if rows else
               paragraph("No path is that close."))
    if found:
        out.append(paragraph("The following checks fail:"))
        out += [f"- {line}" for line in found] + [""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(out).rstrip() + "\n")
    return found


def command_record(args):
    reports = {}
    for session, mode, corner, checks in SESSIONS:
        reports[session] = read_report(f"{args.flat}/{session}.txt", mode, corner, checks)
    instances = reports["func_slow"]["instances"]
    delays = read_budgets(args.sdc)
    shift_delays = read_budgets(args.shift_sdc)
    if args.write_rebudget:
        rows = rebudget_rows(reports, instances, delays, shift_delays)
        write_rebudget(args.rebudget, rows, instances, args.run_name)
        print(f"REBUDGET written to {args.rebudget}; apply it to the quarter's constraints")
    rebudget = read_rebudget(args.rebudget)
    if not args.write_rebudget:
        check_applied(rebudget, reports, delays, shift_delays)
    sources = []
    for entry in args.source + [f"block_constraints={args.sdc}", f"block_shift_constraints={args.shift_sdc}",
                                f"rebudget={args.rebudget}"]:
        item, _, path = entry.partition("=")
        if not path:
            raise RecordError(f"--source {entry}: no path")
        sources.append((item, path, digest(path)))
    found = write_record(args, reports, delays, shift_delays, rebudget, sources, commit())
    print(f"BUDGET RECORD written to {args.output}")
    for line in args.budget_over:
        print(f"BUDGET OVER {line.replace('``', '')}")
    for line in found:
        print(f"FLAT MISS {line}")
    margin, mode, group, instance, check = args.smallest_margin
    print(f"BUDGET SMALLEST MARGIN {margin:+.3f} ns: {mode} {check} {name(group)} at {instance}")
    failures = []
    if found:
        failures.append(f"flat timing fails at {len(found)} checks")
    if args.budget_over:
        failures.append(f"the top's share lies outside the quarter's budget at {len(args.budget_over)} places")
    if failures:
        raise RecordError("; ".join(failures))
    print("FLAT PASS in every placement, both modes, setup at slow and hold at fast and slow")
    print("BUDGET PASS: the top's share lies within the quarter's budget in every group and placement, both modes")


def main():
    parser = argparse.ArgumentParser(description="Budget record from the flat timing reports.")
    commands = parser.add_subparsers(dest="command", required=True)

    endpoints = commands.add_parser("endpoints", help="worst top-internal endpoints of the top's sign-off")
    endpoints.add_argument("--signoff", required=True, help="slack records of one corner")
    endpoints.add_argument("--check", choices=["setup", "hold"], required=True)
    endpoints.add_argument("--count", type=int, default=20)
    endpoints.add_argument("--output", required=True)

    record = commands.add_parser("record", help="write the budget record")
    record.add_argument("--flat", required=True, help="folder of the flat reports")
    record.add_argument("--signoff-slow", required=True)
    record.add_argument("--signoff-fast", required=True)
    record.add_argument("--signoff-spef-slow", required=True)
    record.add_argument("--signoff-spef-fast", required=True)
    record.add_argument("--sdc", required=True, help="the block's functional constraints")
    record.add_argument("--shift-sdc", required=True, help="the block's shift constraints")
    record.add_argument("--rebudget", required=True, help="table of the one rebudget")
    record.add_argument("--write-rebudget", action="store_true", help="write that table from this run")
    record.add_argument("--correlation-count", type=int, default=20)
    record.add_argument("--run-name", required=True)
    record.add_argument("--target", required=True, help="make target that runs this")
    record.add_argument("--source", action="append", default=[], metavar="NAME=PATH")
    record.add_argument("--unannotated-limit", type=int, default=0, help="most drivers without parasitics")
    record.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if args.command == "endpoints":
            command_endpoints(args)
        else:
            command_record(args)
    except RecordError as error:
        print(f"BUDGET RECORD FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
