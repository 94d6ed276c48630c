#!/usr/bin/env python3
"""IR drop split between the levels"""

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

TOTAL_LIMIT = 3.0


class CannotRun(Exception):
    pass


def level_limit(design):
    limits = tomllib.loads(Path(f"signoff/{design}.limits.toml").read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError as error:
        raise CannotRun(f"signoff/{design}.limits.toml sets no ir_drop_pct") from error


def level_drop(design, report_path):
    """The level's worst static drop in percent, where it came from, and what makes it untrustworthy."""
    path = Path(report_path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}") from error
    if report.get("name") != design:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not {design}")
    if report.get("early"):
        raise CannotRun(f"{path} is an early run, which measures no drop")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CannotRun(f"{path} has no ir check")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise CannotRun(f"the ir check of {path} ended {ir.get('status')!r}")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        raise CannotRun(f"{path} has no ir_drop_pct figure")

    # Refuse a report whose database has changed since
    problems = []
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if not databases:
        problems.append("the report lists no database among its inputs")
    for name in databases:
        database = Path(name)
        if not database.is_file():
            problems.append(f"{name}, which the report was run on, is missing")
        elif hashlib.sha256(database.read_bytes()).hexdigest() != report["inputs"][name]:
            problems.append(f"{name} has changed since the report was written")
    return float(figure), f"{ir['status']} in {path}", problems


def show(name, figure, limit, detail, problems=()):
    """Print one verdict line, and return whether it passed."""
    if figure is None:
        ok, shown = False, "none"
    else:
        ok, shown = figure <= limit and not problems, f"{figure:.3g}%"
        if figure > limit:
            problems = ["above the limit", *problems]
    limit_shown = "unknown" if limit is None else f"{limit:g}%"
    print(f"check {name}: {'PASS' if ok else 'FAIL'} {shown} limit {limit_shown} ({'; '.join([detail, *problems])})")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--slice-report", default="build/signoff/mtr_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/mtr_top/report.json")
    args = parser.parse_args()

    # Read each level's drop
    drops = {}
    stale = []
    passed = True
    levels = ["slice"] if args.level == "slice" else ["slice", "top"]
    for level in levels:
        design = f"mtr_{level}"
        report = args.slice_report if level == "slice" else args.top_report
        limit = None
        try:
            limit = level_limit(design)
            drops[level], source, problems = level_drop(design, report)
        except CannotRun as error:
            drops[level] = None
            if level == args.level:
                passed &= show(f"ir_{level}", None, limit, f"cannot run: {error}")
            else:
                print(f"No {level} drop: {error}")
            continue
        stale += [f"{level}: {problem}" for problem in problems]
        if level == args.level:
            passed &= show(f"ir_{level}", drops[level], limit, source, problems)
        else:
            print(f"The {level} drop is {drops[level]:.3g}%, {source}")

    # Add the drops of the two levels
    if args.level == "top":
        if None in drops.values():
            missing = " and ".join(level for level, drop in drops.items() if drop is None)
            passed &= show("ir_total", None, TOTAL_LIMIT, f"cannot run: no {missing} drop")
        else:
            total = drops["slice"] + drops["top"]
            passed &= show("ir_total", total, TOTAL_LIMIT,
                           f"slice {drops['slice']:.3g}% plus top {drops['top']:.3g}%", stale)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
