#!/usr/bin/env python3
# ============================================================================
# eco_paths.py    Slack of a metal-only change's endpoints
# ============================================================================

import argparse
import pathlib
import sys

# Endpoints of the planted change in spare group 083
ENDPOINTS = ["spare_g088_flop/D", "spare_g088_flop/RESET_B", "host_tx_data[0]"]
MODES     = {"func", "shift", "capture", "bist"}

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", type=pathlib.Path)
parser.add_argument("--endpoint", action="append", dest="endpoints")
arguments = parser.parse_args()
endpoints = arguments.endpoints or ENDPOINTS

missing = []
print(f"{'run':<16} {'mode':<8} {'corner':<16} {'endpoint':<26} {'setup ns':>9} {'hold ns':>9}")
for run in arguments.runs:
    tables = sorted(run.glob("timing/*/*/sta.tsv"))
    if not tables:
        missing.append(f"{run}: no timing tables")
        continue
    modes = {table.parent.parent.name for table in tables}
    if modes != MODES:
        missing.append(f"{run}: timing tables of the modes {sorted(modes)}, not {sorted(MODES)}")
    for table in tables:
        corner = table.parent.name
        mode = table.parent.parent.name
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                missing.append(f"{table}: unparsed line {line!r}")
                continue
            kind, endpoint, slack = fields[1], fields[5], float(fields[4])
            if endpoint in endpoints:
                key = (endpoint, kind)
                worst[key] = min(slack, worst.get(key, slack))
        for endpoint in endpoints:
            setup = worst.get((endpoint, "max"))
            hold = worst.get((endpoint, "min"))
            if setup is None and hold is None:
                missing.append(f"{table}: no path to {endpoint}")
                continue
            text = [f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in (setup, hold)]
            print(f"{run.name:<16} {mode:<8} {corner:<16} {endpoint:<26} {text[0]} {text[1]}")

for line in missing:
    print(f"eco_paths: {line}")
if missing:
    sys.exit(1)
