#!/usr/bin/env python3
"""Writes a start DEF for a [frozen] check that keeps only some components of a released layout.

The DEF keeps its header, die area, rows, tracks and pins, and of its components only those whose
names match a pattern; nets and special nets are left out, since they would name the removed
components. A configuration that keeps "placement" against this DEF then holds those components
where the released layout has them, and "ports", "pins", "pin_order" and "outline" hold the rest.
"""
import argparse
import fnmatch
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|NETS|SPECIALNETS|BLOCKAGES|FILLS|GROUPS|REGIONS|VIAS|NONDEFAULTRULES)\s+(\d+)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--keep", required=True, nargs="+", help="component name patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_in) as source:
        lines = source.read().split("\n")
    out = []
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = SECTION.match(line)
        if not match:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while not lines[end].startswith(f"END {name}"):
            end += 1
        body = lines[index + 1:end]
        if name == "COMPONENTS":
            records = []
            for record_line in body:
                if record_line.lstrip().startswith("-"):
                    records.append([record_line])
                elif records:
                    records[-1].append(record_line)
                else:
                    sys.exit(f"frozen start: unreadable line in COMPONENTS: {record_line!r}")
            chosen = []
            for record in records:
                component = record[0].split()[1]
                if any(fnmatch.fnmatchcase(component, pattern) for pattern in args.keep):
                    chosen.append(record)
                    kept.append(component)
            out.append(f"COMPONENTS {len(chosen)} ;")
            for record in chosen:
                out.extend(record)
            out.append("END COMPONENTS")
        elif name in ("NETS", "SPECIALNETS", "FILLS", "BLOCKAGES", "GROUPS", "REGIONS"):
            pass
        else:
            out.extend(lines[index:end + 1])
        index = end + 1
    for pattern in args.keep:
        if not any(fnmatch.fnmatchcase(component, pattern) for component in kept):
            sys.exit(f"frozen start: no component of {args.def_in} matches {pattern}")
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"frozen start: {len(kept)} components kept ({' '.join(kept)}) in {args.out}")


if __name__ == "__main__":
    main()
