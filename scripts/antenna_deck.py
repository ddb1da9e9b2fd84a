import argparse
import os
import re
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--kit-deck", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.kit_deck) as stream:
    deck = stream.read()
deck_folder = os.path.dirname(os.path.abspath(arguments.kit_deck))

# The kit's deck decides whether a net has a diode once every layer up to TopMetal2 is joined,
# so the diffusion of a driver that only a higher metal reaches protects the lower metals too.
# Each layer's ratio is taken as 0 only where a diode is joined at or below that layer, and
# every net is then judged by the limit without a diode.
edits = [
    ("diode flag off", re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    ("diode in each layer's nets", re.escape("{ var =>"), '{ "d" => diode, var =>'),
    ("ratio only without a diode", re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : \g<0>"),
    # the copy lives in the build folder, so the rule values are read from the kit's folder
    ("rule values from the kit", r"(?m)^( *)script_dir = .*$", r"\g<1>script_dir = '" + deck_folder + "'"),
]
failed = False
for name, pattern, replacement in edits:
    deck, count = re.subn(pattern, replacement, deck)
    print(f"{name}: {count} match{'' if count == 1 else 'es'}")
    if count != 1:
        failed = True
if failed:
    sys.exit(f"{arguments.kit_deck}: every edit must match exactly once; the deck has changed")

folder = os.path.dirname(os.path.abspath(arguments.out))
os.makedirs(folder, exist_ok=True)
handle, temporary = tempfile.mkstemp(dir=folder, prefix=".antenna_deck.")
with os.fdopen(handle, "w") as stream:
    stream.write(deck)
os.replace(temporary, arguments.out)
print(f"wrote {arguments.out}")
