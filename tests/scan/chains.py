#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            raise NetlistError(f"{self.name}: net {name} is not declared")
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, stream):
        self.stream = list(stream)
        self.at = 0

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            msb, lsb = self.range()
            while True:
                name = self.take()
                module.widths[name] = (msb, lsb)
                if word != "wire":
                    module.directions[name] = word
                if self.take() == ";":
                    return
        if word == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            return
        if not re.match(r"[A-Za-z_]", word):
            raise NetlistError(f"{module.name}: unparsed statement at '{word}'")
        master = word
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"(BUFx\d+\w*|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"(INVx|CKINVDCx)\w+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_(L|R|SL)$")


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.paths = {}
        self.clocks = {}

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) != count:
                raise NetlistError(f"pin {master}.{pin} has {len(bits)} bits, connected to {count}")
            return bits
        return [pin] if count == 1 else [f"{pin}[{count - 1 - i}]" for i in range(count)]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        if master not in self.cells:
            raise NetlistError(f"no LEF or module for {master}")
        return self.cells[master].get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def drive(net, source):
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers")
            drivers[net] = source

        for net, source in module.assigns:
            drive(net, ("assign", source))
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    drive(net, ("cell", master, name, pin_bit, pins))
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, master, name, pins, pin_bit):
        pin = pin_bit.split("[")[0]
        if pin not in pins or not pins[pin]:
            raise NetlistError(f"{name} ({master}): pin {pin} is unconnected")
        for candidate, net in zip(self.pin_bits(master, pin, len(pins[pin])), pins[pin]):
            if candidate == pin_bit:
                return net
        raise NetlistError(f"{name} ({master}): no bit {pin_bit}")

    def clock_root(self, module_name, start):
        key = (module_name, start)
        if key in self.clocks:
            return self.clocks[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        net = start
        for _ in range(1000):
            if module.directions.get(net.split("[")[0]) == "input":
                self.clocks[key] = net
                return net
            if net not in drivers:
                raise NetlistError(f"{module_name}: clock net {net} has no driver")
            source = drivers[net]
            if source[0] == "assign":
                net = source[1]
                continue
            _, master, name, pin_bit, pins = source
            if (BUFFER.match(master) or INVERTER.match(master)) and pin_bit == "Y":
                net = self.connection(master, name, pins, "A")
            elif CLOCK_GATE.match(master) and pin_bit == "GCLK":
                net = self.connection(master, name, pins, "CLK")
            else:
                raise NetlistError(f"{module_name}: clock {start} passes {master} {name}")
        raise NetlistError(f"{module_name}: clock {start} does not reach an input")

    def trace(self, module_name, start):
        # back from one net to a module input, giving that input, the registers passed and the inversion
        key = (module_name, start)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        net, flops, inversion, seen = start, [], 0, set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: loop at {net}")
            seen.add(net)
            if module.directions.get(net.split("[")[0]) == "input":
                break
            if net not in drivers:
                raise NetlistError(f"{module_name}: {net} has no driver, traced back from {start}")
            source = drivers[net]
            if source[0] == "assign":
                net = source[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"{module_name}: {start} is tied to {net}")
                continue
            _, master, name, pin_bit, pins = source
            if master in self.modules:
                entry, inner, inner_inversion = self.trace(master, pin_bit)
                flops += [(f"{name}/{flop}", self.clock_root(module_name, self.connection(master, name, pins, clock)))
                          for flop, clock in inner]
                inversion ^= inner_inversion
                net = self.connection(master, name, pins, entry)
            elif SCAN_FLOP.match(master):
                if pin_bit != "QN":
                    raise NetlistError(f"{module_name}: {name} drives the chain from {pin_bit}")
                flops.append((name, self.clock_root(module_name, self.connection(master, name, pins, "CLK"))))
                inversion ^= 1
                net = self.connection(master, name, pins, "SI")
            elif BUFFER.match(master) and pin_bit == "Y":
                net = self.connection(master, name, pins, "A")
            elif INVERTER.match(master) and pin_bit == "Y":
                inversion ^= 1
                net = self.connection(master, name, pins, "A")
            else:
                raise NetlistError(f"{module_name}: {master} {name} lies on the chain to {start}")
            if net.startswith("1'b"):
                raise NetlistError(f"{module_name}: chain to {start} is tied to {net}")
        self.paths[key] = (net, flops, inversion)
        return self.paths[key]

    def registers(self, module_name, prefix=""):
        found = []
        for master, name, _ in self.modules[module_name].instances:
            if master in self.modules:
                found += self.registers(master, f"{prefix}{name}/")
            elif REGISTER.match(master):
                found.append((f"{prefix}{name}", master))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True, help="number of scan inputs and outputs")
    parser.add_argument("--exempt", action="append", default=[], help="registers allowed off the chains")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            with open(path) as netlist:
                modules.update(Parser(tokens(netlist.read())).modules())
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        design = Design(modules, lef_directions(args.lef))
        top = modules[args.top]
        if len(top.bits("scan_in")) != args.chains or len(top.bits("scan_out")) != args.chains:
            raise NetlistError(f"{args.top} does not have {args.chains} scan inputs and outputs")

        chains = []
        for chain in range(args.chains):
            entry, flops, inversion = design.trace(args.top, f"scan_out[{chain}]")
            if entry != f"scan_in[{chain}]":
                raise NetlistError(f"scan_out[{chain}] traces back to {entry}")
            if not flops:
                raise NetlistError(f"chain {chain} holds no register")
            clocks = sorted({clock for _, clock in flops})
            if len(clocks) != 1:
                raise NetlistError(f"chain {chain} mixes the clocks {', '.join(clocks)}")
            chains.append((chain, len(flops), inversion, [flop for flop, _ in flops], clocks[0]))

        on_chain = [flop for chain in chains for flop in chain[3]]
        if len(set(on_chain)) != len(on_chain):
            raise NetlistError("a register sits on more than one chain")
        off_chain = [(name, master) for name, master in design.registers(args.top) if name not in set(on_chain)]
        exempt = [(name, master) for name, master in off_chain
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exempt)]
        off_chain = [register for register in off_chain if register not in exempt]
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan chains: FAIL ({error})")
        return 1

    with open(args.plusargs, "w") as out:
        out.write(f"+chains={len(chains)}\n")
        for chain, length, inversion, _, _ in chains:
            out.write(f"+length_{chain}={length} +invert_{chain}={inversion}\n")
    for chain, length, inversion, _, clock in chains:
        print(f"chain {chain}: {length} registers on {clock}, {'inverting' if inversion else 'non-inverting'}")
    for name, master in exempt:
        print(f"exempt: {name} ({master})")
    for name, master in off_chain[:20]:
        print(f"off every chain: {name} ({master})")
    if off_chain:
        print(f"scan chains: FAIL ({len(off_chain)} registers on no chain)")
        return 1
    print(f"scan chains: PASS ({len(chains)} chains traced, {len(on_chain)} registers, {len(exempt)} exempt)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
