"""Lists the nets whose routing differs between two DEF files of one design,
with the layers of each, and fails where a change touches a layer outside
the allowed ones."""

import argparse
import collections
import re
import sys

from def_reader import net_records

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")


def layers(routing):
    """The wire and via statements of a routing, by the layer they start on."""
    found = collections.defaultdict(collections.Counter)
    for statement in re.split(r"\s(?=NEW\s)", routing):
        statement = statement.strip().rstrip(";").strip()
        match = SEGMENT.match(statement)
        if match:
            found[match.group(1)][statement[match.start(1):]] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF before the change")
    parser.add_argument("--final", required=True, help="the DEF after it")
    parser.add_argument("--report", help="file for the list of changed nets")
    parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                        help="layers on which routes may change")
    args = parser.parse_args()

    start = net_records(args.start)
    final = net_records(args.final)
    if not start or not final:
        print(f"route diff: no nets read from {args.start if not start else args.final}")
        return 1

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = []
    rerouted = []
    for name in sorted(set(start) & set(final)):
        if start[name][0] != final[name][0]:
            rewired.append(name)
        elif start[name][1] != final[name][1]:
            rerouted.append(name)

    lines = []
    by_layer = collections.Counter()
    for kind, names in (("new", added), ("rewired", rewired), ("rerouted only", rerouted)):
        for name in names:
            before = layers(start[name][1]) if name in start else {}
            after = layers(final[name][1])
            touched = sorted(set(before) | set(after))
            for layer in touched:
                if before.get(layer) != after.get(layer):
                    by_layer[layer] += 1
            lines.append(f"{kind:13} {name}: layers {' '.join(touched) or 'none'}")
    for name in removed:
        lines.append(f"removed       {name}")
    summary = (f"route diff: {len(added)} new nets, {len(rewired)} with changed pins, {len(rerouted)} rerouted "
               f"without a pin change, {len(removed)} removed; nets changed by layer: "
               + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    outside = sorted(layer for layer in by_layer if layer not in args.layers)
    if outside:
        lines.append(f"route diff: FAIL, routes changed on {', '.join(outside)}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + [summary]) + "\n")
    for line in lines:
        print(line)
    print(summary)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
