#!/usr/bin/env python3
import fnmatch
import sys

SIDES = ("setup", "hold")


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in ("input", "output"):
                sys.exit(f"compare_slacks: unreadable line in {path}: {line.strip()}")
            name, direction, setup, hold = words
            slacks[name] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    if not slacks:
        sys.exit(f"compare_slacks: no ports in {path}")
    return slacks


# lines of port pattern, bound in ns or skip, and the reason
def read_tolerance(path):
    rules = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 2)
            if len(words) < 2:
                sys.exit(f"compare_slacks: unreadable line in {path}: {line}")
            # brackets are bus indexes, not character sets
            pattern = "".join("[[]" if c == "[" else "[]]" if c == "]" else c for c in words[0])
            bound = None if words[1] == "skip" else float(words[1])
            rules.append((words[0], pattern, bound, words[2] if len(words) > 2 else ""))
    if not any(name == "*" for name, _, _, _ in rules):
        sys.exit(f"compare_slacks: no default bound (*) in {path}")
    return rules


def rule_for(port, rules):
    for name, pattern, bound, reason in rules:
        if name != "*" and (name == port or fnmatch.fnmatchcase(port, pattern)):
            return name, bound, reason
    return next((name, bound, reason) for name, _, bound, reason in rules if name == "*")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: compare_slacks.py BLOCK TOP TOLERANCE [CREDIT]")
    block = read_slacks(sys.argv[1])
    top = read_slacks(sys.argv[2])
    rules = read_tolerance(sys.argv[3])
    default = rule_for("", rules)[1]
    print(f"{sys.argv[2]} against {sys.argv[1]}, {len(block)} ports, default bound {default * 1000:.0f} ps")

    failures = []
    worst = {}
    for port in sorted(block.keys() | top.keys()):
        if port not in block or port not in top:
            failures.append(f"{port}: only in {'the block' if port in block else 'the top'}")
            continue
        name, bound, reason = rule_for(port, rules)
        direction = block[port][0]
        if bound is None:
            figures = ", ".join(f"{side} {'none' if value is None else f'{value:.4f}'}" for side, value in zip(SIDES, block[port][1:]))
            print(f"skip  {port} (block {figures}): {reason}")
            continue
        for index, side in enumerate(SIDES, start=1):
            mine, theirs = top[port][index], block[port][index]
            if mine is None and theirs is None:
                continue
            if mine is None or theirs is None:
                failures.append(f"{port} {side}: timed in {'the block' if mine is None else 'the top'} only")
                continue
            difference = mine - theirs
            key = (direction, side)
            if name == "*" and (key not in worst or abs(difference) > abs(worst[key][0])):
                worst[key] = (difference, port)
            if abs(difference) > bound:
                failures.append(f"{port} {side}: top {mine:.4f}, block {theirs:.4f}, "
                                f"{difference * 1000:+.0f} ps against {bound * 1000:.0f} ps")
            elif name != "*":
                print(f"wider {port} {side}: {difference * 1000:+.0f} ps within {bound * 1000:.0f} ps, {reason}")

    for (direction, side), (difference, port) in sorted(worst.items()):
        print(f"      {direction:6s} {side:5s} worst top - block {difference * 1000:+5.0f} ps ({port}) under the default bound")

    if len(sys.argv) == 5:
        credit = read_slacks(sys.argv[4])
        gains = [(credit[port][index] - block[port][index], port, side)
                 for port in block if port in credit for index, side in enumerate(SIDES, start=1)
                 if block[port][index] is not None and credit[port][index] is not None]
        if gains:
            gain, port, side = max(gains)
            print(f"      clock reconvergence credit in the block, left out above: up to {gain * 1000:.0f} ps ({port} {side})")

    for failure in failures[:30]:
        print(f"FAIL  {failure}")
    print(f"compare_slacks: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
