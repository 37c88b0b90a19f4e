# ---------------------------------------------------------------------------
# crossing_bench.py : the top bench with the crossing checks bound in
# ---------------------------------------------------------------------------
# Sign-off's bench may not reach inside the design, so the bound checks run in this build of the
# same bench instead, on the same runs.
import argparse
import json
import os
import subprocess
import sys

CHECK_NAME = "crossing_bench"
CHECKS = "tb/ctb_crossing_checks.sv"
MODELS = ("tb/models/fakeram7_2048x39.sv", "tb/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv")
RUN_SECONDS = 300


def fail(message):
    print(f"{CHECK_NAME}: cannot run: {message}")
    print(f"CHECK {CHECK_NAME}: FAIL n/a (limit every bench run passes with the crossing checks bound in)")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--out", default="build/formal/bench")
    parser.add_argument("--jobs", default="2")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Design and bench as sign-off reads them
    try:
        design = json.load(open(os.path.join(root, "design.json")))
        sources = [os.path.join(root, path) for path in design["files"]]
        bench = design["bench"]
        bench_files = [os.path.join(root, path) for path in bench["files"]]
        runs = bench["plusargs"]
        period_ns = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"design.json: {error}")
    extra = [os.path.join(root, path) for path in (CHECKS, *MODELS)]
    for path in sources + bench_files + extra:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Kit cells from the project's own model builder
    sys.path.insert(0, os.path.join(root, "scripts"))
    try:
        import cell_models
        cells = cell_models.build(os.path.join(out, "cells"))
    except Exception as error:
        fail(f"cell models: {error}")

    # Build
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", arguments.jobs, "--Mdir", os.path.join(out, "obj"), "--top-module", bench["top"],
               "-o", "bench", "-I" + os.path.join(root, "tb"), cells, *extra[1:], *sources, *bench_files, extra[0]]
    with open(os.path.join(out, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"Verilator failed, see {out}/build.log")
    binary = os.path.join(out, "obj", "bench")

    # Runs
    passed = 0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = os.path.join(out, f"run.{name}.log")
        try:
            result = subprocess.run([binary, *plusargs.split(), f"+period_ns={period_ns}"], cwd=root,
                                    capture_output=True, text=True, timeout=RUN_SECONDS)
            printed, text = result.stdout, result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            printed = text = f"no end after {RUN_SECONDS} s"
        open(log_path, "w").write(text)

        # The bench's own verdict is its last printed line, before Verilator's report lines ("- ...")
        lines = [line for line in printed.splitlines() if line.strip() and not line.startswith("- ")]
        failures = [line for line in text.splitlines()
                    if "%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line]
        verdict = bool(lines) and lines[-1].strip() == "BENCH PASS" and not failures
        passed += verdict
        print(f"{name:30s} {'PASS' if verdict else 'FAIL'}  {failures[0] if failures else ''}")

    figure = f"{passed} of {len(runs)} runs pass"
    status = "PASS" if passed == len(runs) else "FAIL"
    print(f"CHECK {CHECK_NAME}: {status} {figure} (limit every bench run passes with the crossing checks bound in)")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
