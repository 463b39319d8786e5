#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels added per rail
# ============================================================================
import argparse
import json
import re
import sys

# Text of a sign-off drop item, for example
# "0.39123 % (at most 0.6), 2.74 mV at _1234_ (10.5, 20.3)".
DROP_ITEM = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (.+)$")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
def level_drops(name, path, rails):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{name}: {path} cannot be read ({error})")

    if report.get("name") != name and not str(report.get("name", "")).startswith(name + "-"):
        raise Unreadable(f"{name}: {path} is the report of {report.get('name')!r}")
    if report.get("verdict") == "ERROR":
        raise Unreadable(f"{name}: the run in {path} ended in SIGNOFF ERROR")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{name}: the run in {path} has no ir check")
    items = {item["name"]: item for item in check.get("items", [])}
    # A check is open when each of its misses has a pending row: its drops
    # are measured as for a failed one.
    if check.get("status") not in ("pass", "fail", "open"):
        reason = next((item["text"] for item in items.values() if item["status"] == "error"), "no reason given")
        raise Unreadable(f"{name}: the ir check {check.get('status')} ({reason})")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Unreadable(f"{name}: {path} has no ir_drop_pct figure")

    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unreadable(f"{name}: the ir check has no item drop/{rail}")
        if item["status"] not in ("pass", "fail"):
            raise Unreadable(f"{name}: drop/{rail} {item['status']} ({item['text']})")
        match = DROP_ITEM.match(item["text"])
        try:
            percent, millivolts = float(match.group(1)), float(match.group(2))
        except (AttributeError, ValueError):
            raise Unreadable(f"{name}: drop/{rail} is not read: {item['text']!r}")
        drops[rail] = {"percent": percent, "millivolts": millivolts, "where": match.group(3)}

    worst = max(drop["percent"] for drop in drops.values())
    if abs(worst - figure) > 1e-3 * max(figure, 1e-3):
        raise Unreadable(f"{name}: the worst rail gives {worst:.4g} %, the figure ir_drop_pct {figure:.4g} %")
    return report.get("verdict"), drops


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMIT_PCT"))
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--json")
    args = parser.parse_args()

    levels = []
    failed = False
    for name, path, limit in args.level:
        try:
            verdict, drops = level_drops(name, path, args.rails)
        except Unreadable as error:
            print(f"IR figure missing: {error}")
            failed = True
            continue
        print(f"{name:16s} {path} ({verdict})")
        levels.append({"name": name, "limit_pct": float(limit), "drops": drops})

    if failed:
        print("IR SUM FAIL")
        return 1

    # Both levels must have been analysed at one supply, or their shares do not add.
    supplies = [drop["millivolts"] / drop["percent"] * 100 for level in levels
                for drop in level["drops"].values() if drop["percent"] > 0]
    if supplies and max(supplies) > 1.02 * min(supplies):
        print(f"Levels analysed at different supplies: {min(supplies):.0f} to {max(supplies):.0f} mV")
        failed = True

    header = "".join(f"{level['name'] + ' %':>18s}" for level in levels)
    print(f"{'Rail':6s}{header}{'Sum %':>10s}{'Limit %':>10s}")
    totals = {}
    for rail in args.rails:
        values = [level["drops"][rail]["percent"] for level in levels]
        totals[rail] = sum(values)
        cells = "".join(f"{value:18.3f}" for value in values)
        print(f"{rail:6s}{cells}{totals[rail]:10.3f}{args.total_pct:10.2f}")
        failed |= totals[rail] > args.total_pct
    limits = "".join(f"{level['limit_pct']:18.2f}" for level in levels)
    print(f"{'Split':6s}{limits}")

    for level in levels:
        for rail, drop in level["drops"].items():
            over = drop["percent"] > level["limit_pct"]
            failed |= over
            if over:
                print(f"{level['name']} {rail}: {drop['percent']:.3f} % over its {level['limit_pct']} %, "
                      f"{drop['millivolts']:.3g} mV at {drop['where']}")

    if args.json:
        with open(args.json, "w") as sink:
            json.dump({"levels": levels, "sum_pct": totals, "total_pct": args.total_pct}, sink, indent=1)

    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
