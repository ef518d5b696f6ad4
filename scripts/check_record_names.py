#!/usr/bin/env python3
"""Holds the designs whose figures runs/signoff.csv records to the sign-off configurations that make signoff runs.

Every name in the record must be the name of one of the given configurations, so that make signoff signs off each
design whose figures the record holds. A configuration's name is its top-level 'name' key, or its file name
without '.toml'. A record or a configuration that can't be read, a name with a variable in it, an empty record or
a record name that no configuration has fails the check. A configuration with no rows yet passes, with a note,
since its first run with --record writes them.
"""
import argparse
import csv
import os
import sys
import tomllib


class RecordError(Exception):
    pass


def config_name(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise RecordError(f"{path}: can't read the configuration: {error}")
    name = config.get("name", os.path.basename(path).removesuffix(".toml"))
    if not isinstance(name, str) or not name or "$" in name:
        raise RecordError(f"{path}: name {name!r} is not a plain name")
    return name


def record_names(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise RecordError(f"{path}: can't read the record: {error}")
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise RecordError(f"{path}: the header is not name,figure,value")
    names = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not row[0] or not row[1]:
            raise RecordError(f"{path}:{number}: unparsed row {row!r}")
        names[row[0]] = names.get(row[0], 0) + 1
    if not names:
        raise RecordError(f"{path}: no figures recorded")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("configs", nargs="+", help="the sign-off configurations that make signoff runs")
    arguments = parser.parse_args()
    try:
        names = {}
        for path in arguments.configs:
            name = config_name(path)
            if name in names:
                raise RecordError(f"{path}: name {name} is also that of {names[name]}")
            names[name] = path
        recorded = record_names(arguments.record)
    except RecordError as error:
        print(f"record names: FAIL {error}")
        return 1
    failed = 0
    for name, count in sorted(recorded.items()):
        if name in names:
            print(f"record names: {name}: {count} figures, signed off by {names[name]}")
        else:
            print(f"record names: FAIL {name}: {count} figures in {arguments.record}, and no configuration "
                  f"that make signoff runs has this name")
            failed += 1
    for name, path in sorted(names.items()):
        if name not in recorded:
            print(f"record names: note: {name} ({path}) has no figures yet; its first run with --record writes them")
    if failed:
        print(f"record names: {failed} of {len(recorded)} recorded names have no configuration")
        return 1
    print(f"record names: {len(recorded)} of {len(recorded)} recorded names are signed off by make signoff")
    return 0


if __name__ == "__main__":
    sys.exit(main())
