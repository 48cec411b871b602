#!/usr/bin/env python3
# ============================================================================
# cver_prepare.py
# Kit models and SDF in the forms GPL Cver reads
# ============================================================================
"""Run-time copies for the timed netlist simulations in GPL Cver.

  cver_prepare.py models KIT OUT   cell, pad and bank models into OUT
  cver_prepare.py sdf IN OUT [UNCHECKED LIST]
                                   an OpenSTA SDF file with merged conditions,
                                   without checks on registers that match a
                                   glob of UNCHECKED (Tcl form), listed in LIST
"""

import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------
# Cver reads only the five-argument forms, so the delayed signals go and the
# functional part reads the pins themselves. Negative limits then act as zero.
CHECK = re.compile(r"^(\s*)\$(setuphold|recrem)\s*\((.*)\);\s*$")


def split_arguments(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())
    return parts


def short_check(line):
    match = CHECK.match(line)
    if not match:
        return [line]
    indent, kind, body = match.groups()
    reference, data, first, second, notifier = split_arguments(body)[:5]
    if kind == "setuphold":
        return [f"{indent}$setuphold ({reference}, {data}, {first}, {second}, {notifier});"]
    # $recrem is not matched from SDF, while its two halves are.
    return [f"{indent}$recovery ({reference}, {data}, {first}, {notifier});",
            f"{indent}$removal ({reference}, {data}, {second}, {notifier});"]


# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The kit states many paths both under conditions and with ifnone on edge
# paths, which Cver refuses. Each path is kept once, without its condition,
# and the SDF copy gives it the range of all its conditional delays.
PATH = re.compile(r"^\s*\(.*=>.*\)\s*=\s*\(.*\);\s*$")


# The kit checks a scan register's D and a clock gate's GATE whatever the
# scan enable selects, so in shift every functional input that moves near a
# clock edge would be flagged. Each check is made to hold only while its
# input is selected, as the Liberty's conditions have it.
SELECTED = {"D": "(SCE == 1'b0)", "GATE": "(SCE == 1'b0)", "SCD": "(SCE == 1'b1)"}

# A register's data checks hold only while its asynchronous reset and set
# are released. When a reset asserts, registers that it reaches first change
# the inputs of those it reaches later, near their clock edges, and the kit
# flags those too although they are held at that edge. Release stays checked
# by the recovery and removal checks.
RELEASED = ("RESET_B", "SET_B")


# Cver takes one operator in a check's condition, so a condition of several
# terms becomes a wire of the model, declared ahead of its specify block.
def conditions(data, scan, resets):
    terms = [SELECTED[data]] if scan and data in SELECTED else []
    return terms + [f"({pin} == 1'b1)" for pin in resets]


def condition_wires(ports, scan, resets):
    return [f"\twire check_{data} = {' && '.join(conditions(data, scan, resets))};"
            for data in ("D", "SCD", "SCE", "GATE")
            if data in ports and len(conditions(data, scan, resets)) > 1]


def selected(line, scan, resets):
    match = re.match(r"^(\s*)\$setuphold \((posedge CLK), ((?:pos|neg)edge) (\w+), (.*)$", line)
    if not match:
        return line
    indent, reference, edge, data, rest = match.groups()
    terms = conditions(data, scan, resets)
    if not terms:
        return line
    condition = terms[0] if len(terms) == 1 else f"check_{data}"
    return f"{indent}$setuphold ({reference} &&& {condition}, {edge} {data}, {rest}"


def cells(text, storage_delay):
    out = []
    in_specify = False
    seen = set()
    pending_condition = False
    scan = False
    resets = []
    ports = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            scan = re.search(r"\bSCE\b", stripped) is not None
            resets = [pin for pin in RELEASED if re.search(rf"\b{pin}\b", stripped)]
            ports = re.findall(r"\w+", stripped.split("(", 1)[-1])
        if stripped.startswith("specify"):
            out.extend(condition_wires(ports, scan, resets))
        if stripped.startswith("specify"):
            in_specify = True
            seen = set()
            out.append(line)
            continue
        if stripped.startswith("endspecify"):
            in_specify = False
            out.append(line)
            continue
        if not in_specify:
            line = re.sub(r"\bdelayed_", "", line)
            if storage_delay:
                line = re.sub(r"^(\s*)buf \(Q, int_fwire_IQ\);", r"\1buf #0.05 (Q, int_fwire_IQ);", line)
                line = re.sub(r"^(\s*)not \(int_fwire_IQN, int_fwire_IQ\);",
                              r"\1not #0.05 (int_fwire_IQN, int_fwire_IQ);", line)
            out.append(line)
            continue
        if stripped == "ifnone" or re.fullmatch(r"if\s*\(.*\)", stripped):
            pending_condition = True
            continue
        condition = re.match(r"^(\s*)(?:if\s*\([^()]*(?:\([^()]*\)[^()]*)*\)|ifnone)\s+(\(.*)$", line)
        if condition:
            line = condition.group(1) + condition.group(2)
            stripped = line.strip()
        if PATH.match(line):
            key = re.sub(r"\s+", "", stripped)
            pending_condition = False
            if key in seen:
                continue
            seen.add(key)
            out.append(line)
            continue
        if pending_condition:
            raise SystemExit(f"cver_prepare: condition without a path before: {stripped}")
        out.extend(selected(check, scan, resets) for check in short_check(line))
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# OpenSTA times the enable of a driving pad as its own arc.
def pads(text):
    out = []
    enable = False
    for line in text.splitlines():
        if line.startswith("module "):
            enable = "c2p_en" in line
        out.append(line)
        if enable and re.match(r"^\s*\(c2p => pad\) = 0;", line):
            out.append(line.replace("c2p =>", "c2p_en =>"))
    text = "\n".join(out) + "\n"
    text = re.sub(r"if \(c2p_en == 1'b1\)\s*\n\s*(\(c2p => pad\))", r"\1", text)
    return text


# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------
# SDF names every bit of a bus, so each check and path on a bus is stated
# bit by bit. The delayed nets are the pins themselves.
def sram(text):
    widths = {name: int(high) + 1 for high, name in re.findall(r"input \[(\d+):0\] (\w+);", text)}
    widths.update({name: int(high) + 1 for high, name in re.findall(r"output \[(\d+):0\] (\w+);", text)})
    out = []
    for line in text.splitlines():
        if re.match(r"^\s*wire( \[\d+:\d+\])? A_\w+_DELAY;", line):
            continue
        line = re.sub(r"(\w+)_DELAY\b", r"\1", line)
        match = CHECK.match(line)
        if match:
            indent, _, body = match.groups()
            reference, data, setup, hold, notifier = split_arguments(body)[:5]
            edge, port = data.split()
            for bit in range(widths.get(port, 0)) if port in widths else [None]:
                name = port if bit is None else f"{port}[{bit}]"
                out.append(f"{indent}$setuphold({reference}, {edge} {name}, {setup}, {hold}, {notifier});")
            continue
        path = re.match(r"^(\s*)\((posedge \w+) \*> \((\w+) : (\w+)\)\) = (.*);$", line)
        if path:
            indent, reference, output, source, delay = path.groups()
            for bit in range(widths[output]):
                out.append(f"{indent}({reference} => ({output}[{bit}] : {source}[{bit}])) = {delay};")
            continue
        out.append(line)
    return "\n".join(out) + "\n"


def sram_core(text):
    return text.replace("2**(P_ADDR_WIDTH)", "(1 << P_ADDR_WIDTH)")


