#!/usr/bin/env python3
# ============================================================================
# memory_watch.py    Machine memory and its users during a run
# ============================================================================
"""Sample the machine's used memory every few seconds until stopped.

Each line gives the time, the used memory (total less available, MiB) and
the resident memory of the largest users, grouped by the sign-off run
folder or configuration that a process names (build/signoff/NAME or
signoff/NAME.toml) or else by its program.
With --summary FILE it prints the peak line of an earlier log instead.
"""

import argparse
import os
import re
import sys
import time
from collections import defaultdict

RUN_FOLDER = re.compile(r"signoff/([A-Za-z0-9_]+)(?:/|\.toml\b|\s|$)")


def used_mib():
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) // 1024


def users():
    groups = defaultdict(int)
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace")
            with open(f"/proc/{pid}/statm") as handle:
                resident = int(handle.read().split()[1]) * os.sysconf("SC_PAGE_SIZE") // 2**20
        except (OSError, IndexError, ValueError):
            continue
        if not command or resident == 0:
            continue
        runs = RUN_FOLDER.findall(command)
        program = os.path.basename(command.split()[0])
        groups[f"{runs[-1]}:{program}" if runs else program] += resident
    return sorted(groups.items(), key=lambda item: -item[1])


def watch(out, interval):
    with open(out, "a") as log:
        while True:
            top = " | ".join(f"{name} {mib}" for name, mib in users()[:6])
            log.write(f"{time.strftime('%H:%M:%S')} {used_mib()} {top}\n")
            log.flush()
            time.sleep(interval)


def summary(path):
    peak = None
    with open(path) as log:
        for line in log:
            fields = line.split(" ", 2)
            if len(fields) < 2 or not fields[1].isdigit():
                sys.exit(f"memory_watch: unparsed line: {line.strip()}")
            if peak is None or int(fields[1]) > int(peak[1]):
                peak = fields
    if peak is None:
        sys.exit(f"memory_watch: {path} holds no sample")
    print(f"peak {int(peak[1]) / 1024:.1f} GiB at {peak[0]}: {peak[2].strip() if len(peak) > 2 else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="log to append samples to")
    parser.add_argument("--interval", type=float, default=10.0)
    parser.add_argument("--summary", help="print the peak of a log")
    args = parser.parse_args()
    if args.summary:
        summary(args.summary)
    elif args.out:
        watch(args.out, args.interval)
    else:
        parser.error("give --out or --summary")


if __name__ == "__main__":
    main()
