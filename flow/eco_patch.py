#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib


class PatchError(Exception):
    pass


DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def bit_number(bit):
    match = re.fullmatch(r"[\w$]+\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise PatchError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, name in DECLARATION.findall(body):
        ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        cells.append((name.lstrip("\\"), master, connections))
    assigns = [(left.strip(), right.strip()) for left, right in ASSIGN.findall(body)]
    return ports, cells, assigns


def start_instances(path):
    # instance name to master and pin names, from the start layout's netlist
    instances = {}
    text = open(path).read()
    for master, name, pins in INSTANCE.findall(text):
        instances[name.lstrip("\\")] = (master, set(re.findall(r"\.(\w+)\s*\(", pins)))
    return instances


def resolve(entry, bit, instances, where):
    # a signal of the start layout: (kind, instance, pin, inverted)
    number = str(bit_number(bit))
    if "register" in entry:
        name = entry["register"].replace("{bit}", number)
        if name not in instances:
            raise PatchError(f"{where}: no register {name} in the start layout")
        master, pins = instances[name]
        if "Q" in pins:
            return ("pin", name, "Q", False)
        if "QN" in pins:
            return ("pin", name, "QN", True)
        raise PatchError(f"{where}: {name} ({master}) has no Q or QN pin")
    if "pin" in entry:
        instance, _, pin = entry["pin"].replace("{bit}", number).rpartition("/")
        if instance not in instances or pin not in instances[instance][1]:
            raise PatchError(f"{where}: no pin {instance}/{pin} in the start layout")
        return ("pin", instance, pin, False)
    if "port" in entry:
        return ("port", entry["port"].replace("{bit}", number), "", False)
    if "clock" in entry:
        return ("clock", entry["clock"], "", False)
    raise PatchError(f"{where}: give register, pin, port or clock")


def synthesize(synth, top, rtl_files, sdc, out_dir, env):
    os.makedirs(out_dir, exist_ok=True)
    env = dict(env, RTL_FILES=" ".join(rtl_files), SDC_FILE=sdc, BLACKBOXES="", MACRO_LIB_FILES="", MACRO_LEFS="")
    log = os.path.join(out_dir, "synth.log")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(synth) + [top, out_dir], stdout=stream, stderr=subprocess.STDOUT, env=env)
    netlist = os.path.join(out_dir, f"{top}.v")
    if status.returncode != 0 or not os.path.exists(netlist):
        raise PatchError(f"synthesis of {top} failed, see {log}")
    return netlist


def write_sdc(path, clock_ports, period, budget=None, margin=0.0):
    # The patch is timed as the start layout times its pins: each input at its latest arrival, each output by the
    # time its loads need it less the margin, and its own registers at the mean clock arrival of the layout's
    # registers.
    with open(path, "w") as out:
        if clock_ports:
            out.write(f"create_clock -name clk -period {period:g} [get_ports {{{' '.join(clock_ports)}}}]\n")
        else:
            out.write(f"create_clock -name clk -period {period:g}\n")
        if budget is None:
            return
        if clock_ports and "latency" in budget:
            out.write(f"set_clock_latency {budget['latency']:.1f} [get_clocks clk]\n")
        for bit, arrival in budget["input"].items():
            out.write(f"set_input_delay {arrival:.1f} -clock clk [get_ports {{{bit}}}]\n")
        for bit, required in budget["output"].items():
            out.write(f"set_output_delay {period - required + margin:.1f} -clock clk [get_ports {{{bit}}}]\n")


def read_budget(path):
    budget = {"input": {}, "output": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "latency":
                budget["latency"] = float(words[2])
            elif words[0] in ("input", "output"):
                budget[words[0]][words[1].strip("{}")] = float(words[2])
            elif words[0] == "slack":
                continue
            else:
                raise PatchError(f"{path}: unread line: {line.strip()}")
    return budget


def measure(pnr, port_list, budget_file, log):
    env = dict(os.environ, PORT_LIST=port_list, BUDGET_FILE=budget_file)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(pnr) + ["flow/eco_budget.tcl"], stdout=stream, stderr=subprocess.STDOUT,
                                env=env)
    if status.returncode != 0 or not os.path.exists(budget_file):
        raise PatchError(f"timing of the start layout failed, see {log}")
    return read_budget(budget_file)


