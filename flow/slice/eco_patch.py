"""Netlist patch of the late change on the frozen slice.

The nets that carry the old amount, the selected counter, the raised counter
and the hit word are found by function: both netlists are simulated on the
same random register states and SRAM outputs. The patch drives those nets
from new logic, the hit's part copied from the patched RTL's synthesis, and
the patched frozen netlist must then match that synthesis at every register,
SRAM input and port.
"""

import argparse
import collections
import functools
import gzip
import random
import re
import sys

PATTERN_BITS = 16384
CELL = {
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "and3": "AND3x1_ASAP7_75t_L",
    "and4": "AND4x1_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "maj": "MAJx2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_R",
}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("\n    }")[0])
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].append(pin.group(1))
            cells.setdefault(name, cell)
    return cells


@functools.lru_cache(maxsize=None)
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return compile(expression.strip(), function, "eval")


# Structural Verilog of one flat module
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.assigns = []
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
            self.assigns.append((self.net(left), self.net(right)))
        body = re.sub(r"\bassign\s+[^;]+;", "", text)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.S | re.M):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "reg"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    items = [self.net(item) for item in value[1:-1].split(",")]
                    for index, item in enumerate(reversed(items)):
                        connections[f"{pin}[{index}]"] = item
                elif value:
                    connections[pin] = self.net(value)
            self.instances[name.lstrip("\\")] = (cell, connections)

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
        return text


def pin_base(pin):
    return pin.split("[")[0]


def random_word(key, seed):
    # Half the patterns are uniform, a quarter mostly ones and a quarter
    # mostly zeros (15 in 16), so that long carries and saturation occur.
    source = random.Random(f"{seed}:{key}")
    quarter = PATTERN_BITS // 4
    words = [source.getrandbits(quarter) for _ in range(8)]
    ones = words[0] | words[1] | words[2] | words[3]
    zeros = words[4] & words[5] & words[6] & words[7]
    return source.getrandbits(2 * quarter) | (ones << (2 * quarter)) | (zeros << (3 * quarter))


class Simulation:
    """Values of every net of a netlist, registers, SRAM outputs and ports
    taken as free inputs."""

    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << PATTERN_BITS) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sequential = set()
        self.macros = set()
        gates = []
        for name, (cell, connections) in netlist.instances.items():
            info = library.get(cell)
            if info is None:
                self.macros.add(name)
                for pin, net in connections.items():
                    if pin_base(pin) in ("rd_out",):
                        self.values[net] = random_word(f"{name}/{pin}", seed)
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                continue
            for pin, net in connections.items():
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if info["sequential"]:
                self.sequential.add(name)
                state = random_word(name, seed)
                for pin, net in connections.items():
                    if pin == "Q":
                        self.values[net] = state
                    elif pin == "QN":
                        self.values[net] = self.mask & ~state
                    elif pin == "GCLK":
                        self.values[net] = random_word(f"{name}/GCLK", seed)
                continue
            gates.append((name, cell, connections, info))
        for port in netlist.inputs:
            self.values[port] = random_word(f"port/{port}", seed)
        for left, right in netlist.assigns:
            self.loads[right].append(("assign", left))
            self.driver[left] = ("assign", right)

        # Evaluate in topological order
        pending = {}
        waiting = collections.defaultdict(list)
        ready = []
        for gate in gates:
            name, cell, connections, info = gate
            needed = [net for pin, net in connections.items() if pin in info["inputs"] and net not in self.values]
            pending[name] = len(set(needed))
            for net in set(needed):
                waiting[net].append(gate)
            if not needed:
                ready.append(gate)
        assign_of = collections.defaultdict(list)
        for left, right in netlist.assigns:
            assign_of[right].append(left)

        def settle(net):
            for left in assign_of.get(net, []):
                if left not in self.values:
                    self.values[left] = self.values[net]
                    release(left)

        def release(net):
            for gate in waiting.pop(net, []):
                pending[gate[0]] -= 1
                if pending[gate[0]] == 0:
                    ready.append(gate)

        for net in list(self.values):
            settle(net)
        self.unevaluated = 0
        while ready:
            name, cell, connections, info = ready.pop()
            scope = {"MASK": self.mask}
            for pin in info["inputs"]:
                scope[pin] = self.values.get(connections.get(pin, "1'b0"), 0)
            for pin, function in info["outputs"].items():
                net = connections.get(pin)
                if net is None or function is None:
                    continue
                self.values[net] = eval(compile_function(function), {}, scope) & self.mask
                settle(net)
                release(net)
        self.unevaluated = sum(1 for count in pending.values() if count)


