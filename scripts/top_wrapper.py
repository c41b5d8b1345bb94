#!/usr/bin/env python3
import re
import sys


def module_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        sys.exit(f"top wrapper: no ports of module {module} in {netlist}")
    return ports


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: top_wrapper.py NETLIST MODULE TOP OUTPUT")
    netlist, module, top, output = sys.argv[1:]
    ports = module_ports(netlist, module)
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        lines.append(f"    {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"    {module} u_{module} (")
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
    lines.append("    );")
    lines.append("endmodule")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{top}: {len(ports)} ports of {module}")


if __name__ == "__main__":
    main()