def models(kit, out):
    kit = Path(kit)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    cell_text = (kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    (out / "sg13g2_stdcell.v").write_text(cells(cell_text, False))
    (out / "sg13g2_stdcell_reference.v").write_text(cells(cell_text, True))
    (out / "sg13g2_udp.v").write_text((kit / "sg13g2_stdcell/verilog/sg13g2_udp.v").read_text())
    (out / "sg13g2_io.v").write_text(pads((kit / "sg13g2_io/verilog/sg13g2_io.v").read_text()))
    (out / f"{SRAM}.v").write_text(sram((kit / f"sg13g2_sram/verilog/{SRAM}.v").read_text()))
    (out / "RM_IHPSG13_1P_core_behavioral_bm_bist.v").write_text(
        sram_core((kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v").read_text()))


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
# OpenSTA writes one entry a line, with a condition on the line before its
# path. Conditional paths of one arc merge into a single path with the least
# minimum and the greatest maximum of each transition. Wires from a pad to a
# top-level port carry no delay and name an output port, which Cver cannot
# annotate, so they are dropped.
TRIPLE = re.compile(r"\(([-\d.]*)::([-\d.]*)\)|\(\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+|\((?:pos|neg)edge \S+\)) (\S+) (.*)$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


def triples(text):
    values = []
    for match in TRIPLE.finditer(text):
        if match.group(0) == "()":
            values.append(None)
        else:
            values.append((float(match.group(1)), float(match.group(2))))
    return values


def merge(old, new):
    # One value stands for every transition.
    if len(old) == 1 and len(new) > 1:
        old = old * len(new)
    if len(new) == 1 and len(old) > 1:
        new = new * len(old)
    if len(old) != len(new):
        raise SystemExit("cver_prepare: conditional paths with different transition counts")
    merged = []
    for a, b in zip(old, new):
        if a is None or b is None:
            merged.append(a or b)
        else:
            merged.append((min(a[0], b[0]), max(a[1], b[1])))
    return merged


def write_triples(values):
    return " ".join("()" if value is None else f"({value[0]:.3f}::{value[1]:.3f})" for value in values)


# Cver matches a check with conditions on both events to none of the model's
# checks, while an unconditional one reaches the model's check with the
# model's own condition. Cver also gives each entry to the checks of both
# data edges, the last entry winning, and reads a negative limit as its
# magnitude. Checks that differ only in condition or edge therefore merge into
# one with the greatest limit, and a negative limit becomes zero. Against the
# same-edge launch this flags what a setup or hold check in STA flags.
CHECK_LINE = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD|SETUPHOLD|RECREM|SKEW) (.*)\)\s*$")


def groups(text):
    items = []
    depth = 0
    start = None
    for index, char in enumerate(text):
        if char == "(":
            if depth == 0:
                start = index
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                items.append(text[start:index + 1])
                start = None
        elif depth == 0 and not char.isspace() and start is None:
            start = index
        elif depth == 0 and char.isspace() and start is not None:
            items.append(text[start:index])
            start = None
    if depth != 0:
        raise SystemExit(f"cver_prepare: unbalanced SDF entry: {text}")
    if start is not None:
        items.append(text[start:])
    return items


def event(text):
    match = re.fullmatch(r"\(COND .*?(\((?:pos|neg)edge [^()]+\))\)", text)
    return match.group(1) if match else text


def timing_check(line):
    match = CHECK_LINE.match(line)
    if not match:
        return None
    kind, body = match.groups()
    items = groups(body)
    events = [event(item) for item in items if not TRIPLE.fullmatch(item)]
    values = [item for item in items if TRIPLE.fullmatch(item)]
    pins = tuple(re.sub(r"^\((?:pos|neg)edge (.*)\)$", r"\1", item) for item in events)
    limits = [None if value is None else (max(value[0], 0.0), max(value[1], 0.0))
              for value in triples(" ".join(values))]
    return (kind, pins), " ".join(events), limits


def largest(old, new):
    if len(old) == 1 and len(new) > 1:
        old = old * len(new)
    if len(new) == 1 and len(old) > 1:
        new = new * len(old)
    if len(old) != len(new):
        raise SystemExit("cver_prepare: checks with different limit counts")
    return [a if b is None else b if a is None else (max(a[0], b[0]), max(a[1], b[1])) for a, b in zip(old, new)]


def is_port(pin):
    return "." not in pin.replace("\\.", "")


# Tcl glob to regular expression, a backslash quoting the next character
def glob_pattern(glob):
    text = ""
    quoted = False
    for char in glob:
        if quoted:
            text += re.escape(char)
            quoted = False
        elif char == "\\":
            quoted = True
        elif char == "*":
            text += ".*"
        elif char == "?":
            text += "."
        else:
            text += re.escape(char)
    return re.compile(text)


def sdf(source, target, unchecked=(), listing=None):
    dropped = 0
    merged = 0
    patterns = [glob_pattern(glob + "*") for glob in unchecked]
    skipped = []
    instance = ""
    with open(source) as infile, open(target, "w") as outfile:
        paths = None
        order = []
        checks = None
        skip = False
        condition = False
        for line in infile:
            stripped = line.strip()
            match = re.match(r"^\(INSTANCE ?(.*)\)$", stripped)
            if match:
                instance = match.group(1).replace("\\", "")
            if stripped == "(TIMINGCHECK":
                checks = {}
                skip = any(pattern.fullmatch(instance) for pattern in patterns)
                if skip:
                    skipped.append(instance)
                else:
                    outfile.write(line)
                continue
            if checks is not None:
                if stripped == ")":
                    if not skip:
                        for (kind, _), (events, values) in checks.items():
                            outfile.write(f"    ({kind} {events} {write_triples(values)})\n")
                        outfile.write(line)
                    checks = None
                    continue
                entry = timing_check(line)
                if entry is None:
                    raise SystemExit(f"cver_prepare: unread SDF check: {stripped}")
                key, events, values = entry
                if key in checks:
                    checks[key] = (checks[key][0], largest(checks[key][1], values))
                    merged += 1
                else:
                    checks[key] = (events, values)
                continue
            if stripped == "(ABSOLUTE":
                paths = {}
                order = []
                outfile.write(line)
                continue
            if paths is not None:
                if stripped.startswith("(COND "):
                    condition = True
                    continue
                match = IOPATH.match(line)
                if match:
                    source_pin, sink, delays = match.groups()
                    key = (source_pin, sink)
                    values = triples(delays)
                    if not values:
                        raise SystemExit(f"cver_prepare: path without delays: {stripped}")
                    if key in paths:
                        paths[key] = merge(paths[key], values)
                        merged += 1
                    else:
                        paths[key] = values
                        order.append(key)
                    condition = False
                    continue
                match = INTERCONNECT.match(line)
                if match:
                    if is_port(match.group(2)):
                        if any(value and (value[0] != 0.0 or value[1] != 0.0) for value in triples(match.group(3))):
                            raise SystemExit(f"cver_prepare: delay on a wire to a port: {stripped}")
                        dropped += 1
                        continue
                    outfile.write(line)
                    continue
                if stripped == ")":
                    for key in order:
                        outfile.write(f"    (IOPATH {key[0]} {key[1]} {write_triples(paths[key])})\n")
                    paths = None
                    outfile.write(line)
                    continue
                raise SystemExit(f"cver_prepare: unread SDF line: {stripped}")
            if condition:
                raise SystemExit(f"cver_prepare: condition without a path: {stripped}")
            outfile.write(line)
    if listing:
        Path(listing).write_text("".join(name + "\n" for name in skipped))
    print(f"cver_prepare: {merged} conditional entries merged, {dropped} wires to ports dropped, "
          f"checks left out on {len(skipped)} registers")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "models":
        models(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "sdf":
        sdf(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "sdf":
        sdf(sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
