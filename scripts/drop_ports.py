#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into inner wires.")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    header = re.search(r"\bmodule\s+\\?\S+?\s*\((.*?)\)\s*;", netlist, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]

    for name in args.port:
        if name not in ports:
            sys.exit(f"drop_ports: {name} is no port of {args.netlist}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        netlist, count = declaration.subn(r"\1wire\2" + name + ";", netlist, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name} in {args.netlist}")

    start, end = header.span(1)
    netlist = netlist[:start] + ", ".join(ports) + netlist[end:]
    with open(args.output, "w") as out:
        out.write(netlist)


if __name__ == "__main__":
    main()
