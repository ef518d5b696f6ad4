#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

KEY = re.compile(r"^[A-Za-z0-9_.]+$")


class Failure(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if not KEY.match(key) or not value:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        if key in entries:
            raise Failure(f"{path}:{number}: {key} given twice")
        entries[key] = value
    if not entries:
        raise Failure(f"{path} is empty")
    return entries


# Sign-off's total power on its virus workload is figures.power_mw in report.json.
def virus_power(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} has no figures.power_mw ({error})")


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def change(before, after):
    old, new = number(before), number(after)
    if old is None or new is None:
        return "" if before == after else "changed"
    text = f"{new - old:+.4g}"
    if old:
        text += f" ({(new - old) / abs(old) * 100:+.1f}%)"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--before-report", type=Path, help="sign-off report.json of the first run")
    parser.add_argument("--after-report", type=Path, help="sign-off report.json of the second run")
    options = parser.parse_args()

    try:
        before = read_summary(options.before)
        after = read_summary(options.after)
        if before.get("corner") != after.get("corner"):
            raise Failure(f"corners differ: {before.get('corner')} and {after.get('corner')}")
        # A report.json named on the command line replaces the figure that the summary took from its own.
        for summary, report in ((before, options.before_report), (after, options.after_report)):
            if report is not None:
                summary["virus_power_mw"] = f"{virus_power(report):.3f}"
            elif number(summary.get("virus_power_mw", "")) is None:
                raise Failure("a summary has no virus_power_mw, and no sign-off report is given for it")
    except Failure as failure:
        print(f"compare slew: {failure}", file=sys.stderr)
        return 1

    keys = list(before) + [key for key in after if key not in before]
    rows = [("figure", "before", "after", "change")]
    for key in keys:
        old, new = before.get(key, "-"), after.get(key, "-")
        rows.append((key, old, new, change(old, new) if "-" not in (old, new) else ""))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[3])
    return 0


if __name__ == "__main__":
    sys.exit(main())
