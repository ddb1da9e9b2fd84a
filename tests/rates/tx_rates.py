#!/usr/bin/env python3
"""Runs the rate test of the scratch bench over channel counts, frame lengths and clock periods, and writes the table."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

CHANNELS = [1, 2, 3, 4, 16]
# packet bytes: one frame of 32 data words, or of 4 (one s_axis beat)
FRAMES = [("long", 128), ("short", 16)]
PERIODS = [8.0, 7.5]
PORT = 1
SEED = 1

RATE = re.compile(r"^RATE port (\d+) channels (\d+) bytes (\d+) period_ns ([\d.]+) cycles (\d+) words (\d+) data_words (\d+) "
                  r"control_words (\d+) idle_runs (\d+) mbps (\d+)$")
TURNAROUND = re.compile(r"^RATE slot turnaround ([\d.]+) cycles")
CREDIT = re.compile(r"^RATE credit return ([\d.]+) cycles")
FRAMES_LINE = re.compile(r"^RATE frames per channel:(.*)$")


def write_file(path, text):
    handle, part = tempfile.mkstemp(dir=os.path.dirname(path) or ".", prefix=".part-")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(part, path)


def run_one(bench, logs, run):
    name, length, channels, period = run
    binary = os.path.join(bench, "bench", "bench", "obj", "bench")
    command = [binary, "+verilator+seed+1", "+test=rates", f"+seed={SEED}", f"+period_ns={period:g}", f"+rate_port={PORT}",
               f"+rate_channels={channels}", f"+rate_bytes={length}"]
    log_path = os.path.join(logs, f"{name}-{channels}ch-{period:g}ns.log")
    row = {"frames": name, "bytes": length, "channels": channels, "period": period, "log": log_path, "command": " ".join(command)}
    if not os.access(binary, os.X_OK):
        row["error"] = f"no bench binary at {binary}"
        return row
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=os.path.join(bench, "src"), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=600).returncode
        except subprocess.TimeoutExpired:
            row["error"] = "no end within 600 s"
            return row
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    misses = [line for line in lines if line.startswith("MISS ")]
    for line in lines:
        if match := RATE.match(line):
            row.update(cycles=int(match[5]), words=int(match[6]), data_words=int(match[7]), control_words=int(match[8]),
                       idle_runs=int(match[9]), mbps=int(match[10]))
        elif match := TURNAROUND.match(line):
            row["turnaround"] = float(match[1])
        elif match := CREDIT.match(line):
            row["credit"] = float(match[1])
        elif match := FRAMES_LINE.match(line):
            row["per_channel"] = match[1].strip()
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        row["error"] = misses[0] if misses else f"no BENCH PASS, exit status {status}"
    elif "mbps" not in row:
        row["error"] = "no RATE line"
    return row


def table(rows):
    header = ["frames", "channels", "words in window", "Mb/s at 8.0 ns", "Mb/s at 7.5 ns", "share of line", "payload share",
              "EDF to next SDF of its channel (cycles)", "frames per channel"]
    lines = [header]
    for name, length in FRAMES:
        for channels in CHANNELS:
            pair = [row for row in rows if row["frames"] == name and row["channels"] == channels]
            failed = [row for row in pair if "error" in row]
            if failed or len(pair) != len(PERIODS):
                reason = failed[0]["error"] if failed else "runs missing"
                lines.append([f"{name} ({length // 4} words)", str(channels), "FAIL", reason] + [""] * 5)
                continue
            by_period = {row["period"]: row for row in pair}
            slow, fast = by_period[8.0], by_period[7.5]
            def both(key, form):
                values = [form(slow[key]), form(fast[key])]
                return values[0] if values[0] == values[1] else " / ".join(values)
            lines.append([
                f"{name} ({length // 4} words)", str(channels), both("words", str) + f" of {slow['cycles']}",
                f"{slow['mbps']:,}", f"{fast['mbps']:,}",
                both("words", lambda words: f"{100.0 * words / slow['cycles']:.1f}%"),
                both("data_words", lambda words: f"{100.0 * words / slow['cycles']:.1f}%"),
                both("turnaround", lambda cycles: f"{cycles:.1f}"), slow.get("per_channel", "")])
    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="scratch bench folder made by scripts/scratch_bench.py")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bench = os.path.abspath(args.bench)
    logs = os.path.join(os.path.abspath(args.out), "logs")
    os.makedirs(logs, exist_ok=True)
    runs = [(name, length, channels, period) for name, length in FRAMES for period in PERIODS for channels in CHANNELS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda run: run_one(bench, logs, run), runs))

    notes = (f"Port {PORT}, seed {SEED}: frames always waiting at the source for channels 0 to N-1 of that port, no traffic "
             "toward the port, no NACK, the far end freeing each receive slot when it accepts the frame; a warm-up of "
             "1,000 cycles, then the window. Mb/s counts the non-IDLE words on the port's lane output as the bench's "
             "tx_line_mbps does, for this one lane: its line is 4,000 Mb/s at 8.0 ns and 4,267 Mb/s at 7.5 ns (the bench's "
             "figure adds four lanes, 16,000 and 17,067). The share counts the same words per cycle, the payload share "
             "the data words alone.\n\n")
    write_file(os.path.join(args.out, "tx_rates.txt"), notes + table(rows))
    tsv = ["frames\tbytes\tchannels\tperiod_ns\tcycles\twords\tdata_words\tcontrol_words\tidle_runs\tmbps\tturnaround\tcredit\tper_channel\terror\tcommand"]
    for row in rows:
        tsv.append("\t".join(str(row.get(key, "")) for key in ["frames", "bytes", "channels", "period", "cycles", "words", "data_words",
                                                              "control_words", "idle_runs", "mbps", "turnaround", "credit",
                                                              "per_channel", "error", "command"]))
    write_file(os.path.join(args.out, "tx_rates.tsv"), "\n".join(tsv) + "\n")
    print(open(os.path.join(args.out, "tx_rates.txt")).read(), end="")
    failed = [row for row in rows if "error" in row]
    print(f"{len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
