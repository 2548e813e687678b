#!/usr/bin/env python3
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ioca_ref import check  # noqa: E402

DIRECTED = ["same_set", "stride", "late_grant", "snoops", "resets", "mbist", "model_cases"]


def run_case(bench, test):
    command = [bench, f"+test={test}", "+trace", "+period_ns=1.111"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    verdicts = [x for x in lines if x.startswith("BENCH PASS") or x.startswith("BENCH FAIL")]
    errors = check(lines)
    if not verdicts or verdicts[-1] != "BENCH PASS":
        errors.insert(0, f"bench run did not pass: {verdicts[-1] if verdicts else 'no verdict'}")
    return errors, sum(1 for x in lines if x.startswith("TRACE "))


def main(argv):
    bench = os.path.join(ROOT, "build", "bench", "obj", "Vioca_tb")
    tests = []
    args = argv[1:]
    while args:
        word = args.pop(0)
        if word == "--bench":
            bench = os.path.abspath(args.pop(0))
        else:
            tests.append(word)
    if not os.path.exists(bench):
        subprocess.run([os.path.join(ROOT, "scripts", "run_bench.sh"), "--build"], cwd=ROOT, check=True)

    failed = 0
    for test in tests or DIRECTED:
        errors, events = run_case(bench, test)
        print(f"test={test}: {events} events, {len(errors)} differences")
        for text in errors[:10]:
            print(f"  {text}")
        failed += bool(errors)

    # the model must reject every known-bad trace
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "ioca_bad_*.trace"))):
        with open(path) as handle:
            errors = check(handle)
        name = os.path.relpath(path, ROOT)
        print(f"{name}: {'rejected' if errors else 'ACCEPTED'} ({len(errors)} differences)")
        for text in errors[:5]:
            print(f"  {text}")
        failed += not errors

    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
