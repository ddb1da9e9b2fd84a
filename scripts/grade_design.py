#!/usr/bin/env python3
"""Write a speed grade's design description from the 125 MHz grade's: the core clock's period
and target, and the functional SDC, are the grade's; all else is copied."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--grade", required=True)
parser.add_argument("--period", type=float, required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

sdc = design["flow"]["sdc"]
if len(sdc) != 1 or not sdc[0].endswith(".sdc"):
    raise SystemExit(f"{args.source}: expected one functional SDC, found {sdc}")
design["flow"]["sdc"] = [sdc[0][:-len(".sdc")] + f"_{args.grade}.sdc"]

temporary = args.output + ".tmp"
with open(temporary, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(temporary, args.output)
