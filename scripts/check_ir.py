#!/usr/bin/env python3
"""IR drop of both levels at 1.25 times power"""

import argparse
import importlib.util
import json
import os
import sys

# Target of the specification: static drop at 1.25 times each workload's power, percent of the supply
SCALE = 1.25
LIMIT_PCT = 3.0

# Sign-off runs of each workload, by the ending of their configuration's name
WORKLOADS = {"functional peak": "", "shift": "_shift"}
LEVELS = ("nhr_slice", "nhr_top")


def log(text):
    print(f"check_ir: {text}", flush=True)


def read_reports(folder):
    """Each run's report, or the reason it can't be read."""
    reports = {}
    for ending in WORKLOADS.values():
        for level in LEVELS:
            name = level + ending
            path = os.path.join(folder, name, "report.json")
            try:
                with open(path) as handle:
                    reports[name] = json.load(handle)
            except OSError as error:
                reports[name] = f"{path} can't be read ({error.strerror})"
            except ValueError as error:
                reports[name] = f"{path} is no JSON ({error})"
    return reports


def drop_of(reports, name):
    """The run's drop in percent, or the reason there is none."""
    report = reports[name]
    if isinstance(report, str):
        return report
    if report.get("name") != name:
        return f"the report in {name}/ is of {report.get('name')}"
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status not in ("pass", "fail", "open"):
        return f"{name}'s ir check did not judge the drop ({status or 'not in the report'})"
    drop = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        return f"{name}'s report has no ir_drop_pct"
    return float(drop)


def main():
    parser = argparse.ArgumentParser(description="Add the levels' static IR drops, scale them to 1.25 times power, and hold"
                                     " the sum to the specification's 3% for each workload.")
    parser.add_argument("folder", nargs="?", default="build/signoff", help="the folder that holds each run's NAME/report.json")
    parser.add_argument("--case", help="a bad input: a Python file whose apply(reports) spoils the reports, and whose EXPECT"
                        " names the workload that must fail; the exit status is then 0 only if it fails")
    args = parser.parse_args()

    reports = read_reports(args.folder)
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        log(f"case {os.path.basename(args.case)}: {case.__doc__.strip()}")
        case.apply(reports)

    # Static drop is linear in current, so each level's drop scales with its power
    # The reports give each level's worst rail, so the sum is an upper bound on any one rail's.
    failed = []
    for workload, ending in WORKLOADS.items():
        drops = [drop_of(reports, level + ending) for level in LEVELS]
        missing = [drop for drop in drops if isinstance(drop, str)]
        if missing:
            log(f"FAIL {workload}: {'; '.join(missing)}")
            failed.append(workload)
            continue
        total = sum(drops)
        scaled = SCALE * total
        text = (f"{workload}: " + " + ".join(f"{level} {drop:.3f}%" for level, drop in zip(LEVELS, drops))
                + f" = {total:.3f}% at the workload's power, {scaled:.3f}% at {SCALE:g} times (at most {LIMIT_PCT:g}%)")
        if scaled > LIMIT_PCT:
            failed.append(workload)
        log(f"{'FAIL' if scaled > LIMIT_PCT else 'PASS'} {text}")

    # A bad case passes only where the workload it names fails
    if args.case:
        if case.EXPECT in failed:
            log(f"case rejected by {case.EXPECT}, as expected")
            return
        log(f"case not rejected by {case.EXPECT}")
        sys.exit(1)

    if failed:
        log(f"FAILED {', '.join(failed)}")
        sys.exit(1)
    log("every workload within the target")


if __name__ == "__main__":
    main()
