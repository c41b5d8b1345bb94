#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain broken, at its first register or at a listed one."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")


def first_register(report, chain):
    with open(report) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain):
                name = fields[3].replace("\\", "")
                return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
    sys.exit(f"scan_shift: chain {chain} is not in {report}")


def listed_register(links):
    with open(links) as file:
        lines = [line.split("\t") for line in file.read().splitlines()[1:] if line.strip()]
    if not lines:
        sys.exit(f"scan_shift: {links} lists no register")
    name = lines[0][0].replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break-chain", type=int, required=True, metavar="CHAIN")
    parser.add_argument("--at-listed", metavar="LINKS",
                        help="break at the first register of this list of stitched registers, in CHAIN")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    # scan registers, and buffers by output net
    registers = {}
    buffered = {}
    for match in STATEMENT.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "SCD" in pins:
            registers[match.group(2).strip()] = (match, pins)
        elif set(pins) == {"A", "X"}:
            buffered[pins["X"]] = (pins["A"], False)
        elif set(pins) == {"A", "Y"} and match.group(1).startswith("sg13g2_inv_"):
            buffered[pins["Y"]] = (pins["A"], True)

    if arguments.at_listed:
        first = listed_register(arguments.at_listed)
    else:
        first = first_register(arguments.report, arguments.break_chain)
    if first not in registers:
        sys.exit(f"scan_shift: no scan register {first} in {arguments.netlist}")
    first_match, first_pins = registers[first]

    # the register output behind a scan input, through buffers and inverter pairs
    def source(net):
        inverted = False
        while net in buffered and net != first_pins["Q"]:
            net, inverting = buffered[net]
            inverted ^= inverting
        return None if inverted else net

    followers = [name for name, (_, pins) in registers.items() if source(pins["SCD"]) == first_pins["Q"]]
    if len(followers) != 1:
        sys.exit(f"scan_shift: {first} feeds {len(followers)} scan inputs, expected one")
    second_match, second_pins = registers[followers[0]]

    # The two registers swap scan data nets, so the first shifts its own output and the chain
    # loses one register. The later statement is edited first to keep the offsets.
    edits = sorted([(first_match, second_pins["SCD"]), (second_match, first_pins["SCD"])],
                   key=lambda edit: edit[0].start(), reverse=True)
    for match, net in edits:
        net = net + " " if net.startswith("\\") else net
        body = PIN.sub(lambda pin: f".SCD({net})" if pin.group(1) == "SCD" else pin.group(0), match.group(0))
        text = text[:match.start()] + body + text[match.end():]

    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"scan_shift: chain {arguments.break_chain} broken at {first} and {followers[0]}")


if __name__ == "__main__":
    main()
