#!/usr/bin/env python3
"""Runs the testbench over seeds, core clock periods and register clock phases, and writes a summary."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile
import time

TESTS = ["workload", "errors", "bcast", "nack", "credit", "lengths", "resets", "regreset", "bist", "restart",
         "room_sched", "peak"]

# periods from 7.5 to 9 ns, closer together around 8 ns
PERIODS = [7.5, 7.6, 7.7, 7.8, 7.9, 7.95, 7.97, 7.98, 7.99, 8.01, 8.03, 8.1, 8.2, 8.5, 9.0]
PHASES = [0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 1.75]
GRADE_PERIODS = [8.0, 7.5]


def full_set(tests):
    runs = []
    for test in [test for test in tests if test != "saturation"]:
        # each grade's core period: 25 seeds, 12 of them at an offset, and every offset
        for grade_period in GRADE_PERIODS:
            for seed in range(1, 26):
                runs.append((test, seed, grade_period, 0.0))
            for seed in range(1, 13):
                runs.append((test, seed, grade_period, 1.0))
            for phase in PHASES:
                runs.append((test, 1, grade_period, phase))
        for period in PERIODS:
            runs.append((test, 1, period, 0.0))
            runs.append((test, 2, period, 0.667))
    if "saturation" in tests:
        runs += [("saturation", 1, 8.0, 0.0), ("saturation", 2, 7.5, 0.5), ("saturation", 3, 9.0, 1.25)]
    return list(dict.fromkeys(runs))


def ci_set(tests):
    picks = [(2, 8.0, 0.667), (3, 7.97, 0.0), (4, 8.03, 1.333), (5, 7.5, 0.25), (6, 9.0, 1.0)]
    return [(test, seed, period, phase) for test in tests if test != "saturation" for seed, period, phase in picks]


def plusargs(test, seed, period, phase):
    # the resets run starts from a random state, as in sign-off's list, and its start varies with the seed
    if test == "resets":
        start = ["+verilator+rand+reset+2", f"+verilator+seed+{seed + 6}"]
    else:
        start = ["+verilator+seed+1"]
    return start + [f"+test={test}", f"+seed={seed}", f"+reg_phase_ns={phase:g}", f"+period_ns={period:g}"]


def run_name(test, seed, period, phase):
    return f"{test}-seed{seed}-period{period:g}-phase{phase:g}"


def write_file(path, text):
    folder = os.path.dirname(path) or "."
    handle, part = tempfile.mkstemp(dir=folder, prefix=".part-")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(part, path)


def judge(log, status, timed_out):
    """Result and first failing check of one run, by sign-off's rule: the last bench line is BENCH PASS."""
    verdicts = [line for line in log if line.startswith("BENCH ")]
    misses = [line for line in log if line.startswith("MISS ")]
    errors = [line for line in log if line.startswith("%Error") or "Assertion failed" in line]
    first = ""
    detail = ""
    if misses:
        first, _, detail = misses[0][5:].partition(" ")
    if timed_out:
        return "fail", first or "time limit", detail or "no end within the sweep's time limit"
    if errors:
        return "fail", first or "simulator error", detail or errors[0]
    if status != 0 and not verdicts:
        return "fail", first or "crash", detail or f"exit status {status}"
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        return "fail", first or "no BENCH PASS", detail or (verdicts[-1] if verdicts else "no verdict line")
    if status != 0:
        return "fail", first or "exit status", f"exit status {status}"
    return "pass", "", ""


