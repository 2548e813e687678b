#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "rtl/axi_ingress.sv"
JOB = ROOT / "tests/cases/prove_mutant_107.sby"
OUT = ROOT / "build/prove_mutant_107"

# CHANGES
# Each copy adds one write of the has-beats field, taken in every cycle in which the line request queue is
# clocked outside reset. The sign-off's mutant 107 is the write of the fourth place; the other two can be seen.
ANCHOR = """          lq_null_q[q] <= emit_null;
        end
"""
WRITES = {
    "107": "        if (q == 3) lq_has_q[q] <= emit_has;\n",
    "third": "        if (q == 2) lq_has_q[q] <= emit_has;\n",
    "inverted": "        if (q == 3) lq_has_q[q] <= ~emit_has;\n",
}
TASKS = {
    "m107": "107",
    "m107_reach": "107",
    "m107_empty_head": "107",
    "m107_scan": "107",
    "third": "third",
    "third_ports": "third",
    "inverted": "inverted",
    "inverted_ports": "inverted",
}


def write_copies():
    text = SOURCE.read_text()
    if text.count(ANCHOR) != 1:
        sys.exit(f"prove_mutant_107: the emit write of the line request queue is not found once in {SOURCE}")
    if text.count("module axi_ingress\n") != 1:
        sys.exit(f"prove_mutant_107: module header not found once in {SOURCE}")
    OUT.mkdir(parents=True, exist_ok=True)
    for name, write in WRITES.items():
        copy = text.replace("module axi_ingress\n", "module axi_ingress_mutant\n")
        copy = copy.replace(ANCHOR, ANCHOR + write)
        (OUT / f"mutant_{name}.sv").write_text(copy)


def failed_properties(log):
    names = re.findall(r"Assert failed in \S+: (\S+)", log)
    return sorted(set(name.split(".")[-1] for name in names))


def run(task, timeout):
    work = OUT / task
    start = time.monotonic()

    # The solvers run under sby, so a time-out stops the whole group.
    job = subprocess.Popen(["sby", "-f", "-d", str(work), str(JOB), task], cwd=JOB.parent,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = job.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(job.pid, signal.SIGKILL)
        job.communicate()
        return "TIMEOUT", time.monotonic() - start, []
    seconds = time.monotonic() - start
    (OUT / f"{task}.log").write_text(log)

    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    status = done[-1] if done else "ERROR"
    return status, seconds, failed_properties(log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tasks", nargs="+", choices=sorted(TASKS))
    parser.add_argument("--timeout", type=float, default=2400.0, help="seconds for each task")
    parser.add_argument("--jobs", type=int, default=2, help="tasks at once, each running up to two solvers")
    args = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        sys.exit("prove_mutant_107: sby and yosys must be on the path")
    write_copies()

    passed = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda task: run(task, args.timeout), args.tasks)
        for task, (status, seconds, properties) in zip(args.tasks, results):
            line = f"prove_mutant_107: {task} (change {TASKS[task]}): {status} after {seconds:.0f} s"
            if properties:
                line += ", failed: " + " ".join(properties)
            print(line, flush=True)
            if status != "PASS":
                passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
