import argparse
import pathlib
import sys

# the flow's worst endpoints against sign-off's slack at the same endpoints, as an
# reStructuredText table; sign-off's run gives the order

CORNERS = {"slow": ("slow_1p08V_125C", "max", "setup"), "fast": ("fast_1p32V_m40C", "min", "hold")}


def read_flow(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        slacks[fields[2]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def read_signoff(path, delay, check):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"{path}:{number}: unparsed slack line: {line}")
        if fields[1] != delay or fields[2] != check:
            continue
        endpoint = fields[5]
        slack = float(fields[4])
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"{path}: no {check} slack")
    return slacks


def compare(flow, signoff, count):
    ranked = sorted(signoff.items(), key=lambda item: item[1])[:count]
    return [(endpoint, slack, flow.get(endpoint)) for endpoint, slack in ranked]


def stage_summary(arguments):
    # flow - sign-off over sign-off's worst endpoints, for each stage's estimate
    lines = []
    for name, (corner, delay, check) in CORNERS.items():
        signoff = read_signoff(arguments.signoff / "timing" / arguments.mode / corner / "sta.tsv", delay, check)
        lines += [f"{arguments.level}, {check} at the {name} corner ({arguments.mode} mode), "
                  f"sign-off's worst {arguments.count} endpoints", ""]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        lines += ["   * - stage", "     - least (ns)", "     - median (ns)", "     - most (ns)", "     - not listed"]
        for stage in arguments.stages.split(","):
            path = arguments.reports / f"endpoints_{stage}_{name}.tsv"
            if not path.exists():
                continue
            rows = compare(read_flow(path), signoff, arguments.count)
            differences = sorted(flow - slack for _, slack, flow in rows if flow is not None)
            missing = sum(1 for _, _, flow in rows if flow is None)
            if not differences:
                lines += [f"   * - {stage}", "     -", "     -", "     -", f"     - {missing}"]
                continue
            median = differences[len(differences) // 2]
            lines += [f"   * - {stage}", f"     - {differences[0]:+.3f}", f"     - {median:+.3f}",
                      f"     - {differences[-1]:+.3f}", f"     - {missing}"]
        lines.append("")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.020)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--stages", help="comma-separated stages: a summary of each against sign-off")
    arguments = parser.parse_args()
    if arguments.stages:
        return stage_summary(arguments)

    lines = []
    worst_difference = 0.0
    for name, (corner, delay, check) in CORNERS.items():
        flow = read_flow(arguments.reports / f"endpoints_{arguments.stage}_{name}.tsv")
        signoff = read_signoff(arguments.signoff / "timing" / arguments.mode / corner / "sta.tsv", delay, check)
        lines += [f"{arguments.level}, {check} at the {name} corner ({arguments.mode} mode)", ""]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        lines += ["   * - endpoint", "     - sign-off (ns)", "     - flow (ns)", "     - flow - sign-off (ns)"]
        for endpoint, slack, flow_slack in compare(flow, signoff, arguments.count):
            if flow_slack is not None:
                difference = flow_slack - slack
                worst_difference = max(worst_difference, abs(difference))
                flow_text = f"{flow_slack:.3f}"
                difference_text = f"{difference:+.3f}"
            else:
                worst_difference = float("inf")
                flow_text = "not among the flow's worst"
                difference_text = ""
            lines += [f"   * - ``{endpoint}``", f"     - {slack:.3f}", f"     - {flow_text}", f"     - {difference_text}"]
        lines.append("")
    lines.append(f"Largest difference: {worst_difference:.3f} ns, against {arguments.tolerance:.3f} ns.")
    print("\n".join(lines))
    return 0 if worst_difference <= arguments.tolerance else 1


if __name__ == "__main__":
    sys.exit(main())
