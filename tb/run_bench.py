#!/usr/bin/env python3
# ============================================================================
# run_bench.py : the testbench at a chosen lane count
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD_SECONDS = 1200


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def define_options(defines):
    if isinstance(defines, dict):
        return [f"-D{name}={value}" for name, value in defines.items()]
    return [f"-D{name}" for name in defines or []]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_text, status):
    """None for a run that passed, else the reason. Verilator's own report
    lines, which begin with '- ', follow the bench's last line."""
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    if status is None:
        return "time-out"
    if status < 0:
        return f"ended by signal {-status}"
    for line in lines:
        if "BENCH FAIL" in line:
            return line.strip()
        if line.startswith("%Error") or "Assertion failed" in line:
            return line.strip()
    if status != 0:
        return f"exit status {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", required=True, help="8, 16, or other: the size that the RTL default is not")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for each run")
    options = parser.parse_args()
    if options.lanes not in ("8", "16", "other"):
        fail(f"--lanes {options.lanes}: the unit has 8 or 16 luma lanes")
    out = pathlib.Path(options.out).resolve()

    # tools
    for tool in ("verilator", "make", "g++", "prlimit"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    # design description and macro models
    try:
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        with open(ROOT / "signoff/bvsp.toml", "rb") as handle:
            configuration = tomllib.load(handle)
        models = [path for macro in configuration.get("macro", []) for path in macro.get("model", [])]
        sources = models + ["tb/asap7_cells.sv"] + design["files"] + bench["files"]
        period_ns = design["clocks"][0]["period_ns"]
        runs = bench["plusargs"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail(f"cannot read design.json or signoff/bvsp.toml: {error!r}")
    if not runs:
        fail("design.json lists no bench runs")
    for source in sources:
        if not (ROOT / source).is_file():
            fail(f"missing source {source}")

    # lane count
    defaults = {int(match) for source in design["files"]
                for match in re.findall(r"^`define\s+BVSP_LUMA_LANES\s+(\d+)", (ROOT / source).read_text(), re.M)}
    if len(defaults) != 1 or not defaults <= {8, 16}:
        fail(f"the RTL defines the default BVSP_LUMA_LANES as {sorted(defaults)}, not as one of 8 and 16")
    default = defaults.pop()
    lanes = 24 - default if options.lanes == "other" else int(options.lanes)
    print(f"RTL default {default} luma lanes, bench at {lanes}")

    # build
    # Everything is compiled without optimization, because the bench's main
    # process becomes one function of about 160,000 lines, which gcc did not
    # finish in 20 minutes at -O1.
    if out.exists():
        shutil.rmtree(out)
    (out / "obj").mkdir(parents=True)
    defines = define_options(design.get("defines")) + define_options(bench.get("defines"))
    include = sorted({str((ROOT / source).parent) for source in sources} | {str(ROOT)})
    command = (["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "--x-initial", "unique", "--x-assign", "unique", "-j", str(options.jobs),
                "--output-groups", str(options.jobs), "--output-split-cfuncs", "1000",
                "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
                f"-DBVSP_LUMA_LANES={lanes}", "--top-module", bench["top"],
                "--Mdir", str(out / "obj"), "-o", "bench"]
               + defines + [f"-I{path}" for path in include] + [str(ROOT / source) for source in sources])
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    with open(out / "build.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = None
    binary = out / "obj" / "bench"
    if status != 0 or not binary.is_file():
        tail = (out / "build.log").read_text().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"the build at {lanes} luma lanes ended with status {status}, see {out / 'build.log'}")
    print(f"built at {lanes} luma lanes in {time.monotonic() - start:.0f} s")

    # runs, each from the project's root
    def simulate(plusargs):
        name = run_name(plusargs)
        arguments = (["prlimit", "--fsize=50000000", "--core=0", str(binary), "+verilator+seed+1"]
                     + plusargs.split() + [f"+period_ns={period_ns:g}"])
        log_path = out / f"run.{name}.log"
        began = time.monotonic()
        try:
            result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, errors="replace",
                                    timeout=options.timeout)
            text, status = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired as expired:
            text, status = (expired.stdout or b"").decode(errors="replace"), None
        log_path.write_text(text)
        return name, text, judge(text, status), time.monotonic() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(simulate, runs))

    # verdict
    failed = 0
    seconds = 0.0
    for name, text, reason, elapsed in results:
        seconds += elapsed
        if reason is None:
            print(f"PASS  run/{name}  {elapsed:.1f} s")
        else:
            failed += 1
            print(f"FAIL  run/{name}  {elapsed:.1f} s: {reason}")
        for line in text.splitlines():
            if line.startswith("FIGURE "):
                print(f"      {line}")
    print(f"{len(runs) - failed} of {len(runs)} runs passed at {lanes} luma lanes, "
          f"{seconds:.1f} s of runs, logs in {out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
