#!/usr/bin/env python3
# ============================================================================
# check_views.py    Hand-off views held to the routed layout
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import cdl_devices

# A view figure may differ from the flat one by 20 ps at most. That is about
# a quarter of the block's smallest hold slack at sign-off (0.077 ns, fast
# corner) and a fifteenth of the pattern clock's setup uncertainty. A table
# model holds one curve for each port and edge and is read by interpolation,
# so it cannot match to the picosecond.
TOLERANCE_NS = 0.020

# pseq.v holds every cell with a signal pin and pseq_pg.v every cell with a
# device in the kit's CDL. The decaps are of the fill class (CORE SPACER) but
# have devices, so they belong in pseq_pg.v alone, and the kit's fill cells
# are in neither. IHP needs no tap cells.
SCRIPT_DIR = Path(__file__).resolve().parent


class Verdict:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
        return ok

    def fail(self, text):
        return self.check(False, text)


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions in the layout tool
# ----------------------------------------------------------------------------

def run_session(layout, name, environment, work):
    log = work / f"{name}.log"
    started = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(layout) + [str(SCRIPT_DIR / "check_views.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    if result.returncode != 0:
        print(f"note  {name} stopped with exit code {result.returncode} after {seconds:.0f} s, see {log}")
    else:
        print(f"note  {name} ran in {seconds:.0f} s")


def run_sessions(arguments, work):
    base = {key: value for key, value in os.environ.items() if key != "TEST_PINS_FREE"}
    run_session(arguments.layout, "database", dict(base, STEP="database", DATABASE=arguments.database,
                FIGURES=str(work / "database.tsv")), work)
    for corner, libraries in arguments.corner:
        flat = work / f"flat_{corner}.tsv"
        run_session(arguments.layout, f"flat_{corner}", dict(
            base, STEP="flat", LIBERTY=libraries, DATABASE=arguments.database,
            SPEF=str(arguments.views / f"pseq_{corner}.spef"), SDC=arguments.sdc,
            PORTS=" ".join(arguments.port), FIGURES=str(flat)), work)
        run_session(arguments.layout, f"model_{corner}", dict(
            base, STEP="model", TECH_LEF=arguments.tech_lef, ABSTRACT=str(arguments.views / "pseq.lef"),
            LIBRARY=str(arguments.views / f"{arguments.prefix}{corner}.lib"), FLAT=str(flat),
            FIGURES=str(work / f"model_{corner}.tsv")), work)


# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

def read_figures(path):
    fields_of = {"clock": 6, "port": 4, "figure": 6}
    clocks = {}
    ports = {}
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "port":
            ports[fields[1]] = int(fields[3])
        elif fields[0] == "figure":
            figures[tuple(fields[1:5])] = float(fields[5])
    return clocks, ports, figures


def check_timing(arguments, work, verdict):
    names = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}
    print(f"\nPort timing, view against flat, tolerance {TOLERANCE_NS:.3f} ns")
    for corner, _ in arguments.corner:
        print(f"\n  {corner}")
        tables = {}
        for side in ("flat", "model"):
            path = work / f"{side}_{corner}.tsv"
            if not path.is_file():
                verdict.fail(f"{corner}: no {side} timing, see {work / (side + '_' + corner + '.log')}")
                continue
            try:
                tables[side] = read_figures(path)
            except Unreadable as error:
                verdict.fail(str(error))
        if len(tables) != 2:
            continue

        (flat_clocks, flat_ports, flat), (_, model_ports, model) = tables["flat"], tables["model"]
        period = flat_clocks.get("pat_clk")
        verdict.check(period is not None and abs(period - arguments.period) < 1e-4,
                      f"{corner}: flat timing with pat_clk at {period} ns, the grade's period is "
                      f"{arguments.period} ns")
        for port in arguments.port:
            if flat_ports.get(port, 0) == 0:
                verdict.fail(f"{corner}: {port} has no figure in flat timing")
            if model_ports.get(port, 0) == 0:
                verdict.fail(f"{corner}: {port} has no figure from the view")

        print(f"  {'port':<18}{'clock':<10}{'figure':<24}{'edge':<6}{'view':>9}{'flat':>9}{'diff':>9}")
        largest = (0.0, None)
        misses = 0
        order = list(names)
        for key in sorted(set(flat) | set(model),
                          key=lambda key: (arguments.port.index(key[0]), key[1], order.index(key[2]), key[3])):
            port, clock, check, edge = key
            label = f"{port} {clock} {check} {edge}"
            if key not in model:
                print(f"  {port:<18}{clock:<10}{names[check]:<24}{edge:<6}{'-':>9}{flat[key]:9.3f}")
                verdict.fail(f"{corner}: {label}: the view has no such arc")
                misses += 1
                continue
            if key not in flat:
                print(f"  {port:<18}{clock:<10}{names[check]:<24}{edge:<6}{model[key]:9.3f}{'-':>9}")
                verdict.fail(f"{corner}: {label}: the view has an arc that flat timing does not")
                misses += 1
                continue
            difference = model[key] - flat[key]
            print(f"  {port:<18}{clock:<10}{names[check]:<24}{edge:<6}{model[key]:9.3f}{flat[key]:9.3f}{difference:9.3f}")
            if abs(difference) > TOLERANCE_NS:
                verdict.fail(f"{corner}: {label}: view {model[key]:.3f} ns, flat {flat[key]:.3f} ns, "
                             f"{difference:+.3f} ns over the tolerance")
                misses += 1
            if abs(difference) >= abs(largest[0]):
                largest = (difference, label)
        if misses == 0 and largest[1]:
            verdict.check(True, f"{corner}: {len(flat)} figures within {TOLERANCE_NS:.3f} ns, "
                                f"largest {largest[0]:+.4f} ns ({largest[1]})")


# ----------------------------------------------------------------------------
# Abstract against the final DEF
# ----------------------------------------------------------------------------

def read_lef(path):
    pins = {}
    size = None
    pin = None
    shapes = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}: unparsed line: {line.strip()}"
        if pin is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] in ("DIRECTION", "USE") and len(words) == 3:
                pins[pin][words[0].lower()] = words[1]
            elif words[0].startswith("ANTENNA"):
                pass
            elif words == ["PORT"] or words == ["END"]:
                layer = None
            elif words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer:
                shapes.append((layer,) + tuple(float(value) for value in words[1:5]))
            else:
                raise Unreadable(where)
        elif section == "OBS":
            if words == ["END"]:
                section = None
            elif not (words[0] == "LAYER" and len(words) == 3) and words[0] != "RECT":
                raise Unreadable(where)
        elif section == "UNITS":
            if words == ["END", "UNITS"]:
                section = None
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            shapes = []
            pins[pin] = {"shapes": shapes}
        elif words[0] == "SIZE" and len(words) == 5:
            size = (float(words[1]), float(words[3]))
        elif words == ["OBS"] or words == ["UNITS"]:
            section = words[0]
        elif words[0] == "FOREIGN" and words[2:] != ["0", "0", ";"]:
            raise Unreadable(f"{path}:{number}: the abstract's origin is not 0 0: {line.strip()}")
        elif words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "FOREIGN", "CLASS", "END"):
            raise Unreadable(where)
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    return size, pins


