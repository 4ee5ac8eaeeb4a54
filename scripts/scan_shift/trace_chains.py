#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import bits_of, port_bits, read_modules

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
FUNCTIONAL_CLOCKS = re.compile(r"^(core_clk|fc_rx_clk|fc_tx_clk)(\[\d+\])?$")


class ChainError(Exception):
    pass


# CELL PIN DIRECTIONS
def read_cell_pins(model_dir, extra_models=()):
    pins = {}
    paths = sorted(Path(model_dir).glob("*.v")) + [Path(path) for path in extra_models]
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
            name = CELL_SUFFIX.sub("", match.group(1))
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]+);", match.group(3)):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^]]*\]", " ", names)
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            pins[name] = directions
    if not pins:
        raise ChainError(f"no cell models in {model_dir}")
    return pins


# CONNECTIVITY OF ONE MODULE
class Level:
    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.cell_pins = cell_pins
        self.blocks = blocks
        self.driver = {}
        self.connection = {}
        self.flops = []
        for name, (cell, pins) in module.instances.items():
            self.connect_instance(name, cell, pins)
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    self.drive(bit, ("port", bit))
        for target, source in module.assigns:
            target_bits = bits_of(module, target)
            source_bits = bits_of(module, source)
            if len(target_bits) != len(source_bits):
                raise ChainError(f"assign of {len(source_bits)} bits to {len(target_bits)}")
            for target_bit, source_bit in zip(target_bits, source_bits):
                self.drive(target_bit, ("assign", source_bit))

    def drive(self, net, driver):
        if net in self.driver:
            raise ChainError(f"{self.module.name}: net {net} has two drivers, "
                             f"{self.driver[net]} and {driver}")
        self.driver[net] = driver

    def connect_instance(self, name, cell, pins):
        base = CELL_SUFFIX.sub("", cell)
        if base in self.cell_pins:
            directions = self.cell_pins[base]
            bits = {pin: bits_of(self.module, tokens) for pin, tokens in pins.items()}
            self.connection[name] = {pin: net[0] for pin, net in bits.items() if len(net) == 1}
            for pin, nets in bits.items():
                if directions.get(pin) == "output":
                    for net in nets:
                        self.drive(net, ("cell", name, pin))
            if SCAN_FLOP.match(base):
                self.flops.append(name)
            return
        if cell in self.blocks:
            block = self.blocks[cell].module
            connection = {}
            for pin, tokens in pins.items():
                nets = bits_of(self.module, tokens)
                pin_bits = port_bits(block, pin)
                if len(nets) != len(pin_bits):
                    raise ChainError(f"{name}.{pin}: {len(nets)} bits for a {len(pin_bits)}-bit port")
                for pin_bit, net in zip(pin_bits, nets):
                    connection[pin_bit] = net
                    if block.direction.get(pin) == "output":
                        self.drive(net, ("block", name, pin_bit))
            self.connection[name] = connection
            return
        self.connection[name] = {}
        if pins:
            raise ChainError(f"{name}: cell {cell} has no model and is no hardened block")

    def cell_of(self, name):
        return self.module.instances[name][0]

    def base_of(self, name):
        return CELL_SUFFIX.sub("", self.cell_of(name))

    def follow_assigns(self, net):
        seen = set()
        while self.driver.get(net, (None,))[0] == "assign":
            if net in seen:
                raise ChainError(f"assign loop at {net}")
            seen.add(net)
            net = self.driver[net][1]
        return net

    # CLOCK DOMAIN OF A FLOP
    # The clock pin is followed back through the tree's buffers, inverters and gates to the
    # first net with another driver, which is the output of that root's clock mux
    def clock_root(self, flop):
        net = self.connection[flop].get("CLK")
        for _ in range(1000):
            net = self.follow_assigns(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] != "cell":
                return net
            base = self.base_of(driver[1])
            if BUFFER.match(base) or INVERTER.match(base):
                net = self.connection[driver[1]]["A"]
            elif CLOCK_GATE.match(base):
                net = self.connection[driver[1]]["CLK"]
            else:
                return self.root_name(driver[1], net)
        raise ChainError(f"{flop}: clock tree deeper than 1000 cells")

    # A root is named by the functional clock ports that its mux takes through buffers
    def root_name(self, mux, net):
        ports = set()
        for pin, source in self.connection[mux].items():
            for _ in range(100):
                source = self.follow_assigns(source)
                driver = self.driver.get(source)
                if driver is None or driver[0] != "cell" or not BUFFER.match(self.base_of(driver[1])):
                    break
                source = self.connection[driver[1]]["A"]
            if driver is not None and driver[0] == "port" and FUNCTIONAL_CLOCKS.match(driver[1]):
                ports.add(driver[1])
        return "+".join(sorted(ports)) if ports else net

    # ONE CHAIN, BACK FROM ITS OUTPUT
    def trace(self, output):
        scan_out = f"scan_out[{output}]"
        net = scan_out
        flops, inverters, through, roots = [], 0, [], set()
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {output} runs in a loop at {net}")
            seen.add(net)
            net = self.follow_assigns(net)
            driver = self.driver.get(net)
            if driver is None:
                raise ChainError(f"chain {output} is cut: net {net} has no driver")
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if not match:
                    raise ChainError(f"chain {output} starts at port {driver[1]}, not a scan input")
                if int(match.group(1)) != output:
                    raise ChainError(f"{scan_out} traces back to {driver[1]}")
                break
            if driver[0] == "block":
                _, instance, pin = driver
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ChainError(f"chain {output} passes {instance} pin {pin}")
                block = self.blocks[self.cell_of(instance)]
                inner = block.chain(int(match.group(1)))
                through.append(f"{instance}:{match.group(1)}")
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                inverters += inner["inverters"]
                roots.update(f"{instance}/{root}" for root in inner["roots"])
                net = self.connection[instance][f"scan_in[{match.group(1)}]"]
                continue
            if driver[0] != "cell":
                raise ChainError(f"chain {output} is cut: net {net} is driven by {driver}")
            _, instance, pin = driver
            base = self.base_of(instance)
            if SCAN_FLOP.match(base) and pin == "QN":
                flops.append(instance)
                roots.add(self.clock_root(instance))
                net = self.connection[instance].get("SI")
            elif BUFFER.match(base):
                net = self.connection[instance]["A"]
            elif INVERTER.match(base):
                inverters += 1
                net = self.connection[instance]["A"]
            else:
                raise ChainError(f"chain {output} is cut: net {net} is driven by "
                                 f"{instance} ({self.cell_of(instance)}) pin {pin}")
            if net is None:
                raise ChainError(f"chain {output} is cut: {instance} has no input connected")
        flops.reverse()
        through.reverse()
        return {"flops": flops, "inverters": inverters, "through": through, "roots": roots}


