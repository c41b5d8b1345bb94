#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into internal wires."""

import re
import sys


def remove_outputs(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("remove_outputs: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit("remove_outputs: no port " + " ".join(missing))
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit("remove_outputs: no output declaration of " + name)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(remove_outputs(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
