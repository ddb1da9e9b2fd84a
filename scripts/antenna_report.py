import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--lyrdb", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top-cell", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--port-cell")
parser.add_argument("--port-def")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--standing", type=float, required=True, help="highest metal ratio that may stand")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = []


def say(text=""):
    lines.append(text)


def write_report(status):
    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".antenna_report.")
    with os.fdopen(handle, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.out)
    sys.exit(status)


def cannot_check(reason):
    say(f"FAIL antenna: not checked, {reason}")
    write_report(2)


# an error of this script must not read as a failure of the layout
def script_error(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    if kind is not SystemExit:
        say(f"FAIL antenna: not checked, error in the report script: {value}")
        write_report(2)


sys.excepthook = script_error


# report and run
say(f"antenna check of {arguments.gds}, top cell {arguments.top_cell}")
if not os.path.isfile(arguments.lyrdb):
    cannot_check(f"no report {arguments.lyrdb}")
if not os.path.isfile(arguments.log):
    cannot_check(f"no run log {arguments.log}")
with open(arguments.log, errors="replace") as stream:
    log_text = stream.read()
timing = re.findall(r"^check time .*$", log_text, re.M)
say(f"run: {timing[-1] if timing else 'no time recorded in ' + arguments.log}")

report = rdb.ReportDatabase("")
try:
    report.load(arguments.lyrdb)
except Exception as error:
    cannot_check(f"{arguments.lyrdb} cannot be read: {error}")
if report.top_cell_name != arguments.top_cell:
    cannot_check(f"the report's top cell is {report.top_cell_name}")
categories = {}
limits = {}
for category in report.each_category():
    categories[category.rdb_id()] = category.name()
    found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.description or "")
    if found:
        limits[category.name()] = float(found.group(1))
# the deck writes its rules in order, and Ant.i is the last, so a report without it is cut short
for needed in ("Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"):
    if needed not in categories.values():
        cannot_check(f"rule {needed} is missing from the report")

# layout hierarchy: where each cell of the report lies in the top
layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    cannot_check(f"{arguments.gds} cannot be read: {error}")
top = layout.cell(arguments.top_cell)
if top is None:
    cannot_check(f"no cell {arguments.top_cell} in {arguments.gds}")
dbu = layout.dbu


placed = {}


def placements(cell_name):
    if cell_name in placed:
        return placed[cell_name]
    cell = layout.cell(cell_name)
    found = []
    if cell_name == arguments.top_cell or cell is None:
        found.append(db.DCplxTrans())
    else:
        iterator = top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            found.append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
    placed[cell_name] = found
    return found


# components and nets of a DEF
def read_def(path):
    components = {}
    connections = defaultdict(list)
    pins_of = {}
    units = 1000
    if not path or not os.path.isfile(path):
        return None
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if found:
                units = int(found.group(1))
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS"):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if text.startswith("- "):
                    statement = text
                elif statement is not None:
                    statement += " " + text
                if statement and ("+" in statement[2:] or statement.endswith(";")):
                    head = re.split(r" \+ | ;", statement, maxsplit=1)[0]
                    name = head.split()[1]
                    members = re.findall(r"\( (\S+) (\S+) \)", head)
                    pins_of[name] = members
                    for component, pin in members:
                        connections[(component, pin)].append(name)
                    statement = None
    return {"components": components, "connections": connections, "members": pins_of, "units": units}


top_def = read_def(arguments.def_file)
port_def = read_def(arguments.port_def)
unread = [path for path, data in ((arguments.def_file, top_def), (arguments.port_def, port_def)) if path and data is None]

# macro sizes from the LEF files
sizes = {}
for path in arguments.lef:
    with open(path) as stream:
        macro = None
        for line in stream:
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))