class Design:
    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.level = Level(module, cell_pins, blocks)
        self.chains = {}

    def chain(self, index):
        if index not in self.chains:
            self.chains[index] = self.level.trace(index)
        return self.chains[index]

    def check(self):
        outputs = port_bits(self.module, "scan_out")
        inputs = port_bits(self.module, "scan_in")
        if len(outputs) != len(inputs):
            raise ChainError(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
        for index in range(len(outputs)):
            self.chain(index)

        # Every scan flop of this level sits on exactly one chain
        owner = {}
        for index, chain in self.chains.items():
            for flop in chain["flops"]:
                if "/" in flop:
                    continue
                if flop in owner:
                    raise ChainError(f"{flop} sits on chains {owner[flop]} and {index}")
                owner[flop] = index
        missing = [flop for flop in self.level.flops if flop not in owner]
        if missing:
            raise ChainError(f"{len(missing)} of {len(self.level.flops)} scan flops are on no chain, "
                             f"such as {missing[0]}")

        for index, chain in self.chains.items():
            if len(chain["roots"]) != 1:
                raise ChainError(f"chain {index} has flops of {len(chain['roots'])} clock roots: "
                                 f"{sorted(chain['roots'])}")
            if not chain["flops"]:
                raise ChainError(f"chain {index} holds no flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cell_pins = read_cell_pins(args.cells, args.model)
        blocks = {}
        for item in args.block:
            name, path = item.split("=", 1)
            modules = read_modules(path)
            if name not in modules:
                raise ChainError(f"{path} holds no module {name}")
            blocks[name] = Design(modules[name], cell_pins, {})
        for name, block in blocks.items():
            block.check()
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise ChainError(f"{args.netlist} holds no module {args.top}")
        design = Design(modules[args.top], cell_pins, blocks)
        design.check()
    except (ChainError, ValueError, KeyError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_report(out / "chains.txt", design)
    write_parameters(out / "chains.svh", design)
    write_harness(out / "dut.svh", design.module)
    total = sum(len(chain["flops"]) for chain in design.chains.values())
    print(f"SCAN TRACE PASS: {len(design.chains)} chains, {total} flops")
    return 0


# OUTPUTS
def polarity(chain):
    return (len(chain["flops"]) + chain["inverters"]) % 2


def write_report(path, design):
    lines = [f"{'chain':>5}  {'flops':>6}  {'inverters':>9}  {'output':>8}  clock root / through"]
    for index in sorted(design.chains):
        chain = design.chains[index]
        where = ", ".join(chain["through"]) or next(iter(chain["roots"]))
        lines.append(f"{index:>5}  {len(chain['flops']):>6}  {chain['inverters']:>9}  "
                     f"{'inverted' if polarity(chain) else 'true':>8}  {where}")
    path.write_text("\n".join(lines) + "\n")


def write_parameters(path, design):
    count = len(design.chains)
    lengths = ", ".join(str(len(design.chains[i]["flops"])) for i in range(count))
    inverted = ", ".join(str(polarity(design.chains[i])) for i in range(count))
    path.write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def write_harness(path, module):
    declarations, connections, stimulus = [], [], []
    for port in module.ports:
        width = len(port_bits(module, port))
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        connections.append(f"    .{port}({port})")
        if port in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
            continue
        if module.direction.get(port) == "output":
            declarations.append(f"wire {vector}{port};")
        elif FUNCTIONAL_CLOCKS.match(port):
            declarations.append(f"logic {vector}{port} = '0;")
        else:
            declarations.append(f"logic {vector}{port};")
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            stimulus.append(f"    {port} = {width}'({{{words}}});")
    path.write_text(
        "\n".join(declarations) + "\n\n"
        f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n\n"
        "task automatic shake_inputs();\n" + "\n".join(stimulus) + "\nendtask\n")


if __name__ == "__main__":
    sys.exit(main())
