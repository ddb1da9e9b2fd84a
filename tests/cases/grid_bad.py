import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out-def", required=True)
parser.add_argument("--out-lef", required=True)
arguments = parser.parse_args()


def write(path, text):
    with open(path + ".new", "w") as output:
        output.write(text)
    os.replace(path + ".new", path)


# one VDD stripe 1 um higher
text = open(arguments.def_path).read()
stripe = re.search(r"(\+ ROUTED \S+ \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))", text)
moved = "%s%d%s%d%s" % (stripe.group(1), int(stripe.group(2)) + 1000, stripe.group(3), int(stripe.group(4)) + 1000, stripe.group(5))
write(arguments.out_def, text[:stripe.start()] + moved + text[stripe.end():])

# the first signal pin one track to the east
text = open(arguments.lef).read()
pin = re.search(r"(PIN (?!VDD|VSS)\S+.*?RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)", text, re.S)
moved = "%s%.3f%s%.3f" % (pin.group(1), float(pin.group(2)) + 0.48, pin.group(3), float(pin.group(4)) + 0.48)
write(arguments.out_lef, text[:pin.start()] + moved + text[pin.end():])
