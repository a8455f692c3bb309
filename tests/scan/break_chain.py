#!/usr/bin/env python3
# Broken copy of a netlist for the scan flush's own test

import argparse
import json
import re
import sys

import cells
import netlist
import trace_chains
from scan_flush import DEFAULT_KIT


def main():
    parser = argparse.ArgumentParser(description="Tie one scan flop's SI to 0 in a copy of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=200, help="flop along the chain, from scan_in")
    parser.add_argument("--kit", default=DEFAULT_KIT)
    parser.add_argument("--out", required=True, help="broken netlist to write")
    parser.add_argument("--chains", required=True, help="trace of the intact netlist to write")
    args = parser.parse_args()

    # Trace the intact netlist
    modules = netlist.read_modules(args.netlist)
    used = {inst.cell for module in modules.values() for inst in module.instances} - set(modules)
    directions = cells.write_models(used, args.kit, args.chains + ".cells.v")
    design = trace_chains.Design(modules, directions, args.top)
    chains, errors = design.trace()
    if errors:
        print(f"break_chain: the intact netlist does not trace: {errors[0]}")
        return 1
    chains.sort(key=lambda chain: chain["chain"])
    with open(args.chains, "w") as handle:
        json.dump({"top": args.top, "netlists": [args.netlist], "chains": chains, "errors": []}, handle, indent=1)

    # Reconnect the chosen flop's SI to a constant
    victim = chains[args.chain]["flops"][args.position]
    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape(victim) + (r" " if victim.startswith("\\") else r"\b")
    pattern = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        print(f"break_chain: no SI pin found on {victim}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(broken)
    print(f"break_chain: SI of {victim} (flop {args.position} of chain {args.chain}) tied to 0 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
