#!/usr/bin/env python3
# ============================================================================
# vcd_window.py    Dumped window of a VCD, moved to time zero
# ============================================================================

"""Copy of a VCD from its first time stamp to its $dumpoff, with every time
stamp moved so that the window starts at zero. Power tools average the
activity from time zero to the last stamp, so the window must start there,
and the values written at $dumpoff are unknowns that must not count.
"""

import sys


def fail(message):
    print(f"vcd_window: FAILED: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: vcd_window.py INPUT OUTPUT")
    source, target = sys.argv[1:]

    start = None
    end = None
    header = True
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if header:
                writer.write(line)
                if line.startswith("$enddefinitions"):
                    header = False
                continue
            if line.startswith("$dumpoff"):
                break
            if line.startswith("#"):
                try:
                    stamp = int(line[1:])
                except ValueError:
                    fail(f"unparsed time stamp {line.strip()}")
                if start is None:
                    start = stamp
                end = stamp
                writer.write(f"#{stamp - start}\n")
            else:
                writer.write(line)
        else:
            fail(f"{source} has no $dumpoff, so the window has no end")
        if header or start is None:
            fail(f"{source} has no time stamp after its definitions")
        if end == start:
            fail(f"{source} holds a single time stamp")
    print(f"vcd_window: {end - start} time units from {start}, written to {target}")


if __name__ == "__main__":
    main()
