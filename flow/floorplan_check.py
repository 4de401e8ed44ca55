#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_check.py    Placed level against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------
TARGETS = {
    "quarter": {
        "utilization": 0.52,
        "sram_halo_um": 40.0,
        "sram_orientation": "FS",
        "hit_column_pitch_um": 100.0,
        "hit_column_offset_um": 35.0,
        "pin_sides": {"hit": "north", "other": "north"},
        "top_signal_layer": "Metal5",
        "chains": {"clk": 8, "ring_clk": 1},
    },
    "correlator": {
        "utilization": 0.46,
        "sram_halo_um": 40.0,
        "quarter_pitch_um": 3000.0,
        "quarter_offset_um": 15.0,
        "quarter_orientation": "N",
        "hit_column_pitch_um": 100.0,
        "hit_column_offset_um": 50.0,
        "pin_sides": {"hit": "north", "other": "east"},
        "top_signal_layer": "TopMetal1",
        "chains": {"clk": 8, "ring_clk": 1},
        "lockup_cell": "sg13g2_dllrq_1",
    },
}

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01


class Check:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, problems, note=""):
        if problems:
            self.failures += 1
            print(f"CHECK {name}: FAIL ({len(problems)}) {problems[0]}")
            for problem in problems[1:10]:
                print(f"  {problem}")
        else:
            print(f"CHECK {name}: pass{' (' + note + ')' if note else ''}")


