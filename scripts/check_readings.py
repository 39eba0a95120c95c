#!/usr/bin/env python3
"""Compare the flow's final setup reading of the routed lane with the sign-off's, endpoint by endpoint."""
import argparse
import statistics
import sys


def signoff_endpoints(path, mode, count):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"] and len(fields) >= 6:
                rows.append((float(fields[4]), fields[5]))
    if not rows:
        sys.exit(f"check_readings: no setup slack rows in {path} ({mode})")
    rows.sort()
    return rows[:count]


def flow_slacks(path):
    slacks, worst = {}, None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 2:
                worst = float(fields[1])
            elif fields[0] == "slack" and len(fields) == 3:
                slacks[fields[1]] = float(fields[2])
            else:
                sys.exit(f"check_readings: {path}:{number}: unparsed line")
    if worst is None:
        sys.exit(f"check_readings: {path} has no worst slack")
    return worst, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of func at SS")
    parser.add_argument("--endpoints", help="write the sign-off's worst endpoints here and stop")
    parser.add_argument("--flow", help="the flow's slacks at those endpoints")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--table", help="write each endpoint's two readings here")
    args = parser.parse_args()

    worst_signoff = signoff_endpoints(args.signoff, "func SS", args.count)
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            out.writelines(f"{name}\n" for _, name in worst_signoff)
        return 0

    worst_flow, flow = flow_slacks(args.flow)
    gaps, failed = [], []
    lines = ["endpoint\tsignoff_ps\tflow_ps\tgap_ps"]
    for slack, name in worst_signoff:
        if name not in flow:
            failed.append(f"{name}: no flow reading")
            continue
        gap = (flow[name] - slack) * 1e3
        gaps.append(gap)
        lines.append(f"{name}\t{slack * 1e3:.1f}\t{flow[name] * 1e3:.1f}\t{gap:+.1f}")
        if abs(gap) > args.tolerance_ps:
            failed.append(f"{name}: flow {flow[name] * 1e3:.1f} ps, sign-off {slack * 1e3:.1f} ps ({gap:+.1f})")
    if worst_flow < 0:
        failed.append(f"flow's worst setup slack {worst_flow * 1e3:.1f} ps")
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(lines) + "\n")

    print(f"readings: {len(gaps)} endpoints, gap flow minus sign-off mean {statistics.mean(gaps):+.1f} ps, "
          f"from {min(gaps):+.1f} to {max(gaps):+.1f} ps; worst setup flow {worst_flow * 1e3:.1f} ps, "
          f"sign-off {worst_signoff[0][0] * 1e3:.1f} ps")
    for item in failed[:20]:
        print(f"fail {item}")
    if len(failed) > 20:
        print(f"fail ... {len(failed) - 20} more")
    print("READINGS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
