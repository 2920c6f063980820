#!/usr/bin/env python3
import argparse
import glob
import re
import sys

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS line")
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = {}
        for block in self.section(text, "COMPONENTS").split(";"):
            name = re.search(r"^\s*-\s+(\S+)\s+(\S+)", block)
            if not name:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
            entry = (name.group(2), None, None, None)
            if place:
                entry = (name.group(2), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu,
                         ORIENT[place.group(3)])
            self.components[name.group(1).replace("\\", "")] = entry
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"^\s*-\s+(\S+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", block)
            if name and place and "USE POWER" not in block and "USE GROUND" not in block:
                self.pins[name.group(1).replace("\\", "")] = (
                    int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, layer.group(1) if layer else None)
        self.unplaced_pins = [
            re.search(r"^\s*-\s+(\S+)", block).group(1) for block in self.section(text, "PINS").split(";")
            if re.search(r"^\s*-\s+\S+", block) and not re.search(r"PLACED|FIXED", block)]
        self.nets = {}
        for block in self.section(text, "NETS").split(";"):
            name = re.search(r"^\s*-\s+(\S+)", block)
            if name:
                self.nets[name.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)]
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu, site)
                     for site, x, y, count, step in re.findall(
                         r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                         text, re.M)]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|SHIELD)\s+(M\d+)", self.section(text, "SPECIALNETS")))
        self.route_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self.section(text, "NETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes.setdefault(name, (float(size.group(1)), float(size.group(2))))
    return sizes


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--channel", type=float, default=14.0)
    parser.add_argument("--outer-strip", type=float, default=15.0)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    lef_files = [path for pattern in args.lef for path in glob.glob(pattern)]
    if not lef_files:
        sys.exit("check_floorplan: no LEF files")
    sizes = read_sizes(lef_files)
    config = read_config(args.config)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    x_low, y_low, x_high, y_high = placed.die
    width, height = x_high - x_low, y_high - y_low

    # settings
    check(config.get("MAX_ROUTING_LAYER") == "M6", f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M6")
    check(config.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    for design in (floorplan, placed):
        above = sorted(layer for layer in design.special_layers | design.route_layers
                       | {pin[2] for pin in design.pins.values() if pin[2]} if int(layer[1:]) > 6)
        check(not above, f"wires or pins above M6: {above}")

    # utilization at the floorplan
    if not floorplan.rows:
        sys.exit("check_floorplan: the floorplan has no rows")
    row_height = sizes[floorplan.rows[0][3]][1]
    core_box = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
                max(row[0] + row[2] for row in floorplan.rows), max(row[1] for row in floorplan.rows) + row_height)
    core = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    used = 0.0
    for name, (master, *_rest) in floorplan.components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            break
        if not master.startswith("TAPCELL"):
            used += sizes[master][0] * sizes[master][1]
    utilization = used / core
    check(abs(utilization - args.utilization) <= args.utilization_tolerance,
          f"floorplan utilization {100 * utilization:.1f}% is not within "
          f"{100 * args.utilization_tolerance:.0f} points of {100 * args.utilization:.0f}%")
    print(f"floorplan utilization {100 * utilization:.1f}% of a core of "
          f"{core_box[2] - core_box[0]:.2f} x {core_box[3] - core_box[1]:.2f} um")

    # macro band
    macros = {name: entry for name, entry in placed.components.items() if entry[0] == "fakeregfile_128x64"}
    check(len(macros) == 16, f"{len(macros)} macros, not 16")
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        macro_width, macro_height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            macro_width, macro_height = macro_height, macro_width
        boxes[name] = (x, y, x + macro_width, y + macro_height, orient)
        check(abs(round(x * 1000) - x * 1000) < 1e-6 and abs(round(y * 1000) - y * 1000) < 1e-6,
              f"{name} is off the manufacturing grid")
    quarter_height = height / 4
    for quarter in range(4):
        members = sorted((box for box in boxes.values()
                          if y_high - (quarter + 1) * quarter_height <= box[1] and box[3] <= y_high - quarter * quarter_height),
                         key=lambda box: box[0])
        if len(members) != 4:
            failures.append(f"quarter {quarter} holds {len(members)} macros, not 4")
            continue
        pattern = [box[4] for box in members]
        check(pattern == ["MY", "R0", "MY", "R0"], f"quarter {quarter} macros stand {pattern}, not MY R0 MY R0")
        for left, right in ((members[0], members[1]), (members[2], members[3])):
            check(right[0] - left[2] >= args.channel,
                  f"quarter {quarter} channel at x {left[2]:.2f} is {right[0] - left[2]:.2f} um, under {args.channel} um")
        check(members[0][0] - x_low >= args.outer_strip,
              f"quarter {quarter} leaves {members[0][0] - x_low:.2f} um on the outer edge, under {args.outer_strip} um")

    # keep-outs
    intruders = 0
    for name, (master, x, y, _orient) in placed.components.items():
        if master == "fakeregfile_128x64" or master not in sizes or x is None:
            continue
        cell_width, cell_height = sizes[master]
        for box in boxes.values():
            if (x < box[2] + halo_x and x + cell_width > box[0] - halo_x
                    and y < box[3] + halo_y and y + cell_height > box[1] - halo_y):
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside a macro's halo")

    # pin sides
    check(not placed.unplaced_pins, f"unplaced pins: {placed.unplaced_pins[:5]}")
    tolerance = 0.5
    for name, (x, y, _layer) in placed.pins.items():
        base = name.split("[")[0]
        index = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
        if base in ("upd_valid", "upd_ready", "flush_valid", "flush_ready", "flush_empty", "upd_data", "flush_data"):
            pipe = {"upd_data": index // 16, "flush_data": index // 15}.get(base, index)
            check(abs(x - x_low) < tolerance, f"{name} is not on the outer (west) edge")
            quarter = pipe // 2
            check(y_high - (quarter + 1) * quarter_height <= y <= y_high - quarter * quarter_height,
                  f"{name} lies outside the quarter of pipe {pipe}")
        elif base in ("clk", "rst_n", "spine_walk", "spine_drops", "scan_en", "scan_in", "scan_out"):
            check(abs(x - x_high) < tolerance, f"{name} is not on the inner (east) edge")
        elif base == "hop_in":
            check(abs(y - y_high) < tolerance and x > x_low + width / 2, f"{name} is not on the north edge near the inner corner")
        elif base == "hop_out":
            check(abs(y - y_low) < tolerance and x > x_low + width / 2, f"{name} is not on the south edge near the inner corner")
        else:
            failures.append(f"{name} is a port that the pin plan does not know")

    # scan chain
    drivers = {}
    readers = {}
    for net, terminals in placed.nets.items():
        for inst, pin in terminals:
            readers.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    plain = [name for name, entry in placed.components.items() if re.match(r"DFFHQN", entry[0])]
    check(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:3]}")
    flops = {name for name, entry in placed.components.items() if entry[0].startswith("SDFH")}
    def next_link(start):
        # the next shift input, lockup latch or scan_out, through any buffers that repair put on the chain
        frontier = [start]
        seen = set()
        while frontier:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            loads = [(inst, pin, placed.components.get(inst, ("",))[0]) for inst, pin in readers.get(net, [])]
            for inst, pin, master in loads:
                if master.startswith("SDFH") and pin == "SI" and inst not in chained:
                    return inst, "flop"
            for inst, pin, master in loads:
                if master.startswith("DLL") and pin == "D":
                    return inst, "latch"
            if ("PIN", "scan_out") in [(inst, pin) for inst, pin, master in loads]:
                return "PIN", "port"
            for inst, pin, master in loads:
                if re.match(r"(BUF|INV|HB)", master) and pin == "A" and (inst, "Y") in drivers:
                    frontier.append(drivers[(inst, "Y")])
        return None, None

    chained = set()
    ended = None
    net = drivers.get(("PIN", "scan_in"))
    while net is not None:
        inst, kind = next_link(net)
        if kind == "flop":
            chained.add(inst)
            net = drivers.get((inst, "QN"))
        else:
            ended = inst if kind == "latch" else None
            break
    check(ended is not None, "the chain from scan_in ends in no lockup latch")
    if ended:
        check(next_link(drivers.get((ended, "Q")))[1] == "port", "the lockup latch does not drive scan_out")
    check(flops and chained == flops, f"{len(chained)} of {len(flops)} scan flops are on the chain")
    print(f"scan chain: {len(chained)} flops, lockup latch {ended}")

    for message in failures:
        print(f"FAIL: {message}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
