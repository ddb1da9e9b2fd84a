#!/usr/bin/env python3
"""Runs the workload's variants on the scratch benches and writes the table of line rates."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

NUM_VCS = [16, 4]
ORDERS = ["rotation", "random"]
# channel limit of the source: 8 frames, as in the sign-off run, or none
DEPTHS = [8, 0]
# the far ends' NACKs: 1, as in the sign-off run, about one every 500 cycles a port, half of them after a
# deaf stretch; 0, a link without faults, where no word is replayed and every lane word crosses s_axis
NACKS = [1, 0]
PERIODS = [8.0, 7.5]
SEEDS = [1, 2, 3, 4]
# the line-rate checks measure the variant; every other check must pass in it
RATE_CHECKS = {"workload_tx_line_rate", "workload_rx_line_rate"}
# without NACKs the workload's count of NACKs measured fails too, and that is all it may add
CLEAN_CHECKS = RATE_CHECKS | {"workload_replays_measured"}
LIMIT_S = 600

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
SETTINGS = re.compile(r"^RATES settings num_vc (\d+) src_order (\w+) src_vc_depth (\d+) far_nacks (\d+)$")
WINDOW = re.compile(r"^RATES window cycles (\d+) s_axis_beats (\d+) s_axis_stalls (\d+) port_words (\d+) (\d+) (\d+) (\d+)$")
SENT = re.compile(r"^workload window: (\d+) words sent, (\d+) of them in replays; (\d+) words received$")
REPEATS = re.compile(r"^workload source: ports in random order, (\d+) frames up to the window's end after one to the same port$")
MISS = re.compile(r"^MISS (\w+) at cycle \d+: ")
FIGURES = ["window_start_ns", "window_end_ns", "tx_line_mbps", "rx_line_mbps", "nack_to_replay_cycles"]


def write_file(path, text):
    handle, part = tempfile.mkstemp(dir=os.path.dirname(path) or ".", prefix=".part-")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(part, path)


def run_name(run):
    num_vc, order, depth, nacks, period, seed = run
    return f"vc{num_vc}-{order}-depth{depth}-{'nacks' if nacks else 'clean'}-{period:g}ns-seed{seed}"


def plusargs(run):
    num_vc, order, depth, nacks, period, seed = run
    return ["+verilator+seed+1", "+test=workload", f"+seed={seed}", f"+period_ns={period:g}", f"+src_order={order}",
            f"+src_vc_depth={depth}", f"+far_nacks={nacks}"]


# A figure that is missing or that a line does not give in the expected form fails the run, as
# does any check other than the two line rates (and, without NACKs, the count of NACKs measured), as
# does a run without NACKs that replayed a word or one with NACKs that replayed none.
def judge(run, lines, status):
    num_vc, order, depth, nacks, period, seed = run
    row = {"figures": {}, "misses": [], "errors": []}
    for line in lines:
        if line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match or match[1] in row["figures"]:
                row["errors"].append(f"unparsed or repeated line: {line}")
            else:
                row["figures"][match[1]] = int(match[2])
        elif line.startswith("RATES "):
            if match := SETTINGS.match(line):
                row["settings"] = (int(match[1]), match[2], int(match[3]), int(match[4]))
            elif match := WINDOW.match(line):
                row["cycles"] = int(match[1])
                row["beats"] = int(match[2])
                row["stalls"] = int(match[3])
                row["port_words"] = [int(match[i]) for i in range(4, 8)]
            else:
                row["errors"].append(f"unparsed line: {line}")
        elif line.startswith("workload window: "):
            if match := SENT.match(line):
                row["sent"] = int(match[1])
                row["replayed"] = int(match[2])
                row["received"] = int(match[3])
            else:
                row["errors"].append(f"unparsed line: {line}")
        elif line.startswith("workload source: "):
            if match := REPEATS.match(line):
                row["repeats"] = int(match[1])
            else:
                row["errors"].append(f"unparsed line: {line}")
        elif line.startswith("MISS "):
            match = MISS.match(line)
            row["misses"].append(match[1] if match else line)

    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    for name in FIGURES:
        if name not in row["figures"]:
            row["errors"].append(f"no FIGURE {name}")
    for key, what in [("settings", "settings"), ("cycles", "window counts"), ("sent", "window words")]:
        if key not in row:
            row["errors"].append(f"no line with the {what}")
    if "settings" in row and row["settings"] != (num_vc, order, depth, nacks):
        row["errors"].append(f"bench ran num_vc {row['settings'][0]}, {row['settings'][1]}, depth {row['settings'][2]}, "
                             f"far_nacks {row['settings'][3]}")
    if (order == "random") != ("repeats" in row):
        row["errors"].append("port order line missing" if order == "random" else "port order line in a rotation run")
    if not verdicts:
        row["errors"].append(f"no BENCH verdict, exit status {status}")
    elif verdicts[-1] == "BENCH PASS" and (status != 0 or row["misses"]):
        row["errors"].append(f"BENCH PASS with exit status {status} and {len(row['misses'])} misses")
    elif verdicts[-1] == "BENCH FAIL" and not row["misses"]:
        row["errors"].append("BENCH FAIL without a MISS line")
    others = sorted(set(row["misses"]) - (RATE_CHECKS if nacks else CLEAN_CHECKS))
    if others:
        row["errors"].append("failed checks: " + ", ".join(others))

    # the figures must agree with the window's own counts
    if not row["errors"]:
        figures = row["figures"]
        window_ns = figures["window_end_ns"] - figures["window_start_ns"]
        if (row["replayed"] > 0) != bool(nacks):
            row["errors"].append(f"{row['replayed']} words replayed in a run with far_nacks {nacks}")
        elif sum(row["port_words"]) != row["sent"]:
            row["errors"].append(f"lane words {row['port_words']} do not add up to {row['sent']}")
        elif window_ns <= 0 or row["sent"] * 32 * 1000 // window_ns != figures["tx_line_mbps"]:
            row["errors"].append(f"tx_line_mbps {figures['tx_line_mbps']} is not {row['sent']} words in {window_ns} ns")
        elif row["received"] * 32 * 1000 // window_ns != figures["rx_line_mbps"]:
            row["errors"].append(f"rx_line_mbps {figures['rx_line_mbps']} is not {row['received']} words in {window_ns} ns")
    return row


def run_one(benches, logs, run, from_logs):
    log_path = os.path.join(logs, run_name(run) + ".log")
    status = 0
    if not from_logs:
        binary = benches[run[0]]
        part = os.path.join(logs, "." + run_name(run) + ".log")
        with open(part, "w") as log:
            try:
                status = subprocess.run([binary] + plusargs(run), cwd=os.path.join(os.path.dirname(binary), "..", "..", "..", "src"),
                                        stdout=log, stderr=subprocess.STDOUT, timeout=LIMIT_S).returncode
            except subprocess.TimeoutExpired:
                status = f"no end within {LIMIT_S} s"
        os.replace(part, log_path)
    if not os.path.exists(log_path):
        return {"run": run, "log": log_path, "errors": ["no log"], "misses": [], "figures": {}}
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    row = judge(run, lines, status)
    row["run"] = run
    row["log"] = log_path
    return row


def span(values, form="{:,}"):
    low, high = min(values), max(values)
    return form.format(low) if low == high else form.format(low) + " to " + form.format(high)


def text_table(header, lines):
    lines = [line + [""] * (len(header) - len(line)) for line in lines]
    widths = [max(len(line[i]) for line in [header] + lines) for i in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header] + lines]
    text.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(text) + "\n"


def tables(rows):
    by_run = {row["run"]: row for row in rows}
    case_lines = []
    for nacks, num_vc, order, depth in [(nacks, num_vc, order, depth) for nacks in NACKS for num_vc in NUM_VCS
                                        for order in ORDERS for depth in DEPTHS]:
        line = ["yes" if nacks else "none", str(num_vc), order, str(depth) if depth else "none"]
        case = [by_run[(num_vc, order, depth, nacks, period, seed)] for period in PERIODS for seed in SEEDS]
        if any(row["errors"] for row in case):
            case_lines.append(line + ["FAIL"])
            continue
        for period in PERIODS:
            chosen = [row for row in case if row["run"][4] == period]
            line.append(span([row["figures"]["tx_line_mbps"] for row in chosen]))
            line.append(span([row["figures"]["rx_line_mbps"] for row in chosen]))
        line.append(span([100.0 * row["sent"] / (4 * row["cycles"]) for row in case], "{:.1f}%"))
        line.append(span([100.0 * row["replayed"] / row["sent"] for row in case], "{:.1f}%"))
        line.append(span([row["beats"] / row["cycles"] for row in case], "{:.2f}"))
        line.append(f"{sum(1 for row in case if 'workload_tx_line_rate' in row['misses'])} of {len(case)}")
        case_lines.append(line)
    case_header = ["far NACKs", "NUM_VC", "port order", "channel limit", "tx Mb/s 8.0 ns", "rx Mb/s 8.0 ns", "tx Mb/s 7.5 ns",
                   "rx Mb/s 7.5 ns", "tx share of line", "replayed", "s_axis beats a cycle", "tx under limit"]

    run_lines = []
    for row in rows:
        num_vc, order, depth, nacks, period, seed = row["run"]
        line = ["yes" if nacks else "none", str(num_vc), order, str(depth) if depth else "none", f"{period:g}", str(seed)]
        if row["errors"]:
            run_lines.append(line + ["FAIL", row["errors"][0]])
            continue
        least = min(row["port_words"])
        line += [f"{row['figures']['tx_line_mbps']:,}", f"{row['figures']['rx_line_mbps']:,}",
                 f"{100.0 * row['sent'] / (4 * row['cycles']):.1f}%", f"{100.0 * least / row['cycles']:.1f}%",
                 f"{100.0 * row['replayed'] / row['sent']:.1f}%", f"{row['beats'] / row['cycles']:.2f}",
                 f"{row['stalls'] / row['cycles']:.2f}", str(row.get("repeats", "")),
                 " ".join(sorted(set(row["misses"]))) or "BENCH PASS"]
        run_lines.append(line)
    run_header = ["far NACKs", "NUM_VC", "port order", "channel limit", "period ns", "seed", "tx Mb/s", "rx Mb/s", "tx share",
                  "least lane", "replayed", "s_axis beats", "s_axis stalls", "repeats", "verdict"]
    return text_table(case_header, case_lines), text_table(run_header, run_lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", action="append", default=[], help="NUM_VC=BINARY: the scratch bench built with that NUM_VC")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-logs", action="store_true", help="judge the logs already in OUT/logs without running the bench")
    args = parser.parse_args()

    benches = {}
    for item in args.bench:
        num_vc, _, binary = item.partition("=")
        benches[int(num_vc)] = os.path.abspath(binary)
    out = os.path.abspath(args.out)
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    if not args.from_logs:
        missing = [num_vc for num_vc in NUM_VCS if num_vc not in benches or not os.access(benches[num_vc], os.X_OK)]
        if missing:
            print(f"FAIL no bench binary for NUM_VC {', '.join(map(str, missing))}")
            return 1

    runs = [(num_vc, order, depth, nacks, period, seed) for nacks in NACKS for num_vc in NUM_VCS for order in ORDERS
            for depth in DEPTHS for period in PERIODS for seed in SEEDS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda run: run_one(benches, logs, run, args.from_logs), runs))

    cases, per_run = tables(rows)
    notes = ("The workload run of the bench with +src_order, +src_vc_depth and +far_nacks, seeds 1 to 4, one repetition each. "
             "Far NACKs yes is the workload's schedule of NACKs; none is a link without faults, where every word sent "
             "crossed s_axis. tx and rx "
             "count the non-IDLE words on the four lane outputs and inputs in the 3,000-cycle window, as tx_line_mbps and "
             "rx_line_mbps do; the line is 16,000 Mb/s at 8.0 ns and 17,066 Mb/s at 7.5 ns, and the limits are 15,800 and "
             "16,853. Rotation with a limit of 8 and the far NACKs is the sign-off workload; replayed is the share of words sent "
             "that were replays.\n\n")
    detail = ("\nPer run. The shares are of the four lanes' cycles and, for the least lane, of its own; replayed is the share "
              "of words sent that were replays; s_axis beats and stalls (valid without ready) are per cycle of the window; "
              "repeats are the frames, up to the window's end, that the random order sent to the port of the frame "
              "before because no other port had one to offer.\n\n")
    text = notes + cases + detail + per_run
    write_file(os.path.join(out, "workload_rates.txt"), text)
    tsv = ["num_vc\torder\tdepth\tfar_nacks\tperiod_ns\tseed\ttx_mbps\trx_mbps\tsent\treplayed\treceived\tcycles\ts_axis_beats"
           "\ts_axis_stalls\tport_words\trepeats\tmisses\terrors\tcommand"]
    for row in rows:
        num_vc = row["run"][0]
        tsv.append("\t".join(str(value) for value in list(row["run"]) + [
            row["figures"].get("tx_line_mbps", ""), row["figures"].get("rx_line_mbps", ""), row.get("sent", ""),
            row.get("replayed", ""), row.get("received", ""), row.get("cycles", ""), row.get("beats", ""), row.get("stalls", ""),
            " ".join(map(str, row.get("port_words", []))), row.get("repeats", ""), " ".join(sorted(set(row["misses"]))),
            "; ".join(row["errors"]), " ".join([benches.get(num_vc, "bench")] + plusargs(row["run"]))]))
    write_file(os.path.join(out, "workload_rates.tsv"), "\n".join(tsv) + "\n")
    print(text, end="")

    failed = [row for row in rows if row["errors"]]
    for row in failed:
        print(f"FAIL {run_name(row['run'])}: {'; '.join(row['errors'])} ({row['log']})")
    print(f"{len(rows) - len(failed)} of {len(rows)} runs measured, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
