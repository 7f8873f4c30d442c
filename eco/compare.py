#!/usr/bin/env python3
"""Compares two flat gate netlists of the block register by register over random vectors.

Every flip-flop output, macro output and input port is a source that takes the same random
value in both netlists (flip-flops are matched by name, without Yosys's $_... suffix), and
every flip-flop's D input and every output port is compared. scan_en and test_mode are held
at 0, so scan flip-flops are compared on their functional input. The script prints each
register or port whose next value differs and how often, and exits 1 when one does, or when
the netlists do not hold the same registers and ports. It is a quick screen: sign-off's
equivalence check is the proof.

    compare.py LIBERTY OLD.v NEW.v [--vectors N] [--seed S] [--bias PATTERN=P ...]
        [--expect NAME ...] [--extra NAME ...] [--cut NET=FIRST&SECOND ...]
        [--term NET ... | --term-all] [--term-for NAME] [--term-limit N]

--bias sets the probability of a 1 on sources whose name matches a glob (register:NAME,
an input port, macro:INSTANCE/PIN), so that rare conditions such as an all-zero address
occur. --expect names registers and ports (port:NAME) allowed to differ, and --extra
registers of OLD that NEW may lack (the spare flip-flops), both as globs.
--cut ORs the AND of two nets of OLD into net NET of OLD before comparing: a rectification
to try, whose FIRST and SECOND must not lie in the fan-out of NET.
--term (or --term-all, every net of OLD) lists, for each differing register that matches
--term-for, the pairs of nets of OLD whose AND gives exactly the missing ones, so that
D | (x & y) equals NEW's next value; the pairs with the fewest sources come first.
"""
import argparse
import fnmatch
import random
import re
import sys


def liberty_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        i = start
        while depth:
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        body = text[start:i]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            j = pin_start
            while depth:
                if body[j] == "{":
                    depth += 1
                elif body[j] == "}":
                    depth -= 1
                j += 1
            pin_body = body[pin_start:j]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = (sequential, pins)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


_compiled = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile(python_expression(function), function, "eval")
    return _compiled[function]


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].append(f"{name}[{bit}]")
            else:
                ports[direction].append(name)
    aliases = []
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        aliases.append((normal(left), normal(right)))
    instances = []
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net.startswith("{"):
                items = [normal(item) for item in net.strip("{}").split(",")]
                for position, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - position}]"] = item
            elif net:
                connections[pin] = normal(net)
        instances.append((master, normal(name), connections))
    return ports, aliases, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def register_name(instance):
    return instance.split("$_")[0]


