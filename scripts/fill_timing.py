#!/usr/bin/env python3
"""What metal fill takes from the final layout's slack, against sign-off's slack on the same layout.

Reads the endpoint slacks that scripts/fill_timing.tcl wrote without and with fill (setup at the slow corner,
hold at the fast corner, functional mode) and sign-off's report.json. An endpoint's loss is its slack without fill
less its slack with fill. The layout keeps its slack above the fill's cost when sign-off's worst slack at that
corner exceeds the largest loss of any endpoint, since every endpoint's own sign-off slack is at least the worst.
A missing or unread file, a corner without endpoints, or a sign-off run on another layout fails the check.
"""
import argparse
import csv
import hashlib
import json
import math
import sys

CORNERS = {
    "slow": ("setup", "setup_slack_func_slow_1p08V_125C_ns"),
    "fast": ("hold", "hold_slack_func_fast_1p32V_m40C_ns"),
}


class CheckError(Exception):
    pass


def read_slacks(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    if not rows or rows[0] != ["endpoint", "slack_ns"]:
        raise CheckError(f"{path} has no endpoint and slack_ns header")
    slacks = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 2:
            raise CheckError(f"{path}:{number}: unparsed line {row}")
        try:
            slack = float(row[1])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed slack {row[1]!r}")
        if not math.isfinite(slack):
            raise CheckError(f"{path}:{number}: unparsed slack {row[1]!r}")
        slacks[row[0]] = slack
    if not slacks:
        raise CheckError(f"{path} lists no endpoint")
    return slacks


def signoff_figures(report_path, def_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read {report_path}: {error}")
    try:
        with open(def_path, "rb") as handle:
            def_hash = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise CheckError(f"can't read {def_path}: {error}")
    hashes = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if def_hash not in hashes:
        raise CheckError(f"{report_path} is sign-off's run on another layout than {def_path}")
    return report.get("figures", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slacks", required=True, help="folder of CORNER_nofill.tsv and CORNER_fill.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF that both timed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        figures = signoff_figures(args.signoff, args.def_path)
        for corner, (check, figure) in CORNERS.items():
            before = read_slacks(f"{args.slacks}/{corner}_nofill.tsv")
            after = read_slacks(f"{args.slacks}/{corner}_fill.tsv")
            if figure not in figures:
                raise CheckError(f"{args.signoff} has no figure {figure}")
            signoff = float(figures[figure])
            common = sorted(set(before) & set(after))
            if not common:
                raise CheckError(f"{corner}: no endpoint is listed both without and with fill")
            losses = {endpoint: before[endpoint] - after[endpoint] for endpoint in common}
            worst_endpoint = max(losses, key=lambda endpoint: (losses[endpoint], endpoint))
            largest = losses[worst_endpoint]
            mean = sum(losses.values()) / len(losses)
            left = signoff - max(largest, 0.0)
            lines.append(f"{corner} {check}: worst slack {min(before.values()):+.4f} ns without fill, "
                         f"{min(after.values()):+.4f} ns with fill (the flow's extraction)")
            lines.append(f"{corner} {check}: largest loss {largest:+.4f} ns at {worst_endpoint}, mean {mean:+.4f} ns "
                         f"over {len(common)} endpoints")
            lines.append(f"{corner} {check}: sign-off's worst slack {signoff:+.4f} ns, {left:+.4f} ns after the "
                         f"largest loss")
            if left < 0:
                failures.append(f"{corner} {check}: the fill's largest loss {largest:.4f} ns exceeds sign-off's "
                                f"slack {signoff:.4f} ns")
    except CheckError as error:
        failures.append(str(error))
    verdict = "fill timing: fail" if failures else "fill timing: pass"
    text = "\n".join(lines + [f"FAIL  {failure}" for failure in failures] + [verdict]) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
