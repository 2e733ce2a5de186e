#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys

# Cells that pass a scan bit straight through, and those that invert it
BUFFER_PATTERN = re.compile(r"^(BUF|HB\d)")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_PATTERN = re.compile(r"^SDF")
SPARE_PATTERN = re.compile(r"^spare_g\d+_")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.aliases[first] = second


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_items(text):
    """Split a comma-separated list at the top level of braces."""
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current.strip())
    return items


def expand(module, expression):
    """Return the bits of a net expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_items(expression[1:-1]):
            bits.extend(expand(module, item))
        return bits
    if re.match(r"^\d+'[bhd]", expression):
        return ["constant"]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+)\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in module.widths:
        high, low = module.widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def read_netlist(paths):
    """Read the modules of structural netlists into instances with bit-level pins."""
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            body = match.group(3)
            statements = [statement.strip() for statement in body.split(";")]

            # Record bus widths first, so that whole-bus connections expand
            for statement in statements:
                declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
                if declaration and declaration.group(2):
                    for name in split_items(declaration.group(5)):
                        module.widths[name.strip()] = (int(declaration.group(3)), int(declaration.group(4)))

            for statement in statements:
                if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                    continue
                assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
                if assignment:
                    for left, right in zip(expand(module, assignment.group(1)), expand(module, assignment.group(2))):
                        if right != "constant":
                            module.join(left, right)
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
                if not instance:
                    continue
                master = instance.group(1)
                name = instance.group(2).strip().lstrip("\\")
                pins = {}
                for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    bits = expand(module, connection.group(2))
                    if len(bits) == 1:
                        pins[connection.group(1)] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{connection.group(1)}[{len(bits) - 1 - offset}]"] = bit
                module.instances.append((master, name, pins))
            modules[module.name] = module
    return modules


def build_loads(module):
    """Map each net to the instance pins that it reaches."""
    loads = {}
    for master, name, pins in module.instances:
        for pin, net in pins.items():
            if net != "constant":
                loads.setdefault(module.find(net), []).append((master, name, pin, pins))
    return loads


def next_stops(module, loads, net, chains, blocks):
    """Follow a net through buffers and inverters to the scan inputs and ports it reaches."""
    stops = []
    pending = [(module.find(net), 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for chain in range(chains):
            if current == module.find(f"scan_out[{chain}]"):
                stops.append(("port", chain, inversions))
        for master, name, pin, pins in loads.get(current, []):
            if SCAN_FLOP_PATTERN.match(master) and pin == "SI":
                stops.append(("flop", name, pins, inversions))
            elif master in blocks and pin.startswith("scan_in["):
                stops.append(("block", name, master, pin, pins, inversions))
            elif BUFFER_PATTERN.match(master) and pin == "A":
                pending.append((module.find(pins["Y"]), inversions))
            elif INVERTER_PATTERN.match(master) and pin == "A":
                pending.append((module.find(pins["Y"]), inversions + 1))
    return stops


def trace(module, chains, blocks):
    """Trace every chain of a module and return its length, inversions, the fault that stops it and its spare flops."""
    loads = build_loads(module)
    results = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        spares = 0
        fault = None
        previous = "scan_in"
        visited = set()
        while True:
            stops = next_stops(module, loads, net, chains, blocks)
            if len(stops) != 1:
                fault = f"{'breaks' if not stops else 'forks'} after {previous}"
                break
            stop = stops[0]
            inversions += stop[-1]
            if stop[0] == "port":
                if stop[1] != chain:
                    fault = f"reaches scan_out[{stop[1]}]"
                break
            if stop[0] == "flop":
                name, pins = stop[1], stop[2]
                length += 1
                inversions += 1
                if SPARE_PATTERN.match(name):
                    spares += 1
                net = pins.get("QN")
            else:
                name, master, pin, pins = stop[1], stop[2], stop[3], stop[4]
                index = int(pin[len("scan_in["):-1])
                inner = blocks[master][index]
                if inner[2]:
                    fault = f"runs into {name} chain {index}, which {inner[2]}"
                    break
                length += inner[0]
                inversions += inner[1]
                spares += inner[3]
                net = pins.get(f"scan_out[{index}]")
            if name in visited or net is None:
                fault = f"loops or ends at {name}"
                break
            visited.add(name)
            previous = name
        results.append((length, inversions, fault, spares))
    return results


def describe(module, index, result):
    """Return the trace line of one chain."""
    length, inversions, fault, spares = result
    line = f"trace: {module} chain {index}: {length} flops ({length - spares} function, {spares} spare), {inversions} inversions"
    return line + (f", {fault}" if fault else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME:CHAINS, a hardened block traced first")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlists)

    # Trace the hardened blocks, then the top through them
    blocks = {}
    for block in arguments.block:
        name, chains = block.split(":")
        blocks[name] = trace(modules[name], int(chains), {})
        for index, result in enumerate(blocks[name]):
            print(describe(name, index, result))
    results = trace(modules[arguments.top], arguments.chains, blocks)

    # Hand each chain's length and polarity to the testbench
    plusargs = []
    for index, result in enumerate(results):
        length, inversions, fault, _ = result
        print(describe(arguments.top, index, result))
        plusargs.append(f"+length{index}={length if not fault else 0}")
        plusargs.append(f"+invert{index}={inversions % 2}")
    longest = max(result[0] for result in results)
    plusargs.append(f"+cycles={longest + 200}")
    with open(arguments.plusargs, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    spares = sum(result[3] for result in results)
    print(f"trace: {arguments.top}: {sum(result[0] for result in results)} flops on {len(results)} chains, {spares} of them spare")
    sys.exit(1 if any(result[2] for result in results) else 0)


if __name__ == "__main__":
    main()
