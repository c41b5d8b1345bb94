#!/usr/bin/env python3
"""Write the [frozen] except list of the ECO's sign-off configuration.

The list holds the patterns of the registers that the ECO adds and of the tree copies that take
them, then every cell of the start database that the patch stage swept, by name, from its report.
Bus indices become wildcards, since the names are matched as patterns.
"""

import argparse
import re
import sys

ADDED = [
    "*_eco1_*", "*u_engine.product*", "*u_engine.coherence*", "*u_engine.square_step*",
    "*u_engine.squaring*", "*u_engine.square_done*", "*u_context.unresolved*", "*u_queue.verdict_context*",
    "*u_queue.early_*", "u_estimator.early_target*", "u_estimator.bind_unresolved*",
    "u_binder.bound_unresolved*", "u_binder.early_*", "u_binder.window_recent*", "u_binder.window_near*",
    "u_binder.window_behind*", "u_pair_test.decided_*", "u_ahb.unresolved_read*", "u_bist.u_reset_delay.*",
    "u_report_fifo.g_entry*word*61*", "u_front.check_*", "u_front.state_*", "u_front.run_*",
    "u_front.stretch_*", "u_front.crowd_*", "u_sum.pair_active*", "u_sum.group_active*", "u_sum.sum_active*",
    "u_output.active_delay*", "u_output.stage_checked*",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("swept")
    args = parser.parse_args()

    swept = []
    for line in open(args.swept):
        fields = line.split()
        if fields and not line.startswith("#"):
            swept.append(re.sub(r"\\\[(\d+)\\\]", r"*\1*", fields[0]))
    if not swept:
        sys.exit(f"eco_except: no cell in {args.swept}")

    entries = ADDED + sorted(set(swept))
    lines = ["except = ["]
    row = []
    for entry in entries:
        row.append(f'"{entry}",')
        if sum(len(item) + 1 for item in row) > 90:
            lines.append("    " + " ".join(row))
            row = []
    if row:
        lines.append("    " + " ".join(row))
    lines.append("]")

    text = open(args.config).read()
    start = text.index("except = [")
    end = text.index("]", start) + 1
    open(args.config, "w").write(text[:start] + "\n".join(lines) + text[end:])
    print(f"eco_except: {len(ADDED)} patterns and {len(set(swept))} swept cells")


if __name__ == "__main__":
    main()
