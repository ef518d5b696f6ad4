import argparse
import json
import os
import shutil
import subprocess
import sys

# The ECO's sources are a copy of the frozen design's RTL, bench and model with the patches in eco/ applied, and a
# design description whose paths point into that copy.
FOLDERS = ("rtl", "tb", "model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run the ECO adds")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(args.out, folder))
    for patch in args.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", args.out], stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout.lower():
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"eco_sources: {patch} does not apply cleanly")
        rejects = [name for name, _, files in os.walk(args.out) for name in files if name.endswith((".rej", ".orig"))]
        if rejects:
            sys.exit(f"eco_sources: {patch} left {rejects}")

    with open(args.design) as stream:
        design = json.load(stream)

    def moved(path):
        return os.path.join(args.out, path) if path.split("/")[0] in FOLDERS else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for plusarg in args.plusarg:
        if plusarg not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(plusarg)
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_sources: {len(args.patch)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
