#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py    Scan chain lengths traced through a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import deque

CHAINS = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)
    text = re.sub(r"(?m)^\s*`.*$", "", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_range(words, position):
    if position < len(words) and words[position] == "[":
        return (int(words[position + 1]), int(words[position + 3])), position + 5
    return None, position


def read_netlist(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for words in statements(tokens_of(handle.read())):
                if not words:
                    continue
                keyword = words[0]
                if keyword == "module":
                    module = Module(net_name(words[1]))
                    modules[module.name] = module
                elif keyword == "endmodule":
                    module = None
                elif module is None:
                    continue
                elif keyword in ("input", "output", "inout", "wire"):
                    bounds, position = read_range(words, 1)
                    for word in words[position:]:
                        if word == ",":
                            continue
                        name = net_name(word)
                        module.ranges[name] = bounds
                        if keyword != "wire":
                            module.directions[name] = keyword
                elif keyword == "assign":
                    split = words.index("=")
                    module.assigns.append((words[1:split], words[split + 1:]))
                elif len(words) > 2:
                    read_instance(module, words)
    return modules


def read_instance(module, words):
    cell = net_name(words[0])
    position = 1
    if words[position] == "#":
        depth = 0
        while True:
            position += 1
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = net_name(words[position])
    pins = {}
    position += 2
    while position < len(words):
        if words[position] == ".":
            pin = words[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                word = words[position]
                if word == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(word)
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    expression.append(word)
                else:
                    expression.append(word)
                position += 1
            pins[pin] = expression
        position += 1
    module.instances[name] = (cell, pins)


# Bits of an expression, most significant first
def bits(module, words):
    result = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if "'" in word:
            width_text, value = word.split("'")
            value = value.lstrip("sS")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                constant = digits
            else:
                constant = bin(int(digits, 16 if base == "h" else 8 if base == "o" else 10))[2:]
            width = int(width_text) if width_text else len(constant)
            constant = constant.rjust(width, "0")[-width:]
            result.extend("1'b" + digit for digit in constant)
            position += 1
            continue
        name = net_name(word)
        if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
            result.append(f"{name}[{words[position + 2]}]")
            position += 4
            continue
        bounds, after = read_range(words, position + 1)
        if bounds is None:
            bounds = module.ranges.get(name)
        if bounds is None:
            result.append(name)
        else:
            high, low = bounds
            step = -1 if high >= low else 1
            result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        position = after
    return result


# ----------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------
class Graph:
    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(bits(module, left), bits(module, right)):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, expression in pins.items():
                wires = bits(module, expression)
                if block is not None:
                    bounds = block.ranges.get(pin)
                    direction = block.directions.get(pin, "input")
                    if bounds is None:
                        labels = [pin]
                    else:
                        high, low = bounds
                        step = -1 if high >= low else 1
                        labels = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                else:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                    labels = [pin]
                for label, wire in zip(labels, wires):
                    net = self.find(wire)
                    self.pins[(name, label)] = net
                    if direction == "output":
                        self.drivers[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def cell(self, name):
        return self.module.instances[name][0]

    # Scan inputs reached from a net through buffers, inverters and delay cells
    def scan_sinks(self, net, ports):
        sinks = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inversions = queue.popleft()
            if current in ports:
                sinks.append(("port", ports[current], None, inversions))
            for name, pin in self.loads.get(current, []):
                cell = self.cell(name)
                if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                    step = 0
                elif cell.startswith("sg13g2_inv_") and pin == "A":
                    step = 1
                elif cell.startswith("sg13g2_sdf") and pin == "SCD":
                    sinks.append(("flop", name, "Q", inversions))
                    continue
                elif cell.startswith("sg13g2_dllrq") and pin == "D":
                    sinks.append(("latch", name, "Q", inversions))
                    continue
                elif re.match(r"scan_in\[(\d+)\]$", pin) and not cell.startswith("sg13g2_"):
                    sinks.append(("block", name, pin, inversions))
                    continue
                else:
                    continue
                output = self.pins.get((name, "Y" if step else "X"))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + step))
        return sinks

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, net, ports):
        for _ in range(64):
            if net in ports:
                return ports[net]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, _ = driver
            if (name, "CLK") in self.pins:
                net = self.pins[(name, "CLK")]
            elif (name, "A") in self.pins:
                net = self.pins[(name, "A")]
            else:
                return None
        return None


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.latches = 0
        self.inverted = False
        self.clocks = set()
        self.members = []
        self.problem = ""

    @property
    def clock(self):
        return "/".join(sorted(self.clocks)) if self.clocks else "none"


def trace(module, blocks, block_chains):
    graph = Graph(module, blocks)
    outputs = {graph.find(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(CHAINS)}
    clocks = {graph.find(name): name for name in ("clk", "ring_clk")}
    chains = [trace_chain(graph, index, outputs, clocks, block_chains) for index in range(CHAINS)]
    for chain in chains:
        if not chain.problem and chain.flops == 0:
            chain.problem = "no flip-flops"
        if not chain.problem and chain.clock != CHAIN_CLOCKS[chain.index]:
            chain.problem = f"flip-flops on {chain.clock}, expected {CHAIN_CLOCKS[chain.index]}"
    return chains


def trace_chain(graph, index, outputs, clocks, block_chains):
    chain = Chain(index)
    net = graph.find(f"scan_in[{index}]")
    inversions = 0
    visited = set()
    level = None
    latched = False
    while True:
        sinks = graph.scan_sinks(net, outputs)
        if len(sinks) != 1:
            where = chain.members[-1] if chain.members else f"scan_in[{index}]"
            chain.problem = f"{'dead end' if not sinks else f'{len(sinks)} branches'} after {where}"
            break
        kind, name, pin, step = sinks[0]
        inversions += step
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain.problem = f"ends on {name}"
            break
        if name in visited:
            chain.problem = f"loop at {name}"
            break
        visited.add(name)

        # Every step between the top's own flip-flops and a block goes through a lockup latch
        if kind == "latch":
            latched = True
        else:
            step_level = name if kind == "block" else "own"
            if level is not None and step_level != level and not latched:
                chain.problem = f"no lockup latch in front of {name}"
                break
            level, latched = step_level, False

        if kind == "flop":
            chain.flops += 1
            chain.members.append(name)
            chain.clocks.add(graph.clock_port(graph.pins.get((name, "CLK")), clocks) or "unknown")
            net = graph.pins.get((name, "Q"))
        elif kind == "latch":
            chain.latches += 1
            chain.members.append(name)
            net = graph.pins.get((name, "Q"))
        else:
            bit = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            inner = block_chains[graph.cell(name)][bit]
            if inner.problem:
                chain.problem = f"{name} chain {bit}: {inner.problem}"
                break
            chain.flops += inner.flops
            chain.latches += inner.latches
            inversions += inner.inverted
            for clock in inner.clocks:
                chain.clocks.add(graph.clock_port(graph.pins.get((name, clock)), clocks) or "unknown")
            chain.members.append(f"{name}.scan_in[{bit}] .. scan_out[{bit}]")
            net = graph.pins.get((name, f"scan_out[{bit}]"))
        if net is None:
            chain.problem = f"{name} output unconnected"
            break
    chain.inverted = inversions % 2 == 1
    return chain


# ----------------------------------------------------------------------
# Cut of one chain for the fault run
# ----------------------------------------------------------------------
def cut_netlist(path, instance, out_path):
    with open(path) as handle:
        text = handle.read()
    written = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
    found = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if found is None:
        sys.exit(f"scan_chains: {instance} not found in {path}")
    start = found.start()
    end = text.index(";", start)
    body, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"scan_chains: {instance} has no SCD pin")
    with open(out_path, "w") as handle:
        handle.write(text[:start] + body + text[end:])


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------
def write_include(path, top, chains):
    def function(kind, name, values, fallback):
        lines = [f"function automatic {kind} {name}(int chain);\n", "  case (chain)\n"]
        lines += [f"    {index}: return {value};\n" for index, value in enumerate(values)]
        lines += ["  endcase\n", f"  return {fallback};\n", "endfunction\n\n"]
        return "".join(lines)

    def quoted(text):
        return '"' + text.replace("\\", "\\\\").replace('"', "'") + '"'

    with open(path, "w") as handle:
        handle.write(f"function automatic string chain_level();\n  return {quoted(top)};\nendfunction\n\n")
        handle.write(function("int", "chain_length", [str(0 if c.problem else c.flops) for c in chains], "0"))
        handle.write(function("int", "chain_latches", [str(c.latches) for c in chains], "0"))
        handle.write(function("bit", "chain_inverted", ["1'b1" if c.inverted else "1'b0" for c in chains], "1'b0"))
        handle.write(function("bit", "chain_ring", ["1'b1" if c.clock == "ring_clk" else "1'b0" for c in chains], "1'b0"))
        handle.write(function("string", "chain_clock", [quoted(c.clock) for c in chains], '"none"'))
        handle.write(function("string", "chain_problem", [quoted(c.problem) for c in chains], '"no such chain"'))


def summary(level, chain):
    polarity = "inverted  " if chain.inverted else ""
    return (f"{level:<12} chain {chain.index}  {chain.clock:<8}  {chain.flops:5d} flip-flops  "
            f"{chain.latches} latches  {polarity}{chain.problem or 'traced'}")


def coverage(module, chains):
    # Spare flip-flops (spare_*) stay off the chains until a metal fix uses them
    scan_flops = {name for name, (cell, _) in module.instances.items() if cell.startswith("sg13g2_sdf")}
    on_chains = {name for chain in chains for name in chain.members}
    spares = sorted(name for name in scan_flops - on_chains if name.startswith("spare_"))
    unchained = len(scan_flops - on_chains) - len(spares)
    text = f"{module.name:<12} {len(scan_flops)} scan flip-flops of its own, {unchained} on no chain"
    if spares:
        text += f", {len(spares)} spares off the chains: {' '.join(spares)}"
    return unchained, text


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--members", help="chain members, one a line")
    parser.add_argument("--cut-chain", type=int, help="chain whose middle flip-flop loses its scan input")
    parser.add_argument("--cut-out", help="netlist copy with the cut")
    args = parser.parse_args()
    if args.cut_chain is not None and not args.cut_out:
        parser.error("--cut-chain needs --cut-out")

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan_chains: module {args.top} not found")

    # Hardened blocks first, so that the top adds their chains in
    top = modules[args.top]
    blocks = {name: module for name, module in modules.items() if name != args.top}
    block_chains = {}
    for name, module in blocks.items():
        if any(cell == name for cell, _ in top.instances.values()):
            block_chains[name] = trace(module, {}, {})
    chains = trace(top, blocks, block_chains)

    unchained = 0
    for name, inner in block_chains.items():
        for chain in inner:
            print(summary(name, chain))
        count, text = coverage(blocks[name], inner)
        unchained += count
        print(text)
    for chain in chains:
        print(summary(args.top, chain))
    count, text = coverage(top, chains)
    unchained += count
    print(text)

    if args.include:
        write_include(args.include, args.top, chains)
    if args.members:
        with open(args.members, "w") as handle:
            for chain in chains:
                for position, name in enumerate(chain.members):
                    handle.write(f"{chain.index} {position} {name}\n")

    # A broken chain leaves the flip-flops behind the break on no chain, and
    # fails on its own; otherwise a scan flip-flop on no chain fails here
    broken = any(chain.problem for chain in chains) or any(
        chain.problem for inner in block_chains.values() for chain in inner)
    if unchained and not broken:
        sys.exit(f"scan_chains: {unchained} scan flip-flops on no chain")

    if args.cut_chain is not None:
        chain = chains[args.cut_chain]
        flops = [name for name in chain.members if top.instances.get(name, ("",))[0].startswith("sg13g2_sdf")]
        if chain.problem or len(flops) < 3:
            sys.exit(f"scan_chains: chain {args.cut_chain} can't be cut ({chain.problem or 'too short'})")
        victim = flops[len(flops) // 2]
        cut_netlist(args.netlist[0], victim, args.cut_out)
        print(f"cut: chain {args.cut_chain} flip-flop {len(flops) // 2} of {len(flops)}, {victim}, scan input tied low")


if __name__ == "__main__":
    main()