def run_one(bench, root, logs, limit, run):
    test, seed, period, phase = run
    name = run_name(*run)
    command = [bench] + plusargs(*run)
    part = os.path.join(logs, f".{name}.log")
    start = time.monotonic()
    timed_out = False
    with open(part, "w") as out:
        try:
            status = subprocess.run(command, cwd=root, stdout=out, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = -1
            timed_out = True
    seconds = time.monotonic() - start
    path = os.path.join(logs, f"{name}.log")
    os.replace(part, path)
    with open(path, errors="replace") as log_file:
        log = [line.rstrip("\n") for line in log_file]
    result, first, detail = judge(log, status, timed_out)
    return {"test": test, "seed": seed, "period": period, "phase": phase, "result": result, "seconds": seconds,
            "first": first, "detail": detail, "command": " ".join(command), "log": path}


def tsv(rows):
    lines = ["test\tseed\tperiod_ns\treg_phase_ns\tresult\tseconds\tfirst_failing_check\tdetail\tcommand"]
    for row in rows:
        lines.append("\t".join([row["test"], str(row["seed"]), f"{row['period']:g}", f"{row['phase']:g}", row["result"],
                                f"{row['seconds']:.1f}", row["first"], row["detail"].replace("\t", " "), row["command"]]))
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def rst(rows, sweep, bench, wall, jobs):
    failed = [row for row in rows if row["result"] != "pass"]
    busy = sum(row["seconds"] for row in rows)
    lines = ["Bench sweep", "===========", "",
             f"Sweep ``{sweep}``: {len(rows)} runs of ``{bench}``, {len(rows) - len(failed)} passed and {len(failed)} failed. "
             f"The runs took {busy:.0f} s of simulation together, {wall:.0f} s of wall time with {jobs} at once.", ""]
    per_test = []
    for test in dict.fromkeys(row["test"] for row in rows):
        mine = [row for row in rows if row["test"] == test]
        bad = [row for row in mine if row["result"] != "pass"]
        per_test.append([f"``{test}``", str(len(mine)), str(len(bad)), f"{max(row['seconds'] for row in mine):.1f}"])
    lines += rst_table(["test", "runs", "failed", "longest run (s)"], per_test)
    if failed:
        lines += ["", "Failed runs, with the first failing check:", ""]
        lines += rst_table(["test", "seed", "period (ns)", "register clock offset (ns)", "first failing check"],
                           [[f"``{row['test']}``", str(row["seed"]), f"{row['period']:g}", f"{row['phase']:g}",
                             f"``{row['first']}``: {row['detail']}"] for row in failed])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench binary built by sign-off's bench check")
    parser.add_argument("--sweep", choices=["full", "ci"], default="full")
    parser.add_argument("--tests", default="", help="comma-separated tests; default every test of the set")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for one run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", action="store_true", help="print the runs and run nothing")
    args = parser.parse_args()

    known = TESTS + ["saturation"]
    tests = [test for test in args.tests.replace(" ", ",").split(",") if test] or (known if args.sweep == "full" else TESTS)
    unknown = [test for test in tests if test not in known]
    if unknown:
        print(f"unknown tests: {', '.join(unknown)}", file=sys.stderr)
        return 2
    runs = full_set(tests) if args.sweep == "full" else ci_set(tests)
    if not runs:
        print("no runs in this selection", file=sys.stderr)
        return 2
    if args.list:
        for run in runs:
            print(run_name(*run), " ".join(plusargs(*run)))
        return 0
    if not os.access(args.bench, os.X_OK):
        print(f"FAIL no bench binary at {args.bench}", file=sys.stderr)
        return 1

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    bench = os.path.abspath(args.bench)
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)
    start = time.monotonic()
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, bench, root, logs, args.time_limit, run) for run in runs]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            row = future.result()
            rows.append(row)
            if row["result"] != "pass":
                print(f"[{done}/{len(runs)}] FAIL {run_name(row['test'], row['seed'], row['period'], row['phase'])}: "
                      f"{row['first']}", flush=True)
    wall = time.monotonic() - start
    order = {run: index for index, run in enumerate(runs)}
    rows.sort(key=lambda row: order[(row["test"], row["seed"], row["period"], row["phase"])])
    write_file(os.path.join(args.out, "summary.tsv"), tsv(rows))
    write_file(os.path.join(args.out, "summary.rst"), rst(rows, args.sweep, args.bench, wall, args.jobs))
    failed = sum(row["result"] != "pass" for row in rows)
    print(f"sweep {args.sweep}: {len(rows)} runs, {failed} failed, {wall:.0f} s; summary in {args.out}/summary.rst")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
