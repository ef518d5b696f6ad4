import argparse
import os
import re
import sys

KINDS = ("logic", "buffers and inverters", "ties", "macros")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def kind_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "ties"
    if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        return "buffers and inverters"
    if cell.startswith("sg13g2_"):
        return "logic"
    raise ValueError(f"unknown cell {cell}")


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}
    modules = 0
    found = []
    with open(netlist) as text:
        for line in text:
            if line.lstrip().startswith("module "):
                modules += 1
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                found.append(match.group(1))
    if modules != 1:
        raise ValueError(f"{netlist} holds {modules} modules, not one flat module")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = cell_sizes([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    ])
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    flops = 0
    gates = 0
    for cell in instances(args.netlist):
        if cell not in sizes:
            raise ValueError(f"no LEF size for cell {cell}")
        kind = kind_of(cell)
        counts[kind] += 1
        areas[kind] += sizes[cell]
        flops += cell.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp"))
        gates += cell.startswith("sg13g2_slgcp")
    if counts["logic"] == 0:
        raise ValueError(f"{args.netlist} holds no logic cells")

    print(f"netlist\t{args.netlist}")
    print("kind\tcells\tarea_um2")
    for kind in KINDS:
        print(f"{kind}\t{counts[kind]}\t{areas[kind]:.1f}")
    standard = sum(counts[kind] for kind in KINDS if kind != "macros")
    print(f"standard cells\t{standard}\t{sum(areas[k] for k in KINDS if k != 'macros'):.1f}")
    print(f"flops (in logic)\t{flops}\t")
    print(f"clock gates (in logic)\t{gates}\t")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"cell_counts: {error}", file=sys.stderr)
        sys.exit(1)