def inversion_mask(name, width, inversion):
    # a literal whose bit i inverts port bit lsb + i
    if width is None:
        return "1'b1" if inversion[name] else None
    msb, lsb = width
    if msb < lsb:
        raise PatchError(f"{name}: ascending ranges are not supported")
    value = sum(1 << (bit_number(bit) - lsb) for bit in bits(name, width) if inversion[bit])
    return f"{msb - lsb + 1}'h{value:x}" if value else None


def write_wrapper(path, wrapper, module, instance, ports, inversion):
    declarations = []
    values = []
    connections = []
    assigns = []
    for name, (direction, width) in ports.items():
        range_text = f" [{width[0]}:{width[1]}]" if width else ""
        declarations.append(f"  {direction} logic{range_text} {name}")
        flip = inversion_mask(name, width, inversion)
        if direction == "input":
            connections.append(f"    .{name} ({name} ^ {flip})" if flip else f"    .{name} ({name})")
        else:
            values.append(f"  logic{range_text} {name}_value;")
            connections.append(f"    .{name} ({name}_value)")
            assigns.append(f"  assign {name} = {name}_value ^ {flip};" if flip else f"  assign {name} = {name}_value;")
    lines = [f"module {wrapper} (", ",\n".join(declarations), ");", ""] + values + ["", f"  {module} {instance} ("]
    lines += [",\n".join(connections), "  );", ""] + assigns + ["", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Synthesize an ECO's new module and write the layout's edit.")
    parser.add_argument("--table", required=True, help="connection table of the ECO")
    parser.add_argument("--design", required=True, help="design.json of the patched tree")
    parser.add_argument("--start-netlist", required=True, help="netlist of the start layout")
    parser.add_argument("--synth", required=True, help="synthesis command, called with the top and its folder")
    parser.add_argument("--pnr", required=True, help="layout command, which times the start layout")
    parser.add_argument("--margin", type=float, default=0.0, help="time kept from each output's budget, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = tomllib.load(open(args.table, "rb"))
    module = table["module"]
    path = table["instance"]
    prefix = table["prefix"]
    parent, _, instance = path.rpartition(".")
    os.makedirs(args.out, exist_ok=True)

    # the module's file and the packages of the patched tree
    design = json.load(open(args.design))
    packages = []
    module_files = []
    for source in design["files"]:
        text = open(source).read()
        if re.search(r"^\s*package\s+\w+", text, re.M):
            packages.append(source)
        if re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M):
            module_files.append(source)
    if len(module_files) != 1:
        raise PatchError(f"{args.design}: {len(module_files)} files define module {module}")
    rtl = packages + module_files
    clock_entries = [name for name, entry in table["inputs"].items() if "clock" in entry]
    clock_names = {table["inputs"][name]["clock"] for name in clock_entries}
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] in clock_names or not clock_names]
    period = 1000.0 * min(periods)

    # the module's ports, from a synthesis of the module alone
    bare_sdc = os.path.join(args.out, "bare.sdc")
    write_sdc(bare_sdc, [], period)
    bare = synthesize(args.synth, module, rtl, bare_sdc, os.path.join(args.out, "bare"), os.environ)
    ports, _, _ = read_netlist(bare, module)
    if not ports:
        raise PatchError(f"{module} has no ports")

    # each port bit on a signal of the start layout
    instances = start_instances(args.start_netlist)
    sources = {}
    replaced = {}
    inversion = {}
    for name, (direction, width) in ports.items():
        if direction == "inout":
            raise PatchError(f"{module}.{name}: inout ports are not supported")
        entries = table["inputs"] if direction == "input" else table["outputs"]
        if name not in entries:
            raise PatchError(f"{module}.{name}: no entry in {args.table}")
        for bit in bits(name, width):
            where = f"{args.table}: {name}"
            if direction == "input":
                sources[bit] = resolve(entries[name], bit, instances, where)
                inversion[bit] = sources[bit][3]
            else:
                replaced[bit] = resolve(entries[name]["replaces"], bit, instances, where)
                if replaced[bit][0] != "pin":
                    raise PatchError(f"{where}: an output replaces a register or a pin")
                inversion[bit] = replaced[bit][3]
    unknown = (set(table["inputs"]) | set(table["outputs"])) - set(ports)
    if unknown:
        raise PatchError(f"{args.table}: {module} has no port {' '.join(sorted(unknown))}")

    # timing budget of each port bit from the start layout
    port_list = os.path.join(args.out, "ports.txt")
    with open(port_list, "w") as out:
        for bit, (kind, name, pin, _) in sources.items():
            out.write(f"input {{{bit}}} {kind} {{{name}}} {{{pin}}}\n")
        for bit, (kind, name, pin, _) in replaced.items():
            out.write(f"output {{{bit}}} {kind} {{{name}}} {{{pin}}}\n")
    budget = measure(args.pnr, port_list, os.path.join(args.out, "budget.txt"), os.path.join(args.out, "budget.log"))
    missing = [bit for bit, source in sources.items() if source[0] != "clock" and bit not in budget["input"]]
    missing += [bit for bit in replaced if bit not in budget["output"]]
    if missing:
        raise PatchError(f"no timing for {' '.join(missing)}")

    # the wrapper reads and drives the layout's nets in their own polarity
    wrapper = f"{prefix}patch"
    wrapper_file = os.path.join(args.out, f"{wrapper}.sv")
    write_wrapper(wrapper_file, wrapper, module, instance, ports, inversion)
    sdc = os.path.join(args.out, f"{wrapper}.sdc")
    write_sdc(sdc, clock_entries, period, budget, args.margin)
    mapped = synthesize(args.synth, wrapper, rtl + [wrapper_file], sdc, os.path.join(args.out, "synth"),
                        os.environ)
    _, cells, assigns = read_netlist(mapped, wrapper)

    # nets of the mapped patch: a port bit or a new net
    aliases = {}
    for left, right in assigns:
        if left in replaced and right in sources:
            aliases[left] = right
        else:
            raise PatchError(f"{mapped}: assign {left} = {right} is not supported")

    def reference(net):
        net = net.lstrip("\\").strip()
        if re.fullmatch(r"\d+'[bh][01]", net):
            raise PatchError(f"{mapped}: constant {net} on a cell pin; the patch needs a tie cell")
        if net in sources:
            return f"in {tcl_word(net)}"
        if net in replaced:
            return f"net {tcl_word(prefix + re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_'))}"
        return f"net {tcl_word(prefix + 'net' + re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_'))}"

    def cell_name(name):
        # Registers keep the RTL's name, so that the checks pair them with the patched RTL.
        if name.startswith(instance + "."):
            return f"{parent}.{name}" if parent else name
        return prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

    with open(os.path.join(args.out, "patch.tcl"), "w") as out:
        out.write(f"set eco_prefix {prefix}\n")
        out.write("set eco_inputs {\n")
        for bit, (kind, name, pin, _) in sources.items():
            out.write(f"    {tcl_word(bit)} {{{kind} {tcl_word(name)} {pin}}}\n")
        out.write("}\n")
        out.write("set eco_outputs {\n")
        for bit, (_, name, pin, _) in replaced.items():
            net = reference(bit).split(" ", 1)[1]
            alias = tcl_word(aliases[bit]) if bit in aliases else "{}"
            out.write(f"    {tcl_word(bit)} {{{tcl_word(name)} {pin} {net} {alias}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in connections.items() if net)
            out.write(f"    {{{tcl_word(cell_name(name))} {master} {{{pins}}}}}\n")
        out.write("}\n")

    registers = sum(1 for _, master, _ in cells if re.match(r"(S?DFF|SDF|ASYNC)", master))
    inverted = sum(1 for flag in inversion.values() if flag)
    print(f"eco: {module} as {path}: {len(cells)} cells, {registers} registers, {len(sources)} input bits, "
          f"{len(replaced)} replaced signals, {inverted} bits read or driven inverted")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"eco: error: {error}", file=sys.stderr)
        sys.exit(1)
