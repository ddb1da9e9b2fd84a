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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.020)
    arguments = parser.parse_args()

    lines = []
    worst_difference = 0.0
    for name, (corner, delay, check) in CORNERS.items():
        flow = read_flow(arguments.reports / f"endpoints_{name}.tsv")
        signoff = read_signoff(arguments.signoff / "timing" / arguments.mode / corner / "sta.tsv", delay, check)
        ranked = sorted(signoff.items(), key=lambda item: item[1])[: arguments.count]
        lines += [f"{arguments.level}, {check} at the {name} corner ({arguments.mode} mode)", ""]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        lines += ["   * - endpoint", "     - sign-off (ns)", "     - flow (ns)", "     - flow - sign-off (ns)"]
        for endpoint, slack in ranked:
            if endpoint in flow:
                difference = flow[endpoint] - slack
                worst_difference = max(worst_difference, abs(difference))
                flow_text = f"{flow[endpoint]:.3f}"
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
