#!/usr/bin/env python3
# Planted bench faults against the runs that must catch them
import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FIRED = re.compile(r'injecting\("(\w+)"\)')
COMPARED = re.compile(r'inject == "(\w+)"')
TEST = re.compile(r"\+test=(\S+)")
FINDING = re.compile(r"^ERROR |%Error|%Fatal|^BENCH FAIL")


def read_list(path, runs):
    """Return (name, plusargs, run) for each line, with the problems found."""
    entries = []
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            problems.append(f"{path}:{number}: cannot parse '{line}'")
            continue
        name, plusargs = fields[0], " ".join(fields[1].split())
        test = TEST.search(plusargs)
        if plusargs not in runs or not test:
            problems.append(f"{path}:{number}: '{plusargs}' is not a bench run of the design file")
            continue
        if any(entry[0] == name and entry[1] == plusargs for entry in entries):
            problems.append(f"{path}:{number}: {name} is listed twice for '{plusargs}'")
            continue
        entries.append((name, plusargs, test.group(1)))
    return entries, problems


def label(plusargs):
    test = TEST.search(plusargs)
    return test.group(1) if test else "_".join(word.strip("+").replace("=", "_") for word in plusargs.split())


def bench_faults(folder):
    """Return every fault of the bench and those that announce themselves with an INJECT line."""
    text = "\n".join(path.read_text() for path in sorted(Path(folder).glob("*.sv*")))
    fired = set(FIRED.findall(text))
    return fired | set(COMPARED.findall(text)), fired


def run(command, plusargs, log, timeout):
    """Run the bench into log; return its exit status, or None when it timed out."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        try:
            return subprocess.run(command + plusargs.split(), stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            output.write(f"cannot start the bench: {error}\n")
            return -1


def findings(log):
    lines = log.read_text(errors="replace").splitlines()
    found = [line for line in lines if FINDING.search(line)]
    found.sort(key=lambda line: line.startswith("BENCH FAIL"))
    return lines, found


def judge_clean(log, status, timeout):
    lines, found = findings(log)
    if status is None:
        return f"timed out after {timeout} s"
    if found:
        return found[0]
    if status != 0:
        return f"crashed with exit status {status}: {lines[-1] if lines else 'no output'}"
    if "BENCH PASS" not in lines:
        return "ended without a BENCH PASS line"
    return None


def judge_fault(name, log, status, timeout, announced):
    """Return (problem, first finding); a fault is caught when the run fails with a finding."""
    lines, found = findings(log)
    fired = any(line.startswith(f"INJECT {name} at ") for line in lines)
    if status is None:
        return f"timed out after {timeout} s", None
    if "BENCH PASS" in lines:
        return "not caught, the run passed" + ("" if fired or not announced else " and the fault never fired"), None
    if not found:
        if status != 0:
            return f"crashed with exit status {status} and no finding: {lines[-1] if lines else 'no output'}", None
        return "ended without a finding", None
    if announced and not fired:
        return f"failed, but the fault never fired: {found[0]}", None
    return None, found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True, help="folder of the bench sources")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--command", required=True, help="bench command, to which each run adds its plusargs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--clean-runs", action="store_true", help="run every bench run once without a fault first")
    parser.add_argument("--complete", action="store_true", help="require every fault of the bench in the list")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    command = shlex.split(options.command)
    folder = Path(options.folder)
    pool = ThreadPoolExecutor(options.jobs)

    # Check the list against the design file and the bench
    runs = [" ".join(plusargs.split()) for plusargs in json.load(open(options.design))["bench"]["plusargs"]]
    entries, problems = read_list(options.list, runs)
    known, announced = bench_faults(options.bench)
    for name in sorted({entry[0] for entry in entries} - known):
        problems.append(f"{name} is not a fault of the bench")
    if options.complete:
        for name in sorted(known - {entry[0] for entry in entries}):
            problems.append(f"{name} has no run in {options.list}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    # Pass every run without a fault
    if options.clean_runs:
        print(f"check-bench-faults: {len(runs)} runs without a fault, {options.jobs} at a time")
        logs = [folder / "clean" / f"{label(plusargs)}.log" for plusargs in runs]
        statuses = pool.map(lambda item: run(command, item[0], item[1], options.timeout), zip(runs, logs))
        broken = []
        for plusargs, log, status in zip(runs, logs, statuses):
            problem = judge_clean(log, status, options.timeout)
            if problem:
                print(f"FAIL clean run {plusargs}: {problem}")
                broken.append(plusargs)
            else:
                print(f"passed: {plusargs}")
        if broken:
            print(f"FAIL the fault runs were skipped, because {len(broken)} runs fail without a fault")
            sys.exit(1)

    # Fail every run with its fault
    print(f"check-bench-faults: {len(entries)} runs with a planted fault, {options.jobs} at a time")
    logs = [folder / "faults" / test / f"{name}.log" for name, plusargs, test in entries]
    statuses = pool.map(lambda item: run(command, f"{item[0][1]} +inject={item[0][0]}", item[1], options.timeout),
                        zip(entries, logs))
    missed = []
    for (name, plusargs, test), log, status in zip(entries, logs, statuses):
        problem, finding = judge_fault(name, log, status, options.timeout, name in announced)
        if problem:
            print(f"FAIL {name} in {test}: {problem}")
            missed.append(f"{name} in {test}")
        else:
            print(f"caught: {name} in {test}: {finding}")
    print(f"check-bench-faults: {len(entries) - len(missed)} of {len(entries)} fault runs caught")
    if missed:
        print(f"FAIL not caught: {', '.join(missed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
