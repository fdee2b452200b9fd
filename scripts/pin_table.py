#!/usr/bin/env python3
import argparse
import sys

from compare_abstracts import BLOCK, Unreadable, read_lef

BEGIN = ".. BEGIN SLICE PIN TABLE"
END = ".. END SLICE PIN TABLE"
EDGES = ("north", "south", "west", "east", "inside")


def rectangles(pin):
    for layer, kind, numbers in sorted(pin["shapes"]):
        if kind != "RECT":
            raise Unreadable("pin shape %s %s %s is not a rectangle" % (layer, kind, numbers))
        yield layer, [float(number) for number in numbers.split()]


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    for name, touches in zip(EDGES, (y2 == height, y1 == 0, x1 == 0, x2 == width)):
        if touches:
            return name
    return "inside"


def number(value):
    return "%.3f" % value


def signal_rows(macro):
    width, height = macro["size"]
    rows = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in rectangles(pin):
            edge = edge_of(box, width, height)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            along = x if edge in ("north", "south") else y
            rows.append((EDGES.index(edge), along, name,
                         ["``%s``" % name, pin["direction"].lower(), edge, layer, number(x), number(y)]))
    return [row[-1] for row in sorted(rows)]


def supply_lines(macro):
    lines = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = {}
        for layer, (x1, y1, x2, y2) in rectangles(pin):
            across = "horizontal" if x2 - x1 >= y2 - y1 else "vertical"
            groups.setdefault((layer, across), []).append((x1, y1, x2, y2))
        for (layer, across), boxes in sorted(groups.items()):
            if across == "horizontal":
                widths = {round(y2 - y1, 3) for _, y1, _, y2 in boxes}
                spans = {(x1, x2) for x1, _, x2, _ in boxes}
                centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in boxes)
                axis, other = "y", "x"
            else:
                widths = {round(x2 - x1, 3) for x1, _, x2, _ in boxes}
                spans = {(y1, y2) for _, y1, _, y2 in boxes}
                centres = sorted((x1 + x2) / 2 for x1, _, x2, _ in boxes)
                axis, other = "x", "y"
            text = "``%s`` has %d %s %s straps" % (name, len(boxes), across, layer)
            if len(widths) == 1:
                text += ", %s um wide" % number(widths.pop())
            if len(spans) == 1:
                start, stop = spans.pop()
                text += ", from %s = %s to %s um" % (other, number(start), number(stop))
            steps = {round(second - first, 3) for first, second in zip(centres, centres[1:])}
            if len(steps) == 1:
                text += ", centred at %s = %s to %s um on a %s um pitch." % (
                    axis, number(centres[0]), number(centres[-1]), number(steps.pop()))
            else:
                text += ", centred at %s = %s um." % (axis, ", ".join(number(centre) for centre in centres))
            lines.append(text)
    return lines


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Write the slice's pin table from its LEF into a document.")
    parser.add_argument("lef")
    parser.add_argument("document")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        rows = signal_rows(macro)
        supplies = supply_lines(macro)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print("pin table: %s" % error)
        return 1
    if not rows or not supplies:
        print("pin table: %s has no signal pins or no supply pins" % arguments.lef)
        return 1

    block = [BEGIN, "",
             "This table is generated from the slice's LEF by ``scripts/pin_table.py``, through",
             "``make pin-table``.", ""]
    block += table(["pin", "direction", "edge", "layer", "x (um)", "y (um)"], rows)
    block += [""] + [line for supply in supplies for line in (supply, "")] + [END]

    with open(arguments.document) as source:
        lines = source.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        print("pin table: %s needs one '%s' line and one '%s' line after it" % (arguments.document, BEGIN, END))
        return 1
    lines[lines.index(BEGIN):lines.index(END) + 1] = block
    with open(arguments.document, "w") as target:
        target.write("\n".join(lines))
    print("pin table: %d %s pin shapes and %d supply lines written into %s"
          % (len(rows), BLOCK, len(supplies), arguments.document))
    return 0


if __name__ == "__main__":
    sys.exit(main())
