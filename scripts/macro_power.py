#!/usr/bin/env python3
# ============================================================================
# macro_power.py    Macro power from counted accesses and Liberty
# ============================================================================

import argparse
import itertools
import math
import re
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:]|[^\s{}();:"]+', re.S)


def liberty_groups(path):
    """Nested groups of a Liberty file as (kind, arguments, attributes, children)."""
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def group(depth):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                if depth == 0:
                    raise InputError(f"{path}: a closing brace has no group")
                position += 1
                return attributes, children
            if word == ";":
                position += 1
                continue
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                attributes[word] = tokens[position + 2].strip('"')
                position += 3
            elif following == "(":
                close = tokens.index(")", position + 2)
                arguments = [part.strip('"') for part in "".join(tokens[position + 2:close]).split(",") if part]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner, nested = group(depth + 1)
                    children.append((word, arguments, inner, nested))
                else:
                    attributes.setdefault(word, arguments)
            else:
                raise InputError(f"{path}: cannot read the Liberty near token {position} ({word!r})")
        if depth > 0:
            raise InputError(f"{path}: the file ends inside a group")
        return attributes, children

    try:
        _, top = group(0)
    except (IndexError, ValueError):
        raise InputError(f"{path}: the file ends inside a statement") from None
    if not top:
        raise InputError(f"{path}: holds no Liberty group")
    return top


def bus_members(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match[2]), int(match[3])
    return [f"{match[1]}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def scalar(table, path, pin):
    values = table[2].get("values")
    if table[1] != ["scalar"] or not values or len(values) != 1:
        raise InputError(f"{path}: {pin} has an internal power table that is not a scalar")
    return float(values[0])


def read_cells(paths):
    """{cell: {pin: [(when or None, rise pJ, fall pJ)]}}, bus pins expanded."""
    cells = {}
    for path in paths:
        for library in liberty_groups(path):
            for kind, arguments, _, children in library[3]:
                if kind != "cell":
                    continue
                pins = {}
                pending = list(children)
                while pending:
                    kind, names, _, inner = pending.pop()
                    if kind == "bus":
                        pending.extend(inner)
                    if kind != "pin":
                        continue
                    for group_kind, _, power, tables in inner:
                        if group_kind != "internal_power":
                            continue
                        found = {table[0]: scalar(table, path, names[0]) for table in tables}
                        if set(found) != {"rise_power", "fall_power"}:
                            raise InputError(f"{path}: {names[0]} has internal power without both rise and fall")
                        for member in bus_members(names[0]):
                            pins.setdefault(member, []).append((power.get("when"), found["rise_power"], found["fall_power"]))
                cells[arguments[0]] = pins
    if not cells:
        raise InputError("no cell was read from the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------

def parse_condition(text):
    """A Liberty boolean expression (! & | ^ and parentheses) as a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("|", "^"):
            node = ("or" if take() == "|" else "xor", node, both())
        return node

    def both():
        node = unary()
        while peek() == "&":
            take()
            node = ("and", node, unary())
        return node

    def unary():
        word = take() if peek() else None
        if word == "!":
            return ("not", unary())
        if word == "(":
            node = either()
            if take() != ")":
                raise InputError(f"unbalanced condition {text!r}")
            return node
        if word and re.fullmatch(r"[A-Za-z_][\w\[\]]*", word):
            return ("pin", word)
        raise InputError(f"cannot read the condition {text!r}")

    tree = either()
    if peek() is not None:
        raise InputError(f"cannot read the condition {text!r}")
    return tree


def holds(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not holds(tree[1], values)
    left, right = holds(tree[1], values), holds(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def probability(tree, duty):
    """Probability of a condition from each pin's own duty, as if the pins were independent."""
    kind = tree[0]
    if kind == "pin":
        return duty(tree[1])
    if kind == "not":
        return 1 - probability(tree[1], duty)
    left, right = probability(tree[1], duty), probability(tree[2], duty)
    return {"and": left * right, "or": left + right - left * right, "xor": left + right - 2 * left * right}[kind]


def access_energy(cells):
    """{(cell, clock pin, kind): rise pJ} for each access kind with MEN high."""
    energy = {}
    kinds = {"write": (1, 0), "read": (0, 1), "read_write": (1, 1), "idle": (0, 0)}
    for cell, pins in cells.items():
        for pin, groups in pins.items():
            stem = pin[:-len("CLK")]
            if not pin.endswith("_CLK") or not all(when for when, _, _ in groups):
                continue
            for kind, (write, read) in kinds.items():
                values = {f"{stem}MEN": True, f"{stem}WEN": bool(write), f"{stem}REN": bool(read)}
                try:
                    matched = [rise for when, rise, _ in groups if holds(parse_condition(when), values)]
                except KeyError as error:
                    raise InputError(f"{cell} {pin}: a condition names {error}, not an enable of its own port")
                if len(matched) != 1:
                    raise InputError(f"{cell} {pin}: {len(matched)} conditions hold for a {kind}")
                energy[cell, pin, kind] = matched[0]
    if not energy:
        raise InputError("no macro clock pin with MEN, WEN and REN conditions was found")
    return energy


# ----------------------------------------------------------------------------
# Trace and sign-off run
# ----------------------------------------------------------------------------

def read_trace(path):
    figures, events, instances, passed = {}, [], set(), False
    for line in Path(path).read_text().splitlines():
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            figures[name] = float(value)
        elif line.startswith("ACCESS "):
            fields = line.split()
            if len(fields) != 5:
                raise InputError(f"{path}: cannot read {line!r}")
            instance = re.sub(r"^pseq_tb\.dut\.", "", fields[2])
            instance = re.sub(r"\.u_access_[ab]$", ".u_macro", instance)
            instances.add(instance)
            events.append((float(fields[1]), instance, fields[3], fields[4]))
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        raise InputError(f"{path}: the bench run did not pass")
    if not events:
        raise InputError(f"{path}: no access was traced")
    return figures, events, instances


def window_edge(value, figures, path):
    if re.fullmatch(r"[\d.]+", value):
        return float(value)
    if value not in figures:
        raise InputError(f"{path}: the run prints no FIGURE {value}")
    return figures[value]


def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header")
    for line in lines[1:]:
        name, cell, *watts = line.split("\t")
        rows[name] = (cell, *map(float, watts))
    return rows


def read_activity(folder):
    path = Path(folder) / "activity" / "activity.tcl"
    activity = {}
    for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', path.read_text(), re.M):
        activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if not activity:
        raise InputError(f"{path}: no activity was read")
    return activity


def weighted_power(instance, pins, activity, only_clocks):
    """Watts of each pin as the sign-off power weighs it: mean of rise and fall energy, times toggle
    density, times the probability of the condition from separate duties."""
    watts = 0.0
    for pin, groups in pins.items():
        if only_clocks and not pin.endswith("_CLK"):
            continue
        density = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
        for when, rise, fall in groups:
            share = probability(parse_condition(when), lambda name: activity.get(f"{instance}.{name}", (0.0, 0.0))[1]) if when else 1.0
            watts += (rise + fall) / 2 * 1e-12 * density * share
    return watts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--from", dest="start", required=True)
    parser.add_argument("--to", dest="end", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw must cover the shortfall")
    options = parser.parse_args()

    lines = []
    say = lines.append
    cells = read_cells(options.lib)
    energy = access_energy(cells)
    figures, events, traced = read_trace(options.trace)
    start = window_edge(options.start, figures, options.trace)
    end = window_edge(options.end, figures, options.trace)
    if not end > start:
        raise InputError(f"the window {start:g} to {end:g} ns is empty")
    length = end - start
    rows = read_instances(options.signoff)
    activity = read_activity(options.signoff)

    macros = {name: row for name, row in rows.items() if row[0] in cells}
    if set(macros) != traced:
        raise InputError(f"traced and placed macros differ: {sorted(set(macros) ^ traced)}")

    counts = {}
    for time, instance, pin, kind in events:
        if start < time <= end:
            if kind == "unknown":
                raise InputError(f"{options.trace}: unknown enables at {instance} {pin} at {time} ns")
            counts[instance, pin, kind] = counts.get((instance, pin, kind), 0) + 1
    for instance, pin, kind in counts:
        if (macros[instance][0], pin, kind) not in energy:
            raise InputError(f"{options.trace}: the Liberty of {instance} has no energy for a {kind} on {pin}")

    say(f"Trace {options.trace}, window {start:g} to {end:g} ns ({length:g} ns)")
    say(f"Sign-off run {options.signoff}")
    say("")
    say("Rise energy of each access, typical Liberty (pJ)")
    for (cell, pin, kind), picojoules in sorted(energy.items()):
        if kind != "idle":
            say(f"  {cell:34} {pin:11} {kind:10} {picojoules:9.4f}")
    say("")
    say("Accesses in the window and power (mW)")
    say(f"  {'instance':44} {'pin':11} {'reads':>6} {'writes':>6} {'both':>5} {'counted':>8} {'signoff':>8}")
    added = {}
    for instance in sorted(macros):
        cell, internal, switching, leakage, total = macros[instance]
        clock_pins = sorted(pin for pin in cells[cell] if pin.endswith("_CLK"))
        counted = 0.0
        for pin in clock_pins:
            reads = counts.get((instance, pin, "read"), 0)
            writes = counts.get((instance, pin, "write"), 0)
            mixed = counts.get((instance, pin, "read_write"), 0)
            picojoules = sum(counts.get((instance, pin, kind), 0) * energy[cell, pin, kind] for kind in ("read", "write", "read_write"))
            counted += picojoules / length
            weighted = weighted_power(instance, {pin: cells[cell][pin]}, activity, True) * 1e3
            say(f"  {instance:44} {pin:11} {reads:6d} {writes:6d} {mixed:5d} {picojoules / length:8.4f} {weighted:8.4f}")
        modelled = weighted_power(instance, cells[cell], activity, False)
        if not math.isclose(modelled, internal, rel_tol=0.01, abs_tol=1e-9):
            raise InputError(f"{instance}: the conditions give {modelled * 1e3:.4f} mW of internal power, "
                             f"signoff {internal * 1e3:.4f} mW, so its weighting is not the one assumed here")
        clocks = weighted_power(instance, cells[cell], activity, True)
        missing = counted - clocks * 1e3
        say(f"  {'':44} {'all':11} {'':6} {'':6} {'':5} {counted:8.4f} {clocks * 1e3:8.4f}"
            f"  instance {total * 1e3:.4f} mW in signoff, short by {max(missing, 0):.4f} mW")
        added[cell] = max(added.get(cell, 0.0), missing)

    say("")
    say("Power added to each instance, the largest shortfall of its type (mW)")
    for cell, milliwatts in sorted(added.items()):
        value = math.ceil(milliwatts * 1000) / 1000
        say(f"  macro_mw.{cell} = {value:.3f}" if value > 0 else f"  {cell}: none short")
    signoff_total = sum(row[4] for row in macros.values()) * 1e3
    copies = {cell: sum(1 for row in macros.values() if row[0] == cell) for cell in added}
    extra = sum(math.ceil(max(added[cell], 0) * 1000) / 1000 * copies[cell] for cell in added)
    say(f"Macros {signoff_total:.3f} mW in signoff, {signoff_total + extra:.3f} mW with the additions")

    # The configuration must add at least the shortfall of each type, so that
    # the IR drop is judged at no less than the counted current.
    short = []
    if options.config:
        with open(options.config, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        configured = power.get("macro_mw", {})
        say("")
        say(f"Configured in {options.config} (mW)")
        for cell, milliwatts in sorted(added.items()):
            value = configured.get(cell, 0.0)
            enough = value >= milliwatts - 0.0005
            say(f"  {cell:34} {value:8.3f} against {max(milliwatts, 0):8.3f}  {'covers' if enough else 'SHORT'}")
            if not enough:
                short.append(cell)
    print("\n".join(lines))
    if short:
        raise InputError(f"{options.config} adds too little for {', '.join(short)}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"macro_power: {error}", file=sys.stderr)
        sys.exit(1)
