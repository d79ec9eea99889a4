# ----------------------------------------------------------------------------
# compare_figures.py : the figures of two sign-off reports, side by side
# ----------------------------------------------------------------------------
# Usage: compare_figures.py OLD/report.json NEW/report.json [TOLERANCE]
#
# Prints every figure of either report whose value differs between them by
# more than TOLERANCE (relative, 0 by default), and every figure that only
# one report holds, then a count of equal, differing and missing figures.
# The exit status is 1 if a report cannot be read or holds no figures.

import json
import sys


def figures(path):
    with open(path) as file:
        report = json.load(file)
    values = report.get("figures")
    if not isinstance(values, dict) or not values:
        raise ValueError(f"{path} holds no figures")
    return report.get("verdict"), values


def differs(old, new, tolerance):
    if isinstance(old, (int, float)) and isinstance(new, (int, float)):
        scale = max(abs(old), abs(new))
        return scale > 0 and abs(old - new) > tolerance * scale
    return old != new


def main(args):
    if len(args) not in (2, 3):
        print("compare_figures: usage: compare_figures.py OLD/report.json NEW/report.json [TOLERANCE]")
        return 1
    tolerance = float(args[2]) if len(args) == 3 else 0.0
    try:
        old_verdict, old = figures(args[0])
        new_verdict, new = figures(args[1])
    except (OSError, ValueError) as error:
        print(f"compare_figures: {error}")
        return 1
    print(f"compare_figures: verdicts {old_verdict} and {new_verdict}")
    equal = changed = missing = 0
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            missing += 1
            print(f"{name:48s}  {old.get(name, 'absent')!s:>16}  {new.get(name, 'absent')!s:>16}")
        elif differs(old[name], new[name], tolerance):
            changed += 1
            print(f"{name:48s}  {old[name]!s:>16}  {new[name]!s:>16}")
        else:
            equal += 1
    print(f"compare_figures: {equal} equal, {changed} differ, {missing} in one report only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
