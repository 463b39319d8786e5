#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed block against floorplan and scan targets
# ============================================================================
import argparse
import json
import sys

# ----------------------------------------------------------------------------
# Targets by block
# ----------------------------------------------------------------------------
TARGETS = {
    "rxa_partition": {
        "utilization_pct": (46.0, 58.0),
        "max_routing_layer": "M6",
        "signal_edge": "east",
        "clock_corner": "south-east",
        "signal_layers": {"M4"},
        "macro_master": "fakeregfile_64x64",
        "macro_count": 8,
        "macro_orient": {"MY"},
        "chains": 6,
        "chain_max": 1000,
        "slvt_max_pct": 25.0,
    },
}

# Pins closer than this to an edge count as on it.
EDGE_UM = 0.5
# The clock pin must lie within this distance of its corner along the edge.
CORNER_UM = 3.0


def edge_of(pin, die):
    left, bottom, right, top = die
    if abs(pin["x"] - right) < EDGE_UM:
        return "east"
    if abs(pin["x"] - left) < EDGE_UM:
        return "west"
    if abs(pin["y"] - top) < EDGE_UM:
        return "north"
    if abs(pin["y"] - bottom) < EDGE_UM:
        return "south"
    return "inside"


def check(data, target):
    failures = []
    die = data["die"]

    # Outline and use
    low, high = target["utilization_pct"]
    if not low <= data["utilization_pct"] <= high:
        failures.append(f"utilisation {data['utilization_pct']}% outside {low} to {high}%")
    if data["max_routing_layer"] != target["max_routing_layer"]:
        failures.append(f"routing ends on {data['max_routing_layer']}, not {target['max_routing_layer']}")

    # Pins
    for pin in data["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = edge_of(pin, die)
        if side != target["signal_edge"]:
            failures.append(f"pin {pin['name']} on the {side} edge")
        if pin["layer"] not in target["signal_layers"]:
            failures.append(f"pin {pin['name']} on {pin['layer']}")
    clocks = [pin for pin in data["pins"] if pin["name"] == "core_clk"]
    if not clocks or clocks[0]["y"] - die[1] > CORNER_UM:
        failures.append("core_clk is not at the south-east corner")

    # Macros
    macros = [m for m in data["macros"] if m["master"] == target["macro_master"]]
    if len(macros) != target["macro_count"]:
        failures.append(f"{len(macros)} field macros, expected {target['macro_count']}")
    for macro in macros:
        if macro["orient"] not in target["macro_orient"]:
            failures.append(f"macro {macro['name']} in {macro['orient']}")

    # Scan
    chains = data["chains"]
    if len(chains) != target["chains"]:
        failures.append(f"{len(chains)} chains, expected {target['chains']}")
    stitched = sum(chain["length"] for chain in chains)
    for chain in chains:
        if chain["length"] > target["chain_max"]:
            failures.append(f"chain {chain['chain']} holds {chain['length']} flops")
    if stitched != data["scan_flops"]:
        failures.append(f"chains hold {stitched} of {data['scan_flops']} scan flops")

    # Threshold voltage
    flavours = data["flavours"]
    total = sum(flavours.values())
    slvt = 100.0 * flavours.get("SL", 0) / total if total else 0.0
    if slvt > target["slvt_max_pct"]:
        failures.append(f"SLVT share {slvt:.1f}%")

    return failures, slvt, stitched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="JSON written by check_placed.tcl")
    args = parser.parse_args()

    with open(args.figures) as handle:
        data = json.load(handle)
    failures, slvt, stitched = check(data, TARGETS[data["design"]])
    failures += [f"flow: {fault}" for fault in data["faults"]]

    print(f"design           {data['design']}")
    print(f"core             {data['core']}")
    print(f"utilisation      {data['utilization_pct']} %")
    print(f"scan flops       {data['scan_flops']} ({stitched} stitched)")
    print(f"chains           {[chain['length'] for chain in data['chains']]}")
    print(f"slvt             {slvt:.1f} %")
    print(f"wns, tns         {data['wns_ps']} ps, {data['tns_ps']} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN PASS" if not failures else "FLOORPLAN FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
