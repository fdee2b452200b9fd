#!/usr/bin/env python3
"""Samples the machine's memory and each sign-off check's resident memory while a run goes on."""
import argparse
import os
import re
import sys
import time

import psutil

CHECK_PATH = re.compile(r"signoff/([^/\s]+)/([A-Za-z_]+)")
OWN_STEP = re.compile(r"(flat_timing|clock_report|check_floorplan|scan_shift|ctc_reset_tb|check_placed)")


def owner(process):
    """The configuration and check that a process works for, or the project's own step."""
    try:
        words = " ".join(process.cmdline())
        folder = process.cwd()
    except (psutil.NoSuchProcess, psutil.AccessDenied, psutil.ZombieProcess):
        return None
    for text in (folder, words):
        match = CHECK_PATH.search(text)
        if match:
            return f"{match.group(1)}:{match.group(2)}"
    match = OWN_STEP.search(words)
    if match:
        return f"own:{match.group(1)}"
    return None


def sample(root):
    groups = {}
    family = set()
    if root and psutil.pid_exists(root):
        family = {child.pid for child in psutil.Process(root).children(recursive=True)} | {root}
    for process in psutil.process_iter():
        name = owner(process)
        if name is None and process.pid in family:
            name = "run:other"
        if name is None:
            continue
        try:
            rss = process.memory_info().rss
        except (psutil.NoSuchProcess, psutil.AccessDenied):
            continue
        groups[name] = groups.get(name, 0) + rss
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0)
    parser.add_argument("--until-gone", type=int, help="stop when this process ends")
    args = parser.parse_args()

    gib = 1 << 30
    with open(args.out, "w") as log:
        log.write("seconds\tused_gib\tswap_gib\tgroups\n")
        start = time.time()
        while True:
            if args.until_gone and not psutil.pid_exists(args.until_gone):
                break
            memory = psutil.virtual_memory()
            swap = psutil.swap_memory()
            groups = sample(args.until_gone)
            ranked = sorted(groups.items(), key=lambda item: -item[1])
            text = " ".join(f"{name}={rss / gib:.1f}" for name, rss in ranked if rss > 0.2 * gib)
            used = (memory.total - memory.available) / gib
            log.write(f"{time.time() - start:.0f}\t{used:.1f}\t{swap.used / gib:.1f}\t{text}\n")
            log.flush()
            time.sleep(args.every)
    return 0


if __name__ == "__main__":
    sys.exit(main())