# ----------------------------------------------------------------------
# LEF: size, class and pin directions of each master
# ----------------------------------------------------------------------
def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1].rstrip(";")
                masters[name]["outputs" if direction == "OUTPUT" else "inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


# ----------------------------------------------------------------------
# DEF: outline, rows, components, pins and nets
# ----------------------------------------------------------------------
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    design["rows"] = rows

    parts = sections(text)
    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }
    design["components"] = components

    pins = {}
    for statement in parts["PINS"].split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            pins[match.group(1)] = None
            continue
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1),
            "box": pin_box([int(value) for value in layer.groups()[1:]], int(place.group(2)), int(place.group(3)), place.group(4)),
        }
    design["pins"] = pins

    nets = {}
    for statement in parts["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets

    blockages = []
    for statement in parts.get("BLOCKAGES", "").split(";"):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match and not re.search(r"SOFT|PARTIAL", match.group(1)):
            blockages.append(tuple(int(value) for value in match.groups()[1:]))
    design["blockages"] = blockages
    return design


def pin_box(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orient]
    return (x + turned[0], y + turned[1], x + turned[2], y + turned[3])


def instance_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


# ----------------------------------------------------------------------
# Flow settings: make variables and the router's signal layers
# ----------------------------------------------------------------------
def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def route_layer_ranges(path):
    with open(path) as script:
        text = script.read()
    ranges = {}
    for kind, low, high in re.findall(r"-(signal|clock) (\w+)-(\w+)", text):
        ranges[kind] = (low, high)
    return ranges


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
def check_utilization(check, design, masters, target, settings):
    problems = []
    if abs(float(settings.get("TARGET_UTILIZATION", "nan")) - target) > 1e-6:
        problems.append(f"TARGET_UTILIZATION is {settings.get('TARGET_UTILIZATION')}, the floorplan asks {target:.2f}")
    dbu = design["dbu"]
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            problems.append(f"no LEF for {component['master']}")
            break
        if "SPACER" in master["class"] or re.search(r"(fill|decap)", component["master"]):
            continue
        width, height = master["size"]
        area += width * height
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    row_height = min(masters[name]["size"][1] for name in masters if masters[name]["class"] == "CORE" and masters[name]["size"][1] > 0)
    top = max(row[1] for row in design["rows"]) + round(row_height * dbu)
    core = (right - left) * (top - bottom) / dbu / dbu
    utilization = area / core
    if abs(utilization - target) > TOLERANCE:
        problems.append(f"utilization {utilization:.3f}, target {target:.2f} +- {TOLERANCE:.2f}")
    check.verdict("utilization", problems, f"{utilization:.3f} of {core:.0f} um2, target {target:.2f}")


def uncovered(zone, covers):
    pieces = [zone]
    for cover in covers:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if cover[0] >= x2 or cover[2] <= x1 or cover[1] >= y2 or cover[3] <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if x1 < cover[0]:
                remaining.append((x1, y1, cover[0], y2))
            if cover[2] < x2:
                remaining.append((cover[2], y1, x2, y2))
            middle = (max(x1, cover[0]), min(x2, cover[2]))
            if y1 < cover[1]:
                remaining.append((middle[0], y1, middle[1], cover[1]))
            if cover[3] < y2:
                remaining.append((middle[0], cover[3], middle[1], y2))
        pieces = remaining
    return pieces


def check_keep_outs(check, design, masters, targets, settings, legal):
    problems = []
    dbu = design["dbu"]
    die = design["die"]
    halo = targets["sram_halo_um"]
    configured = settings.get("MACRO_PLACE_HALO", "").split()
    if [float(value) for value in configured] != [halo, halo]:
        problems.append(f"MACRO_PLACE_HALO is '{' '.join(configured)}', the floorplan asks {halo:.0f} um")

    # Each SRAM with its halo, and each hardened block, clipped to the die
    keep_outs = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            box = instance_box(component, masters, dbu)
            grow = round(halo * dbu) if component["master"].startswith("RM_") else 0
            zone = (max(die[0], box[0] - grow), max(die[1], box[1] - grow), min(die[2], box[2] + grow), min(die[3], box[3] + grow))
            keep_outs.append((name, zone))
            if uncovered(zone, design["blockages"]):
                problems.append(f"keep-out of {name} is not a hard placement blockage throughout")

    # Cells are judged once they are legal, and only by the blockages before that
    if legal:
        for name, component in design["components"].items():
            if not masters[component["master"]]["class"].startswith("CORE"):
                continue
            box = instance_box(component, masters, dbu)
            for macro, zone in keep_outs:
                if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                    problems.append(f"{name} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) lies in the keep-out of {macro}")
    scope = "cells and blockages" if legal else "blockages only, cells not legalized yet"
    check.verdict("keep_outs", problems, f"{len(keep_outs)} macros, SRAM halo {halo:.0f} um, {scope}")


def edge_of(box, die):
    sides = []
    if box[3] == die[3]:
        sides.append("north")
    if box[1] == die[1]:
        sides.append("south")
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    return sides


def check_pins(check, design, targets):
    problems = []
    die = design["die"]
    dbu = design["dbu"]
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            problems.append(f"{name} is not placed")
            continue
        kind = "hit" if re.match(r"hit(_west|_east)?\[", name) else "other"
        sides = edge_of(pin["box"], die)
        wanted = targets["pin_sides"][kind]
        if sides != [wanted]:
            problems.append(f"{name} on the {' and '.join(sides) or 'inside'} edge, not {wanted}")
        counts[wanted] = counts.get(wanted, 0) + 1
    check.verdict("pin_sides", problems, ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    problems = []
    pitch = targets["hit_column_pitch_um"]
    offset = targets["hit_column_offset_um"]
    width = (die[2] - die[0]) / dbu
    hits = 0
    for name, pin in design["pins"].items():
        match = re.match(r"(hit|hit_west|hit_east)\[(\d+)\]$", name)
        if not match or pin is None:
            continue
        hits += 1
        x = (pin["box"][0] + pin["box"][2]) / 2 / dbu
        if match.group(1) == "hit":
            column = int(match.group(2)) // 16
            centre = pitch * column + offset
            if abs(x - centre) > pitch / 2:
                problems.append(f"{name} at x = {x:.2f}, outside column {column} centred at {centre:.2f}")
        elif match.group(1) == "hit_west" and x > offset:
            problems.append(f"{name} at x = {x:.2f}, not at the west end")
        elif match.group(1) == "hit_east" and x < width - offset:
            problems.append(f"{name} at x = {x:.2f}, not at the east end")
    check.verdict("hit_groups", problems, f"{hits} hit pins under their columns")


def check_macros(check, design, masters, level, targets):
    problems = []
    dbu = design["dbu"]
    placed = []
    for name, component in sorted(design["components"].items()):
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        placed.append(name)
        if component["status"] not in ("FIXED", "COVER"):
            problems.append(f"{name} is {component['status']}, not fixed")
        if component["master"].startswith("RM_") and level == "quarter" and component["orient"] != targets["sram_orientation"]:
            problems.append(f"{name} is {component['orient']}, not {targets['sram_orientation']} (MX)")
        match = re.match(r"u_quarter_(\d+)$", name)
        if match:
            index = int(match.group(1))
            x = targets["quarter_pitch_um"] * index + targets["quarter_offset_um"]
            if component["orient"] != targets["quarter_orientation"]:
                problems.append(f"{name} is {component['orient']}, not R0")
            if abs(component["x"] - round(x * dbu)) > 0:
                problems.append(f"{name} at x = {component['x'] / dbu:.3f}, not {x:.3f}")
    check.verdict("macros", problems, f"{len(placed)} placed as planned")


def check_layers(check, design, targets, settings, ranges):
    problems = []
    top = targets["top_signal_layer"]
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    for label, value in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        if value not in LAYERS:
            problems.append(f"{label} is {value}")
    if not problems:
        if LAYERS.index(high) != LAYERS.index(top):
            problems.append(f"MAX_ROUTING_LAYER is {high}, the floorplan asks {top}")
        if LAYERS.index(low) > LAYERS.index(high):
            problems.append(f"MIN_ROUTING_LAYER {low} lies above {high}")
        for kind in ("signal", "clock"):
            if ranges.get(kind) != (low, high):
                problems.append(f"router {kind} layers {ranges.get(kind)}, configuration {low}-{high}")
        for name, pin in design["pins"].items():
            if pin is not None and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(top):
                problems.append(f"pin {name} on {pin['layer']}, above {top}")
    check.verdict("routing_layers", problems, f"signals {low}-{high}")


# ----------------------------------------------------------------------
# Scan chains, traced from each scan input through buffers, lockup
# latches and hardened blocks
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.port = {}
        for name, pin in design["pins"].items():
            if pin is not None:
                self.port[pin["net"]] = name
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = net
                if pin in masters[self.components[inst]["master"]]["outputs"]:
                    self.driver[net] = inst
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    # The cell behind a net, looking through buffers and inverters
    def source(self, net):
        for _ in range(16):
            inst = self.driver.get(net)
            if inst is None or not re.match(r"sg13g2_(buf|inv)_", self.master(inst)):
                return inst
            net = self.net_of.get((inst, "A"))
        return None

    # The clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in self.port:
                return self.port[net]
            source = self.driver.get(net)
            if source is None:
                return None
            net = self.net_of.get((source, "CLK"), self.net_of.get((source, "A")))
        return None


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


# Chain pins that a net reaches through buffers and inverters: scan inputs of flip-flops,
# lockup latches, scan inputs of hardened blocks, and the scan output port
def chain_steps(netlist, net, end, lockup_cell):
    steps = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end:
            steps.append((None, None, "end"))
        for inst, pin in netlist.loads.get(current, []):
            master = netlist.master(inst)
            if is_scan_flop(master) and pin == "SCD":
                steps.append((inst, "Q", "flop"))
            elif master == lockup_cell and pin == "D":
                steps.append((inst, "Q", "latch"))
            elif netlist.masters[master]["class"].startswith("BLOCK") and pin.startswith("scan_in["):
                steps.append((inst, pin.replace("scan_in", "scan_out"), "block"))
            elif re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                output = netlist.net_of.get((inst, "X" if "_buf_" in master else "Y"))
                if output is not None:
                    frontier.append(output)
    return steps


def trace_chain(netlist, start, end, lockup_cell):
    flops, blocks, latches = [], [], 0
    net = start
    visited = set()
    while True:
        if net in visited:
            return flops, blocks, latches, f"loops at net {net}"
        visited.add(net)
        steps = chain_steps(netlist, net, end, lockup_cell)
        if len(steps) != 1:
            return flops, blocks, latches, f"{'ends' if not steps else 'forks'} at net {net}"
        inst, output, kind = steps[0]
        if kind == "end":
            return flops, blocks, latches, None
        if kind == "flop":
            flops.append(inst)
        elif kind == "latch":
            latches += 1
        else:
            blocks.append(inst)
        net = netlist.net_of.get((inst, output))
        if net is None:
            return flops, blocks, latches, f"{inst}/{output} drives nothing"


def check_chains(check, design, masters, level, targets, required):
    netlist = Netlist(design, masters)
    scan_flops = sorted(name for name, component in design["components"].items() if is_scan_flop(component["master"]))
    held = [name for name in scan_flops if netlist.source(netlist.net_of.get((name, "SCD"))) == name]
    if len(held) == len(scan_flops):
        if required:
            check.verdict("scan_chains", [f"not stitched, {len(held)} scan flip-flops hold their own output"])
        else:
            print(f"CHECK scan_chains: not judged, not stitched yet ({len(held)} scan flip-flops hold their own output)")
        return

    problems = []
    on_chain = {}
    lengths = []
    domains = targets["chains"]
    count = sum(domains.values())
    for index in range(count):
        start = design["pins"].get(f"scan_in[{index}]")
        end = design["pins"].get(f"scan_out[{index}]")
        if start is None or end is None:
            problems.append(f"scan_in[{index}] or scan_out[{index}] is missing")
            continue
        flops, blocks, latches, fault = trace_chain(netlist, start["net"], end["net"], targets.get("lockup_cell"))
        if fault:
            problems.append(f"chain {index} {fault}")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"{flop} on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
        wanted = "ring_clk" if index >= domains["clk"] else "clk"
        strays = sorted({str(netlist.clock_root(flop)) for flop in flops} - {wanted})
        if strays:
            problems.append(f"chain {index} holds flip-flops clocked from {', '.join(strays)}, not only {wanted}")
        if level == "correlator" and (len(blocks) != 4 or latches != len(blocks)):
            problems.append(f"chain {index} passes {len(blocks)} quarters with {latches} lockup latches, four of each planned")
        lengths.append(str(len(flops)))
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, such as {missing[0]}")
    check.verdict("scan_chains", problems, f"{count} chains of {', '.join(lengths)} flip-flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--route-layers", required=True)
    parser.add_argument("--chains", action="store_true", help="chains must be stitched")
    parser.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    options = parser.parse_args()

    check = Check()
    targets = TARGETS[options.level]
    try:
        masters = {}
        for path in options.lef:
            read_lef(path, masters)
        design = read_def(options.def_file)
        settings = read_config(options.config)
        ranges = route_layer_ranges(options.route_layers)

        check_utilization(check, design, masters, targets["utilization"], settings)
        check_keep_outs(check, design, masters, targets, settings, not options.global_placement)
        check_pins(check, design, targets)
        check_macros(check, design, masters, options.level, targets)
        check_layers(check, design, targets, settings, ranges)
        check_chains(check, design, masters, options.level, targets, options.chains)
    except (OSError, AttributeError, KeyError, ValueError, TypeError) as error:
        print(f"CHECK input: FAIL, not read or not understood ({type(error).__name__}: {error})")
        print("FLOORPLAN CHECKS FAIL: input")
        return 2

    if check.failures:
        print(f"FLOORPLAN CHECKS FAIL: {check.failures}")
        return 1
    print("FLOORPLAN CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
