#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : share of SLVT cells in a netlist or database
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 32.0

# ASAP7 cell names end in _ASAP7_75t_ and the flavour: L, SL, R or SRAM.
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# Physical cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_netlist(path):
    with open(path) as netlist:
        return [match.group(1) for match in CELL.finditer(netlist.read())]


def masters_from_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return [inst.getMaster().getName() for inst in block.getInsts()]


def main():
    parser = argparse.ArgumentParser(description="Fails when SLVT cells exceed their share of the standard cells.")
    parser.add_argument("design", help="Verilog netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        print(f"FAIL vt_share: {args.design} does not exist")
        return 1

    # A database is read by running this script again under OpenROAD's Python.
    if args.design.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-no_splash", "-no_init", "-exit", "-python",
                       os.path.abspath(__file__), args.design, "--limit", str(args.limit)]
            return subprocess.run(command).returncode
        masters = masters_from_database(args.design)
    else:
        masters = masters_from_netlist(args.design)

    count = collections.Counter()
    for master in masters:
        found = FLAVOUR.search(master)
        if found and not PHYSICAL.match(master):
            count[found.group(1)] += 1

    total = sum(count.values())
    if total == 0:
        print(f"FAIL vt_share: no standard cells found in {args.design}")
        return 1

    share = 100.0 * count["SL"] / total
    names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("L", "SL", "R", "SRAM"):
        if count[flavour]:
            print(f"{names[flavour]:8} {count[flavour]:8d} {100.0 * count[flavour] / total:6.1f}%")
    print(f"{'all':8} {total:8d}")

    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.1f}% of {total} cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
