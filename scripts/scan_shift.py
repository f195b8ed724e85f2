"""Scan shift simulation through every chain of the tile netlist, or of the top
netlist with its tiles filled in, held against a trace of the same netlist.

    scan_shift.py --tile TILE.v [--top TOP.v] --cells CELLS.v [--models MORE.v ...] --out DIR
"""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),.:=]")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
EMPTY_INSTANCE = re.compile(r"^\s*\S+\s+\S+\s*\(\);\s*$")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
TIE = re.compile(r"^TIE(LO|HI)x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|D[HL]Lx)")
SPARE = re.compile(r"^(spare_\d+_\d+_)\w+$")
# data pin in, data pin out of the cells that a chain may pass
THROUGH = {"buffer": ("A", "Y"), "inverter": ("A", "Y"), "flop": ("SI", "QN"), "latch": ("D", "Q")}


def kind_of(cell):
    if SCAN_FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    if BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    return "other"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    return TOKEN.findall(text)


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


def expand(items, widths):
    """Bits of one expression, most significant first."""
    bits = []
    position = 0

    def one():
        nonlocal position
        token = items[position]
        if token == "{":
            position += 1
            group = []
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                group.extend(one())
            position += 1
            return group
        position += 1
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> i) & 1}" for i in reversed(range(int(size)))]
        name = net_name(token)
        if position < len(items) and items[position] == "[":
            high = int(items[position + 1])
            if items[position + 2] == ":":
                low = int(items[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        bits.extend(one())
    return bits


def read_netlist(path):
    modules = {}
    module = None
    for statement in Path(path).read_text().split(";"):
        text = statement.strip()
        if not text:
            continue
        if text.startswith("endmodule"):
            module = None
            text = text[len("endmodule"):].strip()
            if not text:
                continue
        if text.startswith("module "):
            module = Module(tokens(text)[1])
            modules[module.name] = module
            continue
        declaration = DECLARATION.match(text)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in (net_name(n) for n in tokens(names) if n != ","):
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if direction != "wire":
                    module.ports[name] = direction
            continue
        items = tokens(text)
        if items[0] == "assign":
            split = items.index("=")
            left = expand(items[1:split], module.widths)
            right = expand(items[split + 1:], module.widths)
            module.assigns.extend(zip(left, right))
            continue
        cell, name = items[0], net_name(items[1])
        pins = {}
        position = 3
        while position < len(items) - 1:
            if items[position] == ".":
                pin = items[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    if items[end] == "(":
                        depth += 1
                    elif items[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = items[start:end]
                position = end + 1
            else:
                position += 1
        module.instances.append((cell, name, pins))
    return modules


def read_directions(cells_path):
    """Pin directions of every cell from the generated cell models."""
    directions = defaultdict(dict)
    module = None
    for line in Path(cells_path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if found:
            module = found.group(1)
            continue
        found = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]?\s*$", line)
        if found and module:
            directions[module][found.group(2)] = found.group(1)
    return directions


class Graph:
    """Drivers and loads of every bit net of one module."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.cells = {}
        self.pins = {}
        self.blocks = set()
        for name, direction in module.ports.items():
            for bit in expand([name], module.widths):
                if direction == "input":
                    self.drivers[bit].append(("port", bit))
                else:
                    self.loads[bit].append(("port", bit))
        for left, right in module.assigns:
            self.cells[f"assign {left}"] = "assign"
            self.pins[f"assign {left}"] = {"A": right, "Y": left}
            self.loads[right].append((f"assign {left}", "A"))
            self.drivers[left].append((f"assign {left}", "Y"))
        for cell, name, pins in module.instances:
            # fill, decap and tap cells have no pins
            if not pins:
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            if cell in blocks:
                self.blocks.add(name)
                widths, ports = blocks[cell].widths, blocks[cell].ports
                for pin, items in pins.items():
                    bits = expand(items, module.widths)
                    names = expand([pin], widths)
                    for pin_bit, bit in zip(names, bits):
                        self.pins[name][pin_bit] = bit
                        if ports[pin] == "output":
                            self.drivers[bit].append((name, pin_bit))
                        else:
                            self.loads[bit].append((name, pin_bit))
                continue
            if cell not in directions:
                raise SystemExit(f"no model for cell {cell} ({name})")
            for pin, items in pins.items():
                bit = expand(items, module.widths)[0]
                self.pins[name][pin] = bit
                if directions[cell].get(pin) == "output":
                    self.drivers[bit].append((name, pin))
                else:
                    self.loads[bit].append((name, pin))

    def kind(self, name):
        cell = self.cells[name]
        return "buffer" if cell == "assign" else kind_of(cell)


def follow(graph, net, problems, label):
    """From one net to the next chain stage: the buffers, inverters and latches
    passed and the stage reached, which is a scan flop's SI, a block's scan
    input or a scan output port. Functional fanout through buffers is searched
    too, and exactly one stage must be found."""
    reached = []
    frontier = [(net, [])]
    visited = set()
    while frontier:
        current, passed = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in graph.loads[current]:
            if inst == "port":
                if re.match(r"scan_out\[\d+\]$", pin):
                    reached.append((("port", pin), passed))
                continue
            if inst in graph.blocks:
                if pin.startswith("scan_in["):
                    reached.append(((inst, pin), passed))
                continue
            kind = graph.kind(inst)
            if kind == "flop" and pin == "SI":
                reached.append(((inst, pin), passed))
            elif kind in ("buffer", "inverter", "latch") and pin == THROUGH[kind][0]:
                onward = graph.pins[inst].get(THROUGH[kind][1])
                if onward is not None:
                    frontier.append((onward, passed + [(kind, onward)]))
    if len(reached) > 1:
        stages = ", ".join(f"{inst}/{pin}" for (inst, pin), _ in reached)
        problems.append(f"{label}: net {net} reaches {len(reached)} scan stages ({stages})")
    if not reached:
        return [], None
    stage, passed = reached[0]
    for current in [net] + [onward for _, onward in passed]:
        drivers = graph.drivers[current]
        if len(drivers) != 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin in drivers)
            problems.append(f"{label}: net {current} has {len(drivers)} drivers ({names})")
    return [kind for kind, _ in passed], stage


def trace_chain(graph, start_port, tiles, problems):
    """Trace one chain from an input port to the output port that it reaches."""
    chain = {"in": start_port, "flops": 0, "inverters": 0, "buffers": 0, "latches": 0,
             "tiles": [], "cells": []}
    net = start_port
    label = f"chain from {start_port}"
    seen = set()
    while True:
        passed, stage = follow(graph, net, problems, label)
        chain["inverters"] += passed.count("inverter")
        chain["buffers"] += passed.count("buffer")
        chain["latches"] += passed.count("latch")
        if stage is None:
            problems.append(f"{label}: broken after {chain['flops']} flip-flops at net {net}")
            chain["out"] = None
            return chain
        inst, pin = stage
        if inst == "port":
            chain["out"] = pin
            return chain
        if inst in seen:
            problems.append(f"{label}: loops back to {inst}")
            chain["out"] = None
            return chain
        seen.add(inst)
        if pin == "SI":
            chain["flops"] += 1
            chain["inverters"] += 1
            chain["cells"].append(inst)
            net = graph.pins[inst]["QN"]
            continue
        # a hardened block's chain, taken from its own trace
        block_chain = tiles[graph.cells[inst]].get(pin)
        if block_chain is None or block_chain["out"] is None:
            problems.append(f"{label}: enters {inst}/{pin}, whose chain is broken")
            chain["out"] = None
            return chain
        chain["tiles"].append(f"{inst}/{pin}")
        for key in ("flops", "inverters", "buffers", "latches"):
            chain[key] += block_chain[key]
        net = graph.pins[inst].get(block_chain["out"])
        if net is None:
            problems.append(f"{label}: {inst}/{block_chain['out']} is not connected")
            chain["out"] = None
            return chain


def spare_flops(graph, flops):
    """Scan flip-flops that are spare cells: named as one, with every input on a net that its
    group's tie cell drives for the group alone, and every output open."""
    spares = set()
    for name in flops:
        found = SPARE.match(name)
        if not found:
            continue
        group = found.group(1)
        pins = graph.pins[name]
        spare = True
        for pin, direction in graph.directions[graph.cells[name]].items():
            bit = pins.get(pin)
            if direction == "output":
                spare &= bit is None or not graph.loads[bit]
                continue
            drivers = graph.drivers[bit] if bit is not None else []
            spare &= len(drivers) == 1 and drivers[0][0].startswith(group) \
                and bool(TIE.match(graph.cells.get(drivers[0][0], ""))) \
                and all(load.startswith(group) for load, _ in graph.loads[bit])
        if spare:
            spares.add(name)
    return spares


def trace_level(graph, tiles):
    problems = []
    chains = {}
    for bit in sorted((b for b in graph.drivers if re.match(r"scan_in\[\d+\]$", b)),
                      key=lambda b: int(b[8:-1])):
        chains[bit] = trace_chain(graph, bit, tiles, problems)
    flops = [name for name, cell in graph.cells.items() if cell != "assign" and SCAN_FLOP.match(cell)]
    chained = {cell for chain in chains.values() for cell in chain["cells"]}
    # spare flip-flops stay off the chains until a change wires them in
    spares = spare_flops(graph, set(flops) - chained)
    unchained = set(flops) - chained - spares
    for name in sorted(unchained)[:20]:
        problems.append(f"scan flip-flop {name} is on no chain")
    if len(unchained) > 20:
        problems.append(f"{len(unchained) - 20} more scan flip-flops are on no chain")
    for name, cell in graph.cells.items():
        if cell != "assign" and SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) \
                and not LATCH.match(cell):
            problems.append(f"{name} ({cell}) is a flip-flop without scan")
    return chains, problems, len(flops) - len(spares), len(spares)


def block_ports(graph, inst):
    """Where each scan pin of a block instance leads at the top."""
    rows = []
    pins = [p for p in graph.pins[inst] if re.match(r"scan_(in|out)\[\d+\]$", p) or p == "scan_en"]
    for pin in sorted(pins, key=lambda p: (p.split("[")[0], int(p[p.find("[") + 1:-1]) if "[" in p else 0)):
        net = graph.pins[inst][pin]
        cells = 0
        if pin.startswith("scan_in") or pin == "scan_en":
            while True:
                drivers = graph.drivers[net]
                if len(drivers) != 1:
                    end = f"{len(drivers)} drivers"
                    break
                driver, driver_pin = drivers[0]
                if driver == "port":
                    end = driver_pin
                    break
                if TIE.match(graph.cells[driver]):
                    end = "tied " + ("low" if "LO" in graph.cells[driver] else "high")
                    break
                if graph.kind(driver) not in ("buffer", "inverter"):
                    end = f"{driver}/{driver_pin}"
                    break
                cells += 1
                net = graph.pins[driver]["A"]
        else:
            passed, stage = follow(graph, net, [], "")
            cells = len(passed)
            end = stage[1] if stage and stage[0] == "port" else (f"{stage[0]}/{stage[1]}" if stage else "open")
        rows.append((pin, end, cells))
    return rows


def write_netlist(sources, out):
    with open(out, "w") as handle:
        for source in sources:
            for line in Path(source).read_text().splitlines():
                if not EMPTY_INSTANCE.match(line):
                    handle.write(line + "\n")


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = read_directions(arguments.cells)
    for extra in arguments.models:
        directions.update(read_directions(extra))

    tile_modules = read_netlist(arguments.tile)
    tile = tile_modules["mdf_tile"]
    tile_graph = Graph(tile, directions, {})
    tile_chains, problems, tile_flops, tile_spares = trace_level(tile_graph, {})
    report = {"tile": {"flops": tile_flops, "spares": tile_spares, "chains": tile_chains}, "problems": problems}
    lines = [f"tile {arguments.tile}: {tile_flops} scan flip-flops and {tile_spares} spare flip-flops"]
    for bit, chain in tile_chains.items():
        lines.append(f"  tile {bit} -> {chain['out']}: {chain['flops']} flip-flops, "
                     f"{chain['inverters']} inversions, {chain['buffers']} buffers, {chain['latches']} latches")

    expected = {}
    if arguments.top:
        top = read_netlist(arguments.top)["mdf_top"]
        top_graph = Graph(top, directions, {"mdf_tile": tile})
        top_chains, top_problems, top_flops, top_spares = trace_level(top_graph, {"mdf_tile": tile_chains})
        problems.extend(top_problems)
        report["top"] = {"flops": top_flops, "spares": top_spares, "chains": top_chains, "tile_ports": {}}
        lines.append(f"top {arguments.top}: {top_flops} scan flip-flops of its own and {top_spares} spare flip-flops")
        for bit, chain in top_chains.items():
            through = f" through {', '.join(chain['tiles'])}" if chain["tiles"] else ""
            lines.append(f"  top {bit} -> {chain['out']}: {chain['flops']} flip-flops, "
                         f"{chain['inverters']} inversions, {chain['latches']} latches{through}")
        # chain c of tile t is chain 8 + 16t + c of the die
        summary = defaultdict(list)
        for cell, inst, _ in top.instances:
            if cell != "mdf_tile":
                continue
            tile_index = int(re.search(r"\[(\d+)\]", inst).group(1))
            rows = block_ports(top_graph, inst)
            report["top"]["tile_ports"][inst] = rows
            for pin, end, cells in rows:
                lines.append(f"  {inst}/{pin}: {end} ({cells} buffers)")
                if pin == "scan_en":
                    summary[f"scan_en pins from {end}"].append(cells)
                    continue
                name, index = pin[:-1].split("[")
                if end == f"{name}[{8 + 16 * tile_index + int(index)}]":
                    summary[f"{name} pins on top ports {name}[8 + 16t + c]"].append(cells)
                else:
                    summary[f"{name} pins elsewhere"].append(cells)
                    problems.append(f"{inst}/{pin} reaches {end}")
        for what, cells in summary.items():
            lines.append(f"tile pins at the top: {len(cells)} {what}, through {min(cells)} to {max(cells)} buffers")
        write_netlist([arguments.tile, arguments.top], out / "netlist.v")
        chains = top_chains
    else:
        write_netlist([arguments.tile], out / "netlist.v")
        chains = tile_chains

    for bit, chain in chains.items():
        index = int(bit[8:-1])
        if chain["out"] != f"scan_out[{index}]":
            problems.append(f"chain from {bit} ends at {chain['out']}")
        expected[index] = {"flops": chain["flops"], "inverted": chain["inverters"] % 2}
    report["expected"] = expected
    longest = max((c["flops"] for c in chains.values()), default=0)
    report["cycles"] = longest + arguments.margin
    (out / "cycles").write_text(f"{report['cycles']}\n")
    (out / "trace.json").write_text(json.dumps(report, indent=1))
    lines.extend(f"problem: {p}" for p in problems)
    (out / "trace.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    print(f"trace: {len(chains)} chains, {len(problems)} problems, {report['cycles']} shift cycles")


def compare(out):
    report = json.loads((out / "trace.json").read_text())
    expected = {int(k): v for k, v in report["expected"].items()}
    log = (out / "sim.log").read_text().splitlines()
    measured = {}
    failures = list(report["problems"])
    for line in log:
        found = re.match(r"chain (\d+) length (\d+) inverted (\d)", line)
        if found:
            measured[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
        elif line.startswith("FAIL"):
            failures.append(f"simulation: {line[5:]}")
    if not any(line.startswith("SCAN SHIFT DONE") for line in log):
        failures.append("the simulation did not finish")

    rows = ["chain  traced  shifted  inverted"]
    for index in sorted(expected):
        traced = expected[index]
        length, inverted = measured.get(index, (None, None))
        rows.append(f"{index:5d}  {traced['flops']:6d}  {str(length):>7}  {str(inverted):>8}")
        if length is None:
            failures.append(f"chain {index}: no data came out")
            continue
        if length != traced["flops"]:
            failures.append(f"chain {index}: {length} stages shifted, {traced['flops']} flip-flops traced")
        if inverted != traced["inverted"]:
            failures.append(f"chain {index}: comes out {'inverted' if inverted else 'true'} "
                            f"after {traced['flops']} inverting stages")

    # spread as the floorplan check gives it, (longest - shortest) / longest
    groups = {"tile": [c["flops"] for c in report["tile"]["chains"].values()]}
    if "top" in report:
        groups["top"] = [c["flops"] for i, c in report["top"]["chains"].items() if not c["tiles"]]
        groups["die"] = [c["flops"] for c in report["top"]["chains"].values()]
    for name, lengths in groups.items():
        if lengths:
            spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
            rows.append(f"{name}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} "
                        f"flip-flops, spread {100 * spread:.1f}%")
    return rows, failures


def run(arguments):
    out = Path(arguments.out)
    started = time.time()
    prepare(arguments)

    testbench = "top_scan_tb" if arguments.top else "tile_scan_tb"
    models = [arguments.cells] + arguments.models
    with open(out / "compile.log", "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", testbench,
                                 "tb/scan/scan_checker.sv", f"tb/scan/{testbench}.sv", str(out / "netlist.v"),
                                 *models], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((out / "compile.log").read_text()[-3000:])
        print("scan shift: FAIL, the netlist did not compile")
        return 1
    compiled = time.time()
    cycles = (out / "cycles").read_text().strip()
    with open(out / "sim.log", "w") as log:
        subprocess.run(["vvp", "-n", str(out / "sim.vvp"), f"+cycles={cycles}"], stdout=log,
                       stderr=subprocess.STDOUT)
    simulated = time.time()

    rows, failures = compare(out)
    (out / "chains.rpt").write_text("\n".join(rows + [f"FAIL {f}" for f in failures]) + "\n")
    print("\n".join(rows))
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more, in {out / 'chains.rpt'}")
    print(f"time: trace and compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s")
    print(f"scan shift: {'FAIL' if failures else 'PASS'}, chain table in {out / 'chains.rpt'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    return run(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