def read_def_pins(path):
    units = None
    die = None
    text = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            text.append(line)
    if units is None or die is None or len(die) != 4 or not text:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")

    pins = {}
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unparsed pin: {statement.strip()[:120]}")
        name = words[1]
        pin = pins.setdefault(name, {"shapes": []})
        boxes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unreadable(f"{path}: unparsed pin {name} at '{word}'")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                box = words[index + 3:index + 11]
                if len(box) != 8 or [box[i] for i in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                    raise Unreadable(f"{path}: unparsed layer of pin {name}")
                boxes.append((words[index + 2], int(box[1]), int(box[2]), int(box[5]), int(box[6])))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                for layer, x0, y0, x1, y1 in boxes:
                    corners = [place(x, y, orient, px, py) for px, py in ((x0, y0), (x1, y1))]
                    xs, ys = sorted(c[0] for c in corners), sorted(c[1] for c in corners)
                    pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                boxes = []
                index += 7
            else:
                raise Unreadable(f"{path}: unparsed pin {name} at '+ {key}'")
        if boxes:
            raise Unreadable(f"{path}: pin {name} has a shape without a place")
    return units, die, pins


def place(x, y, orient, px, py):
    turns = {"N": (px, py), "S": (-px, -py), "E": (py, -px), "W": (-py, px),
             "FN": (-px, py), "FS": (px, -py), "FE": (py, px), "FW": (-py, -px)}
    if orient not in turns:
        raise Unreadable(f"unknown orientation {orient}")
    dx, dy = turns[orient]
    return x + dx, y + dy


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "south": y0, "east": width - x1, "north": height - y1}
    return min(gaps, key=gaps.get)


