#!/usr/bin/env python3
# Flow slack against sign-off slack

import argparse
import sys

TOLERANCE_PS = 2.0
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"setup": "max", "hold": "min"}


# Exit 1 when the slacks differ, 2 when the check cannot run
def stop(message, code):
    print(f"compare_slack: {message}")
    print("compare_slack: FAIL")
    sys.exit(code)


def read_flow(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}", 2)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in CHECKS or fields[1] not in CORNERS:
            stop(f"{path}:{number}: unparsed line: {line}", 2)
        try:
            rows.append((fields[0], fields[1], fields[2], float(fields[3])))
        except ValueError:
            stop(f"{path}:{number}: unparsed slack: {line}", 2)
    if not rows:
        stop(f"{path} holds no endpoint", 2)
    return rows


# Worst slack of each endpoint in sign-off's timing facts, in ps
def read_signoff(path, delay):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}", 2)
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] != "slack" or fields[1] != delay:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            stop(f"{path}: unparsed slack: {line}", 2)
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        stop(f"{path} holds no {delay} slack", 2)
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's worst endpoints with sign-off's slack")
    parser.add_argument("flow", help="endpoints written by the flow (check, corner, endpoint, slack in ps)")
    parser.add_argument("signoff", help="sign-off's timing folder of the mode, holding SS and FF")
    parser.add_argument("--fault", action="store_true", help="shift the first flow slack by 3 ps, which must fail")
    args = parser.parse_args()

    rows = read_flow(args.flow)
    if args.fault:
        check, corner, endpoint, slack = rows[0]
        rows[0] = (check, corner, endpoint, slack + 3.0)
        print(f"compare_slack: fault: {endpoint} shifted by 3 ps")

    facts = {}
    worst = 0.0
    failed = 0
    print(f"{'check':6} {'corner':6} {'flow ps':>9} {'signoff ps':>10} {'diff':>6}  endpoint")
    for check, corner, endpoint, slack in rows:
        key = (CHECKS[check], CORNERS[corner])
        if key not in facts:
            facts[key] = read_signoff(f"{args.signoff}/{key[1]}/sta.tsv", key[0])
        if endpoint not in facts[key]:
            stop(f"{endpoint} has no {check} slack in sign-off's {key[1]} facts", 2)
        reference = facts[key][endpoint]
        difference = slack - reference
        worst = max(worst, abs(difference))
        mark = ""
        if abs(difference) > TOLERANCE_PS:
            failed += 1
            mark = "  MISMATCH"
        print(f"{check:6} {corner:6} {slack:9.1f} {reference:10.1f} {difference:6.1f}  {endpoint}{mark}")

    print(f"compare_slack: {len(rows)} endpoints, largest difference {worst:.1f} ps, {failed} over {TOLERANCE_PS} ps")
    if failed:
        print("compare_slack: FAIL")
        sys.exit(1)
    print("compare_slack: PASS")


if __name__ == "__main__":
    main()
