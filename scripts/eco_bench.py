#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Sign-off's bench build and run
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
                   "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
SRAM_CORE_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist"

# Verilator inlines every task into the bench's main process. Sign-off compiles the file holding that function
# without optimization, and so does this script with every generated file over this many lines. At -O1 the
# compiler took eleven minutes over it.
LONG_FILE_LINES = 100000


class CheckError(Exception):
    pass


def sh(argv, log, cwd=None):
    with open(log, "w") as stream:
        stream.write(" ".join(map(str, argv)) + "\n")
        stream.flush()
        try:
            done = subprocess.run(list(map(str, argv)), stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            raise CheckError(f"{argv[0]}: {error}")
    if done.returncode:
        raise CheckError(f"{argv[0]} failed with status {done.returncode}; see {log}")


def macro_models(design):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / design["platform"] / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [kit / f"{name}.v" for name in [*design["macros"], SRAM_CORE_MODEL]]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise CheckError(f"no macro model {', '.join(missing)}")
    return models


def class_list(text, kind):
    match = re.search(rf"^VM_CLASSES_{kind} \+= \\\n((?:  \S+ \\\n)*)", text, re.M)
    if not match:
        raise CheckError(f"no VM_CLASSES_{kind} in the generated class list")
    return match.group(1).replace("\\", "").split()


# Reuses a build of the same sources and flags, here or in the folder of an earlier run
def build(name, sources, out, jobs, reuse=None):
    folder = out / name
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    except OSError as error:
        raise CheckError(f"verilator: {error}")
    digest = hashlib.sha256((version + " ".join(VERILATOR_FLAGS)).encode())
    for source in sources:
        digest.update(str(source).encode() + b"\0" + Path(source).read_bytes())
    stamp = folder / "sources.sha256"
    program = folder / "obj" / "bench"
    for earlier in [folder] + ([reuse / name] if reuse else []):
        if (earlier / "obj" / "bench").is_file() and (earlier / "sources.sha256").is_file() \
                and (earlier / "sources.sha256").read_text().strip() == digest.hexdigest():
            print(f"eco-bench: {name} bench is up to date in {earlier}", flush=True)
            return earlier / "obj" / "bench"

    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    includes = sorted({f"-I{Path(source).parent}" for source in sources})
    sh(["verilator", *VERILATOR_FLAGS, "--Mdir", folder / "obj", "--top-module", "mci_tb", *includes, *sources],
       folder / "build.log")
    classes = (folder / "obj" / "Vbench_classes.mk").read_text()
    fast = class_list(classes, "FAST")
    slow = class_list(classes, "SLOW")
    long = [item for item in fast if len((folder / "obj" / f"{item}.cpp").read_bytes().split(b"\n")) > LONG_FILE_LINES]
    if not long:
        raise CheckError(f"the {name} build has no file over {LONG_FILE_LINES} lines, which the build expects")
    sh(["make", "-s", "-C", folder / "obj", "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
        "OBJCACHE=", "VM_CLASSES_FAST=" + " ".join(item for item in fast if item not in long),
        "VM_CLASSES_SLOW=" + " ".join(slow + long)], folder / "compile.log")
    if not program.is_file():
        raise CheckError(f"the {name} build left no {program}")
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"eco-bench: built the {name} bench", flush=True)
    return program


def run(program, plusarg, period, log, seconds):
    argv = [*RUN_LIMITS, program, "+verilator+seed+1", *plusarg.split(), f"+period_ns={period}"]
    with open(log, "w") as stream:
        stream.write(" ".join(map(str, argv)) + "\n")
        stream.flush()
        try:
            code = subprocess.run(list(map(str, argv)), stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return {"verdict": "hung", "errors": []}
        except OSError as error:
            return {"verdict": f"crash ({error})", "errors": []}
    output = log.read_text(errors="replace").split("\n", 1)[1]

    # The bench's own lines end where Verilator reports the $finish
    body = [line.strip() for line in re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1,
                                                flags=re.M)[0].split("\n")
            if line.strip() and not re.match(r"FIGURE |- ", line)]
    errors = [line for line in body if line.startswith("ERROR ")]
    if code == 0 and body[-1:] == ["BENCH FAIL"] and errors:
        verdict = "fail"
    elif code or re.search(r"%(Error|Fatal)", output):
        verdict = f"crash {code}"
    elif body[-1:] == ["BENCH PASS"] and not errors and "BENCH FAIL" not in body:
        verdict = "pass"
    else:
        verdict = "no verdict"
    return {"verdict": verdict, "errors": errors}


def run_all(program, plusargs, period, folder, seconds, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    logs = {plusarg: folder / f"run.{plusarg.lstrip('+').replace(' ', '_')}.log" for plusarg in plusargs}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda plusarg: run(program, plusarg, period, logs[plusarg], seconds), plusargs)
    return dict(zip(plusargs, results))


def read_expected(path, new_runs):
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].startswith("ERROR "):
            raise CheckError(f"{path}:{number}: not a run and an ERROR line separated by a tab")
        if fields[0] not in new_runs or fields[0] in expected:
            raise CheckError(f"{path}:{number}: {fields[0]} is not a new run of the bench, or is listed twice")
        expected[fields[0]] = fields[1]
    missing = [plusarg for plusarg in new_runs if plusarg not in expected]
    if missing:
        raise CheckError(f"{path} gives no failing line for {', '.join(missing)}")
    return expected


