#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_anatomy.py    One flat timing path, stage by stage, with its layout
# ----------------------------------------------------------------------
# Reads the path that a flat session reported through a quarter port group
# in one placement (the .paths file of make flat-timing), and the top's
# routed DEF. Gives, for each stage of the path that lies in the top, the
# cell, its size and place, the delay and slew, and the routed wire of the
# net that it drives, by layer; then the launch clock's arrival against the
# mean arrival at the quarter's registers, from the same session's report.

import argparse
import math
import re
import sys


class AnatomyError(Exception):
    pass


POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?(?:([\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def read_path(paths_file, group, instance, check):
    """Lines of the path under the header '==== GROUP INSTANCE CHECK'."""
    try:
        text = open(paths_file).read()
    except OSError as error:
        raise AnatomyError(f"{paths_file}: {error}")
    header = f"==== {group} {instance} {check}"
    start = text.find(header + "\n")
    if start < 0:
        raise AnatomyError(f"{paths_file}: no path '{header}'")
    end = text.find("\n==== ", start + len(header))
    block = text[start:end if end > 0 else len(text)]
    launch = re.search(r"^\s+([-\d.]+)\s+([-\d.]+)\s+clock network delay \(propagated\)", block, re.M)
    if not launch:
        raise AnatomyError(f"{header}: no launch clock delay")
    points = []
    for line in block.splitlines():
        # Fanout, cap and slew columns may be empty, so match from the end
        match = re.match(r"^(.*?)([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$", line)
        if not match:
            continue
        columns = match.group(1).split()
        if len(columns) == 3:
            fanout, cap, slew = int(columns[0]), float(columns[1]), float(columns[2])
        elif len(columns) == 1:
            fanout, cap, slew = None, None, float(columns[0])
        elif not columns:
            fanout, cap, slew = None, None, None
        else:
            raise AnatomyError(f"{header}: unparsed line: {line.strip()}")
        points.append({"fanout": fanout, "cap": cap, "slew": slew, "delay": float(match.group(2)),
                       "time": float(match.group(3)), "edge": match.group(4), "pin": match.group(5),
                       "master": match.group(6)})
    if not points:
        raise AnatomyError(f"{header}: no path points")
    startpoint = re.search(r"^Startpoint: (\S+)", block, re.M)
    endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
    return {"launch": float(launch.group(2)), "points": points, "start": startpoint.group(1),
            "end": endpoint.group(1), "header": header}


def clock_mean(report_file, clock, instance):
    try:
        text = open(report_file).read()
    except OSError as error:
        raise AnatomyError(f"{report_file}: {error}")
    match = re.search(rf"^clock_mean {clock} (.*)$", text, re.M)
    if not match:
        raise AnatomyError(f"{report_file}: no clock_mean of {clock}")
    fields = match.group(1).split()
    means = dict(zip(fields[0::2], (float(value) for value in fields[1::2])))
    if instance not in means:
        raise AnatomyError(f"{report_file}: no mean arrival for {instance}")
    return means[instance]


def plain(name):
    return name.replace("\\", "")


def read_def(def_file, instances, pins):
    """Place and master of the named instances, and the routed wire of the nets on the named pins."""
    try:
        stream = open(def_file)
    except OSError as error:
        raise AnatomyError(f"{def_file}: {error}")
    units = None
    places = {}
    nets = {}
    section = None
    statement = []
    with stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            tokens = text.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            if section == "COMPONENTS":
                name = plain(tokens[1])
                if name in instances:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    places[name] = (tokens[2], int(match.group(1)), int(match.group(2)), match.group(3)) \
                        if match else (tokens[2], None, None, None)
            else:
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                joined = {(plain(inst), pin) for inst, pin in connections}
                wanted = joined & pins
                if wanted:
                    nets[plain(tokens[1])] = {"pins": sorted(joined), "wire": wire_lengths(text),
                                              "for": sorted(wanted)}
    if units is None:
        raise AnatomyError(f"{def_file}: no UNITS line")
    return units, places, nets


def wire_lengths(text):
    """Routed length on each layer of one net's statement, in database units."""
    lengths = {}
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
    if len(routing) < 2:
        return lengths
    for piece in re.split(r"\bNEW\b", routing[1]):
        tokens = piece.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                index += 6
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
                continue
            if token.startswith("+"):
                break
            index += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="A flat path through a quarter port group, stage by stage.")
    parser.add_argument("--paths", required=True, help=".paths file of one flat session")
    parser.add_argument("--report", required=True, help="report of the same session, for the clock means")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--group", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--check", default="setup")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        path = read_path(args.paths, args.group, args.instance, args.check)
        mean = clock_mean(args.report, args.clock, args.instance)
        points = path["points"]
        top_points = [point for point in points if not point["pin"].startswith(args.instance + "/")]
        instances = {point["pin"].rsplit("/", 1)[0] for point in top_points}
        pins = {tuple(point["pin"].rsplit("/", 1)) for point in top_points if point["fanout"] is not None}
        units, places, nets = read_def(args.def_file, instances, pins)
    except AnatomyError as error:
        print(f"ANATOMY FAIL: {error}")
        return 1

    missing = sorted(instances - set(places))
    if missing:
        print(f"ANATOMY FAIL: {args.label}: instances not in the DEF: {' '.join(missing)}")
        return 1
    net_of = {}
    for net, info in nets.items():
        for pin in info["for"]:
            net_of[pin] = (net, info)

    print(f"ANATOMY {args.label}: {path['header'][5:]}")
    print(f"ANATOMY {args.label}: launch {path['start']} clock arrival {path['launch']:.3f} ns, "
          f"mean arrival at {args.instance}'s registers {mean:.3f} ns, difference {path['launch'] - mean:+.3f} ns")
    rows = []
    previous_xy = None
    pin_arrival = None
    for point in points:
        name = point["pin"]
        inside = name.startswith(args.instance + "/")
        inst, pin = name.rsplit("/", 1)
        if inside:
            if pin_arrival is None:
                pin_arrival = point["time"] - point["delay"]
            continue
        master, x, y, orient = places[inst]
        xy = (x / units, y / units) if x is not None else None
        # Manhattan distance from the driver of the stage before
        step = ""
        if xy and previous_xy and point["fanout"] is not None:
            step = f"{abs(xy[0] - previous_xy[0]) + abs(xy[1] - previous_xy[1]):.0f}"
        wire = ""
        if point["fanout"] is not None:
            if (inst, pin) not in net_of:
                print(f"ANATOMY FAIL: {args.label}: no net on {name} in the DEF")
                return 1
            net, info = net_of[(inst, pin)]
            total = sum(info["wire"].values()) / units
            layers = " ".join(f"{layer}:{length / units:.0f}" for layer, length in sorted(info["wire"].items()))
            wire = f"{total:.0f} um ({layers})" if info["wire"] else "unrouted"
            previous_xy = xy
        rows.append([name, point["master"], f"{xy[0]:.1f},{xy[1]:.1f}" if xy else "-", step,
                     "" if point["fanout"] is None else str(point["fanout"]),
                     "" if point["cap"] is None else f"{point['cap']:.3f}",
                     "" if point["slew"] is None else f"{point['slew']:.2f}",
                     f"{point['delay']:.2f}", f"{point['time']:.2f}", wire])
    header = ["Pin", "Cell", "x,y um", "Hop um", "Fanout", "Cap pF", "Slew", "Delay", "Time", "Wire driven"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print(f"ANATOMY {args.label}: " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if pin_arrival is None:
        print(f"ANATOMY FAIL: {args.label}: the path does not reach {args.instance}")
        return 1
    print(f"ANATOMY {args.label}: arrival at the output of the last driver in the top {pin_arrival:.3f} ns, "
          f"{pin_arrival - mean:.3f} ns after the mean (the share adds the wire to the pin)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
