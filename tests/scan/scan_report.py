#!/usr/bin/env python3
"""Scan shift results by chain"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.json from scan_chains.py")
    parser.add_argument("log", help="simulation log")
    args = parser.parse_args()

    with open(args.chains) as handle:
        trace = json.load(handle)
    with open(args.log) as handle:
        log = handle.read()

    # Read the testbench's figures for each chain
    simulated = {}
    for match in re.finditer(r"(?m)^scan_tb: chain (\d+): length (\d+), inverted (\d), compared (\d+), mismatches (\d+), (PASS|FAIL)$", log):
        chain, length, inverted, compared, mismatches, verdict = match.groups()
        simulated[int(chain)] = {"length": int(length), "compared": int(compared), "mismatches": int(mismatches),
                                 "verdict": verdict}
    for match in re.finditer(r"(?m)^scan_tb: chain (\d+): not traced", log):
        simulated[int(match.group(1))] = {"verdict": "FAIL"}
    closing = re.search(r"(?m)^scan_tb: (\d+) passed, (\d+) failed$", log)

    # Join the trace and the simulation of every chain
    problems = trace["problems"]
    passed = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'clock':>9} {'compared':>8} {'mismatches':>10}  result")
    for chain in trace["chains"]:
        index = chain["index"]
        own = [problem for problem in problems if problem.startswith(f"chain {index}:")]
        result = simulated.get(index)
        ok = result is not None and result["verdict"] == "PASS" and not own
        if result and "length" in result and result["length"] != chain.get("length"):
            ok = False
            own.append(f"simulated length {result['length']} differs from the trace")
        passed += ok
        print(f"{index:>5} {chain.get('length', 0):>6} {chain.get('inversions', 0) % 2:>8} "
              f"{'/'.join(chain.get('domains', [])) or '-':>9} {result.get('compared', 0) if result else '-':>8} "
              f"{result.get('mismatches', '-') if result else '-':>10}  {'PASS' if ok else 'FAIL'}")
        for problem in own:
            print(f"      {problem}")

    # Count the checks outside the chains as one more result
    others = [problem for problem in problems if not re.match(r"chain \d+:", problem)]
    print(f"{'rest':>5}  flops on one chain each, clock gates, synchronizers  {'PASS' if not others else 'FAIL'}")
    for problem in others[:20]:
        print(f"      {problem}")
    if len(others) > 20:
        print(f"      and {len(others) - 20} more in {args.chains}")
    passed += not others
    failed = len(trace["chains"]) + 1 - passed
    if closing is None:
        print("scan_report: FAIL, the simulation ended without its result line")
        failed += 1
    elif int(closing.group(1)) + int(closing.group(2)) != len(trace["chains"]):
        print("scan_report: FAIL, the simulation reported another number of chains")
        failed += 1
    print(f"scan_shift: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
