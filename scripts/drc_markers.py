#!/usr/bin/env python3
"""Lists the markers of a KLayout marker database and fails on any.

    drc_markers.py REPORT.lyrdb [--count]

Prints each category with its number of markers and the first places, and exits 1 if there is a marker, 2 if the
file is missing, can't be parsed or lacks its categories or items. With --count it prints the total alone and exits
0 unless the file can't be read.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"


def place(value):
    """The middle of the points in a marker's value, in um."""
    points = re.findall(rf"({NUMBER}),({NUMBER})", value or "")
    if not points:
        raise ValueError(f"no coordinates in marker value {value!r}")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", action="store_true")
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"drc markers: can't read {args.report}: {error}", file=sys.stderr)
        return 2
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print(f"drc markers: {args.report} is not a marker database with categories and items", file=sys.stderr)
        return 2
    markers = {}
    try:
        for item in root.find("items"):
            category = (item.findtext("category") or "").strip("'")
            values = item.find("values")
            if not category or values is None or not len(values):
                raise ValueError("a marker without its category or value")
            markers.setdefault(category, []).append(place(values[0].text))
    except ValueError as error:
        print(f"drc markers: {args.report}: {error}", file=sys.stderr)
        return 2
    total = sum(len(places) for places in markers.values())
    if args.count:
        print(total)
        return 0
    for category, places in sorted(markers.items()):
        places.sort(key=lambda point: (point[1], point[0]))
        shown = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places[:3])
        more = f" and {len(places) - 3} more" if len(places) > 3 else ""
        print(f"FAIL {category}: {len(places)} markers at {shown}{more}")
    print(f"drc markers: {total} in {args.report}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
