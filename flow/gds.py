import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as kdb

# GDS layer numbers of the sky130 metals, with the drawing, pin and label datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
LABEL = 5
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}
AFTER_POINT = ROUTING_KEYWORDS | {"(", "+", ";", "RECT", "VIRTUAL", "MASK"}

started = time.time()
errors = []


def log(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def setting(name):
    value = os.environ.get(name, "")
    if not value.strip():
        sys.exit(f"gds.py: {name} is not set")
    return value


def existing(paths):
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"gds.py: missing input {path}")
    return [str(Path(path).resolve()) for path in paths]


# SETTINGS
top_name = setting("TOP")
def_path = Path(setting("DEF"))
output = Path(setting("OUTPUT"))
layer_map = existing([setting("LAYER_MAP")])[0]
technology = existing([setting("KLAYOUT_TECH")])[0]
tech_lef = existing([setting("TECH_LEF")])[0]
lef_files = [tech_lef] + existing(setting("CELL_LEFS").split() + os.environ.get("MACRO_LEFS", "").split())
gds_files = existing(setting("CELL_GDS").split() + os.environ.get("MACRO_GDS", "").split())
output.unlink(missing_ok=True)

# DEF FROM THE DATABASE
if os.environ.get("ODB"):
    database = existing([os.environ["ODB"]])[0]
    def_path.parent.mkdir(parents=True, exist_ok=True)
    def_path.unlink(missing_ok=True)
    result = subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash"],
                            input=f"read_db {database}\nwrite_def {def_path}\nexit\n",
                            text=True, capture_output=True)
    print(result.stdout + result.stderr, end="")
    if result.returncode != 0 or not def_path.is_file() or re.search(r"\[ERROR", result.stdout + result.stderr):
        sys.exit(f"gds.py: write_def from {database} failed")
    log(f"wrote {def_path}")
existing([def_path])


# DEF CONTENTS
def count_routing(words, via_names, wires, vias, unknown):
    layer = None
    points = 0
    after_point = False
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if after_point and word not in via_names and word not in AFTER_POINT:
            unknown.add(word)
        after_point = False
        if word in ROUTING_KEYWORDS:
            layer, points = following, 0
            index += 2
        elif word == "+" and following in ("RECT", "POLYGON"):
            wires[words[index + 2]] += 1
            layer = None
            index += 3
        elif word == "+" and following not in ("SHAPE", "MASK", "STYLE"):
            layer = None
            index += 1
        elif layer is None:
            index += 1
        elif word == "(":
            points += 1
            if points == 2:
                wires[layer] += 1
            index = words.index(")", index) + 1
            after_point = True
        elif word == "MASK":
            index += 2
            after_point = True
        elif word in ("RECT", "VIRTUAL"):
            wires[layer] += word == "RECT"
            index = words.index(")", index) + 1
        elif word in via_names:
            vias[word] += int(words[index + 2]) * int(words[index + 4]) if following == "DO" else 1
            index += 1
        else:
            index += 1


def read_def(path):
    # Vias come from the technology LEF and the DEF's own VIAS section. One that the reader cannot
    # resolve only warns and is missing from the GDS, so both lists are read here independently.
    with open(tech_lef) as lef:
        via_names = set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), flags=re.M))
    components = Counter()
    pins = set()
    wires = Counter()
    vias = Counter()
    unknown = set()
    fills = 0
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS"):
                    section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                via_names.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[2]] += 1
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if "LAYER" in words or "POLYGON" in words:
                    pins.add(pin)
            elif section in ("NETS", "SPECIALNETS"):
                statement.extend(words)
                if words[-1] == ";":
                    count_routing(statement, via_names, wires, vias, unknown)
                    statement = []
            elif section == "FILLS" and words[0] == "-":
                fills += 1
    return components, pins, wires, vias, unknown, fills


components, pins, wires, vias, unknown, fills = read_def(def_path)
log(f"DEF: {sum(components.values())} instances of {len(components)} masters, {len(pins)} pins with shapes, "
    f"{sum(wires.values())} wires, {sum(vias.values())} vias")

for name in sorted(unknown):
    errors.append(f"via {name} is defined neither in the DEF nor in the technology LEF")

# The kit's layer map has no purpose for metal fill, so a DEF that holds some is refused.
if fills:
    errors.append(f"the DEF holds {fills} fill statements, which the layer map drops")

