#!/usr/bin/env python3
import fnmatch
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}

failures = 0


def result(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read_table(path):
    size = None
    pins = {}
    blockages = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "size":
                size = (float(words[1]), float(words[2]))
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                box = tuple(float(value) for value in words[5:9])
                pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append((layer, box))
            elif words[0] == "blockage":
                blockages.append((words[1], tuple(float(value) for value in words[2:6])))
            else:
                sys.exit(f"check_lef: unreadable line in {path}: {line.strip()}")
    if size is None:
        sys.exit(f"check_lef: no macro size in {path}")
    return size, pins, blockages


def netlist_ports(path):
    ports = {}
    header = None
    with open(path) as file:
        for line in file:
            if header is None:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    header = match.group(1)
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
        sys.exit(f"check_lef: no ports in {path}")
    return ports


def read_pin_order(path):
    edges = []
    edge = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line in ALONG:
                edge = line
                continue
            if edge is None:
                sys.exit(f"check_lef: pattern {line} in {path} before any edge")
            edges.append((edge, line))
    return edges


# Tcl's lsort -dictionary, which the pin placement sorts by
def dictionary_key(name):
    return [(0, int(chunk), "") if chunk.isdigit() else (1, 0, chunk.lower()) for chunk in re.findall(r"\d+|\D+", name)]


def expected_order(patterns, ports):
    order = {}
    free = set(ports)
    for edge, pattern in patterns:
        # brackets in the file are bus indexes, not character sets
        translated = "".join("[[]" if c == "[" else "[]]" if c == "]" else c for c in pattern)
        matched = sorted((port for port in free if fnmatch.fnmatchcase(port, translated)), key=dictionary_key)
        result(bool(matched), f"pin order: {pattern} on {edge} matches {len(matched)} ports")
        free -= set(matched)
        order.setdefault(edge, []).extend(matched)
    result(not free, f"every port is in the pin-order file ({len(free)} not: {' '.join(sorted(free)[:8])})")
    return order


def side_of(box, size, tolerance=1e-3):
    x0, y0, x1, y1 = box
    width, height = size
    sides = []
    if abs(y0) < tolerance:
        sides.append("south")
    if abs(y1 - height) < tolerance:
        sides.append("north")
    if abs(x0) < tolerance:
        sides.append("west")
    if abs(x1 - width) < tolerance:
        sides.append("east")
    return sides


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_lef.py LEF_TABLE PIN_ORDER NETLIST")
    size, pins, blockages = read_table(sys.argv[1])
    patterns = read_pin_order(sys.argv[2])
    ports = netlist_ports(sys.argv[3])
    print(f"macro {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins, {len(ports)} netlist ports")

    # names and directions
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    result(not missing and not extra,
           f"abstract pins equal the netlist ports ({len(signals)} against {len(ports)}; "
           f"missing {' '.join(missing[:8]) or 'none'}, extra {' '.join(extra[:8]) or 'none'})")
    wrong = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"].lower() != ports[name])
    result(not wrong, f"pin directions equal the netlist's ({len(wrong)} differ: {' '.join(wrong[:8])})")

    # sides and order
    order = expected_order(patterns, ports)
    for edge, expected in order.items():
        placed = []
        off_edge = []
        for name in expected:
            if name not in signals:
                continue
            shapes = signals[name]["shapes"]
            if not all(edge in side_of(box, size) for _, box in shapes):
                off_edge.append(name)
            box = shapes[0][1]
            placed.append(((box[ALONG[edge]] + box[ALONG[edge] + 2]) / 2, name))
        result(not off_edge, f"{edge} edge: {len(expected)} pins on the edge ({len(off_edge)} not: {' '.join(off_edge[:8])})")
        found = [name for _, name in sorted(placed)]
        first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), None)
        result(found == expected, f"{edge} edge: pins in the file's order"
               + ("" if first is None else f" (position {first}: {found[first]} where {expected[first]} is expected)"))
    stray = sorted(name for name, pin in signals.items()
                   if name in ports and not any(side_of(box, size) for _, box in pin["shapes"]))
    result(not stray, f"every signal pin touches the outline ({len(stray)} not: {' '.join(stray[:8])})")

    # supply pins
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        result(pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
               f"{name} is a {use.lower()} pin on {SUPPLY_LAYER} "
               f"({len(pin['shapes']) if pin else 0} shapes on {' '.join(layers) or 'no layer'})")

    # blockages
    whole = (0.0, 0.0) + size
    for layer in SIGNAL_LAYERS:
        covered = any(blocked == layer and all(abs(a - b) < 1e-3 for a, b in zip(box, whole)) for blocked, box in blockages)
        result(covered, f"{layer} is blocked over the whole outline")
    above = sorted({layer for layer, _ in blockages if layer not in SIGNAL_LAYERS})
    result(not above, f"no blockage above Metal5 ({' '.join(above) or 'none'})")

    print(f"check_lef: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
