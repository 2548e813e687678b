#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
ERROR = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion|Segmentation|Aborting")
CYCLES = re.compile(r"^FIGURE cycles (\d+)")


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def judge(log_text, test, seed, returncode, timed_out, timeout):
    lines = log_text.splitlines()
    errors = [line for line in lines if ERROR.search(line)]
    verdicts = [line for line in lines if VERDICT.match(line)]
    started = f"run test={test} seed={seed} "

    if timed_out:
        last = lines[-1] if lines else "empty log"
        return f"time-out after {timeout:g} s (last line: {last})"
    if returncode < 0:
        return f"killed by signal {-returncode}" + (f": {errors[0]}" if errors else "")
    if not any(line.startswith(started) for line in lines):
        return f"no start line for test {test} seed {seed}" + (f": {errors[0]}" if errors else "")
    if errors:
        return errors[0]
    if not verdicts:
        return f"no verdict (exit code {returncode})"
    if verdicts[-1] != "BENCH PASS":
        return verdicts[-1]
    if returncode != 0:
        return f"exit code {returncode} after BENCH PASS"
    return None


def run_one(binary, label, plusargs, seed, timeout, log_dir):
    test = re.search(r"\+test=(\S+)", plusargs).group(1)
    log = log_dir / f"{label}_{seed}.log"
    command = [str(binary)] + plusargs.split() + [f"+seed={seed}", "+period_ns=1.111"]
    start = time.monotonic()
    timed_out = False
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            returncode = process.wait()
            timed_out = True
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    cycles = [int(m.group(1)) for m in map(CYCLES.match, text.splitlines()) if m]
    problem = judge(text, test, seed, returncode, timed_out, timeout)
    return label, seed, problem, cycles[-1] if cycles else None, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, type=Path)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "PLUSARGS"))
    parser.add_argument("--seeds", required=True, help="list such as 1-1000 or 3,9,20-40")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout", type=float, required=True, help="seconds per run")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--commit", default="unknown")
    args = parser.parse_args()

    if not args.binary.is_file():
        sys.exit(f"regress: no bench binary at {args.binary}")
    seeds = parse_seeds(args.seeds)
    log_dir = args.out / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    for old in log_dir.glob("*.log"):
        old.unlink()

    # RUNS
    jobs = [(label, plusargs, seed) for label, plusargs in args.run for seed in seeds]
    results = []
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.binary, label, plusargs, seed, args.timeout, log_dir)
                   for label, plusargs, seed in jobs]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    wall = time.monotonic() - start

    # SUMMARY
    order = {label: k for k, (label, _) in enumerate(args.run)}
    results.sort(key=lambda r: (order[r[0]], r[1]))
    failures = [r for r in results if r[2] is not None]
    lines = [f"regress on {args.commit}: seeds {args.seeds} ({len(seeds)} a run), {args.jobs} jobs, "
             f"time-out {args.timeout:g} s a run, {wall:.0f} s wall",
             "",
             f"{'run':<10} {'plusargs':<36} {'runs':>5} {'pass':>5} {'fail':>5}  cycles min-max  "
             "slowest (s)"]
    for label, plusargs in args.run:
        mine = [r for r in results if r[0] == label]
        passed = sum(1 for r in mine if r[2] is None)
        cycles = [r[3] for r in mine if r[3] is not None]
        span = f"{min(cycles)}-{max(cycles)}" if cycles else "none"
        slowest = max(r[4] for r in mine)
        lines.append(f"{label:<10} {plusargs:<36} {len(mine):>5} {passed:>5} {len(mine) - passed:>5}  "
                     f"{span:<14}  {slowest:.1f}")
    lines.append("")
    for label, seed, problem, _, _ in failures:
        lines.append(f"FAIL {label} seed {seed}: {problem}")
    if len(results) != len(jobs):
        lines.append(f"FAIL {len(jobs) - len(results)} runs left no result")
    ok = not failures and len(results) == len(jobs)
    lines.append(f"REGRESS {'PASS' if ok else 'FAIL'}: {len(results) - len(failures)} of {len(jobs)} runs passed")

    summary = args.out / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-40:]))
    print(f"summary in {summary}, logs in {log_dir}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