# components of a DEF in buckets of 20 um, for the lookup by place
def index_components(design):
    if design is None:
        return
    buckets = defaultdict(list)
    units = design["units"]
    bucket = 20 * units
    design["bucket"] = bucket
    for component, (master, x, y, orient) in design["components"].items():
        size = sizes.get(master)
        if size is None:
            continue
        width, height = (round(value * units) for value in (size if orient in ("N", "S", "FN", "FS") else size[::-1]))
        for column in range(x // bucket, (x + width) // bucket + 1):
            for row in range(y // bucket, (y + height) // bucket + 1):
                buckets[(column, row)].append((component, master, db.Box(x, y, x + width, y + height)))
    design["buckets"] = buckets


index_components(top_def)
index_components(port_def)


# the partition copies in the top, named by the top DEF where it is read
copies = []
if arguments.port_cell and layout.cell(arguments.port_cell) is not None:
    port = layout.cell(arguments.port_cell)
    for trans in placements(arguments.port_cell):
        box = port.dbbox().transformed(trans)
        name = None
        if top_def:
            for component, (master, x, y, orient) in top_def["components"].items():
                units = top_def["units"]
                if master == arguments.port_cell and abs(x / units - box.left) < 1 and abs(y / units - box.bottom) < 1:
                    name = component
        copies.append((name or f"{arguments.port_cell} at ({trans.disp.x:.1f}, {trans.disp.y:.1f})", trans, box))
    copies.sort(key=lambda copy: copy[0])
copy_names = {copy[0] for copy in copies}

# gates of each pin of a cell, traced from the pin's label over Metal1, contacts and poly
pin_gates = {}
METAL1, CONTACT, POLY, ACTIVE = (layout.find_layer(number, 0) for number in (8, 6, 5, 1))
PIN_LABEL = layout.find_layer(8, 25)


def gates_of(cell):
    if cell.cell_index() in pin_gates:
        return pin_gates[cell.cell_index()]
    result = {}
    if None not in (METAL1, CONTACT, POLY, ACTIVE, PIN_LABEL):
        def region(layer):
            return db.Region(cell.begin_shapes_rec(layer)).merged()
        metal1, contact, poly, active = region(METAL1), region(CONTACT), region(POLY), region(ACTIVE)
        for label in db.Texts(cell.begin_shapes_rec(PIN_LABEL)).each():
            spot = db.Region(db.Box(label.x - 1, label.y - 1, label.x + 1, label.y + 1))
            gates = poly.interacting(contact.interacting(metal1.interacting(spot))) & active
            if not gates.is_empty():
                result[label.string] = gates
    pin_gates[cell.cell_index()] = result
    return result


# the cell, pin and net at a gate point (um) in the frame of a cell, named by that level's DEF
def gate_at(frame, point, design):
    probe = db.DBox(point.x - 0.001, point.y - 0.001, point.x + 0.001, point.y + 0.001)
    candidates = []
    for instance in frame.each_touching_inst(probe):
        child = layout.cell(instance.cell_index)
        local = instance.dcplx_trans.inverted() * point
        if not child.dbbox().contains(local) or child.begin_shapes_rec(ACTIVE).at_end():
            continue
        spot = db.Region(db.Box(round(local.x / dbu) - 1, round(local.y / dbu) - 1, round(local.x / dbu) + 1, round(local.y / dbu) + 1))
        # pins are traced in leaf cells only, so a gate inside an SRAM is given without one
        pin = None
        if child.is_leaf():
            pin = next((name for name, gates in gates_of(child).items() if not gates.interacting(spot).is_empty()), None)
        origin = instance.dcplx_trans.disp
        candidates.append((pin is None, child.name, pin, child, (round(origin.x, 3), round(origin.y, 3))))
    for _, _, pin, child, origin in sorted(candidates, key=lambda candidate: candidate[:2]):
        component = None
        net = None
        if design is not None:
            x, y = round(point.x * design["units"]), round(point.y * design["units"])
            for name, master, box in design["buckets"].get((x // design["bucket"], y // design["bucket"]), []):
                if master == child.name and box.contains(db.Point(x, y)):
                    component = name
            nets = design["connections"].get((component, pin), []) if component and pin else []
            net = nets[0] if nets else None
        return child.name, component, pin, net, origin
    return None


# level, gate and where the net leaves that level, for a gate point in the top's frame
def describe(point):
    for name, trans, box in copies:
        if box.contains(point):
            found = gate_at(layout.cell(arguments.port_cell), trans.inverted() * point, port_def)
            return name, found, port_net_edge(name, found)
    found = gate_at(top, point, top_def)
    return "top", found, top_net_edge(found)


def port_net_edge(copy, found):
    if not found or not found[3] or not port_def:
        return ""
    edges = [pin for component, pin in port_def["members"].get(found[3], []) if component == "PIN"]
    if not edges:
        return "net inside the partition"
    text = []
    for pin in edges:
        outside = top_def["connections"].get((copy, pin), []) if top_def else []
        text.append(f"partition pin {pin}, top net {outside[0] if outside else '(not found)'}")
    return "; ".join(text)


def top_net_edge(found):
    if not found or not found[3] or not top_def:
        return ""
    pins = [f"{component}/{pin}" for component, pin in top_def["members"].get(found[3], []) if component in copy_names]
    return f"net joins {', '.join(pins)}" if pins else "net of the top alone"


# report items, one group a net: a net's gates share every per-layer ratio, and each of its
# cumulative steps over the limit is one more item
RATIO_TAGS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
              "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio")
STEP_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
             "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_ORDER = list(STEP_TAGS)
groups = {}
count = 0
for item in report.each_item():
    count += 1
    rule = categories.get(item.category_id(), "?")
    cell = report.cell_by_id(item.cell_id()).name()
    values = {}
    shapes = []
    for value in item.each_value():
        if value.is_float() and value.tag_id:
            values[report.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
    family, _, layer = rule.partition("_")
    if family in ("Ant.b", "Ant.d", "Ant.e", "Ant.f"):
        key = (cell, family in ("Ant.b", "Ant.e")) + tuple(round(values.get(tag, -1.0), 6) for tag in RATIO_TAGS)
    else:
        key = (cell, rule) + tuple(str(shape) for shape in shapes)
    group = groups.setdefault(key, {"cell": cell, "rules": {}, "shapes": {}, "family": family})
    group["rules"][rule] = values.get(STEP_TAGS.get(layer, ""), None)
    for shape in shapes:
        group["shapes"][str(shape)] = shape

say(f"report: {arguments.lyrdb}, {count} items")
if unread:
    say(f"not read: {', '.join(unread)}, so nets are not named")
say(f"limit {limits.get('Ant.b_Metal1', 200.0):g} on the cumulative metal ratio (Ant.b), up to {arguments.standing:g} may stand, "
    "and every other item fails")
say()

entries = []
for key, group in groups.items():
    ordered = sorted(group["rules"], key=lambda rule: LAYER_ORDER.index(rule.partition("_")[2])
                     if rule.partition("_")[2] in LAYER_ORDER else -1)
    ratios = [ratio for ratio in group["rules"].values() if ratio is not None]
    worst = max(ratios) if ratios else None
    stands = group["family"] == "Ant.b" and worst is not None and worst <= arguments.standing
    entries.append(("STANDING" if stands else "FAIL", worst, ordered, group))

# Items with equal ratios can belong to several nets, such as the same net in each partition
# copy, so the gates are split again by level and net, and each net in each place gets a line.
counts = {"FAIL": 0, "STANDING": 0}
entries.sort(key=lambda entry: (entry[0] != "FAIL", -(entry[1] if entry[1] is not None else 1e12)))
for verdict, worst, ordered, group in entries:
    first, last = ordered[0], ordered[-1]
    layer = first.partition("_")[2] or {"Ant.a": "GatPoly", "Ant.c": "Cont"}.get(first, "Activ")
    span = first if first == last else f"{first} to {last.partition('_')[2]}"
    ratio = group["rules"].get(first)
    ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio in the report"
    if worst is not None and ratio is not None and worst > ratio + 0.05:
        ratio_text += f" ({worst:.1f} at {last.partition('_')[2]})"
    head = f"{verdict} {span}, layer {layer}, {ratio_text}"
    shapes = sorted(group["shapes"].values(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        say(f"{head}, no place in the report, cell {group['cell']}")
        counts[verdict] += 1
        continue
    nets = {}
    for trans in placements(group["cell"]):
        for shape in shapes:
            center = (trans * shape).bbox().center()
            level, found, edge = describe(center)
            if found and found[3]:
                identity = (level, found[3])
            elif found:
                identity = (level, found[0], found[4])
            else:
                identity = (level, round(center.x), round(center.y))
            net = nets.setdefault(identity, {"center": center, "level": level, "found": found, "edge": edge, "gates": []})
            gate = f"{found[1] or found[0]}/{found[2] or '?'}" if found else "(no cell)"
            if gate not in net["gates"]:
                net["gates"].append(gate)
    for identity in sorted(nets, key=str):
        net = nets[identity]
        center, found = net["center"], net["found"]
        text = f"{head}, at ({center.x:.2f}, {center.y:.2f}) {net['level']}"
        if group["cell"] != arguments.top_cell:
            text += f" (cell {group['cell']})"
        if found:
            text += f", net {found[3] or '(not named)'}"
        if net["edge"]:
            text += f", {net['edge']}"
        text += f", gates {' '.join(net['gates'])}"
        say(text)
        counts[verdict] += 1

if not entries:
    say("no item in the report")
say()
if counts["FAIL"]:
    say(f"FAIL antenna: {counts['FAIL']} nets over {arguments.standing:g} or of another rule, {counts['STANDING']} standing "
        "(a net of the partition counts in each copy)")
    write_report(1)
say(f"PASS antenna: no item over {arguments.standing:g}, {counts['STANDING']} nets standing")
write_report(0)
