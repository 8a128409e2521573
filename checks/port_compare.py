#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_compare.py: port traces of two builds compared cycle by cycle
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

reference = os.environ.get("CHECK_REFERENCE", "")
candidate = os.environ.get("CHECK_CANDIDATE", "")
labels = os.environ.get("CHECK_LABELS", "1.2 2.0").split()
runs_file = os.environ.get("CHECK_RUNS", "")
common = os.environ.get("CHECK_COMMON", "").split()
out = os.environ.get("CHECK_OUT", "")
jobs = int(os.environ.get("CHECK_JOBS", "4"))
shown_per_run = int(os.environ.get("CHECK_SHOWN", "5"))
timeout_s = int(os.environ.get("CHECK_TIMEOUT_S", "900"))

misses = 0


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def miss(text):
    global misses
    misses += 1
    print(f"MISS port_compare {text}", flush=True)


def cannot_run(text):
    print(f"port_compare: {text}", flush=True)
    sys.exit(2)


if not reference or not candidate or not runs_file or not out or len(labels) != 2:
    cannot_run("CHECK_REFERENCE, CHECK_CANDIDATE, CHECK_RUNS, CHECK_OUT and two CHECK_LABELS must be set")
for path in (reference, candidate, runs_file):
    if not os.path.isfile(path):
        cannot_run(f"{path} not found")

runs = []
with open(runs_file) as listing:
    for line in listing:
        words = line.split()
        if words:
            runs.append((words[0], words[1:]))
if not runs:
    cannot_run(f"no runs in {runs_file}")

builds = dict(zip(labels, (reference, candidate)))
for label in labels:
    os.makedirs(os.path.join(out, label), exist_ok=True)

# ============================================================================
# Runs, at most CHECK_JOBS at a time
# ============================================================================


def run_bench(label, name, plusargs):
    trace = os.path.abspath(os.path.join(out, label, f"{name}.trace"))
    log = os.path.join(out, label, f"{name}.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = [os.path.abspath(builds[label])] + common + plusargs + [f"+port_trace={trace}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout_s).returncode
    except subprocess.TimeoutExpired:
        return f"stopped after {timeout_s} s"
    with open(log) as stream:
        lines = [text.strip() for text in stream
                 if text.strip() and not text.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        last = lines[-1] if lines else "no output"
        return f"exit {status}, last line '{last}' ({log})"
    return None


with ThreadPoolExecutor(max_workers=jobs) as pool:
    verdicts = {(label, name): pool.submit(run_bench, label, name, plusargs)
                for name, plusargs in runs for label in labels}
    verdicts = {key: future.result() for key, future in verdicts.items()}

# ============================================================================
# Traces, line by line
# ============================================================================


def read_trace(label, name):
    path = os.path.join(out, label, f"{name}.trace")
    if not os.path.isfile(path):
        miss(f"{name} {label} trace missing")
        return None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 2:
        miss(f"{name} {label} trace empty")
        return None
    return lines


total_cycles = 0
differing_cycles = 0

for name, plusargs in runs:
    for label in labels:
        if verdicts[(label, name)]:
            miss(f"{name} {label} bench did not pass: {verdicts[(label, name)]}")

    traces = [read_trace(label, name) for label in labels]
    if None in traces:
        continue
    before, after = traces

    if before[0] != after[0]:
        miss(f"{name} trace headers differ")
        continue
    ports = before[0].split()[1:]

    if len(before) != len(after):
        miss(f"{name} trace length {labels[0]}={len(before) - 1} {labels[1]}={len(after) - 1} cycles")

    compared = min(len(before), len(after)) - 1
    shown = 0
    differing = 0
    for old, new in zip(before[1:], after[1:]):
        if old == new:
            continue
        differing += 1
        old_words = old.split()
        new_words = new.split()
        for index, port in enumerate(ports):
            if shown >= shown_per_run:
                break
            old_value = old_words[index + 1] if index + 1 < len(old_words) else "none"
            new_value = new_words[index + 1] if index + 1 < len(new_words) else "none"
            if old_value != new_value:
                miss(f"{name} cycle {old_words[0]} port {port} "
                     f"{labels[0]}={old_value} {labels[1]}={new_value}")
                shown += 1

    total_cycles += compared
    differing_cycles += differing
    print(f"{name}: {compared} cycles compared, {differing} differ", flush=True)

figure("port_compare_runs", len(runs))
figure("port_compare_cycles", total_cycles)
figure("port_compare_differing_cycles", differing_cycles)
sys.exit(1 if misses or differing_cycles else 0)
