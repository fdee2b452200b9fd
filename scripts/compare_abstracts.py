#!/usr/bin/env python3
import argparse
import re
import sys

BLOCK = "ctc_slice"


class Unreadable(Exception):
    pass


def lef_tokens(path):
    with open(path) as source:
        text = "\n".join(line.split("#", 1)[0] for line in source)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def micron(value):
    return ("%.4f" % float(value)).rstrip("0").rstrip(".")


def statement(tokens, index):
    """Words up to the next ';', and the index after it."""
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def shapes(tokens, index, where):
    """LAYER, RECT, POLYGON and VIA statements up to a bare END; returns (set of shapes, index)."""
    found = set()
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            return found, index + 1
        words, index = statement(tokens, index)
        if word == "LAYER":
            layer = words[1]
            continue
        if word not in ("RECT", "POLYGON", "VIA"):
            continue
        if words[1:2] == ["MASK"]:
            words = words[:1] + words[3:]
        if word == "VIA":
            if len(words) != 4:
                raise Unreadable("%s: VIA %s" % (where, " ".join(words[1:])))
            found.add(("", word, "%s %s %s" % (micron(words[1]), micron(words[2]), words[3])))
            continue
        try:
            numbers = [micron(number) for number in words[1:]]
        except ValueError:
            raise Unreadable("%s: %s" % (where, " ".join(words)))
        if layer is None or (word == "RECT" and len(numbers) != 4) or len(numbers) % 2:
            raise Unreadable("%s: %s" % (where, " ".join(words)))
        found.add((layer, word, " ".join(numbers)))
    raise Unreadable("%s: no END" % where)


def read_lef(path, block=BLOCK):
    """The block's SIZE, pins ({name: {direction, use, shapes}}) and obstructions."""
    tokens = lef_tokens(path)
    try:
        index = tokens.index("MACRO")
        while tokens[index + 1] != block:
            index = tokens.index("MACRO", index + 1)
    except (ValueError, IndexError):
        raise Unreadable("%s: no MACRO %s" % (path, block))
    index += 2
    macro = {"size": None, "pins": {}, "obstructions": set(), "statements": {}}
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == block:
            if macro["size"] is None:
                raise Unreadable("%s: no SIZE" % path)
            return macro
        if word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PORT":
                    found, index = shapes(tokens, index + 1, "%s: pin %s" % (path, name))
                    pin["shapes"] |= found
                    continue
                words, index = statement(tokens, index)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
            index += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            found, index = shapes(tokens, index + 1, "%s: OBS" % path)
            macro["obstructions"] |= found
        else:
            words, index = statement(tokens, index)
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable("%s: SIZE %s" % (path, " ".join(words[1:])))
                macro["size"] = (float(words[1]), float(words[3]))
            elif word in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
                macro["statements"][word] = " ".join(words[1:])
    raise Unreadable("%s: no END %s" % (path, block))


def read_placements(path, master=BLOCK):
    """{instance: (status, x, y, orientation)} of the master's instances, in microns."""
    units = None
    text = []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                inside = re.match(r"\s*COMPONENTS\s", line) is not None
            elif re.match(r"\s*END\s+COMPONENTS", line):
                break
            else:
                text.append(line)
    if units is None or not text:
        raise Unreadable("%s: no UNITS or COMPONENTS" % path)
    placements = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        found = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not found:
            raise Unreadable("%s: %s has no placement" % (path, words[1]))
        status, x, y, orientation = found.groups()
        placements[words[1]] = (status, int(x) / units, int(y) / units, orientation)
    if not placements:
        raise Unreadable("%s: no instance of %s" % (path, master))
    return placements


def read_pins(path):
    """{pin: (direction, status, x, y, orientation, shapes)} of the top's PINS, in DEF units."""
    text = []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(r"\s*PINS\s+\d+\s*;", line) is not None
            elif re.match(r"\s*END\s+PINS", line):
                break
            else:
                text.append(line)
    if not text:
        raise Unreadable("%s: no PINS" % path)
    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed or not shapes:
            raise Unreadable("%s: pin %s has no placement or shape" % (path, words[1]))
        pins[words[1]] = (direction.group(1) if direction else "none",) + placed.groups() + (tuple(sorted(shapes)),)
    return pins


def compare_pins(reference, other):
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append("top pin %s only in the reference" % name)
        elif name not in reference:
            differences.append("top pin %s only in the other" % name)
        elif reference[name][0] != other[name][0] or reference[name][2:] != other[name][2:]:
            differences.append("top pin %s %s against %s" % (name, reference[name], other[name]))
    return differences


def compare_lefs(reference, other):
    differences = []
    if reference["size"] != other["size"]:
        differences.append("SIZE %s BY %s against %s BY %s" % tuple(map(micron, reference["size"] + other["size"])))
    for word in sorted(set(reference["statements"]) | set(other["statements"])):
        first, second = reference["statements"].get(word, "none"), other["statements"].get(word, "none")
        if first != second:
            differences.append("%s %s against %s" % (word, first, second))

    for side, macro in (("reference", reference), ("other", other)):
        uses = {pin["use"] for pin in macro["pins"].values()}
        for use in ("POWER", "GROUND"):
            if use not in uses:
                differences.append("no %s pin in the %s LEF" % (use, side))

    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            differences.append("pin %s only in the reference" % name)
            continue
        if name not in reference["pins"]:
            differences.append("pin %s only in the other" % name)
            continue
        first, second = reference["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                differences.append("pin %s %s %s against %s" % (name, key, first[key], second[key]))
        for shape in sorted(first["shapes"] - second["shapes"]):
            differences.append("pin %s shape %s only in the reference" % (name, " ".join(shape)))
        for shape in sorted(second["shapes"] - first["shapes"]):
            differences.append("pin %s shape %s only in the other" % (name, " ".join(shape)))

    for shape in sorted(reference["obstructions"] - other["obstructions"]):
        differences.append("obstruction %s only in the reference" % " ".join(shape))
    for shape in sorted(other["obstructions"] - reference["obstructions"]):
        differences.append("obstruction %s only in the other" % " ".join(shape))
    return differences


def compare_placements(reference, other):
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append("instance %s only in the reference" % name)
        elif name not in reference:
            differences.append("instance %s only in the other" % name)
        elif reference[name] != other[name]:
            first, second = reference[name], other[name]
            differences.append("instance %s %s (%s, %s) %s against %s (%s, %s) %s" % (
                name, first[0], micron(first[1]), micron(first[2]), first[3],
                second[0], micron(second[1]), micron(second[2]), second[3]))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare two revisions' slice abstracts, slice placements and top pins.")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "OTHER"))
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("REFERENCE", "OTHER"))
    arguments = parser.parse_args()

    print("reference: %s, %s" % (arguments.lef[0], arguments.defs[0]))
    print("other:     %s, %s" % (arguments.lef[1], arguments.defs[1]))
    try:
        lefs = [read_lef(path) for path in arguments.lef]
        placements = [read_placements(path) for path in arguments.defs]
        top_pins = [read_pins(path) for path in arguments.defs]
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print("abstract check: FAIL, %s" % error)
        return 1

    differences = compare_lefs(*lefs) + compare_placements(*placements) + compare_pins(*top_pins)
    for line in differences:
        print(line)
    if differences:
        print("abstract check: FAIL, %d difference%s" % (len(differences), "" if len(differences) == 1 else "s"))
        return 1
    print("abstract check: PASS, %d slice pins, %d %s placements and %d top pins equal"
          % (len(lefs[0]["pins"]), len(placements[0]), BLOCK, len(top_pins[0])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
