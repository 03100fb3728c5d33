#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, with output ports turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-d", metavar="INSTANCE",
                        help="tie the D pin of this flop low, for the self-test")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Module header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
    kept = [port for port in ports if port not in args.remove_port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations: the nets stay, as wires
    for port in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"{args.netlist}: found {count} declarations of output {port}")

    # Self-test fault
    if args.tie_d:
        name = re.escape(args.tie_d)
        if args.tie_d.startswith("\\"):
            name += r"\s"
        else:
            name += r"\b"
        instance = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
        if not instance:
            sys.exit(f"{args.netlist}: no instance {args.tie_d}")
        pins, count = re.subn(r"\.D\s*\([^()]*\)", ".D(1'b0)", instance.group(1))
        if count != 1:
            sys.exit(f"{args.netlist}: instance {args.tie_d} has {count} D pins")
        text = text[:instance.start(1)] + pins + text[instance.end(1):]

    with open(args.copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
