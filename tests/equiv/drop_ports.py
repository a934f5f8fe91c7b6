#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    end = text.find("endmodule", module.end())
    body = text[module.end():end]

    # each port becomes a wire of its own name, so the cells on it stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2 " + port + ";", body, count=1)
        if count != 1:
            raise ValueError(f"no declaration of port {port}")
    return text[:module.start(1)] + kept + text[module.end(1):module.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with ports of its top module turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, args.top, args.ports)
    except ValueError as error:
        sys.exit(f"drop_ports: {error}")
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