# READ THE DEF
# The LEF paths are absolute, so the DEF can be read from any folder.
tech = kdb.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = kdb.Layout()
layout.read(str(def_path), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds.py: {def_path} holds no design {top_name}")
log(f"read {def_path} with {len(lef_files)} LEF files")


def layer(number, datatype):
    return layout.layer(number, datatype)


def region(cell, number, datatype, recursive):
    index = layer(number, datatype)
    return kdb.Region(cell.begin_shapes_rec(index)) if recursive else kdb.Region(cell.shapes(index))


# Each abstract's pin shapes are kept, to hold the kit's layout to them once it has replaced the abstract.
abstract_pins = {}
for name in components:
    cell = layout.cell(name)
    if cell is None:
        errors.append(f"{name}: no LEF macro")
        continue
    abstract_pins[name] = {metal: region(cell, number, PIN, False) for metal, number in METALS.items()}

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# MERGE THE KIT'S LAYOUTS
# The two SRAMs share their bit cells by name. Each read overwrites a cell of the same name, so that
# a shared cell is not drawn twice.
sources = {}
contents = {}
for path in gds_files:
    library = kdb.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, []).append(path)
        shapes = sum(cell.shapes(index).size() for index in library.layer_indexes())
        contents[cell.name] = (shapes, cell.child_instances())
    read_options = kdb.LoadLayoutOptions()
    read_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    layout.read(path, read_options)
    log(f"merged {path}: {library.cells()} cells")

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# CHECKS
for name, count in sorted(components.items()):
    if name not in sources:
        errors.append(f"{name}: no GDS cell in {' '.join(gds_files)} ({count} instances)")
        continue
    if len(sources[name]) > 1:
        errors.append(f"{name}: found in more than one GDS file: {' '.join(sources[name])}")
    cell = layout.cell(name)
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        if child.name.startswith("VIA_"):
            continue
        shapes = sum(child.shapes(layer_index).size() for layer_index in layout.layer_indexes())
        if (shapes, child.child_instances()) != contents.get(child.name):
            errors.append(f"{name}: cell {child.name} differs from its GDS file after the merge")
    for metal, pin_region in abstract_pins.get(name, {}).items():
        uncovered = pin_region - region(cell, METALS[metal], DRAWING, True)
        if not uncovered.is_empty():
            errors.append(f"{name}: LEF pins on {metal} not covered by the GDS, within {uncovered.bbox()}")

for cell in layout.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} is empty")

placed = Counter()
via_cells = Counter()
for instance in top.each_inst():
    name = instance.cell.name
    elements = instance.na * instance.nb if instance.is_regular_array() else 1
    if name.startswith("VIA_") and name not in components:
        via_cells[name[4:]] += elements
    else:
        placed[name] += elements
for name in sorted(set(placed) | set(components)):
    if placed[name] != components[name]:
        errors.append(f"{name}: {placed[name]} instances in the GDS, {components[name]} in the DEF")
log(f"GDS: {sum(placed.values())} instances of {len(placed)} cells, {sum(via_cells.values())} vias, "
    f"{len(list(layout.each_cell()))} cells in all")

for name in sorted(set(vias) | set(via_cells)):
    if via_cells[name] != vias[name]:
        errors.append(f"via {name}: {via_cells[name]} in the GDS, {vias[name]} in the DEF")

# Every pin shape is drawn on the metal as well, so the wires are what the drawing layer holds beyond the pins.
for metal, number in METALS.items():
    drawn = top.shapes(layer(number, DRAWING)).size() - top.shapes(layer(number, PIN)).size()
    log(f"{metal}: {wires[metal]} wires in the DEF, {drawn} in the GDS")
    if drawn < wires[metal]:
        errors.append(f"{metal}: {drawn} wires in the GDS against {wires[metal]} in the DEF")
if sum(wires.values()) + sum(vias.values()) == 0:
    log("the DEF holds no routing")

labels = set()
for number in METALS.values():
    for shape in top.shapes(layer(number, LABEL)).each(kdb.Shapes.STexts):
        labels.add(shape.text_string)
for pin in sorted(pins - labels):
    errors.append(f"pin {pin} has no label")

for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 and not top.begin_shapes_rec(index).at_end():
        errors.append(f"layer {info.name} has shapes but no GDS number")

if errors:
    for error in errors[:50]:
        print(f"ERROR: {error}")
    sys.exit(f"gds.py: no GDS written, errors: {len(errors)}")

# WRITE
output.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(output))
check = kdb.Layout()
check.read(str(output))
tops = check.top_cells()
if [cell.name for cell in tops] != [top_name] or tops[0].child_instances() != top.child_instances():
    output.unlink()
    sys.exit(f"gds.py: {output} does not read back with {top_name} and its instances as the only top cell")
log(f"wrote {output}: {output.stat().st_size / 1e6:.1f} MB")