def check_abstract(arguments, verdict):
    print("\nAbstract against the final DEF")
    lef_path = arguments.views / "pseq.lef"
    for path in (lef_path, arguments.def_file):
        if not path.is_file():
            verdict.fail(f"missing input {path}")
            return
    try:
        (width, height), lef_pins = read_lef(lef_path)
        units, die, def_pins = read_def_pins(arguments.def_file)
    except Unreadable as error:
        verdict.fail(str(error))
        return

    # Both sides in database units, counted from the die's lower-left corner
    def_shapes = {name: {(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                         for layer, x0, y0, x1, y1 in pin["shapes"]} for name, pin in def_pins.items()}
    lef_shapes = {name: {(shape[0],) + tuple(round(value * units) for value in shape[1:])
                         for shape in pin["shapes"]} for name, pin in lef_pins.items()}
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    verdict.check((round(width * units), round(height * units)) == (die_width, die_height),
                  f"abstract size {width} x {height} um, DEF die {die_width / units} x {die_height / units} um")

    supplies = {name for name, pin in lef_pins.items() if pin.get("use") in ("POWER", "GROUND")}
    def_supplies = {name for name, pin in def_pins.items() if pin.get("use") in ("POWER", "GROUND")}
    signals = set(lef_pins) - supplies
    def_signals = set(def_pins) - def_supplies
    verdict.check(signals == def_signals,
                  f"{len(signals)} signal pins in the abstract, {len(def_signals)} in the DEF"
                  + "".join(f", only in the abstract: {name}" for name in sorted(signals - def_signals)[:5])
                  + "".join(f", only in the DEF: {name}" for name in sorted(def_signals - signals)[:5]))

    summary = {"abstract": {}, "DEF": {}}
    agreeing = 0
    for name in sorted(signals & def_signals):
        lef, layout = lef_shapes[name], def_shapes[name]
        lef_edges = {edge_of(shape, die_width, die_height) for shape in lef}
        def_edges = {edge_of(shape, die_width, die_height) for shape in layout}
        for side, shapes, edges in (("abstract", lef, lef_edges), ("DEF", layout, def_edges)):
            key = (", ".join(sorted(edges)), ", ".join(sorted({shape[0] for shape in shapes})))
            summary[side][key] = summary[side].get(key, 0) + 1
        lef_direction, def_direction = lef_pins[name].get("direction"), def_pins[name].get("direction")
        good = True
        if lef_direction != def_direction:
            good = verdict.fail(f"{name}: direction {lef_direction} in the abstract, {def_direction} in the DEF")
        if lef_edges != def_edges:
            good = verdict.fail(f"{name}: {', '.join(sorted(lef_edges))} edge in the abstract, "
                                f"{', '.join(sorted(def_edges))} edge in the DEF")
        if lef != layout:
            good = verdict.fail(f"{name}: shapes differ, abstract {sorted(lef)}, DEF {sorted(layout)}")
        agreeing += good
    for side in ("abstract", "DEF"):
        for (edges, layers), count in sorted(summary[side].items()):
            print(f"  {side:<9} {edges:<6} {layers:<8} {count:4d} pins")
    verdict.check(agreeing == len(signals & def_signals) and summary["abstract"] == summary["DEF"],
                  f"{agreeing} of {len(signals & def_signals)} signal pins agree in direction, layer, edge "
                  "and rectangles")

    # The abstract keeps the supply taps only, so each of its supply shapes
    # must be one of the DEF's.
    for name in sorted(supplies | def_supplies):
        lef, layout = lef_shapes.get(name, set()), def_shapes.get(name, set())
        layers = ", ".join(sorted({shape[0] for shape in lef})) or "no layer"
        counts = {}
        for shape in lef:
            edge = edge_of(shape, die_width, die_height)
            counts[edge] = counts.get(edge, 0) + 1
        edges = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
        verdict.check(bool(lef) and lef <= layout,
                      f"{name}: {len(lef)} abstract shapes on {layers} ({edges}), "
                      f"{len(lef & layout)} of them among the DEF's {len(layout)} shapes of {name}")


# ----------------------------------------------------------------------------
# Netlists against the database
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path, supply_pins=frozenset()):
    ports = {}
    instances = {}
    supplies = {}
    modules = 0
    statement = []
    for token in TOKEN.findall(open(path).read()):
        if token.startswith(("//", "/*")) or (token == "endmodule" and not statement):
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout"):
            for word in statement[1:-1]:
                if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
                    ports[word] = head
        elif head in ("wire", "assign"):
            pass
        elif re.fullmatch(r"[A-Za-z_][\w$]*", head) and len(statement) > 3 and statement[2] == "(":
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            if name in instances:
                raise Unreadable(f"{path}: instance {name} twice")
            instances[name] = head
            connected = {}
            for index in range(3, len(statement) - 4):
                pin = statement[index + 1].lstrip("\\")
                if statement[index] == "." and pin in supply_pins and statement[index + 2] == "(" \
                        and statement[index + 4] == ")":
                    connected[pin] = statement[index + 3]
            if connected:
                supplies[name] = connected
        else:
            raise Unreadable(f"{path}: unparsed statement: {' '.join(statement)[:120]}")
        statement = []
    if statement or modules != 1:
        raise Unreadable(f"{path}: {modules} modules, or a statement without its end")
    return ports, instances, supplies


