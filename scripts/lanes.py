import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "lanes")
TOP = "sigx_lanes_tb"
BENCH = ["tb/sigx_tb.sv", "tb/sigx_tb_trace.sv", "tb/sigx_lanes_tb.sv"]
RUN = "formats"
TIMEOUT = 300

# symbol lengths whose last chunk is short: 13, 26, 52 and 78 steps cover the four
# geometries below the widest, and 156 the widest rows at rate 3/4
SHORT_SYMBOLS = [13, 26, 52, 78, 156]


def fail(message):
    sys.exit(f"lanes: {message}")


def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".sv"))
    files = models + design["files"] + BENCH
    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail(f"missing {name}")
    return files


def build():
    obj = os.path.join(WORK, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", TOP, "--Mdir", obj, "-o", "lanes", "-j", "4"] + sources()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail("Verilator could not build the bench")
    return os.path.join(obj, "lanes")


def run(program, visible):
    arguments = [program, f"+test={RUN}", "+period_ns=1"] + (["+lanes_visible"] if visible else [])
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the run took over {TIMEOUT} s")
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    counts = {}
    for line in lines:
        found = re.match(r"LANES (\d+)-step symbols: (\d+) short chunks", line)
        if found:
            counts[int(found.group(1))] = int(found.group(2))
    forced = [line for line in lines if re.match(r"LANES \d+ lanes forced", line)]
    errors = [line for line in lines if line.startswith("ERROR")]
    return verdicts, counts, forced, errors


def main():
    parser = argparse.ArgumentParser(description="formats run with random values in the combiner lanes above cb_count")
    parser.add_argument("--self-test", action="store_true", help="force the last valid lane instead, which must fail")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        fail("verilator not found")
    program = build()
    verdicts, counts, forced, errors = run(program, args.self_test)
    for steps in sorted(counts):
        print(f"lanes: {steps}-step symbols, {counts[steps]} short chunks")
    for line in forced + errors[:6]:
        print(f"lanes: {line}")
    if not verdicts or not forced:
        fail("the run did not finish")
    missing = [steps for steps in SHORT_SYMBOLS if counts.get(steps, 0) == 0]
    if missing:
        fail(f"no short chunk of {', '.join(map(str, missing))}-step symbols was forced")
    passed = verdicts[-1] == "BENCH PASS" and len(verdicts) == 1
    if args.self_test:
        print(f"lanes self-test: {'caught' if not passed else 'MISSED'}, {verdicts[-1]}")
        sys.exit(0 if not passed else 1)
    print(f"lanes: {'PASS' if passed else 'FAIL'}, {verdicts[-1]}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
