#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Sign-off's bench build, with the port log bound into the testbench
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
                   "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
PORT_LOG = "tests/mutants/mci_port_log.sv"
RUN_SECONDS = 600


class RunError(Exception):
    pass


def sh(argv, log, cwd=None):
    with open(log, "w") as stream:
        stream.write(" ".join(map(str, argv)) + "\n")
        stream.flush()
        done = subprocess.run(list(map(str, argv)), stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if done.returncode:
        raise RunError(f"{argv[0]} failed with status {done.returncode}; see {log}")


def build(name, sources, out, jobs):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    includes = sorted({f"-I{Path(source).parent}" for source in sources})
    sh(["verilator", *VERILATOR_FLAGS, "--Mdir", folder / "obj", "--top-module", "mci_tb", *includes, *sources],
       folder / "build.log")
    sh(["make", "-s", "-C", folder / "obj", "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
       folder / "compile.log")
    print(f"mutant random init: built {name}", flush=True)
    return folder / "obj" / "bench"


def run(program, args, log):
    argv = ["prlimit", "--core=0", "--stack=1000000000", program, *args]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(list(map(str, argv)), stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return {"verdict": "hung", "checkpoints": [], "end": None}
    output = log.read_text(errors="replace")

    # The same reading of the log as sign-off's: BENCH PASS last, no BENCH FAIL, no error, status 0
    body = [line.strip() for line in re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1,
                                                flags=re.M)[0].split("\n")
            if line.strip() and not re.match(r"PORTS |FIGURE |- ", line)]
    if "BENCH FAIL" in output:
        verdict = "fail"
    elif code or re.search(r"%(Error|Fatal)", output):
        verdict = f"crash {code}"
    elif body[-1:] == ["BENCH PASS"]:
        verdict = "pass"
    else:
        verdict = "no verdict"
    end = re.search(r"^PORTS end (.*)$", output, re.M)
    return {"verdict": verdict, "checkpoints": re.findall(r"^PORTS cycle (\d+) (.*)$", output, re.M),
            "end": end and end.group(1)}


def first_difference(reference, mutated):
    for (cycle, before), (_, after) in zip(reference["checkpoints"], mutated["checkpoints"]):
        if before != after:
            fields = dict(zip(["core", "core_hash", "pixels", "pixel_count", "pixel_hash", "apb", "apb_hash"],
                              before.split()))
            changed = dict(zip(fields, after.split()))
            parts = [part for part, key in (("clk outputs", "core_hash"), ("pixels", "pixel_hash"), ("APB", "apb_hash"))
                     if fields.get(key) != changed.get(key)]
            return f"by cycle {cycle}: {', '.join(parts)}"
    if reference["end"] != mutated["end"]:
        return f"at the end: {reference['end']} against {mutated['end']}"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Bench runs of a mutant against the RTL from random start states.")
    parser.add_argument("--patch", type=Path, required=True, help="patch that makes the mutant from rtl/")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run whose bench models and mutants are used")
    parser.add_argument("--number", type=int, help="the mutant's number in that run, to run sign-off's own model as well")
    parser.add_argument("--seeds", default="1-16", help="random seeds, as FIRST-LAST")
    parser.add_argument("--out", type=Path, default=Path("build/mutant_random_init"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    tests = [plusargs.split() for plusargs in design["bench"]["plusargs"]]
    first, last = map(int, args.seeds.split("-"))
    starts = [("zeros", ["+verilator+seed+1"]), ("ones", ["+verilator+seed+1", "+verilator+rand+reset+1"])]
    starts += [(f"seed {seed}", [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]) for seed in range(first, last + 1)]
    out = args.out
    problems = []

    try:
        models = args.signoff / "bench" / "models.sv"
        if not models.is_file():
            raise RunError(f"{models} is missing: the kit's macro models come from a sign-off run's bench check")
        rtl = [Path(path) for path in design["files"]]
        bench = [Path(path) for path in design["bench"]["files"]] + [Path(PORT_LOG)]

        # MUTANT COPY
        shutil.rmtree(out / "mutant", ignore_errors=True)
        (out / "mutant").mkdir(parents=True)
        shutil.copytree("rtl", out / "mutant" / "rtl")
        sh(["patch", "-p1", "-d", out / "mutant", "-i", args.patch.resolve()], out / "mutant" / "patch.log")
        if not any(path.read_bytes() != (Path("rtl") / path.name).read_bytes() for path in (out / "mutant" / "rtl").iterdir()):
            raise RunError(f"{args.patch} changes nothing")

        programs = {"rtl": build("rtl", [models, *rtl, *bench], out, args.jobs),
                    "rtl mutant": build("rtl_mutant", [models, *[out / "mutant" / path for path in rtl], *bench], out,
                                        args.jobs)}
        pairs = {"rtl": (("rtl", []), ("rtl mutant", []))}

        # SIGN-OFF'S MODEL
        # mutated.v holds every drawn mutant, each switched on by +signoff_mutant, and any other number switches all off.
        if args.number is not None:
            mutants = args.signoff / "mutants"
            rows = {row[0]: row for row in csv.reader(open(mutants / "mutants.csv"))}
            header = args.patch.read_text().split("\n", 1)[0]
            if str(args.number) not in rows or rows[str(args.number)][4] not in header:
                raise RunError(f"mutant {args.number} of {mutants}/mutants.csv is not the one that {args.patch} describes")
            off = re.search(r"chosen = (\d+);", (mutants / "mutated.v").read_text())
            if not off:
                raise RunError(f"{mutants}/mutated.v has no mutant selection")
            top = [path for path in rtl if path.name == "mci.sv"]
            model = [models, *[path for path in rtl if path.name.endswith("_pkg.sv")], mutants / "rtl1.sv",
                     *[path for path in rtl if path not in top and not path.name.endswith("_pkg.sv")],
                     mutants / "nets.v", mutants / "mutated.v", *bench]
            programs["signoff model"] = build("signoff_model", model, out, args.jobs)
            pairs["signoff model"] = (("signoff model", [f"+signoff_mutant={off.group(1)}"]),
                                      ("signoff model", [f"+signoff_mutant={args.number}"]))
    except (RunError, OSError) as error:
        print(f"mutant random init: {error}", file=sys.stderr)
        return 1

    # RUNS
    (out / "logs").mkdir(exist_ok=True)
    jobs = {}
    for model, sides in pairs.items():
        for start, start_args in starts:
            for test in tests:
                for side, (program, extra) in zip(("reference", "mutant"), sides):
                    name = f"{model}.{side}.{start}.{'_'.join(test)}".replace(" ", "_").replace("+", "")
                    jobs[model, start, " ".join(test), side] = (
                        programs[program], [*start_args, *test, *extra, f"+period_ns={period}"], out / "logs" / f"{name}.log")
    with ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: run(*job), jobs.values())))

    # COMPARISON
    rows = []
    for model in pairs:
        for start, _ in starts:
            for test in tests:
                key = (model, start, " ".join(test))
                reference, mutated = results[(*key, "reference")], results[(*key, "mutant")]
                if reference["verdict"] != "pass" or not reference["end"]:
                    problems.append(f"{' '.join(key)}: the unmutated run gives {reference['verdict']}")
                if mutated["verdict"] in ("pass", "fail") and not mutated["end"]:
                    problems.append(f"{' '.join(key)}: the mutant's run printed no port hashes")
                difference = first_difference(reference, mutated)
                rows.append([model, start, " ".join(test), reference["verdict"], mutated["verdict"],
                             "yes" if difference else "no", difference or "-"])

    with open(out / "results.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["model", "start", "run", "unmutated", "mutant", "ports differ", "first difference"])
        writer.writerows(rows)
    for row in rows:
        print("\t".join(row))

    for model in pairs:
        mine = [row for row in rows if row[0] == model]
        seen = [row for row in mine if row[4] != "pass" or row[5] == "yes"]
        print(f"mutant random init: {model}: {len(seen)} of {len(mine)} runs see the mutant "
              f"({sum(row[4] != 'pass' for row in seen)} by the bench's verdict)")
    print(f"mutant random init: patch {args.patch} sha256 {hashlib.sha256(args.patch.read_bytes()).hexdigest()[:16]}, "
          f"models from {args.signoff}; table in {out / 'results.tsv'}")
    for problem in problems:
        print(f"mutant random init: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
