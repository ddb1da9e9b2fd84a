#!/usr/bin/env python3
"""Supply grid of two DEFs, and two abstracts of the partition, compared item by item."""
import argparse
import collections
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")


def section(text, name, path):
    match = re.search(r"^%s\b.*?^END %s\b" % (name, name), text, re.M | re.S)
    if match is None:
        raise ValueError("%s: no %s section" % (path, name))
    return match.group(0)


def special_wiring(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise ValueError("%s: no UNITS" % path)
    wiring = {}
    for block in re.split(r"\n\s*- ", section(text, "SPECIALNETS", path))[1:]:
        net = block.split()[0]
        if net not in SUPPLY_NETS:
            continue
        segments = collections.Counter()
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            segment = " ".join(part.replace(";", " ").split())
            if segment:
                segments[segment] += 1
        wiring[net] = segments
    for net in SUPPLY_NETS:
        if net not in wiring or not wiring[net]:
            raise ValueError("%s: no special wiring of %s" % (path, net))
    vias = {}
    for line in section(text, "VIAS", path).splitlines()[1:-1]:
        line = line.strip()
        if line.startswith("- "):
            name = line.split()[1]
            vias[name] = " ".join(line.split()[2:])
    pins = collections.Counter()
    for block in re.split(r"\n\s*- ", section(text, "PINS", path))[1:]:
        if re.search(r"\+ NET (%s)\b" % "|".join(SUPPLY_NETS), block):
            # a DEF read back and written again marks the supply pins SPECIAL
            pins[" ".join(block.replace(";", " ").replace("+ SPECIAL ", "").split())] += 1
    if not pins:
        raise ValueError("%s: no supply pins" % path)
    return units.group(1), wiring, vias, pins


def lef_macro(path):
    text = open(path).read()
    match = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if match is None:
        raise ValueError("%s: no MACRO" % path)
    body = match.group(2)
    items = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(r"^\s*%s\b([^;]*);" % key, body, re.M)
        items[key.lower()] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        # antenna figures follow the routing inside, so only direction, use and shapes count
        text = re.sub(r"\bANTENNA\w+[^;]*;", "", pin.group(2))
        pins[pin.group(1)] = " ".join(text.split())
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    if not pins or obstruction is None:
        raise ValueError("%s: no pins or no obstructions" % path)
    items["obstructions"] = " ".join(obstruction.group(1).split())
    return match.group(1), items, pins


def compare(label, before, after):
    if before == after:
        print("same %s" % label)
        return True
    print("DIFF %s" % label)
    return False


def compare_counters(label, before, after):
    missing = before - after
    added = after - before
    same = not missing and not added
    print("%s %s: %d entries%s" % ("same" if same else "DIFF", label, sum(before.values()),
                                   "" if same else ", %d missing, %d added" % (sum(missing.values()), sum(added.values()))))
    for entry in list(missing)[:5]:
        print("  missing: %s" % (entry,))
    for entry in list(added)[:5]:
        print("  added: %s" % (entry,))
    return same


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()
    if not args.defs and not args.lef:
        parser.error("nothing to compare")
    same = True
    try:
        for before_path, after_path in args.defs:
            print("grid: %s against %s" % (after_path, before_path))
            before = special_wiring(before_path)
            after = special_wiring(after_path)
            same &= compare("units", before[0], after[0])
            for net in SUPPLY_NETS:
                same &= compare_counters("%s special wiring" % net, before[1][net], after[1][net])
            same &= compare_counters("generated vias", collections.Counter(before[2].items()), collections.Counter(after[2].items()))
            same &= compare_counters("supply pins", before[3], after[3])
        if args.lef:
            print("abstract: %s against %s" % (args.lef[1], args.lef[0]))
            name_before, items_before, pins_before = lef_macro(args.lef[0])
            name_after, items_after, pins_after = lef_macro(args.lef[1])
            same &= compare("macro name", name_before, name_after)
            for key in items_before:
                same &= compare(key, items_before[key], items_after[key])
            same &= compare_counters("pins", collections.Counter(pins_before.items()), collections.Counter(pins_after.items()))
            same &= compare("pin order", list(pins_before), list(pins_after))
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    print("PASS grid and abstract unchanged" if same else "FAIL grid or abstract changed")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
