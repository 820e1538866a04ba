#!/usr/bin/env python3
"""Cascade latency at every STAGES and ACTIVE_S, measured by the top-level bench.

The bench (tb/wse_engine_tb.sv) fixes STAGES = 3 in a localparam and instantiates the engine without a parameter
override. For each STAGES this script copies the bench into the build folder, sets STAGES there and passes it to the
engine, builds it with Verilator and runs the bench's test active_s. That test runs a 2-row tile at every ACTIVE_S
from 1 to STAGES and measures the cycles from the first accepted input beat to the first offered output beat.

The measured latencies are then held to the table in the specification, section Latency and
throughput: every cell there must have been measured and be equal, every measured value must be in the table, and
the latency at one ACTIVE_S must not depend on STAGES. The bench run must also end in BENCH PASS. The script prints
the table as reStructuredText for the integration notes and exits 1 on any difference.

    python3 scripts/latency_table.py --build DIR [--stages 2 3 4] [--jobs 3] [--spec doc/spec.rst]

Nothing is written outside DIR. --spec lets the failure demonstration hold the run to an edited copy of the table.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH_PARAM = "  localparam int STAGES = 3;\n"
BENCH_DUT = "  wse_engine dut (\n"
LATENCY_NOTE = re.compile(r"cascade latency at ACTIVE_S (\d+): (\d+) cycles(, expected (\d+))?")


def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    models = [os.path.join(ROOT, "sim", name) for name in sorted(os.listdir(os.path.join(ROOT, "sim")))
              if name.endswith(".sv")]
    return rtl + models


def bench_copy(folder, stages):
    """Write a copy of the bench with STAGES set and passed to the engine."""
    with open(os.path.join(ROOT, "tb", "wse_engine_tb.sv")) as handle:
        text = handle.read()
    for pattern in (BENCH_PARAM, BENCH_DUT):
        if text.count(pattern) != 1:
            raise SystemExit(f"latency_table: the bench no longer holds {pattern.strip()!r} once; update this script")
    text = text.replace(BENCH_PARAM, f"  localparam int STAGES = {stages};\n")
    text = text.replace(BENCH_DUT, "  wse_engine #(.STAGES(STAGES)) dut (\n")
    path = os.path.join(folder, "wse_engine_tb.sv")
    with open(path, "w") as handle:
        handle.write(f"// Copy of tb/wse_engine_tb.sv with STAGES = {stages}, written by scripts/latency_table.py\n")
        handle.write(text)
    return path


def run_stages(build, stages):
    """Build and run the bench at one STAGES. Returns (stages, {active: latency}, passed, log path)."""
    folder = os.path.join(build, f"stages{stages}")
    os.makedirs(folder, exist_ok=True)
    bench = bench_copy(folder, stages)
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "wse_engine_tb", "-Mdir", os.path.join(folder, "obj"),
               "-o", "tb", os.path.join(ROOT, "tb", "wse_model_pkg.sv"), bench] + sources()
    build_log = os.path.join(folder, "build.log")
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"latency_table: STAGES {stages}: the build failed, see {build_log}")
            return stages, {}, False, build_log
    run_log = os.path.join(folder, "run.log")
    with open(run_log, "w") as log:
        subprocess.run([os.path.join(folder, "obj", "tb"), "+test=active_s", "+verilator+seed+7",
                        "+verilator+rand+reset+2"], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    measured = {}
    passed = False
    with open(run_log) as log:
        for line in log:
            match = LATENCY_NOTE.search(line)
            if match:
                measured[int(match.group(1))] = int(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
    print(f"latency_table: STAGES {stages}: {'BENCH PASS' if passed else 'BENCH FAIL'}, "
          f"latencies {dict(sorted(measured.items()))}, log {run_log}")
    return stages, measured, passed, run_log


def spec_table(path):
    """Read the latency table of the specification: {stages: {active: latency}}."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == "Latency and throughput"), None)
    if start is None:
        raise SystemExit(f"latency_table: no section Latency and throughput in {path}")
    table = {}
    row = None
    for line in lines[start:]:
        cell = re.match(r"^   ([* ]) -(?: (.*))?$", line)
        if line.startswith("With the input always valid"):
            break
        if not cell:
            continue
        value = (cell.group(2) or "").strip()
        if cell.group(1) == "*":
            row = [value]
            if value.isdigit():
                table[int(value)] = row
        elif row is not None:
            row.append(value)
    result = {}
    for stages, row in table.items():
        result[stages] = {active: int(value) for active, value in enumerate(row[1:], start=1) if value}
    if not result:
        raise SystemExit(f"latency_table: no latency table found in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", required=True, help="build folder, outside the repository")
    parser.add_argument("--stages", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--jobs", type=int, default=3, help="simulator processes at once (at most 4)")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    args = parser.parse_args()
    build = os.path.realpath(args.build)
    inside = build == ROOT or build.startswith(ROOT + os.sep)
    if inside and not build.startswith(os.path.join(ROOT, "build") + os.sep):
        raise SystemExit("latency_table: the build folder must lie outside the repository's own files")
    os.makedirs(build, exist_ok=True)

    expected = spec_table(args.spec)
    spec_name = os.path.relpath(args.spec, ROOT) if os.path.abspath(args.spec).startswith(ROOT + os.sep) else args.spec
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = sorted(pool.map(lambda stages: run_stages(build, stages), args.stages))

    errors = []
    by_active = {}
    for stages, measured, passed, log in results:
        if not passed:
            errors.append(f"STAGES {stages}: the bench did not pass ({log})")
        want = expected.get(stages)
        if want is None:
            errors.append(f"STAGES {stages}: no row in the specification's table")
            want = {}
        for active in range(1, stages + 1):
            if active not in measured:
                errors.append(f"STAGES {stages}, ACTIVE_S {active}: not measured")
            elif active not in want:
                errors.append(f"STAGES {stages}, ACTIVE_S {active}: measured {measured[active]}, not in the table")
            elif measured[active] != want[active]:
                errors.append(f"STAGES {stages}, ACTIVE_S {active}: measured {measured[active]}, "
                              f"the specification gives {want[active]}")
        for active, latency in measured.items():
            by_active.setdefault(active, set()).add(latency)
    for active, values in sorted(by_active.items()):
        if len(values) > 1:
            errors.append(f"ACTIVE_S {active}: the latency depends on STAGES ({sorted(values)})")

    # Print the table for the integration notes
    actives = range(1, max(args.stages) + 1)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - ACTIVE_S")
    for stages in args.stages:
        print(f"     - STAGES = {stages}")
    for active in actives:
        print(f"   * - {active}")
        for stages, measured, _, _ in results:
            print(f"     - {measured[active]}" if active in measured else "     -")
    print()

    for error in errors:
        print(f"latency_table: FAIL {error}")
    if errors:
        print(f"latency_table: FAIL, {len(errors)} differences from {spec_name}")
        return 1
    print(f"latency_table: PASS, every latency of STAGES {args.stages} as in {spec_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
