#!/usr/bin/env python3
"""Sorts the failing endpoints of period studies (scripts/period_study.tcl) by path class.

Each input is a table of slack, start point and end point from one view (a level alone, or both
levels flat). A path's class follows from where it starts and ends, in this order: an SRAM start,
a port at either end, a path that crosses between the levels, then the unit of the end point.
An unknown unit is an error, so that no endpoint goes unsorted.
"""
import argparse
import collections
import re
import sys

SLICE = re.compile(r"^u_slice\d/")
SLICE_PIN = re.compile(r"^u_slice\d/[a-z_]+(\[\d+\])?$")
CLASSES = [
    "SRAM read paths",
    "same-line check and issue decision",
    "command queue",
    "miss, fill, write-back and flush",
    "crossbar queues and outputs",
    "clear engine",
    "client ports",
    "controller ports",
    "APB, registers and reset",
    "boundary between the levels",
]
SLICE_UNITS = {
    "u_input": "same-line check and issue decision",
    "u_arbiter": "same-line check and issue decision",
    "u_lookup": "same-line check and issue decision",
    "u_issue": "same-line check and issue decision",
    "u_pending": "same-line check and issue decision",
    "u_state": "same-line check and issue decision",
    "u_arrays": "same-line check and issue decision",
    "u_command": "command queue",
    "u_miss": "miss, fill, write-back and flush",
    "u_fill": "miss, fill, write-back and flush",
    "u_writeback": "miss, fill, write-back and flush",
    "u_write_buffer": "miss, fill, write-back and flush",
    "u_flush": "miss, fill, write-back and flush",
}
TOP_UNITS = {
    "u_crossbar": "crossbar queues and outputs",
    "g_clear": "clear engine",
    "u_port": "client ports",
    "u_apb": "APB, registers and reset",
    "u_regs": "APB, registers and reset",
    "u_core_reset": "APB, registers and reset",
    "u_apb_reset": "APB, registers and reset",
}


def unit(name):
    """The first hierarchy name of a point, without the slice's instance."""
    inner = SLICE.sub("", name)
    match = re.match(r"[A-Za-z_]+", inner)
    if not match:
        raise ValueError(f"cannot read the unit of {name}")
    word = match.group(0).rstrip("_")
    for prefix in ("u_port",):
        if word.startswith(prefix):
            return prefix
    return word


def is_sram(name):
    return "u_ram/" in name


def is_port(name):
    """A port of the view: a top port, or a slice port when the slice stands alone."""
    return re.fullmatch(r"[a-z][a-z0-9_]*(\[\d+\])?", name) is not None


def level_of(name, view):
    if view == "ctc_slice" or SLICE.match(name):
        return "slice"
    return "top"


def classify(start, end, view):
    if is_sram(start):
        return "SRAM read paths"
    for point in (start, end):
        if is_port(point):
            if point.startswith("cl"):
                return "client ports"
            if point.startswith("mc"):
                return "controller ports"
            if point.startswith(("xb_", "idle")):
                return "boundary between the levels"
            if point.startswith(("p", "rst_n", "scan_", "test_mode")):
                return "APB, registers and reset"
            raise ValueError(f"no class for the port {point}")
    if view == "ctc_top" and (SLICE_PIN.match(start) or SLICE_PIN.match(end)):
        return "boundary between the levels"
    if view == "flat" and level_of(start, view) != level_of(end, view):
        return "boundary between the levels"
    name = unit(end)
    if level_of(end, view) == "slice":
        if name in SLICE_UNITS:
            return SLICE_UNITS[name]
    elif name in TOP_UNITS:
        return TOP_UNITS[name]
    raise ValueError(f"no class for a path from {start} to {end} in {view}")


def read(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}: unreadable line {line!r}")
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="VIEW=FILE, VIEW one of ctc_slice, ctc_top, flat")
    parser.add_argument("--detail", help="write each class's worst start and end point, VIEW.detail in this folder")
    args = parser.parse_args()
    for item in args.tables:
        view, path = item.split("=", 1)
        if view not in ("ctc_slice", "ctc_top", "flat"):
            sys.exit(f"unknown view {view}")
        counts = collections.Counter()
        worst = {}
        for slack, start, end in read(path):
            name = classify(start, end, view)
            counts[name] += 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
        print(f"view {view}: {sum(counts.values())} failing endpoints")
        if args.detail:
            with open(f"{args.detail}/{view}.detail", "w") as detail:
                for name in CLASSES:
                    if name in worst:
                        detail.write(f"{worst[name][1]}\t{worst[name][2]}\n")
        for name in CLASSES:
            if name in counts:
                slack, start, end = worst[name]
                print(f"  {name}\t{counts[name]}\t{slack:.1f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
