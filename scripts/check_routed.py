import os
import re
import sys

# usage: check_routed.py REPORTS LOGS PENDING STAGE [--no-slack] [--key-prefix PREFIX]
# Fails on global-route overflow before detailed routing, a router violation, an antenna violation
# or negative slack at either corner of the routed design after STAGE (route or eco), unless
# signoff/pending lists it under its key. A missing report fails too. --no-slack leaves the two
# corners out, for a stage that is routed but not yet extracted, and says so. --key-prefix puts
# PREFIX before every key, so that the ECO level's findings are listed apart from the base's.


def read(path):
    if not os.path.exists(path):
        raise SystemExit("check_routed: %s is missing" % path)
    return open(path).read()


def figure(text, pattern, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise SystemExit("check_routed: no '%s' in %s" % (pattern, path))
    return float(match.group(1))


def main():
    reports, logs, pending_path, stage = sys.argv[1:5]
    options = sys.argv[5:]
    check_slack = "--no-slack" not in options
    prefix = ""
    if "--key-prefix" in options:
        prefix = options[options.index("--key-prefix") + 1]
    pending = set(line.split()[0] for line in read(pending_path).splitlines() if line.strip())
    findings = []

    # global routes as detailed routing starts from them
    path = os.path.join(reports, "route_overflow.txt")
    text = read(path)
    overflow = figure(text, r"^global-route overflow: (\d+) tracks", path)
    record_overflow = figure(text, r"^global-route overflow over the record file: (\d+) tracks", path)
    print("global-route overflow %d tracks, %d over the record file" % (overflow, record_overflow))
    if record_overflow > 0:
        findings.append(("route-overflow-records", "%d tracks of global-route overflow over the record file" % record_overflow))
    if overflow > record_overflow:
        findings.append(("route-overflow", "%d tracks of global-route overflow" % (overflow - record_overflow)))

    path = os.path.join(reports, "%s_timing.txt" % stage)
    violations = figure(read(path), r"^router violations: (\d+)", path)
    if violations > 0:
        findings.append(("routed-drc", "%d router violations" % violations))

    # the last antenna check of the stage, after repair and detailed routing
    path = os.path.join(logs, "%s.log" % stage)
    text = read(path)
    nets = [int(n) for n in re.findall(r"ANT-0002\] Found (\d+) net violations", text)]
    pins = [int(n) for n in re.findall(r"ANT-0001\] Found (\d+) pin violations", text)]
    if not nets or not pins:
        raise SystemExit("check_routed: no antenna check in %s" % path)
    nets = nets[-1]
    pins = pins[-1]
    if nets > 0 or pins > 0:
        findings.append(("routed-antennas", "%d net and %d pin antenna violations" % (nets, pins)))

    for corner in ("slow", "fast") if check_slack else ():
        path = os.path.join(reports, "%s_%s.txt" % (stage, corner))
        text = read(path)
        setup = figure(text, r"^worst slack max (-?[\d.]+)", path)
        hold = figure(text, r"^worst slack min (-?[\d.]+)", path)
        print("routed %s corner: setup %+.3f ns, hold %+.3f ns" % (corner, setup, hold))
        if setup < 0:
            findings.append(("routed-setup-%s" % corner, "setup %.3f ns at the %s corner" % (setup, corner)))
        if hold < 0:
            findings.append(("routed-hold-%s" % corner, "hold %.3f ns at the %s corner" % (hold, corner)))

    if not check_slack:
        print("slack not checked: %s is not extracted here, and make signoff times it" % stage)
    print("router violations %d, antenna violations %d" % (violations, nets + pins))
    failed = 0
    for key, text in findings:
        key = prefix + key
        if key in pending:
            print("listed: %s, %s" % (key, text))
        else:
            print("FAIL %s, %s" % (key, text))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
