#!/usr/bin/env python3
"""Die, pins and partition placement of one level's DEF in both revisions."""

import argparse
import re
import sys
from pathlib import Path

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    statements = [part.strip() for part in found[2].split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(found[1]):
        raise Unreadable(f"{path}: {name} says {found[1]} entries and holds {len(statements)}")
    for statement in statements:
        if not statement.startswith("-"):
            raise Unreadable(f"{path}: {name} entry not read: {statement[:80]}")
    return statements


def placement(clause, path, what):
    found = re.fullmatch(rf"(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\S+)", clause)
    if not found or found[3] not in ORIENTS:
        raise Unreadable(f"{path}: {what}: placement not read: {clause[:80]}")
    return (int(found[1]), int(found[2])), found[3]


def pins(text, path):
    """{name: [port, ...]}, each port a dict of its shapes and its placement."""
    found = {}
    for statement in section(text, "PINS", path):
        clauses = [clause.strip() for clause in statement[1:].split("+")]
        name = clauses[0].split()[0] if clauses[0] else None
        if not name:
            raise Unreadable(f"{path}: pin without a name: {statement[:80]}")
        ports, port = [], None
        for clause in clauses[1:]:
            keyword = clause.split()[0] if clause else ""
            if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
                port = {"shapes": [], "place": None}
                ports.append(port)
                if keyword == "PORT":
                    continue
            if keyword == "LAYER":
                shape = re.fullmatch(rf"LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s+{POINT}\s+{POINT}", clause)
                if not shape:
                    raise Unreadable(f"{path}: pin {name}: shape not read: {clause[:80]}")
                port["shapes"].append((shape[1], tuple(int(value) for value in shape.groups()[1:])))
            elif keyword in ("POLYGON", "VIA"):
                port["shapes"].append((keyword, " ".join(clause.split()[1:])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["place"] = placement(clause, path, f"pin {name}")
        if name in found:
            raise Unreadable(f"{path}: pin {name} given twice")
        found[name] = ports
    return found


def partitions(text, path, masters):
    """{instance: (master, point, orientation)} of the components whose master is named."""
    found = {}
    if not masters:
        return found
    for statement in section(text, "COMPONENTS", path):
        words = statement[1:].split()
        if len(words) < 2:
            raise Unreadable(f"{path}: component not read: {statement[:80]}")
        if words[1] not in masters:
            continue
        clause = next((part.strip() for part in statement.split("+") if part.split()[:1] in (["PLACED"], ["FIXED"], ["COVER"])), None)
        if clause is None:
            found[words[0]] = (words[1], None, None)
        else:
            point, orient = placement(clause, path, f"component {words[0]}")
            found[words[0]] = (words[1], point, orient)
    return found


def read(path, masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(rf"^\s*DIEAREA\s+((?:{POINT}\s*)+);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no {'UNITS' if not units else 'DIEAREA'} line")
    points = tuple((int(x), int(y)) for x, y in re.findall(POINT, die[1]))
    return {"units": int(units[1]), "die": points, "pins": pins(text, path), "parts": partitions(text, path, masters)}


def port_text(port):
    shapes = ", ".join(f"{layer} {shape}" for layer, shape in port["shapes"]) or "no shape"
    if port["place"] is None:
        return f"{shapes}, unplaced"
    (x, y), orient = port["place"]
    return f"{shapes} at ({x}, {y}) {orient}"


def part_text(part):
    master, point, orient = part
    return f"{master} unplaced" if point is None else f"{master} at {point} {orient}"


def one_sided(kind, base, final):
    return ([f"{kind} {name}: only in the base" for name in sorted(base.keys() - final.keys())]
            + [f"{kind} {name}: only in the final" for name in sorted(final.keys() - base.keys())])


def differences(base, final):
    found = []
    if base["units"] != final["units"]:
        found.append(f"units: {base['units']} against {final['units']} per micron")
    if base["die"] != final["die"]:
        found.append(f"die area: {' '.join(map(str, base['die']))} against {' '.join(map(str, final['die']))}")
    found += one_sided("pin", base["pins"], final["pins"])
    for name in sorted(base["pins"].keys() & final["pins"].keys()):
        old, new = base["pins"][name], final["pins"][name]
        if len(old) != len(new):
            found.append(f"pin {name}: {len(old)} ports against {len(new)}")
            continue
        for index, (one, other) in enumerate(zip(old, new)):
            if one["shapes"] != other["shapes"] or one["place"] != other["place"]:
                port = f" port {index}" if len(old) > 1 else ""
                found.append(f"pin {name}{port}: {port_text(one)} against {port_text(other)}")
    found += one_sided("partition", base["parts"], final["parts"])
    for name in sorted(base["parts"].keys() & final["parts"].keys()):
        if base["parts"][name] != final["parts"][name]:
            found.append(f"partition {name}: {part_text(base['parts'][name])} against {part_text(final['parts'][name])}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the die, pins and partitions of two DEF files.")
    parser.add_argument("--partition", action="append", default=[], help="a master whose instances are compared")
    parser.add_argument("base")
    parser.add_argument("final")
    args = parser.parse_args()
    try:
        base, final = read(args.base, set(args.partition)), read(args.final, set(args.partition))
    except Unreadable as error:
        print(f"compare: could not run: {error}")
        return 2
    if args.partition and not base["parts"]:
        print(f"compare: could not run: {args.base} holds no instance of {' '.join(args.partition)}")
        return 2
    found = differences(base, final)
    for line in found:
        print(line)
    placed = f", {len(base['parts'])} partitions" if args.partition else ""
    verdict = f"{len(found)} difference{'s' * (len(found) > 1)}" if found else "equal"
    print(f"compare {Path(args.base).name} and {Path(args.final).name}: {len(base['pins'])} pins{placed}: {verdict}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