def mutant_copy(patch, eco, folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(eco / "rtl", folder / "rtl")
    sh(["patch", "-p1", "--batch", "-d", folder, "-i", patch.resolve()], folder.parent / f"{folder.name}.patch.log")
    if any(folder.rglob("*.rej")) or any(folder.rglob("*.orig")):
        raise CheckError(f"{patch} does not apply cleanly to the ECO's RTL")
    if all(path.read_bytes() == (eco / "rtl" / path.name).read_bytes() for path in (folder / "rtl").iterdir()):
        raise CheckError(f"{patch} changes nothing")


def main():
    parser = argparse.ArgumentParser(description="The ECO bench on the release 1.2 RTL, the patched RTL and mutants.")
    parser.add_argument("--eco", type=Path, default=Path("build/eco/src"), help="folder that make eco-sources wrote")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--expected", type=Path, required=True, help="failing line of each new run on the 1.2 RTL")
    parser.add_argument("--mutants", type=Path, help="folder of mutant patches of the ECO's RTL")
    parser.add_argument("--out", type=Path, default=Path("build/eco-bench"))
    parser.add_argument("--reuse", type=Path, help="output folder of an earlier run whose builds may be taken")
    parser.add_argument("--run-seconds", type=float, default=120.0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    problems = []
    try:
        design = json.loads(args.design.read_text())
        eco_design = json.loads((args.eco / "design.json").read_text())
        existing = design["bench"]["plusargs"]
        new_runs = [plusarg for plusarg in eco_design["bench"]["plusargs"] if plusarg not in existing]
        if not new_runs:
            raise CheckError(f"{args.eco}/design.json adds no bench run")
        missing_runs = [plusarg for plusarg in existing if plusarg not in eco_design["bench"]["plusargs"]]
        if missing_runs:
            raise CheckError(f"{args.eco}/design.json drops {', '.join(missing_runs)}")
        expected = read_expected(args.expected, [plusarg.lstrip("+") for plusarg in new_runs])
        plusargs = existing + new_runs
        period = design["clocks"][0]["period_ns"]
        models = macro_models(design)
        # The clock gate's model stands beside the bench, as the kit has none for Verilator
        bench = [*sorted((args.eco / "tb" / "cells").glob("*.sv")), *map(Path, eco_design["bench"]["files"])]
        patches = sorted(args.mutants.glob("*.patch")) if args.mutants else []
        if args.mutants and not patches:
            raise CheckError(f"no mutant patch in {args.mutants}")

        # BUILDS
        # Most of a build is Verilator and the long file, each on one thread, so the builds run side by side with
        # one compile job each.
        builds = {"rtl12": ("rtl12", [*models, *map(Path, design["files"]), *bench]),
                  "eco": ("eco", [*models, *map(Path, eco_design["files"]), *bench])}
        for patch in patches:
            folder = args.out / "mutant_sources" / patch.stem
            mutant_copy(patch, args.eco, folder)
            rtl = [folder / "rtl" / Path(path).name for path in eco_design["files"]]
            builds[patch.stem] = (f"mutants/{patch.stem}", [*models, *rtl, *bench])
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            started = {key: pool.submit(build, name, sources, args.out, 1, args.reuse)
                       for key, (name, sources) in builds.items()}
            programs = {key: future.result() for key, future in started.items()}
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"eco-bench: {error}", file=sys.stderr)
        print("eco-bench: 0 passed, 1 failed")
        return 1

    # RUNS ON BOTH RTLS
    passed = 0
    print(f"{'run':<18} {'1.2 RTL':<12} {'ECO RTL':<12} expected")
    for name in ("rtl12", "eco"):
        programs[name] = run_all(programs[name], plusargs, period, args.out / name, args.run_seconds, args.jobs)
    for plusarg in plusargs:
        old = programs["rtl12"][plusarg]
        new = programs["eco"][plusarg]
        if plusarg in existing:
            want = "pass on both"
            good = old["verdict"] == "pass" and new["verdict"] == "pass"
        else:
            line = expected[plusarg.lstrip("+")]
            want = "fail on 1.2 with its line, pass on the ECO"
            good = old["verdict"] == "fail" and line in old["errors"] and new["verdict"] == "pass"
        print(f"{plusarg:<18} {old['verdict']:<12} {new['verdict']:<12} {want}{'' if good else '  <- NOT MET'}")
        if good:
            passed += 1
        else:
            problems.append(f"{plusarg}: {want}, but 1.2 {old['verdict']} and ECO {new['verdict']}")
    for plusarg in new_runs:
        errors = programs["rtl12"][plusarg]["errors"]
        print(f"{plusarg} on the 1.2 RTL, first failing line: {errors[0] if errors else '(none)'}")
        line = expected[plusarg.lstrip("+")]
        if line not in errors:
            print(f"{plusarg} on the 1.2 RTL lacks the expected line: {line}")

    # MUTANTS
    for patch in patches:
        results = run_all(programs[patch.stem], plusargs, period, args.out / "mutants" / patch.stem, args.run_seconds,
                          args.jobs)
        caught = [plusarg for plusarg in plusargs if results[plusarg]["verdict"] == "fail"]
        broken = [f"{plusarg} {result['verdict']}" for plusarg, result in results.items()
                  if result["verdict"] not in ("pass", "fail")]
        if broken:
            verdict = "no verdict: " + ", ".join(broken)
        elif caught:
            verdict = "caught by " + " ".join(caught)
        else:
            verdict = "SURVIVED"
        print(f"mutant {patch.stem}: {verdict}")
        if caught and not broken:
            passed += 1
        else:
            problems.append(f"mutant {patch.stem}: {verdict}")

    for problem in problems:
        print(f"eco-bench: {problem}", file=sys.stderr)
    print(f"eco-bench: {passed} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
