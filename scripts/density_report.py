import argparse
import re
import sys

# Layers whose density the kit's deck reports for a whole layout, with its global limits
LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

DENSITY = re.compile(r":\s+(\w+)\s+Density %\s*=\s*([\d.]+)%\s*\[(.*)\]\s*$")
LIMIT = re.compile(r"(Min|Max)\s*=\s*([\d.]+)%")
FINISHED = re.compile(r"Completed running Density checks")
VIOLATED = re.compile(r"Violated rules are\s*:\s*\{(.*)\}")
PASSED = re.compile(r"KLayout DRC Check Passed|No violations")


def read_log(path):
    densities = {}
    violated = None
    finished = False
    passed = False
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = DENSITY.search(line)
            if match:
                limits = dict((kind, float(value)) for kind, value in LIMIT.findall(match.group(3)))
                if not limits:
                    sys.exit(f"density report: no limit read in: {line.strip()}")
                densities[match.group(1)] = (float(match.group(2)), limits.get("Min"), limits.get("Max"))
                continue
            if "Density %" in line:
                sys.exit(f"density report: a density line was not read: {line.strip()}")
            if FINISHED.search(line):
                finished = True
            match = VIOLATED.search(line)
            if match:
                violated = sorted(rule.strip(" '") for rule in match.group(1).split(",") if rule.strip(" '"))
            if PASSED.search(line):
                passed = True
    return densities, violated, finished, passed


def main():
    parser = argparse.ArgumentParser(description="Global densities of a layout from the kit's density run.")
    parser.add_argument("log")
    parser.add_argument("--run", required=True, help="the run that read the layout, for the report title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    densities, violated, finished, passed = read_log(args.log)
    if not finished:
        sys.exit(f"density report: the density run did not finish ({args.log})")
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        sys.exit("density report: no density for " + ", ".join(missing))
    if violated is None and not passed:
        sys.exit("density report: the run gave neither its violated rules nor a pass")

    rows = [f"density of the final GDS in run {args.run}, without metal fill"]
    short = []
    for layer in LAYERS:
        density, minimum, maximum = densities[layer]
        state = "within"
        if minimum is not None and density < minimum:
            state = "below"
            short.append(layer)
        elif maximum is not None and density > maximum:
            state = "above"
            short.append(layer)
        bounds = f"{minimum if minimum is not None else '-'} to {maximum if maximum is not None else '-'}"
        rows.append(f"{layer:10s} {density:6.2f}%  limits {bounds:14s} {state}")
    rows.append("outside the global limits: " + (", ".join(short) if short else "none"))
    rows.append("rules the deck reported: " + (", ".join(violated) if violated else "none"))
    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
