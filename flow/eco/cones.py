#!/usr/bin/env python3
# ======================================================================
# cones.py : fan-in cones of changed registers, as a layout edit
# ======================================================================
"""Write the edit that copies the fan-in cones of the named registers from
a resynthesized netlist into a routed database.

The cones are cut at registers, clock gates, macros, ports and ties. A cut
at a register or macro is joined to the net on the same pin of the instance
of the same name in the database. A cut at an input port is joined to the
net after the port buffer, so that the port keeps one load. Every gate of a
cone is a new instance, and every net inside a cone a new net.
"""

import argparse
import fnmatch
import re
import sys

BOUNDARY_CELLS = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_slgcp",
                  "sg13g2_lgcp", "RM_IHPSG13_")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


# ----------------------------------------------------------------------
# Netlist and LEF reading
# ----------------------------------------------------------------------
def pin_directions(lef_paths):
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"ECO CONES FAIL: module {top} not found in {path}")
    body = match.group(0)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[unescape(name)] = (direction, width)
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in instance.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("ECO CONES FAIL: the netlist holds assign statements, which this script does not read")
    return ports, cells


def bit_ports(ports):
    """Input port bit names, as nets appear in the netlist."""
    bits = {}
    for name, (direction, width) in ports.items():
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="instance pattern of a changed or added register")
    parser.add_argument("--prefix", required=True, help="name prefix of new instances and nets")
    parser.add_argument("--output", required=True, help="Tcl file with the edit")
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    ports, cells = read_netlist(arguments.netlist, arguments.top)
    port_bits = bit_ports(ports)

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"ECO CONES FAIL: no LEF pins for {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                driver[net] = (name, pin)

    def is_boundary(master):
        return master.startswith(BOUNDARY_CELLS)

    registers = sorted(name for name, (master, _) in cells.items() if is_boundary(master)
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.register))
    for pattern in arguments.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"ECO CONES FAIL: no register matches {pattern}")

    # Gates of the cones, from each register's data pins back to the cuts
    gates = []
    seen = set()
    cuts = {}
    pending = []
    # A pin tied to a constant is written as a tie of its own, not as a cone.
    # Clocks keep their tree, and an asynchronous reset that is not tied keeps
    # the database's reset net, since the patch changes no register's reset
    # tree.
    ties = {}
    for register in registers:
        master, pins = cells[register]
        for pin, net in pins.items():
            if directions[master].get(pin) != "input" or pin in ("CLK", "GATE"):
                continue
            if net in driver and cells[driver[net][0]][0].startswith(TIE_CELLS):
                ties[(register, pin)] = cells[driver[net][0]][0]
            elif pin != "RESET_B":
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'h0", "1'h1"):
            sys.exit(f"ECO CONES FAIL: constant {net} in a cone")
        if net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if is_boundary(master):
                cuts[net] = ("inst", name, pin)
                continue
            gates.append(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "input":
                    pending.append(input_net)
        elif port_bits.get(net) == "input":
            cuts[net] = ("port", net, "")
        else:
            sys.exit(f"ECO CONES FAIL: net {net} has no driver")

    gates = sorted(set(gates))
    new_nets = sorted({cells[gate][1][pin] for gate in gates for pin in cells[gate][1]
                       if directions[cells[gate][0]].get(pin) == "output"})
    net_index = {net: index for index, net in enumerate(new_nets)}

    # ------------------------------------------------------------------
    # The edit, in the layout tool's own database commands
    # ------------------------------------------------------------------
    def brace(text):
        return "{" + text + "}"

    with open(arguments.output, "w") as tcl:
        tcl.write("# Generated by flow/eco/cones.py from " + arguments.netlist + "; do not edit\n")
        tcl.write(f"# {len(registers)} registers, {len(gates)} gates, {len(new_nets)} nets, "
                  f"{len(cuts)} cuts\n")
        tcl.write("set eco_registers [list " + " ".join(brace(r) for r in registers) + "]\n")
        # A register whose data comes straight from a register of another clock
        # is a synchronizer's first stage, which stays off the scan chains
        for register in registers:
            master, pins = cells[register]
            role = "scan"
            source = driver.get(pins.get("D"))
            if source and is_boundary(cells[source[0]][0]) and cells[source[0]][1].get("CLK") != pins.get("CLK"):
                role = "first_stage"
            tcl.write(f"eco_register {brace(register)} {master} {role}\n")
        for net in new_nets:
            tcl.write(f"eco_net {arguments.prefix}net_{net_index[net]}\n")
        for kind, name, pin in sorted(set(cuts.values())):
            tcl.write(f"eco_cut {kind} {brace(name)} {pin or '-'}\n")

        def net_ref(net):
            if net in net_index:
                return f"new {arguments.prefix}net_{net_index[net]} -"
            kind, name, pin = cuts[net]
            return f"{kind} {brace(name)} {pin or '-'}"

        for index, gate in enumerate(gates):
            master, pins = cells[gate]
            connections = " ".join(brace(f"{pin} {net_ref(net)}") for pin, net in sorted(pins.items()))
            tcl.write(f"eco_gate {arguments.prefix}{index} {master} {brace(gate)} [list {connections}]\n")
        for register in registers:
            master, pins = cells[register]
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) != "input" or pin in ("CLK", "GATE"):
                    continue
                if (register, pin) in ties:
                    tcl.write(f"eco_tie {brace(register)} {pin} {ties[(register, pin)]}\n")
                elif pin == "RESET_B":
                    continue
                else:
                    tcl.write(f"eco_data {brace(register)} {pin} {net_ref(net)}\n")

    print(f"ECO CONES {len(registers)} registers, {len(gates)} gates, {len(new_nets)} nets, {len(cuts)} cuts")
    for kind in ("inst", "port"):
        names = sorted({name for k, name, _ in cuts.values() if k == kind})
        print(f"ECO CONES cut {kind}: {len(names)}")


if __name__ == "__main__":
    main()
