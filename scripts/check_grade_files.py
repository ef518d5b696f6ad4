#!/usr/bin/env python3
"""Holds the 130 MHz grade's constraints, design description and sign-off configuration to those of the 115 MHz
grade, so that the two grades differ only where the specification's section Speed grade lets them.

Each pair is compared line by line (the JSON after parsing). A difference that is not in the allowed list, an
allowed difference that is missing, or a file that can't be read fails the check.
"""
import argparse
import difflib
import json
import sys

# Lines of the 115 MHz grade's file that the 130 MHz grade's file replaces, with what replaces them. Comments may
# differ freely.
SDC_CHANGES = {
    "create_clock -name clk -period 8.70 [get_ports clk]": ["create_clock -name clk -period 7.69 [get_ports clk]"],
    "set_input_delay {*}$outside -max 3.48 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]":
        ["set_input_delay {*}$outside -max 3.076 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]"],
    "set_output_delay {*}$outside -max 3.48 $core_scan_outputs":
        ["set_output_delay {*}$outside -max 3.076 $core_scan_outputs"],
    "set_max_delay 8.70 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]":
        ["set_max_delay 7.69 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]"],
}

TOML_CHANGES = {
    'include = "signoff/mci.limits.toml"': ['include = "signoff/mci_130.limits.toml"'],
    'design = "design.json"': ['design = "design_130.json"'],
    'synth = "build/flow/synth/mci.v"': ['synth = "build/flow130/synth/mci.v"'],
    'def = "build/flow/final/mci.def"': ['def = "build/flow130/final/mci.def"'],
    'gds = "build/flow/final/mci.gds"': ['gds = "build/flow130/final/mci.gds"'],
    'sdc = ["constraints/mci_func.sdc"]': ['sdc = ["constraints/mci_func_130.sdc"]'],
}


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"check_grade_files: can't read {path}: {error}")


def compare_lines(name, base, grade, changes):
    """Returns the problems of one pair of text files."""
    problems = []
    seen = set()
    matcher = difflib.SequenceMatcher(a=base, b=grade, autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed = base[a0:a1]
        added = grade[b0:b1]
        # A replaced line must be one of the allowed ones, with its allowed replacement among the added lines.
        for line in removed:
            if line.strip().startswith("#") and line not in changes:
                continue
            if line not in changes:
                problems.append(f"{name}: line of the 115 MHz grade changed or removed: {line!r}")
                continue
            for new in changes[line]:
                if new in added:
                    added.remove(new)
                    seen.add(line)
                else:
                    problems.append(f"{name}: {line!r} is not replaced by {new!r}")
        for line in added:
            if not line.strip().startswith("#") and line.strip():
                problems.append(f"{name}: line only in the 130 MHz grade: {line!r}")
    for line in changes:
        if line not in seen:
            problems.append(f"{name}: the 130 MHz grade does not replace {line!r}")
    return problems


def compare_design(base_path, grade_path):
    try:
        with open(base_path) as handle:
            base = json.load(handle)
        with open(grade_path) as handle:
            grade = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"check_grade_files: can't read the design descriptions: {error}")
    problems = []
    expected = json.loads(json.dumps(base))
    try:
        clk = [clock for clock in expected["clocks"] if clock["port"] == "clk"]
        if len(clk) != 1:
            raise KeyError("clk")
        # The bench runs clk at 7.70 ns, on its 50 ps grid, within 1% of the constraints' 7.69 ns.
        clk[0]["period_ns"] = 7.7
        clk[0]["target_ns"] = 7.69
        expected["flow"]["sdc"] = ["constraints/mci_func_130.sdc"]
    except (KeyError, TypeError) as error:
        raise SystemExit(f"check_grade_files: {base_path} has no clk clock or flow constraints: {error}")
    if grade != expected:
        for key in sorted(set(expected) | set(grade)):
            if expected.get(key) != grade.get(key):
                problems.append(f"{grade_path}: key {key!r} is {grade.get(key)!r}, expected {expected.get(key)!r}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs=2, default=["constraints/mci_func.sdc", "constraints/mci_func_130.sdc"])
    parser.add_argument("--design", nargs=2, default=["design.json", "design_130.json"])
    parser.add_argument("--config", nargs=2, default=["signoff/mci.toml", "signoff/mci_130.toml"])
    args = parser.parse_args()

    problems = []
    problems += compare_lines(args.sdc[1], read_lines(args.sdc[0]), read_lines(args.sdc[1]), SDC_CHANGES)
    problems += compare_design(*args.design)
    problems += compare_lines(args.config[1], read_lines(args.config[0]), read_lines(args.config[1]), TOML_CHANGES)
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"grade files: {len(problems)} problems")
        return 1
    print("grade files: the 130 MHz grade differs from the 115 MHz grade only in the allowed lines "
          f"({len(SDC_CHANGES)} in the constraints, the clk clock and constraints in the design, "
          f"{len(TOML_CHANGES)} in the configuration)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
