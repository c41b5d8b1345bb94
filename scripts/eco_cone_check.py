"""Compares every register's next state and every output port of two gate-level netlists of the
same design by random patterns, cone by cone.

usage: eco_cone_check.py LIBERTY[,LIBERTY...] GOLDEN.v CANDIDATE.v [--patterns N] [--seed S]
                         [--skip-port PREFIX]...

Each register output and input port gets the same random word of 64 patterns in both netlists;
each register's D pin and each output port is then evaluated through the combinational cells by
their Liberty functions, and the two netlists must agree on every pattern. Registers that only one
netlist has (the spares, scan additions) are not compared but given values. Scan paths (SCD, SCE)
are not compared: the scan ports are free inputs here, and output ports that start with a
--skip-port prefix (the scan outputs, which synthesis ties low) are left out. A random comparison is no proof: a difference shown is real, agreement on all
patterns is strong evidence only.

Fails (exit 1) on a difference, and on anything that it cannot read: a cell without a Liberty
function, a register that one netlist lacks while the other has it under a D pin, an empty
comparison.
"""
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/flow")
import eco_cones  # noqa: E402

sys.setrecursionlimit(1000000)


def functions(paths):
    result = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            index = start
            while depth and index < len(text):
                depth += (text[index] == "{") - (text[index] == "}")
                index += 1
            body = text[start:index]
            pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for number, pin in enumerate(pins):
                end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                found = re.search(r'function\s*:\s*"([^"]+)"', body[pin.end():end])
                if found:
                    text_function = found.group(1)
                    python = text_function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    python = re.sub(r"(?<![\w])([A-Za-z_]\w*)", r'v["\1"]', python).strip()
                    result[(name, pin.group(1))] = compile(python, text_function, "eval")
    return result


def main():
    liberty = sys.argv[1].split(",")
    golden_path, candidate_path = sys.argv[2], sys.argv[3]
    options = sys.argv[4:]
    rounds = int(options[options.index("--patterns") + 1]) // 64 if "--patterns" in options else 4
    seed = int(options[options.index("--seed") + 1]) if "--seed" in options else 1
    library = eco_cones.read_liberty(liberty)
    cell_functions = functions(liberty)
    mask = (1 << 64) - 1
    designs = []
    for path in (golden_path, candidate_path):
        netlist = eco_cones.Netlist(path)
        designs.append((netlist, eco_cones.Graph(netlist, library)))

    def evaluator(netlist, graph, values):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net.startswith(("1'b1", "1'h1")):
                result = mask
            elif net.startswith(("1'b", "1'h")):
                result = 0
            else:
                driver = graph.driver.get(net)
                if driver is None:
                    raise SystemExit(f"eco_cone_check: net {net} has no driver")
                if driver[0] == "port":
                    result = values.setdefault("port " + driver[1], random.getrandbits(64))
                else:
                    _, name, pin = driver
                    master, pins = netlist.cells[name]
                    if name in graph.boundary:
                        result = values.setdefault(f"{name}/{pin}", random.getrandbits(64))
                    else:
                        function = cell_functions.get((master, pin))
                        if function is None:
                            raise SystemExit(f"eco_cone_check: no Liberty function for {master} pin {pin}")
                        inputs = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                                  if eco_cones.pin_direction(library, master, input_pin) != "output"}
                        result = eval(function, {}, {"v": inputs}) & mask
            memo[net] = result
            return result
        return value

    (golden, golden_graph), (candidate, candidate_graph) = designs
    registers = [name for name in golden.cells if name in golden_graph.boundary and "D" in golden.cells[name][1]]
    missing = [name for name in registers if name not in candidate.cells]
    if missing:
        raise SystemExit(f"eco_cone_check: {len(missing)} registers of {golden_path} missing from {candidate_path}, such as {missing[0]}")
    skipped = [options[index + 1] for index, option in enumerate(options) if option == "--skip-port"]
    outputs = [port for port in golden.outputs if not any(port.startswith(prefix) for prefix in skipped)]
    random.seed(seed)
    differences = {}
    for _ in range(rounds):
        values = {}
        golden_value = evaluator(golden, golden_graph, values)
        candidate_value = evaluator(candidate, candidate_graph, values)
        for name in registers:
            if golden_value(golden.cells[name][1]["D"]) != candidate_value(candidate.cells[name][1]["D"]):
                differences[name] = differences.get(name, 0) + 1
        for port in outputs:
            if golden_value(port) != candidate_value(port):
                differences["port " + port] = differences.get("port " + port, 0) + 1
    compared = len(registers) + len(outputs)
    if not compared:
        raise SystemExit("eco_cone_check: nothing compared")
    print(f"eco_cone_check: {len(registers)} registers and {len(outputs)} output ports compared "
          f"on {rounds * 64} random patterns")
    for name in sorted(differences)[:20]:
        print(f"DIFF {name}")
    if differences:
        print(f"eco_cone_check: {len(differences)} of {compared} differ")
        return 1
    print("eco_cone_check: no difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
