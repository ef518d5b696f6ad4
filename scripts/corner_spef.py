import argparse
import os
import shutil
import sys

HEADER_LINES = 40


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", required=True, type=float, help="capacitance factor of the corner")
    parser.add_argument("spef", help="extraction at nominal capacitance")
    parser.add_argument("out")
    args = parser.parse_args()
    if args.scale <= 0:
        sys.exit(f"corner_spef: scale {args.scale} is not positive")

    part = args.out + ".part"
    with open(args.spef) as source, open(part, "w") as target:
        header = []
        for _ in range(HEADER_LINES):
            line = source.readline()
            if not line or line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                header.append(line)
                break
            header.append(line)
        units = {line.split()[0]: line.split()[1:] for line in header if line.startswith(("*C_UNIT", "*R_UNIT"))}
        if units.get("*C_UNIT") != ["1", "PF"] or units.get("*R_UNIT") != ["1", "OHM"]:
            os.remove(part)
            sys.exit(f"corner_spef: {args.spef} has units {units}, not *C_UNIT 1 PF and *R_UNIT 1 OHM in its header")

        # The timer multiplies every capacitance, coupling included, by the unit's factor.
        for line in header:
            target.write(f"*C_UNIT {args.scale:g} PF\n" if line.startswith("*C_UNIT") else line)
        shutil.copyfileobj(source, target, 1 << 20)
    os.replace(part, args.out)
    print(f"corner_spef: {args.out} at {args.scale:g} times the capacitance of {args.spef}")


if __name__ == "__main__":
    main()
