#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

TOKEN = re.compile(
    r"(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|\\(\S+)(\s*\[\s*\d+\s*\])?"
    r"|([A-Za-z_][A-Za-z0-9_$]*)(\s*\[\s*\d+\s*\])?"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = {}
        self.assigns = []


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, escaped_index, word, word_index, constant, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield "id", escaped + re.sub(r"\s", "", escaped_index or "")
        elif word is not None:
            yield "id", word + re.sub(r"\s", "", word_index or "")
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "num", number
        else:
            yield "punct", other


def statements(path):
    with open(path) as handle:
        text = handle.read()
    statement = []
    for token in tokens(text):
        if token == ("id", "endmodule"):
            if statement:
                raise NetlistError(f"{path}: statement without ';' before endmodule")
            yield [token]
        elif token == ("punct", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)


def port_bits(name, width):
    msb, lsb = width
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_declaration(statement, module):
    direction = statement[0][1]
    position = 1
    width = (None, None)
    while position < len(statement) and statement[position][1] in DECLARATIONS | {"signed"}:
        position += 1
    if position < len(statement) and statement[position] == ("punct", "["):
        msb = int(statement[position + 1][1])
        lsb = int(statement[position + 3][1])
        width = (msb, lsb)
        position += 5
    for kind, text in statement[position:]:
        if kind == "id":
            module.ports[text] = (direction, width)
            module.order.append(text)


def parse_instance(statement, path):
    master = statement[0][1]
    name = statement[1][1]
    pins = {}
    position = 3
    if statement[2] != ("punct", "("):
        raise NetlistError(f"{path}: cannot read instance {name} of {master}")
    while position < len(statement):
        kind, text = statement[position]
        if (kind, text) == ("punct", ")"):
            break
        if (kind, text) == ("punct", ","):
            position += 1
            continue
        if text != ".":
            raise NetlistError(f"{path}: positional connection on {name}")
        pin = statement[position + 1][1]
        depth = 0
        expression = []
        position += 2
        while True:
            kind, text = statement[position]
            if text == "(":
                depth += 1
                if depth > 1:
                    expression.append((kind, text))
            elif text == ")":
                depth -= 1
                if depth == 0:
                    break
                expression.append((kind, text))
            else:
                expression.append((kind, text))
            position += 1
        position += 1
        if len(expression) == 1:
            pins[pin] = expression[0]
        elif expression:
            pins[pin] = ("concat", expression)
    return master, name, pins


def parse(path, headers_only=False):
    modules = {}
    module = None
    for statement in statements(path):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: text outside a module")
        elif head in DIRECTIONS:
            parse_declaration(statement, module)
        elif headers_only or head in DECLARATIONS:
            continue
        elif head == "assign":
            if len(statement) != 4 or statement[2] != ("punct", "="):
                raise NetlistError(f"{path}: cannot read assign in {module.name}")
            module.assigns.append((statement[1], statement[3]))
        elif len(statement) > 2 and statement[0][0] == "id" and statement[1][0] == "id" and statement[2][1] == "(":
            master, name, pins = parse_instance(statement, path)
            module.instances[name] = (master, pins)
        else:
            raise NetlistError(f"{path}: cannot read statement '{' '.join(t for _, t in statement[:6])}' in {module.name}")
    return modules


# Connectivity of one module, with its cells' pin directions
class Design:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.parent = {}
        for left, right in module.assigns:
            if right[0] != "const":
                self.union(left[1], right[1])
        self.constants = {}
        for left, right in module.assigns:
            if right[0] == "const":
                self.constants[self.find(left[1])] = right[1]
        self.driver = {}
        for name, (direction, width) in module.ports.items():
            if direction == "input":
                for bit in port_bits(name, width):
                    self.add_driver(self.find(bit), ("port", bit))
        for name, (master, pins) in module.instances.items():
            if master not in masters:
                raise NetlistError(f"no model of {master} ({name})")
            directions = masters[master].ports
            for pin, connection in pins.items():
                if connection[0] != "id":
                    continue
                net = self.find(connection[1])
                direction = directions.get(pin, ("?", None))[0]
                if direction == "output":
                    self.add_driver(net, (name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def add_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        connection = self.module.instances[instance][1].get(pin)
        if connection is None:
            return None
        if connection[0] == "const":
            return "const:" + connection[1]
        if connection[0] != "id":
            return None
        return self.find(connection[1])

    def master(self, instance):
        return self.module.instances[instance][0]


def kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("SDF"):
        return "scan"
    if master.startswith("DFF"):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


def is_scan_flop(design, instance):
    return kind(design.master(instance)) == "scan" and "SI" in design.masters[design.master(instance)].ports


# Follow a net back through buffers and inverters, and through clock gates
# for a clock, to its port, and count the inversions on the way
def source(design, net, clock=False):
    inversions = 0
    seen = set()
    while True:
        if net is None or net.startswith("const:"):
            return None, inversions
        if net in design.constants:
            return "const:" + design.constants[net], inversions
        driver = design.driver.get(net)
        if driver is None or net in seen:
            return None, inversions
        seen.add(net)
        if driver[0] == "port":
            return driver[1], inversions
        instance, pin = driver
        master = design.master(instance)
        if kind(master) in ("buffer", "inverter"):
            inversions += kind(master) == "inverter"
            net = design.pin_net(instance, "A")
        elif clock and kind(master) == "gate":
            net = design.pin_net(instance, "CLK")
        else:
            return f"{instance}/{pin} ({master})", inversions


# Walk a chain back from its output port to its input port. Between the
# last element and the port the chain may pass one AND2 gate whose other input
# comes from scan_mode, which holds the output low outside test mode.
def trace(design, output, input_port, tile_chains):
    net = design.find(output)
    start = design.find(input_port)
    elements = []
    inverters = 0
    visited = set()
    gate = None
    while net != start:
        driver = design.driver.get(net)
        if driver is None:
            constant = design.constants.get(net)
            where = f"constant {constant}" if constant else "an undriven net"
            return elements, inverters, gate, f"breaks at {where} ({net}) after {len(elements)} elements"
        if driver[0] == "port":
            return elements, inverters, gate, f"reaches port {driver[1]} instead of {input_port}"
        instance, pin = driver
        if instance in visited:
            return elements, inverters, gate, f"loops at {instance}"
        visited.add(instance)
        master = design.master(instance)
        if kind(master) in ("buffer", "inverter") and pin == "Y":
            inverters += kind(master) == "inverter"
            net = design.pin_net(instance, "A")
        elif is_scan_flop(design, instance) and pin in ("QN", "Q"):
            inverters += pin == "QN"
            elements.append(instance)
            net = design.pin_net(instance, "SI")
        elif master in tile_chains and pin == "scan_out":
            elements.append(instance)
            net = design.pin_net(instance, "scan_in")
        elif master.startswith("AND2") and pin == "Y" and not elements and gate is None:
            inputs = [design.pin_net(instance, name) for name in ("A", "B")]
            roots = [source(design, input_net) for input_net in inputs]
            modes = [index for index, (root, parity) in enumerate(roots) if root == "scan_mode" and not parity % 2]
            if len(modes) != 1:
                return elements, inverters, gate, f"passes through {instance} ({master}) without scan_mode on one input"
            gate = instance
            net = inputs[1 - modes[0]]
        else:
            return elements, inverters, gate, f"passes through {instance}/{pin} ({master})"
        if net is None or net.startswith("const:"):
            return elements, inverters, gate, f"breaks at the scan input of {instance} ({net or 'open'})"
    return elements, inverters, gate, None


class Verdicts:
    def __init__(self):
        self.failed = []

    def __call__(self, name, passed, measured):
        print(f"{name:<28} {'PASS' if passed else 'FAIL'}  {measured}", flush=True)
        if not passed:
            self.failed.append(name)


# Trace every chain of one module and check its flops and tiles
def check_module(design, chains, tile_chains, verdict, gated=False, planned_tiles=None):
    module = design.module
    results = []
    on_chain = {}
    for index, (output, input_port, clock) in enumerate(chains):
        elements, inverters, gate, problem = trace(design, output, input_port, tile_chains)
        flops = [element for element in elements if design.master(element) not in tile_chains]
        tiles = [element for element in elements if design.master(element) in tile_chains]
        length = len(flops) + sum(tile_chains[design.master(tile)]["length"] for tile in tiles)
        inversions = inverters + sum(tile_chains[design.master(tile)]["inversions"] for tile in tiles)
        label = f"{module.name} chain {index}"
        verdict(f"{label} path", problem is None,
                f"{output} to {input_port}" + (f": {problem}" if problem else f", {len(flops)} flops, {len(tiles)} tiles"))
        for element in elements:
            on_chain.setdefault(element, []).append(index)

        # Check the clock of every element on the chain
        wrong = []
        for element in elements:
            pin = "clk" if element in tiles else "CLK"
            root, parity = source(design, design.pin_net(element, pin), clock=True)
            if root != clock or parity % 2:
                wrong.append(f"{element} on {root}{' inverted' if parity % 2 else ''}")
        verdict(f"{label} clock", not wrong,
                f"{len(elements)} elements on {clock}" if not wrong else f"{len(wrong)} off {clock}, first {wrong[0]}")

        # Check the output gate and the tiles against the RTL's chains
        if gated:
            verdict(f"{label} output gate", gate is not None,
                    f"{gate} ({design.master(gate)}) with scan_mode" if gate else "no gate on scan_mode")
        if planned_tiles is not None:
            order = list(reversed(tiles))
            verdict(f"{label} tiles", order == planned_tiles[index],
                    f"{' '.join(order) or 'none'}, planned {' '.join(planned_tiles[index]) or 'none'}")

        # Keep a synchronizer's first stage off the chain end
        last = elements[0] if elements else ""
        verdict(f"{label} end", "sync.stage" not in last, f"last element {last or 'none'}")
        results.append({
            "output": output,
            "input": input_port,
            "clock": clock,
            "flops": len(flops),
            "tiles": tiles,
            "length": length if problem is None else 0,
            "inversions": inversions,
        })

    # Every scan flop and tile on exactly one chain
    scan_flops = [name for name in module.instances if is_scan_flop(design, name)]
    scan_total = len(scan_flops) + sum(tile_chains[master]["scan_total"]
                                       for master, _ in module.instances.values() if master in tile_chains)
    for result in results:
        result["scan_total"] = scan_total
    missing = [name for name in scan_flops if name not in on_chain]
    repeated = [name for name, indices in on_chain.items() if len(indices) > 1]
    verdict(f"{module.name} scan flops", not missing and not repeated,
            f"{len(scan_flops)} in the netlist, {len(scan_flops) - len(missing)} on chains"
            + (f", first missing {missing[0]}" if missing else "")
            + (f", {repeated[0]} on two chains" if repeated else ""))
    tiles = [name for name, (master, _) in module.instances.items() if master in tile_chains]
    if tiles:
        missing_tiles = [name for name in tiles if name not in on_chain]
        verdict(f"{module.name} tiles", not missing_tiles,
                f"{len(tiles)} in the netlist, {len(tiles) - len(missing_tiles)} on chains"
                + (f", first missing {missing_tiles[0]}" if missing_tiles else ""))

    # Scan flops per clock against the chains of that clock
    per_clock = {}
    for name in scan_flops:
        root, _ = source(design, design.pin_net(name, "CLK"), clock=True)
        per_clock[root] = per_clock.get(root, 0) + 1
    for clock in sorted(per_clock, key=str):
        on_chains = sum(result["flops"] for result in results if result["clock"] == clock)
        verdict(f"{module.name} flops on {clock}", on_chains == per_clock[clock],
                f"{per_clock[clock]} scan flops clocked from {clock}, {on_chains} on its chains")

    # Count the tiles' flops with the clock of each tile, for the testbench
    for tile in tiles:
        root, _ = source(design, design.pin_net(tile, "clk"), clock=True)
        per_clock[root] = per_clock.get(root, 0) + tile_chains[design.master(tile)]["scan_total"]
    for result in results:
        result["clock_total"] = per_clock.get(result["clock"], 0)

    # Scan enable of every scan flop and clock gate
    enables = {}
    for name, (master, _) in module.instances.items():
        if is_scan_flop(design, name) or kind(master) == "gate":
            root, parity = source(design, design.pin_net(name, "SE"))
            key = root if not parity % 2 else f"{root} inverted"
            enables.setdefault(key, []).append(name)
    stray = {root: names for root, names in enables.items() if root != "scan_en"}
    verdict(f"{module.name} scan enable", not stray,
            f"{sum(len(names) for names in enables.values())} SE pins on scan_en" if not stray
            else "; ".join(f"{len(names)} on {root}, first {names[0]}" for root, names in stray.items()))

    # Flops outside the chains must be reset synchronizer stages
    plain = [name for name, (master, _) in module.instances.items() if kind(master) == "flop"]
    strange = [name for name in plain if "reset" not in name]
    verdict(f"{module.name} non-scan flops", not strange,
            f"{len(plain)} flops without scan" + (f", first outside a reset synchronizer {strange[0]}" if strange else ""))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="cell port declarations")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist with the tile as a black box")
    parser.add_argument("--clocks", required=True, help="clock of each chain, comma separated")
    parser.add_argument("--tiles", help="tiles of each top chain from input to output, chains separated by "
                                        "commas and tiles by '+', for example u_tile_0+u_tile_1,,")
    parser.add_argument("--args", required=True, help="plusargs for the testbench")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()
    verdict = Verdicts()

    try:
        print(f"Reading cell ports from {options.ports}", flush=True)
        masters = parse(options.ports, headers_only=True)
        print(f"Reading {options.tile}", flush=True)
        tile_modules = parse(options.tile)
        tile = tile_modules.get("eq_tile")
        if tile is None:
            raise NetlistError(f"{options.tile} holds no module eq_tile")
        tile_design = Design(tile, masters)

        # Trace the tile's own chain
        results = check_module(tile_design, [("scan_out", "scan_in", "clk")], {}, verdict)
        tile_chains = {"eq_tile": results[0]}
        clocks = options.clocks.split(",")
        if options.top:
            print(f"Reading {options.top}", flush=True)
            top_modules = parse(options.top)
            top_name = [name for name in top_modules if name != "eq_tile"]
            if len(top_name) != 1:
                raise NetlistError(f"{options.top} should hold one module besides eq_tile, not {top_name}")
            top = top_modules[top_name[0]]
            masters = dict(masters, eq_tile=tile)
            top_design = Design(top, masters)
            width = top.ports.get("scan_in", ("input", (None, None)))[1]
            bits = port_bits("scan_in", width)
            if len(bits) != len(clocks):
                raise NetlistError(f"{top.name} has {len(bits)} scan inputs, {len(clocks)} chain clocks given")
            chains = [(f"scan_out[{index}]", f"scan_in[{index}]", clocks[index]) for index in range(len(bits))]
            planned = None
            if options.tiles is not None:
                planned = [[tile for tile in chain.split("+") if tile] for chain in options.tiles.split(",")]
                if len(planned) != len(bits):
                    raise NetlistError(f"{top.name} has {len(bits)} scan inputs, tiles given for {len(planned)} chains")
            results = check_module(top_design, chains, tile_chains, verdict, gated=True, planned_tiles=planned)
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"Scan trace FAIL: {error}", flush=True)
        return 1

    # Write the expected chains for the testbench
    # A broken chain can be as long as every scan flop of the design, so the
    # flush then covers them all.
    bound = max(result["length"] or result["scan_total"] for result in results) + 64
    with open(options.args, "w") as handle:
        handle.write(f"+bound={bound}\n")
        for clock in sorted({result["clock"] for result in results}):
            total = next(result["clock_total"] for result in results if result["clock"] == clock)
            handle.write(f"+flops_{clock}={total}\n")
        for index, result in enumerate(results):
            handle.write(f"+length{index}={result['length']}\n+invert{index}={result['inversions'] % 2}\n")
    with open(options.table, "w") as handle:
        handle.write(f"{'Chain':<6} {'Clock':<8} {'Flops':>7} {'Tiles':<24} {'Length':>7} {'Inversions':>10} Polarity\n")
        for index, result in enumerate(results):
            tiles = " ".join(reversed(result["tiles"])) or "-"
            handle.write(f"{index:<6} {result['clock']:<8} {result['flops']:>7} {tiles:<24} {result['length']:>7} "
                         f"{result['inversions']:>10} {'inverted' if result['inversions'] % 2 else 'true'}\n")
    with open(options.table) as handle:
        print(handle.read(), end="")

    if verdict.failed:
        print(f"Scan trace FAIL: {', '.join(verdict.failed)}", flush=True)
        return 1
    print("Scan trace PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
