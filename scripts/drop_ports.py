#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    # A copy of a flat netlist in which the named output ports are plain wires.
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"{args.netlist}: no port {port}")
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
