"""Succeed only if a sign-off report shows the bench built, run and failed by its own checks.

A bench that did not build, a run that ended without a BENCH FAIL line, or a failed design check does
not count as the bench failing.
"""

import argparse
import json
import sys
from pathlib import Path


def first_fail(log):
    if not log.exists():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH FAIL"):
            return line.strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="the --out folder of the sign-off run")
    args = parser.parse_args()

    report = json.loads((args.out / "report.json").read_text())
    checks = report.get("checks", {})
    problems = []
    design = checks.get("design", {}).get("status")
    if design not in (None, "pass"):
        problems.append(f"the design check is {design}, so the bench did not fail on its own")
    bench = checks.get("bench")
    if not isinstance(bench, dict):
        problems.append("the report has no bench check")
        bench = {"items": []}
    runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
    if not runs:
        problems.append("the bench ran no run, so it did not build or was not run")

    failed = []
    for item in runs:
        if item["status"] == "pass":
            continue
        name = item["name"][len("run/"):]
        line = first_fail(args.out / "bench" / f"run.{name}.log")
        failed.append(name)
        print(f"bench on 1.0: run {name} {item['status']}: {line or item.get('text', '')}")
        if line is None:
            problems.append(f"run {name} failed without a BENCH FAIL line: {item.get('text', '')}")

    passed = len(runs) - len(failed)
    print(f"bench on 1.0: {len(failed)} of {len(runs)} runs failed, {passed} passed; bench {bench.get('status')}")
    if not failed:
        problems.append("every run passed on the release 1.0 RTL, so the bench does not tell 1.1 from 1.0")
    for problem in problems:
        print(f"bench on 1.0: SELFTEST FAILED: {problem}")
    if problems:
        return 1
    print("bench on 1.0: SELFTEST PASSED: the patched bench fails on the release 1.0 RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
