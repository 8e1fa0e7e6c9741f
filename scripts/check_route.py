"""Reads the detailed route's report and violation list: prints the router's
violations by rule and layer, and fails on any unrouted net. With --timing
and --pending it also fails on a router violation or a negative slack of
the last slack table that signoff/pending does not list."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--timing", help="a report whose last table gives setup and hold slack by scene")
    parser.add_argument("--pending", help="signoff/pending, whose rows may list the misses")
    args = parser.parse_args()

    values = {}
    with open(args.report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].lstrip("-").isdigit():
                values[words[0]] = int(words[1])
    for key in ("router_violations", "unrouted_nets"):
        if key not in values:
            print(f"route: {args.report} has no {key}")
            return 1

    # VIOLATIONS BY RULE AND LAYER
    counts = collections.Counter()
    rule = None
    with open(args.drc) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
            match = re.search(r"on Layer (\S+)", line)
            if rule and match:
                counts[(rule, match.group(1))] += 1
                rule = None
    for (rule, layer), count in sorted(counts.items()):
        print(f"router violation {rule} on {layer}: {count}")
    print(f"router violations {values['router_violations']}, unrouted nets {values['unrouted_nets']}")
    if values["unrouted_nets"]:
        print("route: FAIL, unrouted nets")
        return 1
    if args.timing:
        listed = set()
        with open(args.pending) as handle:
            for line in handle:
                if line.strip():
                    listed.add(line.split()[0])
        if values["router_violations"] and not any(key.startswith("spello:routing") for key in listed):
            print("route: FAIL, router violations that signoff/pending does not list")
            return 1
        # A table is a run of consecutive slack lines; the last one counts.
        tables = []
        in_table = False
        with open(args.timing) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 5 and words[1] == "setup" and words[3] == "hold":
                    if not in_table:
                        tables.append([])
                        in_table = True
                    tables[-1].append((words[0], float(words[2]), float(words[4])))
                else:
                    in_table = False
        if not tables:
            print(f"route: {args.timing} has no slack table")
            return 1
        last = tables[-1]
        misses = [f"{scene} {kind} {slack:.3f}" for scene, setup, hold in last
                  for kind, slack in (("setup", setup), ("hold", hold)) if slack < 0]
        for miss in misses:
            print(f"negative slack: {miss}")
        if misses and not any(key.startswith("spello:slack") for key in listed):
            print("route: FAIL, negative slack that signoff/pending does not list")
            return 1
        print(f"slack: {len(last)} scenes, {len(misses)} misses")
    print("route: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
