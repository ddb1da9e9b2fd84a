#!/usr/bin/env python3
"""Runs the far end's cut-copy rule on the good design, on a spoiled transmit side and in its form before f1f9033."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile

FRAME_ERROR = ("dut_frames_wellformed", "SDF inside an open data frame")

# build, plusargs, expected verdict, expected first miss (check and text in its message)
SETS = {
    "check": [
        ("good", "+test=workload +seed=1 +period_ns=8", "pass", None),
        ("good", "+test=workload +seed=1 +period_ns=7.5", "pass", None),
        ("spoiled", "+test=workload +seed=1 +period_ns=8", "fail", FRAME_ERROR),
        ("spoiled", "+test=workload +seed=1 +period_ns=7.5", "fail", FRAME_ERROR),
        ("good", "+test=peak +seed=6 +period_ns=8", "pass", None),
        ("rule_before", "+test=peak +seed=6 +period_ns=8", "fail", ("dut_frames_wellformed", "port 2: SDF inside an open data frame")),
    ],
    # a broadcast accepted inside the copy of the replay's first frame
    "replayed_broadcast": [
        ("directed_good", "+test=replayed_broadcast +seed=1 +period_ns=8", "pass", None),
        ("directed_spoiled", "+test=replayed_broadcast +seed=1 +period_ns=8", "fail", FRAME_ERROR),
        ("directed_spoiled_rule_before", "+test=replayed_broadcast +seed=1 +period_ns=8", "fail", FRAME_ERROR),
    ],
}


def write_file(path, text):
    handle, part = tempfile.mkstemp(dir=os.path.dirname(path) or ".", prefix=".part-")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(part, path)


def run_case(builds, logs, case):
    build, plusargs, expected, miss = case
    binary = os.path.join(builds, build, "bench", "bench", "obj", "bench")
    log_path = os.path.join(logs, f"{build}-{plusargs.split()[0][6:]}-{plusargs.split()[-1][11:]}ns.log")
    if not os.access(binary, os.X_OK):
        return case, "fail", f"no bench binary at {binary}", log_path
    with open(log_path, "w") as log:
        try:
            status = subprocess.run([binary, "+verilator+seed+1"] + plusargs.split(), cwd=os.path.join(builds, build, "src"),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            return case, "fail", "no end within 600 s", log_path
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    misses = [line for line in lines if line.startswith("MISS ")]
    verdict = "pass" if verdicts and verdicts[-1] == "BENCH PASS" and status == 0 else "fail"
    first = misses[0] if misses else (verdicts[-1] if verdicts else f"no verdict, exit status {status}")
    if verdict != expected:
        return case, "fail", f"bench {verdict}: {first}", log_path
    if miss and not (misses and misses[0].startswith(f"MISS {miss[0]} ") and miss[1] in misses[0]):
        return case, "fail", f"first miss is not {miss[0]} with '{miss[1]}': {first}", log_path
    return case, "pass", first, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--builds", required=True, help="folder holding the scratch builds good, spoiled and rule_before")
    parser.add_argument("--set", choices=sorted(SETS), default="check")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    builds = os.path.abspath(args.builds)
    logs = os.path.join(builds, "logs")
    os.makedirs(logs, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(builds, logs, case), SETS[args.set]))

    lines = []
    build_width = max(len(case[0]) for case in SETS[args.set])
    plusargs_width = max(len(case[1]) for case in SETS[args.set])
    for (build, plusargs, expected, _), result, detail, log_path in results:
        lines.append(f"{result.upper():4}  {build:{build_width}}  {plusargs:{plusargs_width}}  expected {expected}: {detail}")
    failed = sum(result != "pass" for _, result, _, _ in results)
    lines.append(f"{len(results) - failed} passed, {failed} failed")
    write_file(os.path.join(builds, f"summary-{args.set}.txt"), "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
