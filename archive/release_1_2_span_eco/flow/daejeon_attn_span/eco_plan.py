#!/usr/bin/env python3
"""Plan the functional ECO: compare the patched synthesis with the routed layout and list the edits."""

import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CELL_NAME = re.compile(r"^(.+?)x(p\d+|\d+)[a-z]*_ASAP7_75t_([A-Z]+)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4", "CKBUF"}
SYMMETRIC = ("AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MAJ", "FA", "HA")
SCAN_PINS = {"SI", "SE"}


def family(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        inst = None
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.drivers[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "inst":
                    name, master, kind, x, y, status = fields[1:7]
                    inst = {"name": name, "master": master, "type": kind, "x": int(x), "y": int(y),
                            "status": status, "pins": {}, "dirs": {}}
                    self.insts[name] = inst
                elif fields[0] == "pin":
                    pin, direction, net, signal = fields[1:5]
                    inst["pins"][pin] = net
                    inst["dirs"][pin] = direction
                    if direction == "OUTPUT":
                        self.drivers[net] = ("inst", inst["name"], pin)
                    else:
                        self.loads[net].append(("inst", inst["name"], pin))
        self.registers = {}
        for inst in self.insts.values():
            if self.kind(inst) == "flop":
                self.registers[register_key(inst["name"])] = inst["name"]

    def kind(self, inst):
        master = inst["master"]
        base = family(master)
        if inst["type"] in PHYSICAL_TYPES or base.startswith("DECAP") or base.startswith("FILLER") or base.startswith("TAPCELL"):
            return "physical"
        if inst["type"].startswith("BLOCK"):
            return "macro"
        if base.startswith("DFF") or base.startswith("SDF"):
            return "flop"
        if base.startswith("DLL") or base.startswith("DHL"):
            return "latch"
        if base.startswith("ICG"):
            return "gate"
        if base in ("TIEHI", "TIELO"):
            return "tie"
        if base in BUFFERS:
            return "buffer"
        if base == "INV" or base == "CKINVDC":
            return "inverter"
        return "logic"


def cell_functions(libraries):
    """Output functions of the combinational cells, by family, from Liberty."""
    import gzip
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = pin = None
            for line in liberty:
                line = line.strip()
                match = re.match(r"cell \((\S+)\)", line)
                if match:
                    cell = family(match.group(1))
                    continue
                match = re.match(r"pin \((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function : "(.*)";', line)
                if match and cell is not None:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


class Signatures:
    """Values of every net over biased random patterns, from named boundaries."""

    def __init__(self, functions, patterns=32768, seed=1):
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.words = {}

    def word(self, name):
        import random
        if name not in self.words:
            rng = random.Random(f"{self.seed}:{name}")
            first, second, third = (rng.getrandbits(self.patterns) for _ in range(3))
            self.words[name] = (first & second, ~first & self.mask, first & ~second & third)
        return self.words[name]

    def small(self, bit):
        import random
        if not hasattr(self, "smalls"):
            rng = random.Random(f"{self.seed}:small")
            values = [rng.randrange(32) for _ in range(self.patterns)]
            self.smalls = [sum(((value >> index) & 1) << position for position, value in enumerate(values))
                           for index in range(6)]
        return self.smalls[bit] if bit < 6 else 0

    def boundary(self, term):
        """Random bits, a small value shared by all words, zeros or ones, chosen per word and pattern."""
        import random
        label = "/".join(str(part) for part in term)
        match = re.match(r"^(.*?)\\?\[(\d+)\\?\](.*)$", label)
        word, bit = (match.group(1) + match.group(3), int(match.group(2))) if match else (label, 0)
        random_mask, small_mask, one_mask = self.word(word)
        bits = random.Random(f"{self.seed}:{label}").getrandbits(self.patterns)
        value = (bits & random_mask) | (self.small(bit) & small_mask) | one_mask
        # a flop's QN carries the complement of the biased register value
        return ~value & self.mask if term[0] == "REG" and term[-1] == "QN" else value

    def supports(self, netlist):
        """A Bloom mask of the named boundaries that each net's cone reads."""
        import random
        memo = {}
        masks = {}

        def boundary_mask(term):
            if term not in masks:
                rng = random.Random(f"support:{term}")
                masks[term] = (1 << rng.randrange(8192)) | (1 << rng.randrange(8192))
            return masks[term]

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in memo:
                    continue
                driver = netlist.drivers.get(current)
                inputs = []
                term = None
                if driver is None:
                    term = ("UNDRIVEN",)
                elif driver[0] == "port":
                    term = ("PORT", driver[1])
                else:
                    inst = netlist.insts[driver[1]]
                    kind = netlist.kind(inst)
                    if kind == "flop":
                        term = ("REG", register_key(inst["name"]))
                    elif kind in ("macro", "latch", "gate"):
                        term = (kind.upper(), inst["name"], driver[2])
                    elif kind == "tie":
                        memo[current] = 0
                        continue
                    else:
                        inputs = [n for p, n in inst["pins"].items() if inst["dirs"][p] != "OUTPUT"]
                if term is not None:
                    memo[current] = boundary_mask(term)
                    continue
                if not expanded:
                    memo_pending = [n for n in inputs if n not in memo]
                    if memo_pending and current not in self.visiting:
                        self.visiting.add(current)
                        stack.append((current, True))
                        stack.extend((n, False) for n in memo_pending)
                        continue
                mask = 0
                for pin_net in inputs:
                    mask |= memo.get(pin_net, 0)
                memo[current] = mask

        self.visiting = set()
        for net in list(netlist.drivers):
            visit(net)
        return memo

    def nets(self, netlist):
        memo = {}
        order = []
        visiting = set()

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in memo:
                    continue
                driver = netlist.drivers.get(current)
                inputs = {}
                if driver is not None and driver[0] == "inst":
                    inst = netlist.insts[driver[1]]
                    kind = netlist.kind(inst)
                    if kind in ("logic", "buffer", "inverter"):
                        inputs = {p: n for p, n in inst["pins"].items() if inst["dirs"][p] != "OUTPUT"}
                if not expanded and inputs:
                    if current in visiting:
                        memo[current] = 0
                        continue
                    visiting.add(current)
                    stack.append((current, True))
                    for pin_net in inputs.values():
                        if pin_net not in memo:
                            stack.append((pin_net, False))
                    continue
                memo[current] = self.evaluate(netlist, current, driver, inputs, memo)

        for net in list(netlist.drivers):
            visit(net)
        return memo

    def evaluate(self, netlist, net, driver, inputs, memo):
        if driver is None:
            return 0
        if driver[0] == "port":
            return self.boundary(("PORT", driver[1]))
        inst = netlist.insts[driver[1]]
        pin = driver[2]
        kind = netlist.kind(inst)
        if kind == "flop":
            return self.boundary(("REG", register_key(inst["name"]), pin))
        if kind in ("macro", "latch", "gate"):
            return self.boundary((kind.upper(), inst["name"], pin))
        if kind == "tie":
            return self.mask if family(inst["master"]) == "TIEHI" else 0
        base = family(inst["master"])
        function = self.functions.get(base, {}).get(pin)
        if function is None:
            sys.exit(f"no function for {inst['master']} pin {pin}")
        return function({p: memo[n] for p, n in inputs.items()}, self.mask)


def sinks(netlist):
    """Data endpoints by name: register inputs, clock gate enables, macro inputs, outputs."""
    found = {}
    for inst in netlist.insts.values():
        kind = netlist.kind(inst)
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] == "OUTPUT":
                continue
            if kind == "flop" and pin == "D":
                found[("REG", register_key(inst["name"]))] = net
            elif kind == "gate" and pin == "ENA":
                found[("GATE", inst["name"])] = net
            elif kind == "macro" and not net.startswith("clk") and not pin.startswith("scan_"):
                found[("MACRO", inst["name"], pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out") and net != "-":
            found[("OUTPUT", name)] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="connectivity of the routed layout")
    parser.add_argument("--patched", required=True, help="connectivity of the patched synthesis")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--tcl", help="edit script to write")
    parser.add_argument("--summary", help="JSON summary to write")
    parser.add_argument("--frozen", help="sign-off's [frozen] table to write")
    parser.add_argument("--start", default="build/daejeon_attn/eco/results/6_final.def", help="start layout for [frozen]")
    parser.add_argument("--prefix", default="eco_span_")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    args = parser.parse_args()

    layout = Netlist(args.layout)
    patched = Netlist(args.patched)
    functions = cell_functions(args.liberty)
    signatures = Signatures(functions)
    layout_values = signatures.nets(layout)
    patched_values = signatures.nets(patched)
    layout_supports = signatures.supports(layout)
    patched_supports = signatures.supports(patched)

    # A net is known by its values and by the boundaries that its cone reads:
    # two functions that differ only in a rare event (an address compare) give
    # the same values, but then seldom read the same registers.
    layout_ids = {net: (value, layout_supports.get(net, 0)) for net, value in layout_values.items()}
    patched_ids = {net: (value, patched_supports.get(net, 0)) for net, value in patched_values.items()}

    layout_sinks = sinks(layout)
    patched_sinks = sinks(patched)
    changed = sorted(key for key in patched_sinks if key in layout_sinks
                     and patched_ids.get(patched_sinks[key]) != layout_ids.get(layout_sinks[key]))
    added_registers = sorted(key for key in patched.registers if key not in layout.registers)
    removed_registers = sorted(key for key in layout.registers if key not in patched.registers)
    missing = sorted(key for key in patched_sinks if key not in layout_sinks and key[0] != "REG")
    if missing:
        sys.exit(f"endpoints of the patched netlist that the layout lacks: {missing[:10]}")

    # Layout nets by value. Only nets that vary enough are shared, since a rare
    # event (an address compare) can look constant over the patterns.
    low = signatures.patterns // 64
    by_id = {}
    for net, value in layout_ids.items():
        driver = layout.drivers.get(net)
        if driver is None or not low <= bin(value[0]).count("1") <= signatures.patterns - low:
            continue
        direct = driver[0] == "port" or layout.kind(layout.insts[driver[1]]) != "buffer"
        if value not in by_id or direct:
            by_id[value] = net

    edits = {"nets": [], "insts": [], "connect": [], "disconnect": [], "destroy": [], "flops": []}
    built = {}
    created = set()
    new_nets = set()

    def build(net):
        """Layout net that carries the patched netlist's net, creating its cone where needed."""
        if net in built:
            return built[net]
        index = patched_ids[net]
        if index in by_id:
            built[net] = by_id[index]
            return built[net]
        driver = patched.drivers.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"patched net {net} has no counterpart in the layout")
        inst = patched.insts[driver[1]]
        kind = patched.kind(inst)
        if kind == "flop" and register_key(inst["name"]) in added_registers:
            built[net] = args.prefix + net
            return built[net]
        if kind != "logic" and kind not in ("buffer", "inverter", "tie"):
            sys.exit(f"patched net {net} comes from {kind} {inst['name']}, which the layout lacks")
        target = args.prefix + net
        built[net] = target
        new_nets.add(target)
        edits["nets"].append(target)
        name = args.prefix + inst["name"]
        edits["connect"].append((name, driver[2], target))
        # a cell with two outputs (adders) is made once
        if name not in created:
            created.add(name)
            edits["insts"].append((name, inst["master"]))
            for pin, pin_net in sorted(inst["pins"].items()):
                if inst["dirs"][pin] != "OUTPUT":
                    edits["connect"].append((name, pin, build(pin_net)))
        return target

    # added flops first, so that cones can end at them
    scan_enable = layout.ports[args.scan_enable][1]
    for key in added_registers:
        inst = patched.insts[patched.registers[key]]
        match = CELL_NAME.match(inst["master"])
        scan_master = f"SDFHx{match.group(2)}_ASAP7_75t_{match.group(3)}"
        output = inst["pins"]["QN"]
        new_nets.add(args.prefix + output)
        edits["nets"].append(args.prefix + output)
        clock_net = inst["pins"]["CLK"]
        clock_driver = patched.drivers.get(clock_net)
        domain = clock_driver[1] if clock_driver else "-"
        edits["flops"].append({"name": inst["name"], "master": scan_master, "output": args.prefix + output,
                               "domain": domain})
    for flop in edits["flops"]:
        inst = patched.insts[flop["name"]]
        flop["data"] = build(inst["pins"]["D"])
        flop["enable"] = scan_enable

    # changed endpoints take the new cone
    reconnect = []
    for key in changed:
        source = build(patched_sinks[key])
        reconnect.append((key, source))

    # connectivity after the edits, to find dead cells
    loads = defaultdict(set)
    for net, members in layout.loads.items():
        for member in members:
            loads[net].add(tuple(member[1:]) if member[0] == "inst" else ("port", member[1]))
    for name, pin, net in edits["connect"]:
        loads[net].add((name, pin))
    for flop in edits["flops"]:
        loads[flop["data"]].add((flop["name"], "D"))
    for key, source in reconnect:
        if key[0] == "OUTPUT":
            sys.exit(f"output {key[1]} changes: the ECO script does not rewire output ports")
        inst = layout.registers[key[1]] if key[0] == "REG" else key[1]
        pin = {"REG": "D", "GATE": "ENA"}.get(key[0]) or key[2]
        old = layout.insts[inst]["pins"][pin]
        loads[old].discard((inst, pin))
        edits["disconnect"].append((inst, pin))
        edits["connect"].append((inst, pin, source))
        loads[source].add((inst, pin))

    # removed registers and the cells that nothing reads any more
    dead = set()

    def kill(name):
        dead.add(name)
        inst = layout.insts[name]
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] != "OUTPUT":
                loads[net].discard((name, pin))

    # A removed flop's chain is joined around it: the SI pin (or the scan
    # buffer) that its QN fed takes the net that fed the first removed flop
    # of the run.
    removed = {layout.registers[key] for key in removed_registers}

    def scan_source(net):
        driver = layout.drivers.get(net)
        if driver is None or driver[0] != "inst":
            return net
        inst = layout.insts[driver[1]]
        if driver[1] in removed:
            return scan_source(inst["pins"]["SI"])
        if layout.kind(inst) == "buffer":
            inner = next(n for p, n in inst["pins"].items() if inst["dirs"][p] != "OUTPUT")
            source = scan_source(inner)
            return source if source != inner else net
        return net

    def scan_path(name, depth=0):
        """A buffer (or a run of them) that ends at the SI pin of a flop that stays."""
        inst = layout.insts[name]
        if layout.kind(inst) != "buffer" or depth > 8:
            return False
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] != "OUTPUT":
                continue
            for member in layout.loads.get(net, []):
                if member[0] != "inst" or member[1] in removed:
                    continue
                if member[2] == "SI" or scan_path(member[1], depth + 1):
                    return True
        return False

    for name in sorted(removed):
        output = layout.insts[name]["pins"].get("QN")
        if output is None:
            continue
        for load in sorted(loads[output]):
            if load[0] == "port" or load[0] in removed:
                continue
            if load[1] != "SI" and not scan_path(load[0]):
                continue
            previous = scan_source(output)
            loads[output].discard(load)
            loads[previous].add(load)
            edits["disconnect"].append(load)
            edits["connect"].append((load[0], load[1], previous))
    for key in removed_registers:
        kill(layout.registers[key])
    sweeping = True
    while sweeping:
        sweeping = False
        for name, inst in layout.insts.items():
            if name in dead or layout.kind(inst) not in ("logic", "buffer", "inverter", "tie"):
                continue
            outputs = [net for pin, net in inst["pins"].items() if inst["dirs"][pin] == "OUTPUT"]
            if outputs and not any(loads[net] for net in outputs):
                kill(name)
                sweeping = True
    edits["destroy"] = sorted(dead)

    touched = set(new_nets)
    for name, pin, net in edits["connect"]:
        touched.add(net)
    for name in dead:
        for net in layout.insts[name]["pins"].values():
            if net in layout.drivers or net in layout.loads:
                touched.add(net)
    for name, pin in edits["disconnect"]:
        touched.add(layout.insts[name]["pins"][pin])

    summary = {
        "changed_endpoints": [list(key) for key in changed],
        "added_registers": added_registers,
        "removed_registers": removed_registers,
        "cells_added": len(edits["insts"]) + len(edits["flops"]),
        "flops_added": len(edits["flops"]),
        "logic_added": len(edits["insts"]),
        "cells_removed": len(dead),
        "removed_cells": sorted(dead),
        "nets_touched": len(touched),
        "nets_new": len(new_nets),
    }
    print(f"changed endpoints {len(changed)}, registers added {len(added_registers)}, removed {len(removed_registers)}")
    print(f"cells added {summary['cells_added']} ({summary['flops_added']} flops), removed {len(dead)}, "
          f"nets new {len(new_nets)}, nets touched {len(touched)}")
    for key in changed[:40]:
        print("changed", *key)
    if args.summary:
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
    if args.tcl:
        write_tcl(args.tcl, edits)
    if args.frozen:
        write_frozen(args.frozen, args.start, sorted(dead), added_registers)