def read_database(table):
    instances = {}
    masters = {}
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0] == "instance":
            _, name, master, kind = fields
            # The database escapes the brackets of a flat name, where the
            # netlist escapes the whole name.
            instances[re.sub(r"\\(.)", r"\1", name)] = (master, kind)
        elif len(fields) == 5 and fields[0] == "master" and fields[2].isdigit():
            _, name, signals, power, ground = fields
            masters[name] = {"signals": int(signals), "power": power.split(), "ground": ground.split()}
        else:
            raise Unreadable(f"{table}:{number}: unparsed line: {line.strip()}")
    return instances, masters


def check_netlists(arguments, work, verdict):
    print("\nNetlists against the database")
    table = work / "database.tsv"
    if not table.is_file():
        verdict.fail(f"no instance table of the database, see {work / 'database.log'}")
        return
    if not arguments.cdl.is_file():
        verdict.fail(f"missing input {arguments.cdl}")
        return
    try:
        instances, masters = read_database(table)
        cells = cdl_devices.read_cells(arguments.cdl)
        devices = {name: cdl_devices.count(cells, name) for name in cells}
    except (Unreadable, SystemExit) as error:
        verdict.fail(str(error))
        return

    # Instances by class, the fill class by cell
    groups = {}
    for master, kind in instances.values():
        key = f"{kind} {master}" if kind == "CORE_SPACER" else kind
        groups[key] = groups.get(key, 0) + 1
    total = len(instances)
    for key, count in sorted(groups.items()):
        print(f"  database  {key:<34}{count:>9,}")
    print(f"  database  {'all':<34}{total:>9,}")

    unknown = sorted({master for master, _ in instances.values()}
                     - set(devices) - set(arguments.macro))
    undescribed = sorted({master for master, _ in instances.values()} - set(masters))
    if unknown or undescribed:
        verdict.fail("cells in neither the CDL nor the macro list: " + ", ".join(unknown)
                     if unknown else "cells without pins in the database table: " + ", ".join(undescribed))
        return

    def has_devices(master):
        return master in arguments.macro or devices[master] > 0

    def has_signal(master):
        return masters[master]["signals"] > 0

    supply_pins = {pin for master in masters.values() for pin in master["power"] + master["ground"]}
    for name, supplied, rule, keep in (("pseq.v", False, "with a signal pin", has_signal),
                                       ("pseq_pg.v", True, "with a device", has_devices)):
        path = arguments.views / name
        if not path.is_file():
            verdict.fail(f"missing input {path}")
            continue
        try:
            ports, netlist, connections = read_netlist(path, supply_pins if supplied else frozenset())
        except Unreadable as error:
            verdict.fail(str(error))
            continue
        supplies = sorted(port for port in ("VDD", "VSS") if ports.get(port) == "inout")
        verdict.check(len(supplies) == (2 if supplied else 0),
                      f"{name}: supply ports {', '.join(supplies) or 'none'}")

        expected = {instance: master for instance, (master, _) in instances.items() if keep(master)}
        left_out = sorted({master for master, _ in instances.values() if not keep(master)})
        missing = sorted(set(expected) - set(netlist))
        extra = sorted(set(netlist) - set(expected))
        other = sorted(instance for instance in set(expected) & set(netlist) if expected[instance] != netlist[instance])
        verdict.check(not missing and not extra and not other,
                      f"{name}: {len(netlist):,} instances, every cell {rule}, database {total:,} less "
                      f"{total - len(expected):,} ({', '.join(left_out) or 'none'}) = {len(expected):,}"
                      + (f", missing {len(missing):,} ({', '.join(missing[:3])})" if missing else "")
                      + (f", not in the database {len(extra):,} ({', '.join(extra[:3])})" if extra else "")
                      + (f", other cell {len(other)} ({', '.join(other[:3])})" if other else ""))
        if not supplied:
            continue

        # Every power pin on VDD and every ground pin on VSS
        present = sorted(set(expected) & set(netlist))
        wrong = []
        for instance in present:
            master = masters[expected[instance]]
            wanted = {pin: "VDD" for pin in master["power"]} | {pin: "VSS" for pin in master["ground"]}
            if connections.get(instance, {}) != wanted:
                wrong.append(instance)
        verdict.check(not wrong and bool(present),
                      f"{name}: supply pins of {len(present) - len(wrong):,} of {len(present):,} instances "
                      "on VDD and VSS" + (f", wrong or open on {len(wrong)} ({', '.join(wrong[:3])})" if wrong else ""))


# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(arguments, verdict):
    print("\nFiles and checksums")
    expected = ["pseq.gds", "pseq.lef", "pseq.v", "pseq_pg.v", "pseq_chains.stil"]
    expected += [f"pseq_{corner}.spef" for corner, _ in arguments.corner]
    expected += [f"{arguments.prefix}{corner}.lib" for corner, _ in arguments.corner]
    expected += [f"{arguments.prefix}{mode}.sdc" for mode in arguments.mode]
    listing = arguments.views / "SHA256SUMS"
    if not listing.is_file():
        verdict.fail(f"missing input {listing}")
        return
    listed = {}
    for number, line in enumerate(open(listing), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
        if not match:
            verdict.fail(f"{listing}:{number}: unparsed line: {line.strip()}")
            continue
        listed[match.group(2)] = match.group(1)
    matching = 0
    for name in sorted(set(expected) | set(listed)):
        path = arguments.views / name
        if not path.is_file():
            verdict.fail(f"missing input {path}")
        elif name not in listed:
            verdict.fail(f"{name} is not in SHA256SUMS")
        elif sha256(path) != listed[name]:
            verdict.fail(f"{name} differs from SHA256SUMS")
        else:
            matching += 1
    verdict.check(matching == len(set(expected) | set(listed)),
                  f"{matching} of {len(set(expected) | set(listed))} files present and matching SHA256SUMS")


# ----------------------------------------------------------------------------
# Mode constraints of the speed grade
# ----------------------------------------------------------------------------

GRADE_LINE = re.compile(r"# speed grade: pattern period (\S+) ns")


def check_grade(arguments, verdict):
    print(f"\nMode constraints of the grade, pattern period {arguments.period} ns")
    for mode in arguments.mode:
        path = arguments.views / f"{arguments.prefix}{mode}.sdc"
        if not path.is_file():
            verdict.fail(f"missing input {path}")
            continue
        periods = [match.group(1) for match in map(GRADE_LINE.fullmatch, open(path).read().splitlines()) if match]
        if len(periods) != 1:
            verdict.fail(f"{path.name}: {len(periods)} speed grade lines")
            continue
        verdict.check(abs(float(periods[0]) - arguments.period) < 1e-4,
                      f"{path.name}: written at a pattern period of {periods[0]} ns, the grade's is "
                      f"{arguments.period} ns")


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

def damage(arguments):
    views = arguments.views
    if not (views / "SHA256SUMS").is_file():
        print(f"damage: no hand-off views in {views}, run make handoff")
        return 1
    copy = arguments.out / "views"
    shutil.rmtree(arguments.out, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file() and path.name != "SHA256SUMS":
            (copy / path.name).symlink_to(path.resolve())

    def rewrite(name, change):
        text = (views / name).read_text()
        (copy / name).unlink()
        (copy / name).write_text(change(text))

    # Every entry of one setup table of one port, 0.2 ns later
    def later_setup(text):
        pin = text.index('pin("pe_compare[0]")')
        arc = text.index("timing_type : setup_rising;", pin)
        table = text.index("rise_constraint(", arc)
        end = text.index("}", table)
        shifted = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) + 0.2:.5f}",
                         text[text.index("values(", table):end])
        return text[:text.index("values(", table)] + shifted + text[end:]

    if arguments.kind == "liberty":
        name = "pseq_slow_1p08V_125C.lib"
        expected = "FAIL  slow_1p08V_125C: pe_compare[0] pat_clk setup rise"
        change = later_setup
    elif arguments.kind == "abstract":
        # One west pin mirrored onto the east edge
        name = "pseq.lef"
        expected = "FAIL  tg_edge_in[0]: east edge in the abstract, west edge in the DEF"

        def change(text):
            width = float(re.search(r"SIZE (\S+) BY", text).group(1))
            pin = text.index("PIN tg_edge_in[0]\n")
            rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, pin)
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            return text[:rect.start()] + f"RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;" + text[rect.end():]
    elif arguments.kind == "netlist":
        # One logic cell left out
        name = "pseq.v"
        text = (views / name).read_text()
        dropped = re.compile(r"^ sg13g2_inv_1 (\S+) [^;]*;\n", re.M).search(text)
        expected = f"missing 1 ({dropped.group(1)})"

        def change(text):
            return text[:dropped.start()] + text[dropped.end():]
    elif arguments.kind == "decap":
        # One decap left out of the supply netlist
        name = "pseq_pg.v"
        text = (views / name).read_text()
        dropped = re.compile(r"^ sg13g2_decap_\d+ (\S+) [^;]*;\n", re.M).search(text)
        if dropped is None:
            print(f"damage: no decap in {views / name}")
            return 1
        expected = f"missing 1 ({dropped.group(1)})"

        def change(text):
            return text[:dropped.start()] + text[dropped.end():]
    elif arguments.kind == "grade_view":
        # The same table in the 125 MHz grade's slow view
        name = "pseq_125_slow_1p08V_125C.lib"
        expected = "FAIL  slow_1p08V_125C: pe_compare[0] pat_clk setup rise"
        change = later_setup
    elif arguments.kind == "grade_sdc":
        # Functional constraints of the 125 MHz grade written at 10 ns
        name = "pseq_125_func.sdc"
        expected = "FAIL  pseq_125_func.sdc: written at a pattern period of 10.0 ns"

        def change(text):
            return GRADE_LINE.sub("# speed grade: pattern period 10.0 ns", text)
    elif arguments.kind == "corner":
        # The fast view left out
        name = "pseq_fast_1p32V_m40C.lib"
        expected = "FAIL  fast_1p32V_m40C: no model timing"
        change = None
    else:
        # A statement that the abstract reader does not know
        name = "pseq.lef"
        expected = "unparsed line: SHAPE FEEDTHRU ;"

        def change(text):
            pin = text.index("PIN host_clk\n")
            return text[:pin] + "PIN host_clk\n    SHAPE FEEDTHRU ;\n" + text[pin + len("PIN host_clk\n"):]

    if change is None:
        (copy / name).unlink()
    else:
        rewrite(name, change)

    # The list matches the damaged copy, so that only the damage can fail.
    with open(copy / "SHA256SUMS", "w") as listing:
        for path in sorted(copy.iterdir()):
            if path.name != "SHA256SUMS" and path.suffix != ".txt":
                listing.write(f"{sha256(path)}  {path.name}\n")
    (arguments.out / "expected.txt").write_text(expected + "\n")
    print(f"damaged {name} in {copy}, expecting: {expected}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off views held to the routed layout")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check")
    check.add_argument("--layout", required=True, help="layout tool command line")
    check.add_argument("--views", type=Path, required=True)
    check.add_argument("--work", type=Path, required=True)
    check.add_argument("--database", required=True)
    check.add_argument("--def", dest="def_file", type=Path, required=True)
    check.add_argument("--sdc", required=True, help="constraints the views were written from")
    check.add_argument("--prefix", default="pseq_", help="file name prefix of the grade's views and constraints")
    check.add_argument("--period", type=float, required=True, help="pattern period of the grade in ns")
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"))
    check.add_argument("--mode", action="append", required=True)
    check.add_argument("--port", action="append", required=True)
    check.add_argument("--cdl", type=Path, required=True, help="the kit's standard-cell CDL")
    check.add_argument("--macro", action="append", default=[], help="macro cell, taken as having devices")

    broken = commands.add_parser("damage")
    broken.add_argument("--views", type=Path, required=True)
    broken.add_argument("--out", type=Path, required=True)
    broken.add_argument("--kind", choices=("liberty", "abstract", "netlist", "decap", "corner", "unparsed",
                                           "grade_view", "grade_sdc"), required=True)

    arguments = parser.parse_args()
    if arguments.command == "damage":
        return damage(arguments)

    shutil.rmtree(arguments.work, ignore_errors=True)
    arguments.work.mkdir(parents=True)
    verdict = Verdict()
    print(f"check_views: {arguments.views} against {arguments.database}, "
          f"{arguments.prefix}* at a pattern period of {arguments.period} ns")
    run_sessions(arguments, arguments.work)
    check_timing(arguments, arguments.work, verdict)
    check_abstract(arguments, verdict)
    check_netlists(arguments, arguments.work, verdict)
    check_files(arguments, verdict)
    check_grade(arguments, verdict)

    if verdict.failures:
        print(f"\ncheck_views: {verdict.failures} failed")
        return 1
    print("\ncheck_views: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
