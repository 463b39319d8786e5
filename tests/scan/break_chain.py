#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan pin reconnected
# ============================================================================
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop index from scan_in, from 0")
    parser.add_argument("--pin", choices=("SI", "SE"), required=True)
    args = parser.parse_args()

    modules = scan_shift.read_verilog([args.netlist], strict=True)
    models = scan_shift.read_verilog(args.models, strict=False)
    design = scan_shift.Design(modules, models, args.top)
    entry = scan_shift.trace_chain(design, args.chain, {}, {})
    flops = entry["flops"]
    if entry["problem"] or not 2 <= args.position < len(flops):
        print(f"break_chain: chain {args.chain} is not a clean chain of more than {args.position} flops")
        return 1

    # SI takes the QN of the flop two places back, which skips one flop and
    # forks the chain. SE tied low makes the flop capture D while shifting.
    connections = {name.lstrip("\\"): pins for _, name, pins in modules[args.top].instances}
    target = design.instances[flops[args.position]][0]
    if args.pin == "SI":
        earlier = design.instances[flops[args.position - 2]][0]
        new_net = " ".join(connections[earlier]["QN"]) + " "
    else:
        new_net = "1'b0"
    old_tokens = connections[target][args.pin]
    old_net = " ".join(old_tokens)

    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape(target if re.fullmatch(r"[A-Za-z_][\w$]*", target) else "\\" + target)
    master = design.instances[flops[args.position]][1]
    instance = re.compile(r"(\b" + master + r"\s+" + name + r"\s*\([^;]*?\." + args.pin + r"\()\s*"
                          + r"\s*".join(re.escape(token) for token in old_tokens) + r"\s*\)")
    text, count = instance.subn(lambda match: match.group(1) + new_net + ")", text, count=1)
    if count != 1:
        print(f"break_chain: {args.pin} of {target} not found in {args.netlist}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)

    print(f"break_chain: chain {args.chain}, flop {args.position} of {len(flops)} ({target}): "
          f"{args.pin} moved from {old_net} to {new_net.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
