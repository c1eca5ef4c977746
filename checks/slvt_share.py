#!/usr/bin/env python3
"""SLVT share of the standard cells in a structural Verilog netlist."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
OTHER = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?\S+\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(path):
    flavours = {"R": 0, "L": 0, "SL": 0}
    unknown = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                flavours[match.group(2)] += 1
                continue
            other = OTHER.match(line)
            if other and other.group(1) not in KEYWORDS:
                unknown += 1
    return flavours, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    flavours, others = count(args.netlist)
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL: no ASAP7 cells found in {args.netlist}")
        return 1

    share = 100.0 * flavours["SL"] / total
    print(f"cells {total} (RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}), "
          f"other instances {others}")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.max_pct:
        print(f"FAIL: SLVT share {share:.2f}% above {args.max_pct}%")
        return 1
    print(f"PASS: SLVT share {share:.2f}% within {args.max_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
