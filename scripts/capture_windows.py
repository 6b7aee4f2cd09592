#!/usr/bin/env python3
# ============================================================================
# capture_windows.py    Capture and shift windows cut from a scan VCD
# ============================================================================

"""Cuts one VCD for each capture cycle, and one for the shift window, out of
the dump of the capture testbench, with the times that its log prints.

A capture window is one capture period long and opens one time step ahead
of the capture edge. Its initial values are the state before the edge, so
that the edge's changes count as transitions, and every time stamp is moved
so that the window starts at zero, because the power tool averages the
activity from there to the last stamp. A window that does not lie inside a
dumped stretch, or a capture window in which the capture clock does not
rise, fails the script.

The power tool weighs a macro clock pin by the enables over the whole
window, which after the edge hold the captured values, not the ones that
the macro sampled. The energy of each macro clock edge is therefore taken
from Liberty for the enables that the testbench printed at the edge, and
written beside the windows.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macro_power import InputError, holds, parse_condition, read_cells  # noqa: E402

CAPTURE_LINE = re.compile(r"^capture: pattern (\d+) edge ([0-9.]+) ns period ([0-9.]+) ns$")
SHIFT_LINE = re.compile(r"^shift window: from ([0-9.]+) ns to ([0-9.]+) ns, (\d+) cycles$")
ACCESS_LINE = re.compile(r"^sram access: ([0-9.]+) ns (\S+) (\w+) (\w+) (\S) (\S) (\S)$")
TOP_SCOPE = "scan_capture_tb.dut."
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"capture_windows: FAILED: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Windows from the simulation log
# ----------------------------------------------------------------------------

def read_windows(log):
    captures = []
    shifts = []
    accesses = []
    for line in log.read_text().splitlines():
        match = CAPTURE_LINE.match(line)
        if match:
            captures.append((int(match.group(1)), float(match.group(2)), float(match.group(3))))
        match = SHIFT_LINE.match(line)
        if match:
            shifts.append((float(match.group(1)), float(match.group(2)), int(match.group(3))))
        match = ACCESS_LINE.match(line)
        if match:
            accesses.append(match.groups())
        elif line.startswith("sram access:"):
            fail(f"unparsed line in {log}: {line}")
    if not captures:
        fail(f"no capture edge line in {log}")
    if len(shifts) != 1:
        fail(f"{len(shifts)} shift window lines in {log}, expected one")
    return captures, shifts[0], accesses


# ----------------------------------------------------------------------------
# Macro clock edges
# ----------------------------------------------------------------------------

def edge_energies(captures, accesses, libraries):
    """Rows of window, instance, cell, clock pin, enables and the pin's
    rise and fall energy in pJ under the one condition that holds."""
    cells = read_cells(libraries)
    edges = {edge: pattern for pattern, edge, _ in captures}
    rows = []
    seen = {}
    for time, path, cell, pin, men, wen, ren in accesses:
        pattern = edges.get(float(time))
        if pattern is None:
            fail(f"a macro clock edge at {time} ns is no capture edge")
        if not path.startswith(TOP_SCOPE):
            fail(f"macro path {path} is not under {TOP_SCOPE}")
        instance = path[len(TOP_SCOPE):].rsplit(".", 1)[0]
        if cell not in cells or pin not in cells[cell]:
            fail(f"the Liberty has no {pin} of {cell}")
        if any(value not in "01" for value in (men, wen, ren)):
            fail(f"unknown enables {men}{wen}{ren} at {instance} {pin} at {time} ns")
        stem = pin[:-len("CLK")]
        values = {f"{stem}MEN": men == "1", f"{stem}WEN": wen == "1", f"{stem}REN": ren == "1"}
        try:
            matched = [(rise, fall) for when, rise, fall in cells[cell][pin]
                       if when is None or holds(parse_condition(when), values)]
        except KeyError as error:
            fail(f"a condition of {cell} {pin} names {error}, not an enable of its own port")
        if len(matched) != 1:
            fail(f"{len(matched)} conditions of {cell} {pin} hold for enables {men}{wen}{ren}")
        rise, fall = matched[0]
        key = (pattern, instance, pin[0])
        if key in seen:
            fail(f"port {pin[0]} of {instance} has two clock edges in capture {pattern}")
        seen[key] = True
        rows.append((f"capture_{pattern:03d}", instance, cell, pin, men + wen + ren, rise + fall))
    ports = {(instance, pin[0]) for _, instance, _, pin, _, _ in rows}
    for pattern, _, _ in captures:
        count = sum(1 for key in seen if key[0] == pattern)
        if count != len(ports):
            fail(f"capture {pattern} has clock edges at {count} macro ports, expected {len(ports)}")
    return rows


# ----------------------------------------------------------------------------
# Dump header
# ----------------------------------------------------------------------------

def read_header(reader):
    lines = []
    scopes = []
    clocks = {}
    step_ns = None
    for line in reader:
        lines.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
            if words[-1] != "$end":
                following = next(reader)
                lines.append(following)
                text += " " + following.replace("$end", "")
            match = re.match(r"^\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*$", text)
            if not match:
                fail(f"unparsed timescale '{text.strip()}'")
            step_ns = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and len(scopes) == 2 and words[4] in ("pat_clk", "host_clk"):
            clocks[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            break
    else:
        fail("the dump ends inside its definitions")
    if step_ns is None:
        fail("no timescale in the dump")
    if "pat_clk" not in clocks:
        fail("no pat_clk port signal in the dump")
    return lines, step_ns, clocks


# ----------------------------------------------------------------------------
# Cutting
# ----------------------------------------------------------------------------

class Window:
    def __init__(self, name, start, end, clock_id):
        self.name = name
        self.start = start
        self.end = end
        self.clock_id = clock_id
        self.writer = None
        self.rises = 0
        self.last_clock = None
        self.closed = False


def value_of(line):
    """Signal id and value of a value-change line."""
    if line[0] in "bBrR":
        value, ident = line[1:].split()
        return ident, line[0] + value
    return line[1:].strip(), line[0]


def cut(source, header, windows, folder):
    values = {}
    dumping = False
    in_block = None
    time = 0
    pending = sorted(windows, key=lambda window: window.start)
    active = None

    def open_window(window):
        if not dumping:
            fail(f"{window.name} starts at step {window.start}, outside a dumped stretch")
        window.writer = open(folder / f"{window.name}.vcd", "w")
        window.writer.writelines(header)
        window.writer.write("#0\n$dumpvars\n")
        for ident, value in values.items():
            if len(value) == 1:
                window.writer.write(f"{value}{ident}\n")
            else:
                window.writer.write(f"{value} {ident}\n")
        window.writer.write("$end\n")
        window.last_clock = values.get(window.clock_id)

    def close_window(window):
        window.writer.write(f"#{window.end - window.start}\n")
        window.writer.close()
        window.closed = True

    def advance(new_time):
        # Windows whose end has passed close, and the next one opens once
        # every change at or before its start has been taken.
        nonlocal active
        while True:
            if active is not None and new_time >= active.end:
                close_window(active)
                active = None
            if active is None and pending and new_time > pending[0].start:
                active = pending.pop(0)
                open_window(active)
                continue
            break

    for line in source:
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            try:
                new_time = int(line[1:])
            except ValueError:
                fail(f"unparsed time stamp {line.strip()}")
            if new_time < time:
                fail(f"time stamp {new_time} goes back from {time}")
            advance(new_time)
            time = new_time
            if active is not None:
                active.writer.write(f"#{time - active.start}\n")
            continue
        if head == "$":
            keyword = line.split()[0]
            if keyword in ("$dumpoff", "$dumpon", "$dumpvars", "$dumpall"):
                in_block = keyword
                if keyword == "$dumpoff":
                    if active is not None:
                        fail(f"the dump stops at step {time}, inside {active.name}")
                    dumping = False
                else:
                    dumping = True
            elif keyword == "$end":
                in_block = None
            continue
        if in_block == "$dumpoff":
            continue
        ident, value = value_of(line)
        values[ident] = value
        if active is not None:
            active.writer.write(line)
            if ident == active.clock_id:
                if active.last_clock == "0" and value == "1":
                    active.rises += 1
                active.last_clock = value
    advance(time + 1)
    if active is not None or pending:
        name = active.name if active is not None else pending[0].name
        fail(f"the dump ends before the end of {name}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="simulation log with the capture edge lines")
    parser.add_argument("--out", type=Path, required=True, help="folder for the windows and their list")
    parser.add_argument("--lib", type=Path, action="append", required=True, help="typical Liberty of a macro")
    args = parser.parse_args()

    captures, (shift_from, shift_to, shift_cycles), accesses = read_windows(args.log)
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.vcd) as source:
        header, step_ns, clocks = read_header(source)

        def steps(ns):
            count = round(ns / step_ns)
            if abs(count * step_ns - ns) > 1e-6:
                fail(f"{ns} ns is not a whole number of dump steps")
            return count

        windows = []
        for pattern, edge, period in captures:
            start = steps(edge) - 1
            windows.append(Window(f"capture_{pattern:03d}", start, start + steps(period), clocks["pat_clk"]))
        shift = Window("shift", steps(shift_from), steps(shift_to), clocks["pat_clk"])
        windows.append(shift)
        ordered = sorted(windows, key=lambda window: window.start)
        for earlier, later in zip(ordered, ordered[1:]):
            if later.start < earlier.end:
                fail(f"{earlier.name} and {later.name} overlap")
        cut(source, header, windows, args.out)

    # Every capture window must hold the capture edge, and the shift window
    # one rising edge for each of its cycles.
    listing = ["name\tkind\tpattern\tstart_ns\tlength_ns\tclock_period_ns\tfile"]
    for (pattern, edge, period), window in zip(captures, windows):
        if window.rises == 0:
            fail(f"{window.name} from {window.start * step_ns:.3f} ns holds no capture edge (no rise of pat_clk)")
        if window.rises > 1:
            fail(f"{window.name} from {window.start * step_ns:.3f} ns holds {window.rises} rises of pat_clk")
        listing.append(f"{window.name}\tcapture\t{pattern}\t{window.start * step_ns:.3f}\t{period:.3f}\t"
                       f"{period:.3f}\t{window.name}.vcd")
    if shift.rises != shift_cycles:
        fail(f"the shift window holds {shift.rises} rising edges of pat_clk, expected {shift_cycles}")

    try:
        energies = edge_energies(captures, accesses, args.lib)
    except InputError as error:
        fail(str(error))
    if not energies:
        fail(f"no macro clock edge was printed in {args.log}")
    listing.append(f"shift\tshift\t-\t{shift_from:.3f}\t{shift_to - shift_from:.3f}\t"
                   f"{(shift_to - shift_from) / shift_cycles:.3f}\tshift.vcd")
    (args.out / "windows.tsv").write_text("\n".join(listing) + "\n")
    rows = ["window\tinstance\tcell\tpin\tenables\tenergy_pj"]
    rows += [f"{window}\t{instance}\t{cell}\t{pin}\t{enables}\t{energy:.6g}"
             for window, instance, cell, pin, enables, energy in energies]
    (args.out / "macro_edges.tsv").write_text("\n".join(rows) + "\n")
    print(f"capture_windows: {len(captures)} capture windows and a shift window of {shift_cycles} cycles "
          f"written to {args.out}, with {len(energies)} macro clock edges")


if __name__ == "__main__":
    main()
