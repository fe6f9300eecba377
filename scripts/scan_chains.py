#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist and writes their lengths and polarities."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE = re.compile(r"^spare_\d+_")
LATCH = re.compile(r"^(DLL|DHL)x")
# output pins of the kit's cells, which the netlist lists beside their inputs
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.aliases[left] = right


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    module = None
    for statement in split_statements(TOKEN.findall(text)):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(unescape(statement[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
            if len(statement) > 1:
                raise NetlistError(f"{path}: text after endmodule")
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            declare(module, statement)
        elif head == "assign":
            equals = statement.index("=")
            left = expand(module, statement[1:equals])
            right = expand(module, statement[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            for a, b in zip(left, right):
                module.join(a, b)
        else:
            instance(module, statement, path)
    return modules


def split_statements(tokens):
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


def declare(module, statement):
    width = None
    position = 1
    if statement[position] == "[":
        high, low = int(statement[position + 1]), int(statement[position + 3])
        width = (high, low)
        position += 5
    for token in statement[position:]:
        if token == ",":
            continue
        name = unescape(token)
        if statement[0] != "wire":
            module.ports[name] = statement[0]
        if width:
            module.widths[name] = width


def expand(module, tokens):
    """Bits of a net expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, depth, part = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits + expand(module, part)
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = unescape(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(tokens) != 1:
        raise NetlistError(f"cannot read net expression {' '.join(tokens)}")
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def instance(module, statement, path):
    master, name = statement[0], unescape(statement[1])
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: cannot read statement {' '.join(statement[:6])}")
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"{path}: instance {name} has a connection by order")
        pin = body[position + 1]
        depth, end = 0, position + 2
        while True:
            depth += body[end] == "("
            depth -= body[end] == ")"
            if depth == 0:
                break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances[name] = (master, pins)


class Tracer:
    """Follows each chain from scan_in[c] to scan_out[c] through scan flops,
    repair buffers and inverters, lockup latches and the chains of blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        for name, (master, pins) in module.instances.items():
            for pin, tokens in pins.items():
                bits = expand(module, tokens) if tokens else []
                if master in blocks:
                    width = blocks[master]["widths"].get(pin)
                    for offset, net in enumerate(bits):
                        bit_pin = f"{pin}[{width[0] - offset if width else offset}]" if width else pin
                        self.connect(name, master, bit_pin, module.find(net))
                else:
                    # macros' buses are never on a chain
                    for offset, net in enumerate(bits):
                        self.connect(name, master, pin if len(bits) == 1 else f"{pin}#{offset}", module.find(net))
        self.port_nets = {}
        for port in module.ports:
            for net in expand(module, [port]):
                self.port_nets.setdefault(module.find(net), []).append(net)

    def connect(self, name, master, pin, net):
        self.outputs[(name, pin)] = net
        self.loads.setdefault(net, []).append((name, master, pin))

    def next_steps(self, net):
        """Chain elements fed by a net, with the inversions on the way."""
        found, pending, visited = [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in self.port_nets.get(current, []):
                if self.module.ports.get(port.split("[")[0]) == "output":
                    found.append(("port", port, None, inversions))
            for name, master, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, master, inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", name, master, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.outputs.get((name, "Y")), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.outputs.get((name, "Y")), inversions + 1))
                elif master in self.blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", name, master, inversions, pin))
        return [step for step in found if step[1] is not None]

    def only_scan_loads(self, latch, net):
        """A lockup latch's output reaches scan inputs alone, through buffers
        and inverters: the functional mode's false path on its D pin rests on it."""
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for name, master, pin in self.loads.get(current, []):
                if pin in OUTPUT_PINS and master not in self.blocks:
                    continue
                if (SCAN_FLOP.match(master) and pin == "SI") or (master in self.blocks and re.fullmatch(r"scan_in\[\d+\]", pin)):
                    continue
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    pending.append(self.outputs.get((name, "Y")))
                    continue
                raise NetlistError(f"lockup latch {latch} also drives {name}/{pin}, which is no scan input")

    def trace(self, chain):
        net = self.module.find(f"scan_in[{chain}]")
        length, inverted, flops, latches, segments = 0, 0, [], [], []
        visited = set()
        while True:
            steps = self.next_steps(net)
            ends = [step for step in steps if step[0] == "port" and step[1].startswith("scan_out[")]
            elements = [step for step in steps if step[0] != "port"]
            if len(elements) > 1:
                names = ", ".join(step[1] for step in elements[:3])
                raise NetlistError(f"chain {chain} forks after {length} flops into {names}")
            if not elements:
                if any(step[1] == f"scan_out[{chain}]" for step in ends):
                    inverted ^= next(step[3] for step in ends if step[1] == f"scan_out[{chain}]") & 1
                    break
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise NetlistError(f"chain {chain} stops after {length} flops, at {where}, without reaching scan_out[{chain}]")
            if ends:
                raise NetlistError(f"chain {chain} reaches {ends[0][1]} before its end")
            kind, name, master = elements[0][:3]
            inverted ^= elements[0][3] & 1
            key = (name, elements[0][4]) if kind == "block" else name
            if key in visited:
                raise NetlistError(f"chain {chain} loops back to {name}")
            visited.add(key)
            if kind == "flop":
                length += 1
                inverted ^= 1
                flops.append(name)
                net = self.outputs.get((name, "QN"))
            elif kind == "latch":
                latches.append(name)
                net = self.outputs.get((name, "Q"))
                self.only_scan_loads(name, net)
            else:
                part = int(elements[0][4][len("scan_in["):-1])
                segment = self.blocks[master]["chains"][part]
                length += segment["length"]
                inverted ^= segment["inverted"]
                segments.append({"instance": name, "chain": part, "length": segment["length"]})
                net = self.outputs.get((name, f"scan_out[{part}]"))
            if net is None:
                raise NetlistError(f"chain {chain} stops at {name}, whose output is open")
        return {"chain": chain, "length": length, "inverted": bool(inverted), "own_flops": len(flops),
                "latches": latches, "segments": segments, "first": flops[0] if flops else None,
                "last": flops[-1] if flops else None, "flops": flops}


def trace_level(netlist, top, blocks, chains_expected):
    modules = read_netlist(netlist)
    if top not in modules:
        raise NetlistError(f"{netlist} has no module {top}")
    module = modules[top]
    if "scan_in" not in module.widths or "scan_out" not in module.widths:
        raise NetlistError(f"{top} has no scan_in or scan_out bus")
    high, low = module.widths["scan_in"]
    chain_count = abs(high - low) + 1
    if chains_expected is not None and chain_count != chains_expected:
        raise NetlistError(f"{top} has {chain_count} scan inputs, the specification gives {chains_expected} chains")
    tracer = Tracer(module, blocks)
    chains = [tracer.trace(chain) for chain in range(chain_count)]

    scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if SPARE.match(name)}
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        raise NetlistError("a scan flop stands on two chains")
    taken = spares & set(on_chains)
    if taken:
        raise NetlistError(f"{len(taken)} spare flops are on a chain, such as {sorted(taken)[0]}")
    missing = scan_flops - spares - set(on_chains)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    block_instances = [(name, master) for name, (master, _) in module.instances.items() if master in blocks]
    passed = {(segment["instance"], segment["chain"]) for chain in chains for segment in chain["segments"]}
    for name, master in block_instances:
        for part in range(len(blocks[master]["chains"])):
            if (name, part) not in passed:
                raise NetlistError(f"no chain passes chain {part} of {name}")
    return {"top": top, "netlist": netlist, "chains": chains, "scan_flops": len(scan_flops) - len(spares),
            "spare_flops": len(spares), "widths": module.widths}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, help="chain count that the specification gives")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="hardened block whose own chains the level's chains pass")
    parser.add_argument("--tiles-per-chain", type=int,
                        help="chain c must pass blocks g_tile[n*c] to g_tile[n*c+n-1], each chain of each in order")
    parser.add_argument("--balance", type=float, metavar="PERCENT",
                        help="every chain's length must lie within this share of the mean")
    parser.add_argument("--json", required=True, help="chains, lengths and polarities")
    parser.add_argument("--plusargs", help="lengths and polarities for the shift bench")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            name, path = entry.split("=", 1)
            level = trace_level(path, name, {}, None)
            blocks[name] = {"chains": level["chains"], "widths": level["widths"]}
            for chain in level["chains"]:
                print(f"{name} chain {chain['chain']}: {chain['length']} flops, "
                      f"{'inverted' if chain['inverted'] else 'same polarity'}")
        level = trace_level(arguments.netlist, arguments.top, blocks, arguments.chains)
        if arguments.tiles_per_chain:
            check_tile_order(level["chains"], arguments.tiles_per_chain)
        if arguments.balance is not None:
            check_balance(level["chains"], arguments.balance)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    for chain in level["chains"]:
        parts = f", {len(chain['segments'])} block chains" if chain["segments"] else ""
        print(f"{arguments.top} chain {chain['chain']}: {chain['length']} flops ({chain['own_flops']} own{parts}, "
              f"{len(chain['latches'])} lockup latches), {'inverted' if chain['inverted'] else 'same polarity'}")
    print(f"{arguments.top}: {level['scan_flops']} scan flops, all on a chain, and {level['spare_flops']} spare flops off the chains")

    summary = {"top": arguments.top, "netlist": arguments.netlist,
               "chains": [{key: value for key, value in chain.items() if key != "flops"} for chain in level["chains"]]}
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(level['chains'])}\n")
            for chain in level["chains"]:
                handle.write(f"+length{chain['chain']}={chain['length']}\n")
                handle.write(f"+inverted{chain['chain']}={int(chain['inverted'])}\n")
    return 0


def check_balance(chains, percent):
    lengths = [chain["length"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    low, high = 100.0 * (min(lengths) / mean - 1), 100.0 * (max(lengths) / mean - 1)
    print(f"chain lengths from {min(lengths)} to {max(lengths)} flops, {low:+.3f}% to {high:+.3f}% of the mean {mean:.1f}")
    if max(-low, high) > percent:
        raise NetlistError(f"a chain lies {max(-low, high):.2f}% from the mean length, more than {percent:g}%")


def check_tile_order(chains, per_chain):
    for chain in chains:
        expected = [(f"g_tile[{per_chain * chain['chain'] + tile}].u_tile", part)
                    for tile in range(per_chain) for part in range(4)]
        seen = [(segment["instance"], segment["chain"]) for segment in chain["segments"]]
        if seen != expected:
            raise NetlistError(f"chain {chain['chain']} passes the tile chains {seen}, not {expected}")


if __name__ == "__main__":
    sys.exit(main())