def support(simulation, net, limit=4000):
    """Registers, SRAM outputs and ports behind a net."""
    sources = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        driver = simulation.driver.get(current)
        if driver is None:
            sources.add(current)
            continue
        name, pin = driver
        if name == "assign":
            stack.append(pin)
            continue
        if name in simulation.sequential or name in simulation.macros:
            sources.add(name)
            continue
        cell, connections = simulation.netlist.instances[name]
        stack.extend(net for pin, net in connections.items() if pin in simulation.library[cell]["inputs"])
    return sources


def endpoints(netlist, simulation):
    """Inputs of registers, SRAMs and output ports. Scan inputs are left out:
    the frozen netlist holds scan enable low."""
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        if name in simulation.sequential:
            for pin, net in connections.items():
                if pin in ("D", "ENA"):
                    points[f"{name}/{pin}"] = net
        elif name in simulation.macros:
            for pin, net in connections.items():
                if pin_base(pin) not in ("rd_out", "clk"):
                    points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[port] = port
    return points


class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.redrive = []
        self.count = 0

    def net(self, label):
        self.count += 1
        return f"{self.prefix}{label}_{self.count}"

    def gate(self, kind, inputs, output=None, label="n"):
        output = output or self.net(label)
        names = {"maj": ("A", "B", "C"), "ao21": ("A1", "A2", "B"), "ao22": ("A1", "A2", "B1", "B2")}
        pins = dict(zip(names.get(kind, "ABCD"), inputs))
        pins["Y"] = output
        self.gates.append((f"{self.prefix}g{len(self.gates)}", CELL[kind], pins))
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen slice")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hit-word", nargs="*", default=[],
                        help="SLOT:BIT pairs whose hit_word nets are driven anew in any case")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)
    old = Simulation(frozen, library, arguments.seed)
    reference = Simulation(patched, library, arguments.seed)
    if old.unevaluated or reference.unevaluated:
        sys.exit(f"eco_patch: {old.unevaluated} frozen and {reference.unevaluated} patched gates not evaluated")
    reference_by_value = collections.defaultdict(list)
    for net, value in reference.values.items():
        if not net.startswith("1'b"):
            reference_by_value[value].append(net)
    write_top_qn_patched = patched.instances["u_counter_update.write_amount[5]$_DFF_P_"][1]["QN"]
    mask = old.mask
    flop = "{}$_DFF_P_".format

    def state(register):
        name = flop(register)
        if name not in frozen.instances:
            sys.exit(f"eco_patch: no register {name} in the frozen netlist")
        return mask & ~old.values[frozen.instances[name][1]["QN"]]

    # RTL signals from the register states and the data SRAMs' outputs
    reads = [state(f"u_tag_lookup.lookup_reads[{k}]") for k in range(4)]
    writes = [state(f"u_tag_lookup.lookup_writes[{k}]") for k in range(4)]
    amount = []
    carry = 0
    for k in range(5):
        a = reads[k] if k < 4 else 0
        b = writes[k] if k < 4 else 0
        amount.append(a ^ b ^ carry)
        carry = (a & b) | (a & carry) | (b & carry)
    way = [state(f"u_counter_update.write_way[{k}]") for k in range(2)]
    index = [state(f"u_counter_update.write_index[{k}]") for k in range(3)]
    srams = [f"u_counter_update.g_way[{w}].u_data.u_ram" for w in range(4)]

    def decode(bits, value):
        result = mask
        for k, bit in enumerate(bits):
            result &= bit if (value >> k) & 1 else mask & ~bit
        return result

    counter = []
    for k in range(16):
        value = 0
        for w in range(4):
            outputs = frozen.instances[srams[w]][1]
            for slot in range(8):
                value |= decode(way, w) & decode(index, slot) & old.values[outputs[f"rd_out[{16 * slot + k}]"]]
        counter.append(value)

    by_value = collections.defaultdict(list)
    for net, value in old.values.items():
        by_value[value].append(net)

    def carriers(value, sources, label, required=True):
        """Nets equal to value or its complement that depend on the sources
        alone, and the roots among them: those not driven through a buffer or
        inverter from another."""
        found = {}
        for invert, key in ((False, value), (True, mask & ~value)):
            for net in by_value.get(key, []):
                if net.startswith("1'b"):
                    continue
                behind = support(old, net)
                if behind is not None and behind and behind <= sources:
                    found[net] = invert
        if not found and required:
            sys.exit(f"eco_patch: no net carries {label}")
        roots = []
        for net, invert in sorted(found.items()):
            name, pin = old.driver[net]
            cell, connections = frozen.instances[name]
            inputs = [connections[p] for p in library[cell]["inputs"] if p in connections]
            if len(inputs) == 1 and inputs[0] in found:
                continue
            roots.append((net, invert))
        return roots

    def build(forced):
        """The patch, with the hit_word nets of the (slot, bit) pairs in forced
        driven anew as well."""
        patch = Patch(arguments.prefix)

        def true_net(value, register, label):
            roots = carriers(value, {flop(register)}, label)
            for net, invert in roots:
                if not invert:
                    return net
            return patch.gate("inv", [roots[0][0]], label=label)

        # New amount: bit 0 is reads[0], bits 1 to 5 are reads[3:1] plus writes
        read_nets = [true_net(reads[k], f"u_tag_lookup.lookup_reads[{k}]", f"reads{k}") for k in range(4)]
        write_nets = [true_net(writes[k], f"u_tag_lookup.lookup_writes[{k}]", f"writes{k}") for k in range(4)]
        new_amount = [read_nets[0]]
        new_amount.append(patch.gate("xor2", [read_nets[1], write_nets[0]], label="amount1"))
        carry_net = patch.gate("and2", [read_nets[1], write_nets[0]], label="carry2")
        for k in (2, 3):
            half = patch.gate("xor2", [read_nets[k], write_nets[k - 1]], label=f"half{k}")
            new_amount.append(patch.gate("xor2", [half, carry_net], label=f"amount{k}"))
            carry_net = patch.gate("maj", [read_nets[k], write_nets[k - 1], carry_net], label=f"carry{k + 1}")
        new_amount.append(patch.gate("xor2", [write_nets[3], carry_net], label="amount4"))
        new_amount.append(patch.gate("and2", [write_nets[3], carry_net], label="amount5"))

        lookup_sources = {flop(f"u_tag_lookup.lookup_{kind}[{k}]") for kind in ("reads", "writes") for k in range(4)}
        report = []
        for k in range(5):
            for net, invert in carriers(amount[k], lookup_sources, f"amount[{k}]"):
                moved = patch.net(f"old_amount{k}")
                patch.redrive.append((net, moved))
                if invert:
                    patch.gate("inv", [new_amount[k]], output=net)
                else:
                    patch.gate("buf", [new_amount[k]], output=net)
                report.append(f"amount[{k}] {'~' if invert else ''}{net}")

        # New registers of the top amount bit
        read_top = flop("u_counter_update.read_amount[5]")
        write_top = flop("u_counter_update.write_amount[5]")
        read_top_qn = patch.net("read_amount5_qn")
        write_top_qn = patch.net("write_amount5_qn")
        read_top_q = patch.gate("inv", [read_top_qn], label="read_amount5")
        write_top_q = patch.gate("inv", [write_top_qn], label="write_amount5")
        registers = [
            (read_top, new_amount[5], read_top_qn, flop("u_counter_update.read_amount[4]")),
            (write_top, read_top_q, write_top_qn, flop("u_counter_update.write_amount[4]")),
        ]

        # Partial count: the top amount bit adds 32 to the sum
        sums = []
        for k in (5, 6, 7):
            register = flop(f"u_counter_update.update_sum[{k}]")
            net = frozen.instances[register][1]["D"]
            moved = patch.net(f"old_sum{k}")
            patch.redrive.append((net, moved))
            sums.append((net, moved))
        (sum5, old5), (sum6, old6), (sum7, old7) = sums
        patch.gate("xor2", [old5, new_amount[5]], output=sum5)
        carry6 = patch.gate("and2", [old5, new_amount[5]], label="sum_carry6")
        patch.gate("xor2", [old6, carry6], output=sum6)
        carry7 = patch.gate("and3", [old5, old6, new_amount[5]], label="sum_carry7")
        patch.gate("xor2", [old7, carry7], output=sum7)

        # Hit: the patched synthesis's cone between the selected counter and
        # the saturated counter is copied in place of the frozen one. Where a
        # bit has a net of the saturated counter in both netlists, the copy
        # drives the frozen net; otherwise it drives that bit's hit_word nets,
        # the slot's word before the write data multiplexer.
        counter_sources = set(srams) | {flop(f"u_counter_update.write_way[{k}]") for k in range(2)} \
            | {flop(f"u_counter_update.write_index[{k}]") for k in range(3)}
        amount_sources = {flop(f"u_counter_update.write_amount[{k}]") for k in range(5)}
        old_amount = [state(f"u_counter_update.write_amount[{k}]") for k in range(5)]

        def saturated_sum(amount_bits):
            total = []
            carry = 0
            for k in range(17):
                a = counter[k] if k < 16 else 0
                b = amount_bits[k] if k < len(amount_bits) else 0
                total.append(a ^ b ^ carry)
                carry = (a & b) | (a & carry) | (b & carry)
            return [total[k] | total[16] for k in range(16)]

        new_counter_old = saturated_sum(old_amount)
        new_counter_new = saturated_sum(old_amount + [mask & ~reference.values[write_top_qn_patched]])

        def hit_word(values, slot, k):
            word = 0
            for w in range(4):
                outputs = frozen.instances[srams[w]][1]
                word |= decode(way, w) & old.values[outputs[f"rd_out[{16 * slot + k}]"]]
            return (decode(index, slot) & values[k]) | (mask & ~decode(index, slot) & word)

        patched_sources = counter_sources | amount_sources | {write_top}

        def patched_carrier(value, label):
            for invert, key in ((False, value), (True, mask & ~value)):
                for net in sorted(reference_by_value.get(key, [])):
                    behind = support(reference, net)
                    if behind and behind <= patched_sources:
                        return net, invert
            return None

        # Cone copy, from the patched netlist's net back to nets that the
        # frozen netlist has too
        allowed = counter_sources | amount_sources
        copied = {}
        tainted = set()

        def frozen_equal(net):
            value = reference.values.get(net)
            for invert, key in ((False, value), (True, mask & ~value)):
                for candidate in by_value.get(key, []):
                    if candidate.startswith("1'b"):
                        return candidate, invert
                    if candidate in tainted:
                        continue
                    behind = support(old, candidate)
                    if behind is not None and behind and behind <= allowed:
                        return candidate, invert
            return None

        def copy(net):
            if net in copied:
                return copied[net]
            driver = reference.driver.get(net)
            if driver and driver[0] == write_top:
                copied[net] = write_top_qn
                return write_top_qn
            match = frozen_equal(net) if driver is None or driver[0] != "assign" else None
            if match:
                target, invert = match
                copied[net] = patch.gate("inv", [target], label="cut") if invert else target
                return copied[net]
            if driver is None:
                sys.exit(f"eco_patch: patched net {net} has no frozen counterpart")
            name, pin = driver
            if name == "assign":
                copied[net] = copy(pin)
                return copied[net]
            cell, connections = patched.instances[name]
            info = library[cell]
            if info["sequential"]:
                sys.exit(f"eco_patch: the copied cone reaches register {name}")
            pins = {}
            for input_pin in info["inputs"]:
                if input_pin in connections:
                    pins[input_pin] = copy(connections[input_pin])
            for output_pin in info["outputs"]:
                if output_pin in connections:
                    output_net = patch.net("copy")
                    pins[output_pin] = output_net
                    copied[connections[output_pin]] = output_net
            patch.gates.append((f"{arguments.prefix}g{len(patch.gates)}", cell, pins))
            return copied[net]

        def drive(roots, source, label):
            net_source, invert_source = source
            copy_net = copy(net_source)
            for net, invert in roots:
                patch.redrive.append((net, patch.net(f"old_{label}")))
                patch.gate("inv" if invert != invert_source else "buf", [copy_net], output=net)

        # Where each bit is cut, first for all bits, so that no copy starts
        # from a net that the patch drives anew or from one behind it
        targets = []
        for k in range(16):
            counter_roots = carriers(new_counter_old[k], counter_sources | amount_sources, f"new_counter[{k}]",
                                     required=False)
            source = patched_carrier(new_counter_new[k], f"new_counter[{k}]")
            by_bit = bool(counter_roots and source)
            if by_bit:
                targets.append((counter_roots, source, f"new_counter{k}", f"new_counter[{k}]"))
            for slot in range(8):
                if by_bit and (slot, k) not in forced:
                    continue
                label = f"hit_word[{16 * slot + k}]"
                word_roots = carriers(hit_word(new_counter_old, slot, k), counter_sources | amount_sources, label)
                word_source = patched_carrier(hit_word(new_counter_new, slot, k), label)
                if word_source is None:
                    sys.exit(f"eco_patch: the patched netlist has no net of {label}")
                targets.append((word_roots, word_source, f"hit_word{16 * slot + k}", label))
        stack = [net for roots, source, name, label in targets for net, invert in roots]
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for name, pin in old.loads.get(net, []):
                if name == "assign":
                    stack.append(pin)
                    continue
                cell, connections = frozen.instances[name]
                if name in old.sequential or name in old.macros:
                    continue
                stack.extend(connections[p] for p in library[cell]["outputs"] if p in connections)
        for roots, source, name, label in targets:
            drive(roots, source, name)
            report.append(f"{label} " + " ".join(f"{'~' if invert else ''}{net}" for net, invert in roots))

        # A buffer between a copied gate and the one frozen net that it
        # drives is left out: the gate drives the net itself.
        readers = collections.Counter(net for name, cell, pins in patch.gates
                                      for pin, net in pins.items() if pin not in ("Y", "CON", "SN"))
        drivers = {}
        for position, (name, cell, pins) in enumerate(patch.gates):
            for pin, net in pins.items():
                if pin in ("Y", "CON", "SN"):
                    drivers[net] = (position, pin)
        kept = []
        for name, cell, pins in patch.gates:
            source = pins.get("A")
            if cell == CELL["buf"] and readers[source] == 1 and source in drivers and "copy" in source:
                position, pin = drivers[source]
                patch.gates[position][2][pin] = pins["Y"]
                continue
            kept.append((name, cell, pins))
        patch.gates[:] = kept

        return patch, registers, report

    def verify(patch, registers):
        # The patched netlist in simulation, against the patched RTL's
        moved = dict(patch.redrive)
        instances = dict(frozen.instances)
        for name, (cell, connections) in frozen.instances.items():
            info = library.get(cell)
            if info is None:
                continue
            changed = {pin: moved.get(net, net) if pin in info["outputs"] else net for pin, net in connections.items()}
            instances[name] = (cell, changed)
        for name, cell, pins in patch.gates:
            instances[name] = (cell, dict(pins))
        for name, data, qn, neighbour in registers:
            instances[name] = (CELL["flop"], {"D": data, "QN": qn, "SE": "1'b0", "SI": "1'b0"})
        check = Netlist.__new__(Netlist)
        check.inputs, check.outputs, check.assigns, check.instances = frozen.inputs, frozen.outputs, frozen.assigns, instances
        after = Simulation(check, library, arguments.seed)
        if after.unevaluated:
            missing = sorted({net for name, cell, pins in patch.gates for pin, net in pins.items() if net not in after.values})[:8]
            sys.exit(f"eco_patch: {after.unevaluated} gates of the patched frozen netlist not evaluated, such as nets {missing}")
        after_points = endpoints(check, after)
        reference_points = endpoints(patched, reference)
        differ = [point for point, net in sorted(reference_points.items())
                  if point in after_points and after.values.get(after_points[point]) != reference.values.get(net)]
        absent = [point for point in reference_points if point not in after_points]
        before_points = endpoints(frozen, old)
        changed_points = [point for point, net in sorted(reference_points.items())
                          if point not in before_points or old.values.get(before_points[point]) != reference.values.get(net)]

        return check, after, differ, absent, changed_points

    # Synthesis may have built a slot's word of a bit from the frozen adder's
    # inner nets rather than from new_counter. Such a pair shows as a
    # differing SRAM input; its hit_word nets are driven anew too, and the
    # patch is built again.
    forced = {tuple(int(part) for part in pair.split(":")) for pair in arguments.hit_word}
    for _ in range(4):
        patch, registers, report = build(forced)
        check, after, differ, absent, changed_points = verify(patch, registers)
        pairs = set()
        for point in differ:
            match = re.search(r"u_data\.u_ram/wd_in\[(\d+)\]$", point)
            if match:
                pairs.add(divmod(int(match.group(1)), 16))
        if not pairs - forced:
            break
        forced |= pairs

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/slice/eco_patch.py from the frozen netlist and the patched RTL's\n")
        handle.write("set eco_redrive {\n" + "".join(f"    {{{net} {target}}}\n" for net, target in patch.redrive) + "}\n")
        handle.write("set eco_cells {\n")
        for name, cell, pins in patch.gates:
            handle.write(f"    {{{name} {cell} {{{' '.join(f'{pin} {net}' for pin, net in pins.items())}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name, data, qn, neighbour in registers:
            handle.write(f"    {{{{{name}}} {CELL['flop']} {data} {qn} {{{neighbour}}}}}\n")
        handle.write("}\n")

    print(f"patterns {PATTERN_BITS}; frozen nets {len(old.values)}, patched RTL nets {len(reference.values)}")
    for line in report:
        print(f"carrier {line}")
    kinds = collections.Counter(cell for name, cell, pins in patch.gates)
    print(f"patch: {len(patch.gates)} gates, {len(registers)} registers, {len(patch.redrive)} nets driven anew")
    for cell, count in sorted(kinds.items()):
        print(f"  {cell} {count}")
    print(f"endpoints changed by the patched RTL: {len(changed_points)}")
    print(f"endpoints of the patched RTL absent after the patch: {len(absent)}")
    for point in absent[:10]:
        print(f"  {point}")
    print(f"endpoints that differ after the patch: {len(differ)}")
    for point in differ[:20]:
        print(f"  {point}")
    if differ or absent:
        sys.exit("eco_patch: the patched netlist does not match the patched RTL in simulation")
    print("eco_patch: every endpoint matches the patched RTL in simulation")


if __name__ == "__main__":
    main()
