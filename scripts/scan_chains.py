#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist from scan_in to scan_out."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.;=]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class ChainError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = list(tokens(handle.read()))
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            name = words[position + 1]
            module = {"ports": {}, "instances": []}
            modules[name] = module
            position = words.index(";", position) + 1
            while words[position] != "endmodule":
                word = words[position]
                if word in ("input", "output", "inout", "wire"):
                    end = words.index(";", position)
                    if word != "wire":
                        for port in words[position + 1:end]:
                            if port != ",":
                                module["ports"][port] = word
                    position = end + 1
                    continue
                if word == "assign":
                    end = words.index(";", position)
                    module.setdefault("assigns", []).append(words[position + 1:end])
                    position = end + 1
                    continue
                cell, instance = words[position], words[position + 1]
                end = words.index(";", position)
                pins = {}
                body = words[position + 2:end]
                index = 0
                while index < len(body):
                    if body[index] == ".":
                        pin = body[index + 1]
                        depth = 0
                        nets = []
                        index += 2
                        while True:
                            word = body[index]
                            if word == "(":
                                depth += 1
                            elif word == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            elif word not in ("{", "}", ","):
                                nets.append(word)
                            index += 1
                        pins[pin] = nets
                    index += 1
                module["instances"].append((cell, instance, pins))
                position = end + 1
    return modules


def load_map(module):
    loads = {}
    for cell, instance, pins in module["instances"]:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or len(nets) != 1:
                continue
            loads.setdefault(nets[0], []).append((cell, instance, pin))
    for words in module.get("assigns", []):
        if len(words) == 3 and words[1] == "=":
            loads.setdefault(words[2], []).append(("assign", words[0], "A"))
    return loads


def output_net(pins, pin):
    nets = pins.get(pin, [])
    if len(nets) != 1:
        raise ChainError(f"pin {pin} has no single net")
    return nets[0]


def trace(modules, name, start, cache):
    """Follow one chain from net start; return length, inversions, steps."""
    module = modules[name]
    if "loads" not in module:
        module["loads"] = load_map(module)
        module["by_name"] = {instance: (cell, pins) for cell, instance, pins in module["instances"]}
    loads = module["loads"]
    outputs = {port for port, kind in module["ports"].items() if kind == "output" and port.startswith("scan_out")}
    length = 0
    inversions = 0
    steps = []
    net = start
    visited = set()
    while True:
        if net in visited:
            raise ChainError(f"{name}: the chain loops at net {net}")
        visited.add(net)
        ends = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if re.sub(r"\[\d+\]$", "", current) in outputs or current in outputs:
                ends.append(("port", current, inverted))
            for cell, instance, pin in loads.get(current, []):
                if cell == "assign":
                    pending.append((instance, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((output_net(module["by_name"][instance][1], "Y"), inverted))
                elif re.match(r"INV", cell) and pin == "A":
                    pending.append((output_net(module["by_name"][instance][1], "Y"), inverted ^ 1))
                elif re.match(r"SDF", cell) and pin == "SI":
                    ends.append(("flop", instance, inverted))
                elif re.match(r"DLL|DHL", cell) and pin == "D":
                    ends.append(("latch", instance, inverted))
                elif cell in modules and pin.startswith("scan_in"):
                    ends.append(("block", instance, inverted))
        if len(ends) != 1:
            found = ", ".join(f"{kind} {item}" for kind, item, _ in ends) or "nothing"
            raise ChainError(f"{name}: net {net} continues the chain into {found}")
        kind, item, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            steps.append({"kind": "port", "name": item})
            return length, inversions, steps
        cell, pins = module["by_name"][item]
        if kind == "flop":
            length += 1
            inversions += 1
            net = output_net(pins, "QN")
            if steps and steps[-1]["kind"] == "flops":
                steps[-1]["count"] += 1
            else:
                steps.append({"kind": "flops", "count": 1, "first": item})
        elif kind == "latch":
            steps.append({"kind": "latch", "name": item, "cell": cell})
            net = output_net(pins, "Q")
        else:
            if cell not in cache:
                cache[cell] = chains(modules, cell, cache)
            inner = cache[cell]
            if len(inner) != 1:
                raise ChainError(f"{cell} has {len(inner)} chains, not one")
            chain = next(iter(inner.values()))
            length += chain["length"]
            inversions += chain["inversions"]
            steps.append({"kind": "block", "name": item, "cell": cell, "length": chain["length"]})
            net = output_net(pins, "scan_out")


def chains(modules, name, cache):
    module = modules[name]
    result = {}
    inputs = sorted(port for port, kind in module["ports"].items() if kind == "input" and port.startswith("scan_in"))
    if not inputs:
        raise ChainError(f"{name} has no scan_in port")
    for port in inputs:
        nets = [port]
        bits = sorted({net for _, _, pins in module["instances"] for connected in pins.values() for net in connected
                       if re.fullmatch(re.escape(port) + r"\[\d+\]", net)},
                      key=lambda net: int(net[net.index("[") + 1:-1]))
        if bits:
            nets = bits
        for net in nets:
            length, inversions, steps = trace(modules, name, net, cache)
            result[net] = {"length": length, "inversions": inversions, "invert": inversions % 2, "steps": steps}
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in {' '.join(arguments.netlists)}", file=sys.stderr)
        return 1
    try:
        result = chains(modules, arguments.top, {})
    except ChainError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=2)
    words = [f"+chains={len(result)}"]
    for index, (port, chain) in enumerate(result.items()):
        words += [f"+length{index}={chain['length']}", f"+invert{index}={chain['invert']}"]
        parts = " -> ".join(
            f"{step['count']} flops" if step["kind"] == "flops"
            else f"{step['name']} ({step['length']})" if step["kind"] == "block"
            else step["name"] for step in chain["steps"])
        print(f"{arguments.top} {port}: {chain['length']} flops, {chain['inversions']} inversions: {parts}")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
