#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate-level netlist and write the shift test's inputs."""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^\\?spare_")
LOCKUP_LATCH = re.compile(r"^DLL")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|[{},]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def net_name(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def expand(expr, module):
    """Bits of a connection, most significant first."""
    expr = expr.strip()
    if not expr:
        return []
    bits = []
    for token in TOKEN.findall(expr):
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                bits.extend(["1'bx"] * int(size))
            else:
                number = int(digits, base)
                bits.extend("1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size))))
            continue
        name = net_name(token)
        if "[" not in name and name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, i) for i in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def split_connections(body):
    """Pin connections of an instance: [(pin, expression)]."""
    connections = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body[start:])
        if not match:
            raise NetlistError("unreadable connection near '%s'" % body[start:start + 60])
        depth = 1
        index = start + match.end()
        begin = index
        while depth:
            if index >= len(body):
                raise NetlistError("unbalanced connection of pin %s" % match.group(1))
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections.append((match.group(1), body[begin:index - 1]))
        position = index
    return connections


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\bendmodule\b", "endmodule;", text)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                match = re.match(r"module\s+(\\\S+|\w+)", statement)
                module = Module(net_name(match.group(1)))
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError("%s: statement outside a module: %s" % (path, statement[:80]))
            if keyword == "endmodule":
                module = None
                continue
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [net_name(name) for name in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", match.group(4))]
                for name in names:
                    if match.group(2) is not None:
                        module.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if keyword != "wire":
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not match:
                    raise NetlistError("%s: unreadable assign: %s" % (path, statement[:80]))
                left = expand(match.group(1), module)
                right = expand(match.group(2), module)
                if len(left) != len(right):
                    raise NetlistError("%s: assign of unequal widths: %s" % (path, statement[:80]))
                module.aliases.extend(zip(left, right))
                continue
            if keyword in ("supply0", "supply1", "parameter", "localparam"):
                continue
            match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise NetlistError("%s: unreadable statement: %s" % (path, statement[:120]))
            master, name, body = match.groups()
            module.instances.append((net_name(master), net_name(name), split_connections(body)))
    return modules


class Graph:
    """Drivers and loads of the bits of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = {}
        for master, name, connections in module.instances:
            pins = {}
            for pin, expr in connections:
                bits = expand(expr, module)
                sub = modules.get(master)
                if sub is not None:
                    direction = sub.ports.get(pin)
                    if direction is None:
                        raise NetlistError("%s has no port %s" % (master, pin))
                    if pin in sub.widths:
                        high, low = sub.widths[pin]
                        step = -1 if high >= low else 1
                        names = ["%s[%d]" % (pin, i) for i in range(high, low + step, step)]
                    else:
                        names = [pin]
                    if len(names) != len(bits):
                        raise NetlistError("%s.%s: %d bits for a port of %d" % (name, pin, len(bits), len(names)))
                    for pin_bit, bit in zip(names, bits):
                        pins[pin_bit] = bit
                        self._attach(bit, name, pin_bit, direction == "output")
                else:
                    if len(bits) > 1:
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = bit
                        continue
                    if bits:
                        pins[pin] = bits[0]
                        self._attach(bits[0], name, pin, pin in CELL_OUTPUTS)
            self.pins[name] = (master, pins)
        for left, right in module.aliases:
            self.loads[right].append(("assign", left))
        for port, direction in module.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

    def _attach(self, bit, instance, pin, is_output):
        if bit.startswith("1'b"):
            return
        if is_output:
            self.driver[bit] = (instance, pin)
        else:
            self.loads[bit].append((instance, pin))

    def port_bits(self, port):
        if port in self.module.widths:
            high, low = self.module.widths[port]
            return ["%s[%d]" % (port, i) for i in range(min(high, low), max(high, low) + 1)]
        return [port]

    def master(self, instance):
        return self.pins[instance][0]

    def pin(self, instance, pin):
        return self.pins[instance][1].get(pin)

    def clock_root(self, bit):
        """The port behind a clock pin's bit, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.driver.get(bit)
            if driver is None:
                for left, right in self.module.aliases:
                    if left == bit:
                        bit = right
                        break
                else:
                    return None
                continue
            instance, pin = driver
            if instance == "port":
                return pin
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                bit = self.pin(instance, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                bit = self.pin(instance, "A")
            else:
                return None
            if bit is None:
                return None
        return None

    def next_stage(self, bit, latches):
        """Scan ends fed by a bit through buffers, inverters and lockup latches: [(kind, instance, pin, inverted)].
        The latches passed on the way are added to latches."""
        ends = []
        todo = [(bit, 0)]
        seen = set()
        while todo:
            bit, inverted = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin in self.loads.get(bit, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        ends.append(("port", None, pin, inverted))
                    continue
                if instance == "assign":
                    todo.append((pin, inverted))
                    continue
                master = self.master(instance)
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        ends.append(("block", instance, pin, inverted))
                    continue
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin(instance, "Y")
                    if output is not None:
                        todo.append((output, inverted ^ bool(INVERTER.match(master))))
                elif pin == "A" and instance.lstrip("\\").startswith("scan_out_gate_"):
                    # a chain's end gate, open while scan_en is high
                    output = self.pin(instance, "Y")
                    if output is not None:
                        todo.append((output, inverted))
                elif pin == "D" and LOCKUP_LATCH.match(master):
                    # a lockup latch between two clock leaves, open while its clock is low
                    latches.append(instance)
                    output = self.pin(instance, "Q")
                    if output is not None:
                        todo.append((output, inverted))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    ends.append(("flop", instance, pin, inverted))
        return ends


def trace(module_name, modules, cache):
    """Chains of a module by scan_in bit: {index: chain}."""
    if module_name in cache:
        return cache[module_name]
    module = modules[module_name]
    graph = Graph(module, modules)
    problems = []
    chains = {}
    on_chain = {}
    inputs = [bit for bit in graph.port_bits("scan_in")] if "scan_in" in module.ports else []
    if not inputs:
        raise NetlistError("%s has no scan_in port" % module_name)
    for scan_in in inputs:
        index = int(re.search(r"\[(\d+)\]", scan_in).group(1))
        bit = scan_in
        length = 0
        inversions = 0
        clocks = set()
        blocks = []
        end = None
        head = tail = None
        while True:
            latches = []
            ends = graph.next_stage(bit, latches)
            for latch in latches:
                clocks.add(graph.clock_root(graph.pin(latch, "CLK")))
            if not ends:
                problems.append("chain %d stops after %d flops at %s" % (index, length, bit))
                break
            if len(ends) > 1:
                problems.append("chain %d forks after %d flops: %s" % (index, length, ", ".join(str(e[1] or e[2]) for e in ends[:4])))
                break
            kind, instance, pin, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                end = pin
                break
            if instance in on_chain and kind == "flop":
                problems.append("%s is on chains %d and %d" % (instance, on_chain[instance], index))
                break
            if kind == "flop":
                on_chain[instance] = index
                length += 1
                inversions += 1
                clocks.add(graph.clock_root(graph.pin(instance, "CLK")))
                head = head or instance
                tail = instance
                bit = graph.pin(instance, "QN")
                if bit is None:
                    problems.append("chain %d stops at %s, whose QN is open" % (index, instance))
                    break
                continue
            master = graph.master(instance)
            inner = trace(master, modules, cache)
            sub_index = int(re.search(r"\[(\d+)\]", pin).group(1))
            sub = inner[sub_index]
            length += sub["length"]
            inversions += sub["inversions"]
            block_clock = graph.clock_root(graph.pin(instance, sub["clock"])) if sub["clock"] else None
            clocks.add(block_clock)
            blocks.append("%s/%d" % (instance, sub_index))
            head = head or "%s/%s" % (instance, sub["head"])
            tail = "%s/%s" % (instance, sub["tail"])
            bit = graph.pin(instance, sub["end"])
            if bit is None:
                problems.append("chain %d: %s.%s is open" % (index, instance, sub["end"]))
                break
        if end is not None and end != "scan_out[%d]" % index:
            problems.append("chain %d runs from %s to %s" % (index, scan_in, end))
        if len(clocks) != 1 or None in clocks:
            problems.append("chain %d runs on clocks %s" % (index, sorted(str(c) for c in clocks)))
        chains[index] = {
            "index": index, "length": length, "inversions": inversions % 2,
            "clock": sorted(str(c) for c in clocks)[0] if clocks else None,
            "end": end, "head": head, "tail": tail, "blocks": blocks,
        }
    # The late change's spare flops stand off every chain, with SE and SI tied.
    flops = [name for master, name, _ in module.instances if SCAN_FLOP.match(master) and not SPARE.match(name)]
    stray = [name for name in flops if name not in on_chain]
    if stray:
        problems.append("%d scan flops of %s on no chain, such as %s" % (len(stray), module_name, stray[0]))
    if problems:
        raise NetlistError("; ".join(problems[:10]))
    cache[module_name] = chains
    return chains


TIED_HIGH = {"scan_en", "scan_mode"}
CLOCKS = ("clk", "apb_clk")


def write_wrapper(path, module, chains):
    """The design under test with the bench's uniform scan ports; every other input is tied low."""
    width = len(chains)
    lines = [
        "// Written by scan_chains.py from the netlist of %s" % module.name,
        "module scan_dut (input wire clk, input wire apb_clk, input wire [%d:0] scan_in, output wire [%d:0] scan_out);" % (width - 1, width - 1),
        "    %s dut (" % module.name,
    ]
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append("        .%s(%s)" % (port, port))
        elif port in CLOCKS:
            connections.append("        .%s(%s)" % (port, port))
        elif direction == "input":
            size = 1
            if port in module.widths:
                high, low = module.widths[port]
                size = abs(high - low) + 1
            value = "1'b1" if port in TIED_HIGH else "%d'd0" % size
            connections.append("        .%s(%s)" % (port, value))
        else:
            connections.append("        .%s()" % port)
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain table for the bench, one chain a line")
    parser.add_argument("--wrapper", required=True, help="wrapper module scan_dut to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError("no module %s in %s" % (args.top, " ".join(args.netlists)))
        chains = trace(args.top, modules, {})
        module = modules[args.top]
        if sorted(chains) != list(range(len(chains))):
            raise NetlistError("scan_in bits are not 0 to %d" % (len(chains) - 1))
        if "scan_out" not in module.widths or abs(module.widths["scan_out"][0] - module.widths["scan_out"][1]) + 1 != len(chains):
            raise NetlistError("scan_in and scan_out differ in width")

        # The top's chains 4k to 4k+3 are slice k's.
        blocks = {name for master, name, _ in module.instances if master in modules}
        for index, chain in chains.items():
            slice_name = "u_slice_%d" % (index // 4)
            if slice_name in blocks and chain["blocks"] != ["%s/%d" % (slice_name, index % 4)]:
                raise NetlistError("chain %d passes %s, not %s/%d" % (index, chain["blocks"] or "no slice", slice_name, index % 4))
            if slice_name not in blocks and chain["blocks"]:
                raise NetlistError("chain %d passes %s" % (index, chain["blocks"]))
    except (NetlistError, OSError) as error:
        print("FAIL scan trace: %s" % error)
        return 1

    with open(args.table, "w") as handle:
        for index in sorted(chains):
            chain = chains[index]
            handle.write("%x %x\n" % (chain["length"], chain["inversions"]))
    write_wrapper(args.wrapper, module, chains)
    with open(args.report, "w") as handle:
        handle.write("chain  clock    flops  inverts  through       head .. tail\n")
        for index in sorted(chains):
            chain = chains[index]
            handle.write("%5d  %-7s %6d  %7s  %-12s  %s .. %s\n" % (
                index, chain["clock"], chain["length"], "yes" if chain["inversions"] else "no",
                ",".join(chain["blocks"]) or "-", chain["head"], chain["tail"]))
    lengths = [chains[i]["length"] for i in sorted(chains)]
    print("scan trace: %d chains of %s, %d flops in all" % (len(chains), args.top, sum(lengths)))
    print("FIGURE scan_chain_lengths %s" % " ".join(str(n) for n in lengths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
