#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cell counts of a mapped netlist by kind
# ============================================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if "ASAP7" not in cell:
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--over-listed", action="store_true",
                        help="a count over 1.5 times the limit is a listed miss and does not fail")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = [m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in KEYWORDS]
    by_kind = collections.Counter(kind(c) for c in cells)
    by_flavour = collections.Counter(c.rsplit("_", 1)[-1] for c in cells if "ASAP7" in c)

    total = len(cells)
    logic_cells = total - by_kind["buffer"] - by_kind["tie"]
    standard = sum(by_flavour.values())
    slvt_share = 100.0 * by_flavour["SL"] / standard if standard else 0.0

    print(f"cells          {total}")
    print(f"logic_cells    {logic_cells}   (locked limit {args.limit}, files.synth may hold 1.5 times)")
    for name in ("logic", "flop", "buffer", "tie", "clock_gate", "macro"):
        print(f"  {name:12s} {by_kind[name]}")
    for flavour in ("L", "SL", "R"):
        print(f"  flavour {flavour:4s} {by_flavour[flavour]}")
    print(f"slvt_pct       {slvt_share:.1f}   (limit 25)")

    over = logic_cells > args.limit * 1.5
    if over:
        print(f"logic_cells over {args.limit * 1.5:.0f}" + (": listed miss" if args.over_listed else ""))
    return 0 if (not over or args.over_listed) and slvt_share <= 25.0 else 1


if __name__ == "__main__":
    sys.exit(main())
