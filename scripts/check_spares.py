"""Checks the spare-cell groups of a placed DEF: their share of the cell area
and their reach to every flop."""

import argparse
import fnmatch
import math
import re
import sys

from def_reader import Placement, lef_sizes, net_pins, settings_value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tolerance", type=float, default=0.25, help="allowed share off the target, in percent points")
    parser.add_argument("--free-only", action="store_true",
                        help="after an ECO: count only the spares still free, and the least share instead of the target")
    parser.add_argument("--least-share", type=float, default=1.40, help="percent of the cell area, with --free-only")
    args = parser.parse_args()

    share = float(settings_value(args.settings, "spare_share")[0])
    reach = float(settings_value(args.settings, "spare_reach")[0])
    flop_patterns = settings_value(args.settings, "flop_cells")
    physical = settings_value(args.settings, "decap_cells") + settings_value(args.settings, "fill_cells")
    physical.append(settings_value(args.settings, "antenna_diode_cell")[0])
    placement = Placement(args.def_file)
    sizes = lef_sizes(args.lef)
    units = placement.units

    # SPARES TAKEN
    # A spare is taken once a pin other than its clock is on a net that is
    # not a tie net, and a tie cell once its net has no load left. Taken
    # cells count as logic.
    taken = set()
    if args.free_only:
        tie_net = re.compile(r"spare_\d+_low_\d+$")
        nets = net_pins(args.def_file)
        if not nets:
            print(f"spares: {args.def_file} has no nets")
            return 1
        for net, pins in nets.items():
            spares = [(instance, pin) for instance, pin in pins if instance.startswith("spare_")]
            if tie_net.match(net):
                if len(pins) < 2:
                    taken.update(instance for instance, _pin in spares)
            else:
                taken.update(instance for instance, pin in spares if pin != "CLK")

    # AREAS
    spare_area = 0.0
    cell_area = 0.0
    groups = {}
    flops = []
    missing = set()
    for name, master, x, y, orient in placement.components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master in physical or height > 10 * 3.78:
            continue
        centre = (x / units + width / 2, y / units + height / 2)
        group = re.match(r"spare_(\d+)_", name)
        if group and name not in taken:
            spare_area += width * height
            groups.setdefault(group.group(1), []).append(centre)
            continue
        cell_area += width * height
        if any(fnmatch.fnmatch(master, pattern) for pattern in flop_patterns):
            flops.append(centre)
    if missing:
        print(f"spares: no LEF size for {sorted(missing)[0]} and {len(missing) - 1} more masters")
        return 1
    if not groups or not flops:
        print(f"spares: {len(groups)} spare groups and {len(flops)} flops found, nothing to check")
        return 1

    # REACH
    # A group stands at the middle of its cells.
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]
    worst = 0.0
    beyond = 0
    for x, y in flops:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        worst = max(worst, nearest)
        if nearest > reach:
            beyond += 1

    found_share = 100.0 * spare_area / cell_area
    if args.free_only:
        print(f"spare cells taken {len(taken)}: {' '.join(sorted(taken))}")
    print(f"spare groups {len(groups)}, spare area {spare_area:.1f} um2, cell area {cell_area:.1f} um2, share {found_share:.2f}%")
    print(f"flops {len(flops)}, farthest from a group {worst:.1f} um, beyond {reach:.0f} um: {beyond}")
    failed = False
    if args.free_only:
        if found_share < args.least_share:
            print(f"spares: FAIL, free share {found_share:.2f}% is below {args.least_share:.2f}%")
            failed = True
    elif abs(found_share - 100.0 * share) > args.tolerance:
        print(f"spares: FAIL, share {found_share:.2f}% is not within {args.tolerance} of {100.0 * share:.2f}%")
        failed = True
    if beyond:
        print(f"spares: FAIL, {beyond} flops lie beyond {reach:.0f} um of every group")
        failed = True
    if not failed:
        print("spares: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
