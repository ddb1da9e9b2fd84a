#!/usr/bin/env python3
"""Compares two DEFs of one layout with the names of cells and nets left out.

Components are compared by master, place and orientation, and nets by their pins
(each pin by its cell's master and place) and wiring, so that two builds that
differ only in the names that a stage gave its new cells compare equal.
"""

import argparse
import collections
import re
import sys


def load(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    nets = collections.Counter()
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        body = match.group(2)
        pins = sorted(components.get(cell, (cell,)) + (pin,)
                      for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
        wiring = " ".join(body.split("+", 1)[1].split()) if "+" in body else ""
        nets[(tuple(pins), wiring)] += 1
    return collections.Counter(components.values()), nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first = load(arguments.first)
    second = load(arguments.second)
    same = True
    for index, kind in enumerate(("components", "nets")):
        equal = first[index] == second[index]
        same &= equal
        print(f"{kind} equal: {equal} {sum(first[index].values())} {sum(second[index].values())}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
