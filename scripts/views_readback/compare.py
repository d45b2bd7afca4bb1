#!/usr/bin/env python3
import argparse
import sys

CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock to output max", ("output", "min"): "clock to output min"}


def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            kind, port, clock, edge, delay, slack, arrival = fields
            rows[(kind, port, edge, delay)] = (None if slack == "-" else float(slack),
                                               None if arrival == "-" else float(arrival))
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--tolerance-share", type=float, required=True)
    arguments = parser.parse_args()
    name = f"{arguments.level} {arguments.corner}"

    try:
        block = read_table(arguments.block)
        model = read_table(arguments.model)
    except (OSError, ValueError) as error:
        print(f"MODEL TIMING FAIL {name}: {error}")
        return 1
    if set(block) != set(model):
        print(f"MODEL TIMING FAIL {name}: the sessions timed different ports")
        return 1

    failures = []
    worst = {}
    compared = 0
    for key in sorted(block):
        kind, port, edge, delay = key
        check = CHECKS[(kind, delay)]
        block_slack, model_slack = block[key][0], model[key][0]
        if block_slack is None and model_slack is None:
            continue
        if block_slack is None or model_slack is None:
            side = "the model" if block_slack is None else "the netlist"
            failures.append(f"{check} {port} {edge}: timed in {side} only")
            continue
        compared += 1
        difference = model_slack - block_slack
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, edge, block_slack, model_slack)
        # the larger of a fixed step and a share of the path's own arrival
        allowed = max(arguments.tolerance, arguments.tolerance_share * abs(block[key][1]))
        if abs(difference) > allowed:
            failures.append(f"{check} {port} {edge}: slack {model_slack:.2f} ps through the model, "
                            f"{block_slack:.2f} ps in the netlist ({difference:+.2f} ps, {allowed:.2f} ps allowed)")

    for check in CHECKS.values():
        if check in worst:
            difference, port, edge, block_slack, model_slack = worst[check]
            print(f"{name} {check}: worst difference {difference:+.2f} ps at {port} {edge} "
                  f"(netlist {block_slack:.2f}, model {model_slack:.2f})")
    for failure in failures[:20]:
        print(f"mismatch {name} {failure}")
    if len(failures) > 20:
        print(f"mismatch {name}: {len(failures) - 20} more")
    if compared == 0:
        print(f"MODEL TIMING FAIL {name}: no arc timed on either side")
        return 1
    overall = max(abs(value[0]) for value in worst.values())
    if failures:
        print(f"MODEL TIMING FAIL {name}: {len(failures)} of {compared} arcs off by more than "
              f"{arguments.tolerance:g} ps or {100 * arguments.tolerance_share:g}% of the arrival, or missing")
        return 1
    print(f"MODEL TIMING PASS {name}: {compared} arcs within {arguments.tolerance:g} ps or "
          f"{100 * arguments.tolerance_share:g}% of the arrival, worst {overall:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
