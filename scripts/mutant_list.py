#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

VERDICTS = {"caught", "hung", "survived", "equivalent", "set aside"}
CAUGHT = {"caught", "hung"}
COLUMNS = ["number", "draw", "verdict", "run", "file", "line", "target", "change"]
SUMMARY = re.compile(r"(\d+) of (\d+) caught \((\d+) others proved equivalent(?:, (\d+) set aside)?\)")


class ListError(Exception):
    pass


def read_check(run):
    report_path = run / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise ListError(f"cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("mutants") if isinstance(report, dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise ListError(f"{report_path} has no mutants section")
    return report, check


def parse_row(row, at):
    if len(row) != 5:
        raise ListError(f"{at}: {len(row)} fields, not 5")
    number, draw, verdict, run, change = row
    if not number.isdigit() or draw not in ("all", "control") or verdict not in VERDICTS:
        raise ListError(f"{at}: cannot read number, draw or verdict in {row!r}")
    if bool(run) != (verdict in CAUGHT):
        raise ListError(f"{at}: verdict {verdict} with run {run!r}")

    # Sign-off leaves out the place where Yosys gave none.
    place = re.match(r"(\S+\.s?v):(\d+): (.+)$", change)
    file, line, text = place.groups() if place else ("-", "-", change)
    target = re.search(r"in the logic of ([\w.\[\]$]+)", text) or re.match(r"(?:bit \d+ of )?([\w\[\]$]+(?:\.[\w\[\]$]+)+)", text)
    if not text or not target:
        raise ListError(f"{at}: cannot find the mutated signal in {change!r}")
    return {"number": int(number), "draw": draw, "verdict": verdict, "run": run or "-", "file": file, "line": line,
            "target": target.group(1), "change": text}


def read_mutants(run):
    path = run / "mutants" / "mutants.csv"
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise ListError(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["number", "draw", "verdict", "run", "change"]:
        raise ListError(f"{path}: unexpected header {rows[:1]}")
    mutants = [parse_row(row, f"{path}:{index}") for index, row in enumerate(rows[1:], 2)]
    if not mutants:
        raise ListError(f"{path} lists no mutant")
    numbers = [mutant["number"] for mutant in mutants]
    if len(set(numbers)) != len(numbers):
        raise ListError(f"{path}: a mutant number appears twice")
    return mutants


def check_counts(check, mutants):
    items = {item.get("name"): item for item in check["items"]}
    for draw in ("all", "control"):
        drawn = [mutant for mutant in mutants if mutant["draw"] == draw]
        counts = {verdict: sum(mutant["verdict"] == verdict for mutant in drawn) for verdict in VERDICTS}
        if draw not in items:
            if any(mutant["verdict"] in CAUGHT | {"survived"} for mutant in drawn):
                raise ListError(f"the check has no item '{draw}', but mutants.csv judges mutants of that draw")
            continue
        summary = SUMMARY.search(items[draw].get("text", ""))
        if not summary:
            raise ListError(f"cannot read the summary of item '{draw}': {items[draw].get('text')!r}")
        caught, total, equivalent, aside = (int(value or 0) for value in summary.groups())
        listed = (counts["caught"] + counts["hung"], counts["caught"] + counts["hung"] + counts["survived"],
                  counts["equivalent"], counts["set aside"])
        if listed != (caught, total, equivalent, aside):
            raise ListError(f"draw '{draw}': the list gives {listed[0]} of {listed[1]} caught, {listed[2]} equivalent, "
                            f"{listed[3]} set aside; the check says {caught} of {total}, {equivalent}, {aside}")

    noted = {int(number) for note in check.get("notes", []) for number in re.findall(r"^survivor (\d+) ", note)}
    survivors = {mutant["number"] for mutant in mutants if mutant["verdict"] == "survived"}
    if not noted <= survivors or (len(survivors) <= 8 and noted != survivors):
        raise ListError(f"survivors in the notes {sorted(noted)} differ from the list {sorted(survivors)}")


def read_list(path):
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or list(rows[0]) != COLUMNS:
        raise ListError(f"{path} is not a mutant list")
    return {int(row["number"]): row for row in rows}


def compare(mutants, path):
    before = read_list(path)
    now = {mutant["number"]: mutant for mutant in mutants}
    changes, moved = [], []
    for number in sorted(set(before) | set(now)):
        old, new = before.get(number), now.get(number)
        if not old or not new:
            changes.append(f"{number}: {'new' if new else 'no longer drawn'}: {(new or old)['change']}")
        # An ECO's RTL is a patched copy in another folder, so files are matched by name. A line moved by the
        # patch is listed apart from a different draw.
        elif (Path(old["file"]).name, old["change"]) != (Path(new["file"]).name, new["change"]):
            changes.append(f"{number}: drawn differently: was {old['change']}")
        elif old["line"] != new["line"]:
            changes.append(f"{number}: same mutant, line {old['line']} before, {new['line']} now: {new['change']}")
        elif old["verdict"] != new["verdict"]:
            changes.append(f"{number}: {old['verdict']} before, {new['verdict']} now: {new['change']}")
        elif old["run"] != new["run"]:
            moved.append(f"{number} ({old['run']} before, {new['run']} now)")
    return changes, moved


def main():
    parser = argparse.ArgumentParser(description="List the drawn mutants of a sign-off run with their verdicts.")
    parser.add_argument("run", type=Path, help="sign-off output folder (holding report.json and mutants/)")
    parser.add_argument("--out", type=Path, help="TSV to write (default RUN/mutant_list.tsv)")
    parser.add_argument("--name", help="name of the run in the first line (default the folder's name)")
    parser.add_argument("--compare", type=Path, help="an earlier list, whose draw and verdicts are compared")
    args = parser.parse_args()

    try:
        report, check = read_check(args.run)
        mutants = read_mutants(args.run)
        check_counts(check, mutants)
        changes, moved = compare(mutants, args.compare) if args.compare else ([], [])
    except ListError as error:
        print(f"mutant list: {error}", file=sys.stderr)
        return 1

    out = args.out or args.run / "mutant_list.tsv"
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        stream.write(f"# scripts/mutant_list.py, run {args.name or args.run.resolve().name} "
                     f"(signoff {report.get('version')}, mutants {check.get('status')})\n")
        writer = csv.DictWriter(stream, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(sorted(mutants, key=lambda mutant: mutant["number"]))

    survivors = [str(mutant["number"]) for mutant in mutants if mutant["verdict"] == "survived"]
    print(f"mutant list: {len(mutants)} mutants, survivors {', '.join(survivors) or 'none'}; written to {out}")
    if args.compare:
        print(f"mutant list: {len(changes)} changes against {args.compare}")
        for change in changes:
            print(f"  {change}")
        # Sign-off tries the runs shortest first, by their measured time, so the catching run may move.
        if moved:
            print(f"mutant list: caught by another run: {', '.join(moved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
