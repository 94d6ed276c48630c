#!/usr/bin/env python3
"""Netlist copy with one broken scan chain"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def fail(message):
    print(f"scan_break: FAIL, {message}")
    sys.exit(1)


def own_flops(level, chain):
    trace = level.trace(f"scan_out[{chain}]")
    if "broken" in trace:
        fail(f"chain {chain} of the input is already broken: {trace['broken']}")
    return [element["flop"] for element in trace["elements"] if "flop" in element]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(scan_chains.LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--block")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=1, help="chain to break")
    parser.add_argument("--source", type=int, default=2, help="chain whose flop feeds the broken SI")
    args = parser.parse_args()

    # Trace the two chains of the input
    module_name = scan_chains.LEVELS[args.level]["module"]
    directions = scan_chains.read_directions(args.models)
    if args.block:
        block = scan_chains.read_netlist(args.block)[scan_chains.BLOCK_MODULE]
        directions[scan_chains.BLOCK_MODULE] = dict(block.ports)
    module = scan_chains.read_netlist(args.netlist)[module_name]
    level = scan_chains.Level(module, directions)
    victims = own_flops(level, args.chain)
    sources = own_flops(level, args.source)
    if not victims or not sources:
        fail(f"chains {args.chain} and {args.source} need flops of their own in {module_name}")

    # Feed the middle flop of one chain from the middle of another
    victim = victims[len(victims) // 2]
    source = next((name for name in sources[len(sources) // 2:] if SIMPLE_NAME.match(level.pin_nets[(name, "QN")])), None)
    if source is None:
        fail(f"no flop of chain {args.source} drives a plainly named net")
    net = level.pin_nets[(source, "QN")]
    old = level.pin_nets[(victim, "SI")]

    # Rewrite the SI connection of that one instance
    with open(args.netlist) as handle:
        text = handle.read()
    spelled = re.escape("\\" + victim + " ") if not SIMPLE_NAME.match(victim) else re.escape(victim) + r"\b"
    statement = re.compile(r"(?m)^\s*\w+\s+" + spelled + r"\s*\([^;]*?;")
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        fail(f"found instance {victim} {len(matches)} times")
    body = matches[0].group(0)
    rewired, count = re.subn(r"\.SI\([^()]*\)", f".SI({net})", body)
    if count != 1:
        fail(f"instance {victim} has {count} SI connections")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text[:matches[0].start()] + rewired + text[matches[0].end():])
    print(f"scan_break: chain {args.chain} broken at {victim}, SI moved from {old} to {net} of {source} on chain {args.source}")
    print(f"scan_break: wrote {args.out}")


if __name__ == "__main__":
    main()