class Netlist:
    def __init__(self, path, cells):
        self.ports, aliases, self.instances = parse_netlist(path)
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        self.macros = []
        self.gates = []
        for master, name, connections in self.instances:
            if master not in cells:
                self.macros.append((master, name, connections))
                continue
            sequential, pins = cells[master]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output" and pin in connections]
            if sequential:
                self.registers[register_name(name)] = (master, name, connections)
            elif outputs:
                self.gates.append((master, name, connections, outputs))
        self.aliases = aliases

    def support(self, net):
        if not hasattr(self, "driver_of"):
            self.driver_of = {}
            for master, name, connections, outputs in self.gates:
                for pin in outputs:
                    self.driver_of[connections[pin]] = (master, connections)
            self.alias_of = {}
            for left, right in self.aliases:
                self.alias_of[left] = right
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.alias_of:
                stack.append(self.alias_of[current])
            elif current in self.driver_of:
                master, connections = self.driver_of[current]
                pins = self.cells[master][1]
                stack.extend(connections[pin] for pin, (direction, _) in pins.items()
                             if direction == "input" and pin in connections)
            else:
                found.add(current)
        return found

    def evaluate(self, sources, mask, held, terms=None):
        terms = terms or {}
        values = dict(held)
        values["1'b0"] = 0
        values["1'b1"] = mask
        values["1'h0"] = 0
        values["1'h1"] = mask
        for name, value in sources.items():
            values[name] = value
        for register, (master, name, connections) in self.registers.items():
            sequential, pins = self.cells[master]
            key = "register:" + register
            for pin, net in connections.items():
                direction = pins.get(pin, ("", None))[0]
                if direction == "output":
                    if pin.endswith("_N") or pin == "QN":
                        values[net] = ~sources[key] & mask
                    else:
                        values[net] = sources[key]
        for master, name, connections in self.macros:
            for pin, net in connections.items():
                if net not in values and re.match(r"(A_|B_)?DOUT|Q", pin):
                    values[net] = sources.get(f"macro:{name}/{pin}", 0)
        # gates in topological order, each evaluated once its inputs are known
        readers = {}
        missing = []
        for index, (master, name, connections, outputs) in enumerate(self.gates):
            pins = self.cells[master][1]
            inputs = [connections[pin] for pin, (direction, _) in pins.items()
                      if direction == "input" and pin in connections]
            missing.append(sum(1 for net in inputs if net not in values))
            for net in inputs:
                if net not in values:
                    readers.setdefault(net, []).append(index)
        alias_readers = {}
        for left, right in self.aliases:
            alias_readers.setdefault(right, []).append(left)
            alias_readers.setdefault(left, []).append(right)
        ready = [index for index, count in enumerate(missing) if count == 0]
        known = list(values)

        def publish(net):
            stack = [net]
            while stack:
                current = stack.pop()
                for index in readers.pop(current, []):
                    missing[index] -= 1
                    if missing[index] == 0:
                        ready.append(index)
                for other in alias_readers.pop(current, []):
                    if other not in values:
                        values[other] = values[current]
                        stack.append(other)

        for net in known:
            publish(net)
        while ready:
            master, name, connections, outputs = self.gates[ready.pop()]
            pins = self.cells[master][1]
            v = {pin: values[connections[pin]] for pin, (direction, _) in pins.items()
                 if direction == "input" and pin in connections}
            for pin in outputs:
                function = pins[pin][1]
                if function is None:
                    continue
                net = connections[pin]
                values[net] = eval(compiled(function)) & mask
                if net in terms:
                    values[net] |= terms[net]
                publish(net)
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bias", action="append", default=[])
    parser.add_argument("--term", action="append", default=[])
    parser.add_argument("--term-all", action="store_true")
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--term-limit", type=int, default=12)
    parser.add_argument("--term-for", default="*")
    parser.add_argument("--expect", action="append", default=[])
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"])
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    problems = 0
    for kind in ("input", "output"):
        if sorted(old.ports[kind]) != sorted(new.ports[kind]):
            print(f"ports differ: {kind}s")
            problems += 1
    only_old = sorted(name for name in set(old.registers) - set(new.registers)
                      if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.extra))
    only_new = sorted(set(new.registers) - set(old.registers))
    for name in only_old[:20]:
        print(f"register only in {args.old}: {name}")
    for name in only_new[:20]:
        print(f"register only in {args.new}: {name}")
    problems += len(only_old) + len(only_new)

    mask = (1 << args.vectors) - 1
    generator = random.Random(args.seed)
    biases = []
    for item in args.bias:
        pattern, probability = item.rsplit("=", 1)
        biases.append((pattern, float(probability)))

    def random_word(name):
        for pattern, probability in biases:
            if fnmatch.fnmatchcase(name, pattern):
                word = 0
                for bit in range(args.vectors):
                    if generator.random() < probability:
                        word |= 1 << bit
                return word
        return generator.getrandbits(args.vectors)

    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = mask if int(value) else 0
    sources = {}
    for name in sorted(set(old.registers) | set(new.registers)):
        sources["register:" + name] = random_word("register:" + name)
    for name in old.ports["input"]:
        if name not in held:
            sources[name] = random_word(name)
    for master, name, connections in old.macros + new.macros:
        for pin in connections:
            key = f"macro:{name}/{pin}"
            if key not in sources:
                sources[key] = random_word(key)

    old_values = old.evaluate(sources, mask, held)
    if args.cut:
        terms = {}
        for item in args.cut:
            net, factors = item.split("=", 1)
            first, second = factors.split("&")
            terms[net] = old_values[first] & old_values[second]
            print(f"cut {net} |= {first} & {second}")
        old_values = old.evaluate(sources, mask, held, terms)
    new_values = new.evaluate(sources, mask, held)

    def d_net(netlist, register):
        master, name, connections = netlist.registers[register]
        return connections.get("D")

    differing = []
    unknown = 0
    for register in sorted(set(old.registers) & set(new.registers)):
        old_net = d_net(old, register)
        new_net = d_net(new, register)
        if old_net is None and new_net is None:
            continue
        if old_net not in old_values or new_net not in new_values:
            print(f"register {register}: D not evaluated")
            unknown += 1
            continue
        difference = old_values[old_net] ^ new_values[new_net]
        if difference:
            differing.append((register, old_values[old_net], new_values[new_net], difference))
    for port in old.ports["output"]:
        if port not in old_values or port not in new_values:
            print(f"output {port}: not evaluated")
            unknown += 1
            continue
        difference = old_values[port] ^ new_values[port]
        if difference:
            differing.append(("port:" + port, old_values[port], new_values[port], difference))

    unexpected = 0
    for name, old_value, new_value, difference in differing:
        allowed = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.expect)
        unexpected += 0 if allowed else 1
        print(f"{'differs' if allowed else 'DIFFERS'} {name}: {bin(difference).count('1')} of {args.vectors} vectors"
              f" (old 1 in {bin(old_value).count('1')}, new 1 in {bin(new_value).count('1')})")
        if (args.term or args.term_all) and fnmatch.fnmatchcase(name, args.term_for):
            missing = new_value & ~old_value & mask
            extra = old_value & ~new_value & mask
            if extra:
                print(f"  {bin(extra).count('1')} vectors need a 0 where the old net has a 1: no OR term mends it")
                continue
            pool = sorted(old_values) if args.term_all else args.term
            candidates = [net for net in pool if net in old_values and not net.startswith("1'")
                          and (old_values[net] & missing) == missing]
            found = []
            for first in range(len(candidates)):
                for second in range(first, len(candidates)):
                    term = old_values[candidates[first]] & old_values[candidates[second]]
                    if term & ~new_value & mask == 0:
                        found.append((candidates[first], candidates[second]))
            # the most local terms first: fewest registers and ports in the fan-in of both nets
            support = {net: old.support(net) for pair in found for net in pair}
            found.sort(key=lambda pair: (len(support[pair[0]] | support[pair[1]]), pair))
            for first, second in found[:args.term_limit]:
                print(f"  term: {first} & {second} ({len(support[first] | support[second])} sources: "
                      f"{' '.join(sorted(support[first] | support[second])[:8])} ...)")
            print(f"  {len(found)} terms from {len(candidates)} nets that cover the missing ones")
    print(f"registers compared {len(set(old.registers) & set(new.registers))}, outputs {len(old.ports['output'])}, "
          f"vectors {args.vectors}, differing {len(differing)}, unexpected {unexpected}, not evaluated {unknown}")
    sys.exit(1 if problems or unexpected or unknown else 0)


if __name__ == "__main__":
    main()
