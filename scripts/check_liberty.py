#!/usr/bin/env python3
import fnmatch
import re
import sys

CLOCKS = ["sample_clk", "fabric_clk"]

# port groups and the clock that times them, as the constraints give them
PORT_CLOCKS = [
    ("sample_in_*", "sample_clk"),
    ("sample_out_*", "sample_clk"),
    ("bist_*", "sample_clk"),
    ("ahb_*", "fabric_clk"),
    ("fabric_rst_n", "fabric_clk"),
] + [(f"scan_in[[]{chain}[]]", "sample_clk" if chain < 14 else "fabric_clk") for chain in range(16)] \
  + [(f"scan_out[[]{chain}[]]", "sample_clk" if chain < 14 else "fabric_clk") for chain in range(16)]

# Ports that carry no check in functional mode, each with its reason. A port listed here that
# gets an arc fails as well, because the list no longer holds.
UNTIMED = {
    "scan_enable": "held low in functional use",
    "test_mode": "held low in functional use",
    "ahb_htrans[0]": "not read: htrans[1] alone tells a transfer from IDLE or BUSY",
}
for bit in range(16, 32):
    UNTIMED[f"ahb_hwdata[{bit}]"] = "not read: no register is wider than 16 bits"

# asserted asynchronously and released through a synchronizer, so it has no hold check
ASYNCHRONOUS = ["sample_rst_n"]

failures = 0


def result(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read_table(path):
    arcs = {}
    ports = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"arc (\S+) (\S+) (\S+) \{([^}]*)\} (\S*)$", line.strip())
            if match:
                library, to, source, role, edges = match.groups()
                arcs.setdefault(library, []).append((to, source, role, edges))
                continue
            match = re.match(r"port (\S+) (\S+) (\S+)$", line.strip())
            if match:
                library, name, direction = match.groups()
                ports.setdefault(library, {})[name] = direction
                continue
            if line.strip():
                sys.exit(f"check_liberty: unreadable line in {path}: {line.strip()}")
    return arcs, ports


def netlist_ports(path):
    module = None
    ports = {}
    with open(path) as file:
        for line in file:
            if module is None:
                match = re.match(r"\s*module\s+(\w+)", line)
                module = match.group(1) if match else None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
    if not ports:
        sys.exit(f"check_liberty: no ports in {path}")
    return module, ports


def clock_of(port):
    for pattern, clock in PORT_CLOCKS:
        if fnmatch.fnmatchcase(port, pattern):
            return clock
    return None


def check_library(library, arcs, ports, netlist):
    print(f"library {library}: {len(ports)} ports, {len(arcs)} arc sets")
    missing = sorted(set(netlist) - set(ports))
    extra = sorted(set(ports) - set(netlist))
    result(not missing and not extra, f"{library}: ports equal the netlist's "
           f"(missing {' '.join(missing[:8]) or 'none'}, extra {' '.join(extra[:8]) or 'none'})")
    wrong = sorted(name for name in set(ports) & set(netlist) if ports[name] != netlist[name])
    result(not wrong, f"{library}: port directions equal the netlist's ({' '.join(wrong[:8]) or 'all'})")

    by_port = {}
    for to, source, role, edges in arcs:
        by_port.setdefault(to, set()).add((source, role, edges))

    # clocks
    for clock in CLOCKS:
        roles = {role for source, role, _ in by_port.get(clock, set())}
        result({"min clock tree path", "max clock tree path"} <= roles,
               f"{library}: {clock} carries its tree's latency ({', '.join(sorted(roles)) or 'no arcs'})")

    # every other port
    faults = {}
    counts = {"checked input": 0, "clocked output": 0, "untimed": 0, "asynchronous": 0}
    for port in sorted(ports):
        if port in CLOCKS:
            continue
        found = by_port.get(port, set())
        if port in UNTIMED:
            counts["untimed"] += 1
            if found:
                faults[port] = f"declared untimed ({UNTIMED[port]}) but has {sorted(found)}"
            continue
        if port in ASYNCHRONOUS:
            counts["asynchronous"] += 1
            if any(role == "hold" for _, role, _ in found):
                faults[port] = "asynchronous but has a hold check"
            continue
        clock = clock_of(port)
        if clock is None:
            faults[port] = "belongs to no clock group"
            continue
        if ports[port] == "input":
            expected = {(clock, "setup", "rise"), (clock, "hold", "rise")}
            counts["checked input"] += 1
        else:
            expected = {(clock, "Reg Clk to Q", "rise")}
            counts["clocked output"] += 1
        if found != expected:
            faults[port] = f"has {sorted(found) or 'no arcs'}, expected {sorted(expected)}"
    for port, fault in list(faults.items())[:20]:
        print(f"      {port}: {fault}")
    result(not faults, f"{library}: every port has the arcs of its clock ({len(faults)} do not; "
           + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + ")")
    return {(to, source, role) for to, source, role, _ in arcs}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_liberty.py ARC_TABLE NETLIST CORNER...")
    arcs, ports = read_table(sys.argv[1])
    design, netlist = netlist_ports(sys.argv[2])
    corners = sys.argv[3:]
    libraries = sorted(arcs.keys() | ports.keys())
    expected = sorted(f"{design}_{corner}" for corner in corners)
    result(libraries == expected, f"models read: {' '.join(libraries) or 'none'} (expected {' '.join(expected)})")
    shapes = {}
    for library in libraries:
        shapes[library] = check_library(library, arcs.get(library, []), ports.get(library, {}), netlist)
    if len(shapes) > 1:
        first, *others = libraries
        for other in others:
            differ = shapes[first] ^ shapes[other]
            result(not differ, f"{first} and {other} have the same arcs ({len(differ)} differ)")
    print(f"check_liberty: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