def write_frozen(path, start, removed, added_registers):
    words = sorted({re.sub(r"\\\[\d+\\\].*$", "", key) for key in added_registers})
    names = [name.replace("\\", "") for name in removed] + [word.replace("\\", "") + "*" for word in words]
    with open(path, "w") as out:
        out.write("# Written by flow/daejeon_attn_span/eco_plan.py from the ECO's plan; make span-plan checks it\n")
        out.write("[frozen]\n")
        out.write(f'start = "{start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write("except = [\n")
        for name in names:
            out.write(f'  "{name}",\n')
        out.write("]\n")
        out.write('reason = "the cells that the SPAN patch leaves without a load are removed, its new flops join the clock tree, '
                  'and the flops that it removes leave it"\n')


def quote(name):
    return "{" + name + "}"


def write_tcl(path, edits):
    with open(path, "w") as out:
        out.write("# written by eco_plan.py\n")
        for name, pin in edits["disconnect"]:
            out.write(f"eco_disconnect {quote(name)} {pin}\n")
        for name in edits["destroy"]:
            out.write(f"eco_destroy {quote(name)}\n")
        for net in edits["nets"]:
            out.write(f"eco_net {quote(net)}\n")
        for name, master in edits["insts"]:
            out.write(f"eco_inst {quote(name)} {master}\n")
        for flop in edits["flops"]:
            out.write(f"eco_flop {quote(flop['name'])} {flop['master']} {quote(flop['data'])} {quote(flop['output'])} "
                      f"{quote(flop['enable'])} {quote(flop['domain'])}\n")
        for name, pin, net in edits["connect"]:
            out.write(f"eco_connect {quote(name)} {pin} {quote(net)}\n")


if __name__ == "__main__":
    main()
