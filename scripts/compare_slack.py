# Slack comparison of two constraint sets

import argparse
import re
import sys

LINE = re.compile(r"^(setup|hold) (worst|end) (\S+)(?: (-?[0-9.]+))?$")


def read_report(path):
    figures = {"setup": {"worst": None, "ends": {}}, "hold": {"worst": None, "ends": {}}}
    title = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("level ") or line.startswith("clock "):
                title = title or line
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unreadable line '{line}'")
            check, kind, first, second = match.groups()
            if kind == "worst":
                figures[check]["worst"] = float(first)
            else:
                figures[check]["ends"].setdefault(first, float(second))
    for check in ("setup", "hold"):
        if figures[check]["worst"] is None or not figures[check]["ends"]:
            raise ValueError(f"{path}: no {check} figures")
    return title, figures


def worst_end(ends):
    return min(ends.items(), key=lambda item: (item[1], item[0]))


def compare(reference, candidate, tolerance):
    problems = []
    for check in ("setup", "hold"):
        ours, theirs = reference[check], candidate[check]
        difference = theirs["worst"] - ours["worst"]
        end, slack = worst_end(ours["ends"])
        other_end, other_slack = worst_end(theirs["ends"])
        print(f"compare_slack: {check}: worst {ours['worst']:.3f} and {theirs['worst']:.3f} ps "
              f"({difference:+.3f}), endpoint {end} and {other_end}", flush=True)
        if abs(difference) > tolerance:
            problems.append(f"{check} worst slack differs by {difference:+.3f} ps")

        # Accept another worst endpoint only where it ties with ours within the tolerance
        if other_end != end:
            tie = theirs["ends"].get(end)
            if tie is None or abs(tie - other_slack) > tolerance or abs(slack - other_slack) > tolerance:
                problems.append(f"{check} worst endpoint {other_end}, not {end}")

        # Hold every endpoint that both lists give to the tolerance
        for name in sorted(set(ours["ends"]) & set(theirs["ends"])):
            step = theirs["ends"][name] - ours["ends"][name]
            if abs(step) > tolerance:
                problems.append(f"{check} slack of {name} differs by {step:+.3f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="timing with the project's constraints")
    parser.add_argument("candidate", help="timing with the written SDC")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    try:
        title, reference = read_report(args.reference)
        _, candidate = read_report(args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_slack: FAIL: {error}", flush=True)
        return 1
    print(f"compare_slack: {title}", flush=True)
    problems = compare(reference, candidate, args.tolerance)
    for problem in problems:
        print(f"compare_slack: FAIL: {problem}", flush=True)
    if problems:
        return 1
    print(f"compare_slack: pass within {args.tolerance} ps", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
