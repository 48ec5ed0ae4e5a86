#!/usr/bin/env python3
"""Reads the hand-off views back as the chip would and compares them."""
import argparse
import fnmatch
import os
from collections import Counter
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

DESIGN = "istres_utr"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SCRIPTS = Path(__file__).resolve().parent

# GDS layers of the kit's layer map: drawing/pin datatype 2, label datatype 25
GDS_METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
GDS_TOPMETAL2 = 134
GDS_BOUNDARY = (189, 4)
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"

# Model against routed timing, ns. Both come from the same netlist, SPEF
# and engine, so only rounding should part the setup, hold and clock tree
# arcs. The model lumps an output net's wire at its driver, which made its
# clock-to-output up to 6.5 ps late on the longest output nets of signoff-5.
ARC_TOLERANCE = 0.005
CLOCK_TO_OUTPUT_TOLERANCE = 0.010
MEAN_TOLERANCE = 0.010
SESSION_TIMEOUT = 1800


class CannotRun(Exception):
    pass


findings = []


def mismatch(message):
    findings.append(message)
    print(f"MISMATCH: {message}", flush=True)


def note(message):
    print(f"check_handoff: {message}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def bit_names(base, msb, lsb):
    if msb is None:
        return [base]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{base}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# Verilog netlist

def read_netlist(path):
    text = read_text(path)
    header = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise CannotRun(f"{path} has no module {DESIGN}")
    body = header.group(2)
    ports = {}
    declarations = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        direction, width, names = match.groups()
        msb, lsb = re.findall(r"\d+", width) if width else (None, None)
        for name in names.split(","):
            declarations.append((direction, width or "", name.strip()))
            for bit in bit_names(name.strip(), msb, lsb):
                ports[bit] = direction
    listed = [name.strip() for name in header.group(1).split(",")]
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if set(listed) != declared:
        raise CannotRun(f"{path}: port list and declarations differ: {sorted(set(listed) ^ declared)}")

    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = set(re.findall(r"\.(\w+)\s*\(", connections))
    nets = {name.lstrip("\\") for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", body, re.M)}
    return ports, declarations, instances, nets | set(ports)


# LEF abstract

def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path} has no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            shapes += layer_rects(port)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructions = []
    for match in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        obstructions += layer_rects(match.group(1))
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, layers


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            coordinates = tuple(int(round(float(value) * 1000)) for value in words[1:5])
            shapes.append((layer, coordinates))
        else:
            raise CannotRun(f"LEF line not understood: {line.strip()}")
    return shapes


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CannotRun(f"Liberty text not understood near: {text[position:position + 60]!r}")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            tokens.append(("string", string[1:-1]))
        elif punctuation is not None:
            tokens.append(("punct", punctuation))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_group(tokens, index):
    """Parses the statements of a group body up to its closing brace."""
    attributes = []
    groups = []
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            return {"attributes": attributes, "groups": groups}, index + 1
        if kind == "punct" and value == ";":
            index += 1
            continue
        name = value
        index += 1
        kind, value = tokens[index]
        if kind == "punct" and value == ":":
            attributes.append((name, tokens[index + 1][1]))
            index += 2
        elif kind == "punct" and value == "(":
            arguments = []
            index += 1
            while tokens[index] != ("punct", ")"):
                if tokens[index] != ("punct", ","):
                    arguments.append(tokens[index][1])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ("punct", "{"):
                body, index = parse_group(tokens, index + 1)
                body["type"] = name
                body["arguments"] = arguments
                groups.append(body)
            else:
                attributes.append((name, arguments))
        else:
            raise CannotRun(f"Liberty statement not understood after {name}: {value}")
    raise CannotRun("Liberty group not closed")


def attribute(group, name, default=None):
    for key, value in group["attributes"]:
        if key == name:
            return value
    return default


def floats(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def read_liberty(path):
    tokens = tokenize(read_text(path))
    if len(tokens) < 3 or tokens[0][1] != "library":
        raise CannotRun(f"{path} is not a Liberty library")
    index = tokens.index(("punct", "{")) + 1
    library, _ = parse_group(tokens, index)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != [DESIGN]:
        raise CannotRun(f"{path} does not hold exactly the cell {DESIGN}")
    pin_groups = []
    supplies = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pin_groups.append(group)
        elif group["type"] == "pg_pin":
            supplies[group["arguments"][0]] = attribute(group, "pg_type")
        elif group["type"] == "bus":
            pin_groups += [member for member in group["groups"] if member["type"] == "pin"]
        else:
            raise CannotRun(f"{path}: unexpected group {group['type']} in the cell")

    pins = {}
    arcs = {}
    trees = {}
    for group in pin_groups:
        name = group["arguments"][0]
        pins[name] = attribute(group, "direction")
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            tables = {table["type"]: table for table in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table:
                        arcs[(kind.split("_")[0], name, related, edge)] = floats(attribute(table, "values"))[0]
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table:
                        arcs[("clock_to_output", name, related, edge)] = (
                            floats(attribute(table, "index_1")), floats(attribute(table, "values")))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table:
                        trees[(kind.split("_")[0], name, edge)] = floats(attribute(table, "values"))[0]
            else:
                mismatch(f"{Path(path).name}: {name} has a {kind} arc, which this check cannot compare")

    means = {}
    comment = attribute(library, "comment", "")
    found = re.search(r"mean clock arrival at the registers, ns: (.*)", comment or "")
    if found:
        words = found.group(1).split()
        means = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    return pins, supplies, arcs, trees, means


def table_value(table, load):
    index, values = table
    for position, point in enumerate(index):
        if abs(point - load) < 1e-9:
            return values[position]
    # Between two points the value is interpolated, as the timer reads a one-dimensional table.
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low < load < high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise CannotRun(f"load {load} pF lies outside the model's tables {index}")


# GDS layout

def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(DESIGN)
    if top is None:
        raise CannotRun(f"{path} has no cell {DESIGN}")
    scale = int(round(layout.dbu * 1000))

    def box_nm(box):
        return (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)

    boundary = None
    boundary_layer = layout.find_layer(*GDS_BOUNDARY)
    if boundary_layer is not None:
        boxes = [shape.bbox() for shape in top.shapes(boundary_layer).each()]
        if len(boxes) == 1:
            boundary = box_nm(boxes[0])
    if boundary is None:
        raise CannotRun(f"{path}: no single boundary shape on {GDS_BOUNDARY[0]}/{GDS_BOUNDARY[1]}")

    pin_boxes = {}
    labels = []
    for number, layer in GDS_METALS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            pin_boxes[layer] = [box_nm(shape.bbox()) for shape in top.shapes(index).each()]
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((shape.text_string, layer, shape.text_pos.x * scale, shape.text_pos.y * scale))

    topmetal2 = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != GDS_TOPMETAL2:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            topmetal2 += 1
            iterator.next()
    return boundary, pin_boxes, labels, topmetal2


# Pins and sides

def side_of(box, outline):
    left, bottom, right, top = outline
    if box[3] == top:
        return "north"
    if box[1] == bottom:
        return "south"
    if box[2] == right:
        return "east"
    if box[0] == left:
        return "west"
    return "inside"


def read_pin_order(path):
    order = []
    for line in read_text(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#") and not line.startswith("["):
            order.append(line)
    return order


def check_order(view, order, places):
    previous = None
    for name in order:
        if name not in places:
            continue
        side, x = places[name]
        if side != "south":
            continue
        if previous and x <= places[previous][1]:
            mismatch(f"{view}: UTMI pin {name} is not east of {previous}")
        previous = name


def compare_pins(netlist_ports, lef, liberty_pins, liberty_supplies, gds, plan, order):
    size, lef_pins, obstructions, lef_layers = lef
    boundary, pin_boxes, labels, topmetal2 = gds
    outline = (0, 0, int(round(size[0] * 1000)), int(round(size[1] * 1000)))

    # Outline
    if boundary != outline:
        mismatch(f"GDS boundary {boundary} nm differs from the LEF size {outline[2:]} nm")
    plan_die = (0, 0, int(round(plan["die"][0] * 1000)), int(round(plan["die"][1] * 1000)))
    if plan_die != outline:
        mismatch(f"LEF size {outline[2:]} nm differs from the floorplan's die {plan_die[2:]} nm")

    # Names and directions
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signal_labels = {}
    for name, layer, x, y in labels:
        if name in lef_supplies or layer == SUPPLY_LAYER:
            continue
        if name in signal_labels:
            mismatch(f"GDS: pin {name} is labelled twice")
        signal_labels[name] = (layer, x, y)
    sources = {"netlist": set(netlist_ports), "floorplan": set(plan["pins"]), "LEF": set(lef_signals),
               "GDS": set(signal_labels)}
    for corner, pins in liberty_pins.items():
        sources[f"Liberty {corner}"] = set(pins)
    everything = set().union(*sources.values())
    for name in sorted(everything):
        missing = [source for source, names in sources.items() if name not in names]
        if missing:
            present = [source for source in sources if source not in missing]
            mismatch(f"pin {name} is in the {', '.join(present)} but not in the {', '.join(missing)}")
    for name in sorted(set(netlist_ports) & set(lef_signals)):
        directions = {"netlist": netlist_ports[name], "LEF": lef_signals[name]["direction"]}
        for corner, pins in liberty_pins.items():
            if name in pins:
                directions[f"Liberty {corner}"] = pins[name]
        if len(set(directions.values())) > 1:
            mismatch(f"pin {name} directions differ: " + ", ".join(f"{k} {v}" for k, v in directions.items()))

    # Shapes and sides
    lef_places = {}
    gds_places = {}
    for name in sorted(lef_signals):
        shapes = lef_signals[name]["shapes"]
        if len(shapes) != 1:
            mismatch(f"LEF: pin {name} has {len(shapes)} shapes, not one")
            continue
        layer, box = shapes[0]
        if layer not in SIGNAL_LAYERS:
            mismatch(f"LEF: pin {name} is on {layer}, not on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        side = side_of(box, outline)
        lef_places[name] = (side, (box[0] + box[2]) // 2)
        expected = plan["pins"].get(name)
        if expected and expected[1] != side:
            mismatch(f"LEF: pin {name} is on the {side} edge, the floorplan puts it on the {expected[1]}")
        if expected and expected[0] != layer:
            mismatch(f"LEF: pin {name} is on {layer}, the floorplan puts it on {expected[0]}")
        if name not in signal_labels:
            continue
        label_layer, x, y = signal_labels[name]
        under = [gds_box for gds_box in pin_boxes.get(label_layer, [])
                 if gds_box[0] <= x <= gds_box[2] and gds_box[1] <= y <= gds_box[3]]
        if not under:
            mismatch(f"GDS: label {name} lies on no {label_layer} pin shape")
            continue
        gds_box = under[0]
        gds_side = side_of(gds_box, boundary)
        gds_places[name] = (gds_side, (gds_box[0] + gds_box[2]) // 2)
        if expected and expected[1] != gds_side:
            mismatch(f"GDS: pin {name} is on the {gds_side} edge, the floorplan puts it on the {expected[1]}")
        if (label_layer, gds_box) != (layer, box):
            mismatch(f"pin {name} differs between LEF ({layer} {box}) and GDS ({label_layer} {gds_box}), nm")
    for layer, boxes in sorted(pin_boxes.items()):
        if layer == SUPPLY_LAYER:
            continue
        named = [label for label in labels if label[1] == layer]
        for box in boxes:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, _, x, y in named):
                mismatch(f"GDS: {layer} pin shape {box} nm has no label")
    check_order("LEF", order, lef_places)
    check_order("GDS", order, gds_places)

    # Supplies
    plan_supplies = plan["supplies"]
    if set(lef_supplies) != plan_supplies:
        mismatch(f"LEF supply pins {sorted(lef_supplies)} differ from the floorplan's {sorted(plan_supplies)}")
    for corner, supplies in liberty_supplies.items():
        expected = {name: f"primary_{pin['use'].lower()}" for name, pin in lef_supplies.items()}
        if supplies != expected:
            mismatch(f"Liberty {corner}: supply pins {supplies} differ from the LEF's {expected}")
    lef_supply_boxes = set()
    for name, pin in lef_supplies.items():
        for layer, box in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                mismatch(f"LEF: supply pin {name} has a shape on {layer}")
            lef_supply_boxes.add(box)
        supply_labels = [label for label in labels if label[0] == name]
        if not supply_labels:
            mismatch(f"GDS: supply pin {name} has no label")
        for _, layer, x, y in supply_labels:
            if layer != SUPPLY_LAYER or not any(box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                                for box_layer, box in pin["shapes"]):
                mismatch(f"GDS: supply label {name} is not on a {SUPPLY_LAYER} shape of the LEF's {name}")
    gds_supply_boxes = set(pin_boxes.get(SUPPLY_LAYER, []))
    if gds_supply_boxes != lef_supply_boxes:
        mismatch(f"{SUPPLY_LAYER} pin shapes: {len(lef_supply_boxes - gds_supply_boxes)} only in the LEF, "
                 f"{len(gds_supply_boxes - lef_supply_boxes)} only in the GDS")

    # Obstructions and TopMetal2
    obstructed = {layer for layer, _ in obstructions}
    for layer in OBSTRUCTED_LAYERS:
        if (layer, outline) not in obstructions:
            mismatch(f"LEF: {layer} is not obstructed over the whole outline")
    for layer in sorted(obstructed - set(OBSTRUCTED_LAYERS)):
        mismatch(f"LEF: obstruction on {layer}, only {OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]} are the block's")
    for layer in sorted(lef_layers):
        if layer.startswith("TopMetal2") or layer.startswith("TopVia2"):
            mismatch(f"LEF: the abstract names {layer}")
    if topmetal2:
        mismatch(f"GDS: {topmetal2} TopMetal2 shapes")
    note(f"pins: {len(netlist_ports)} in the netlist, {len(lef_signals)} signal and {len(lef_supplies)} supply "
         f"pins in the LEF, {len(signal_labels)} signal labels and {len(gds_supply_boxes)} {SUPPLY_LAYER} pin "
         f"shapes in the GDS, {len(plan['pins'])} signal ports in the floorplan; {topmetal2} TopMetal2 shapes")


# Constraints

def sdc_commands(text):
    return [line.strip() for line in text.replace("\\\n", " ").splitlines()
            if line.strip() and not line.strip().startswith("#")]


def sdc_objects(command):
    for kind, names in re.findall(r"\[get_(ports|pins|cells|nets|clocks)\s+(\{[^}]*\}|[^\]\s]+)\s*\]", command):
        for name in names.strip("{}").split():
            yield kind, name.replace("\\", "")


def check_sdc_objects(path, netlist_ports, instances, nets):
    clocks = set()
    unmatched = 0
    objects = 0
    commands = sdc_commands(read_text(path))
    for command in commands:
        if command.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", command)
            if name:
                clocks.add(name.group(1))
    for command in commands:
        for kind, name in sdc_objects(command):
            objects += 1
            if kind == "ports":
                found = name in netlist_ports
            elif kind == "pins":
                instance, _, pin = name.rpartition("/")
                found = pin in instances.get(instance, ())
            elif kind == "cells":
                found = name in instances
            elif kind == "nets":
                found = name in nets
            else:
                found = name in clocks
            if not found:
                unmatched += 1
                mismatch(f"{Path(path).name}: {kind[:-1]} {name} is not in the netlist")
    note(f"{Path(path).name}: {len(commands)} commands, {objects} object names, {unmatched} not found")
    return commands


def port_clocks(commands):
    """Clock of each port's delay, and the ports that exceptions start from."""
    clocks = {}
    asynchronous = set()
    for command in commands:
        if command.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)", command)
            ports = [name for kind, name in sdc_objects(command) if kind == "ports"]
            if clock and ports:
                clocks.setdefault(ports[-1], clock.group(1))
        elif command.startswith(("set_max_delay", "set_false_path", "set_multicycle_path")):
            start = re.search(r"-from\s+(.*?)(?:\s-to\s|\s-through\s|$)", command)
            if start:
                asynchronous |= {name for kind, name in sdc_objects(start.group(1)) if kind == "ports"}
    return clocks, asynchronous


def clock_table(commands):
    table = {}
    for command in commands:
        if command.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", command).group(1)
            period = float(re.search(r"-period\s+([\d.]+)", command).group(1))
            sources = [n for kind, n in sdc_objects(command) if kind == "ports"]
            table[name] = {"period": period, "sources": sources, "setup": 0.0, "hold": 0.0}
    for command in commands:
        found = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\S+)$", command)
        if found:
            kind, value, name = found.groups()
            table[name.strip("{}")][kind] = float(value)
    return table


def bare_sdc(commands, path):
    """The hand-off SDC as the timing model is written: no port delays, drivers, loads or derates.

    The model times an asynchronous input as a plain setup check on each
    capturing clock and leaves its maximum delay out, so the bounds that
    start from ports are left out here too.
    """
    dropped = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_timing_derate")
    kept = [command for command in commands if not command.startswith(dropped)
            and not (command.startswith("set_max_delay") and re.search(r"-from\s+\[(list\s+\[)?get_ports", command))]
    Path(path).write_text("\n".join(kept) + "\n")


# Port budgets from the locked limits

def first_match(entries, name, key, mode="func"):
    for entry in entries:
        if mode not in entry.get("modes", [mode]):
            continue
        pattern = entry["name"].replace("[", "[[]")
        if fnmatch.fnmatchcase(name, pattern) and key in entry:
            return entry[key]
    return None


def budgets(limits, port, clock, period):
    entries = limits.get("timing", {}).get("port", [])
    result = {}
    for direction in ("input", "output"):
        values = first_match(entries, port, f"{direction}_ns")
        percent = first_match(entries, port, f"{direction}_pct")
        if values is not None:
            result[direction] = tuple(values)
        elif percent is not None:
            result[direction] = tuple(value * period / 100 for value in percent)
    result["driver"] = first_match(entries, port, "driver")
    result["load"] = first_match(entries, port, "load_ff")
    return result


def clock_limits(limits, clock):
    entries = limits.get("timing", {}).get("clock", [])
    period = first_match(entries, clock, "period_ns")
    uncertainty = first_match(entries, clock, "uncertainty_ns")
    if period is None or uncertainty is None:
        raise CannotRun(f"the limits give no period or uncertainty for {clock}")
    return period, uncertainty[0], uncertainty[1]


# Sessions

def run(command, environment, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{' '.join(command)} ran out of time, see {log}")
    except OSError as error:
        raise CannotRun(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{' '.join(command)} failed ({result.returncode}), see {log}")


def read_session(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is incomplete")
    return lines[:-1]


def routed_timing(lines, clocks, path):
    arcs = {}
    means = {}
    latency = {}
    in_report = False
    clock = None
    for line in lines:
        words = line.split()
        if line == "latency_report_begin":
            in_report = True
        elif line == "latency_report_end":
            in_report = False
        elif in_report:
            if words[:1] == ["Clock"]:
                clock = words[1]
            elif words[:3] in (["rise", "->", "rise"], ["fall", "->", "fall"]):
                edge = words[0]
            elif words[-1:] == ["latency"] and len(words) == 3 and clock:
                latency[("min", clock, edge)] = float(words[0])
                latency[("max", clock, edge)] = float(words[1])
        elif words[0] == "mean":
            means[words[1]] = float(words[2])
        elif words[0] in ("input", "output") and len(words) == 6:
            direction, kind, edge, port, clock_name, slack = words
            slack = float(slack)
            if abs(slack) > 1e20:
                continue
            period = clocks[clock_name]["period"]
            setup = clocks[clock_name]["setup"]
            hold = clocks[clock_name]["hold"]
            related = clocks[clock_name]["sources"][0]
            if direction == "input" and kind == "max":
                key, value, worse = ("setup", port, related, edge), period - setup - slack, max
            elif direction == "input":
                key, value, worse = ("hold", port, related, edge), -slack - hold, max
            elif kind == "max":
                key, value, worse = ("clock_to_output", port, related, edge), period - setup - slack, max
            else:
                key, value, worse = ("clock_to_output_min", port, related, edge), slack + hold, min
            arcs[key] = worse(arcs[key], value) if key in arcs else value
        elif words:
            raise CannotRun(f"{path}: line not understood: {line}")
    if not latency:
        raise CannotRun(f"{path}: no clock latency report")
    return arcs, means, latency


def chip_netlist(declarations, path):
    names = [name for _, _, name in declarations]
    lines = [f"  {direction} {width} {name};" for direction, width, name in declarations]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(path).write_text(
        "// Chip netlist around the block, one net a pin, written by check_handoff.py\n"
        f"module handoff_chip ({', '.join(names)});\n" + "\n".join(lines) +
        f"\n  {DESIGN} u_block (\n{connections});\nendmodule\n")


def budget_sdc(path, clocks, limits, port_clock, budgeted, means, directions):
    lines = []
    for name, clock in clocks.items():
        period, hold, setup = clock_limits(limits, name)
        sources = " ".join(clock["sources"])
        lines += [f"create_clock -name {name} -period {period} [get_ports {{{sources}}}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {name}]"]
    lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {name}" for name in clocks))
    # The chip's tree ends at the block's clock pins with no delay, and the
    # model's own tree arcs take the clock on to its registers.
    lines.append("set_propagated_clock [all_clocks]")
    for port in sorted(budgeted):
        clock = port_clock[port]
        period = clocks[clock]["period"]
        budget = budgets(limits, port, clock, period)
        mean = means[clock]
        target = f"{{{port}}}"
        if directions[port] == "input":
            low, high = budget["input"]
            if budget["driver"]:
                lines.append(f"set_driving_cell -lib_cell {budget['driver']} [get_ports {target}]")
            lines += [f"set_input_delay -max {mean + high:.4f} -clock {clock} [get_ports {target}]",
                      f"set_input_delay -min {mean + low:.4f} -clock {clock} [get_ports {target}]"]
        else:
            low, high = budget["output"]
            if budget["load"] is not None:
                lines.append(f"set_load {budget['load'] / 1000:.4f} [get_ports {target}]")
            lines += [f"set_output_delay -max {high - mean:.4f} -clock {clock} [get_ports {target}]",
                      f"set_output_delay -min {low - mean:.4f} -clock {clock} [get_ports {target}]"]
    Path(path).write_text("\n".join(lines) + "\n")


def compare_arcs(corner, model, routed, index_load):
    compared = 0
    largest = 0.0
    spread = {}
    for key in sorted(set(model) | {k for k in routed if k[0] != "clock_to_output_min"}):
        kind, port, clock, edge = key
        label = f"{corner}: {kind.replace('_', ' ')} arc {port} to {clock} ({edge})"
        if key not in routed:
            mismatch(f"{label} is in the model, the routed netlist has no such path")
            continue
        if key not in model:
            mismatch(f"{label}: the routed netlist has the path, the model has no arc ({routed[key]:.3f} ns)")
            continue
        value = table_value(model[key], index_load) if kind == "clock_to_output" else model[key]
        compared += 1
        difference = value - routed[key]
        largest = max(largest, abs(difference))
        if abs(difference) > (CLOCK_TO_OUTPUT_TOLERANCE if kind == "clock_to_output" else ARC_TOLERANCE):
            mismatch(f"{label}: model {value:.3f} ns, routed {routed[key]:.3f} ns")
        early = routed.get(("clock_to_output_min", port, clock, edge))
        if kind == "clock_to_output" and early is not None:
            spread[port] = max(spread.get(port, 0.0), value - early)
    return compared, largest, spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--limits", default="signoff/istres_utr.limits.toml")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    views = Path(arguments.views)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc",
                 "utmi_pin_order.txt"]
        names += [f"{DESIGN}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
        missing = [name for name in names if not (views / name).is_file()]
        if missing:
            raise CannotRun(f"views missing from {views}: {', '.join(missing)}")
        if not Path(arguments.floorplan).is_file():
            raise CannotRun(f"{arguments.floorplan} is missing")
        limits = tomllib.loads(read_text(arguments.limits))

        # Views read back
        netlist_ports, declarations, instances, nets = read_netlist(views / f"{DESIGN}.v")
        lef = read_lef(views / f"{DESIGN}.lef")
        gds = read_gds(views / f"{DESIGN}.gds")
        models = {corner: read_liberty(views / f"{DESIGN}_{corner}.lib") for corner in CORNERS}
        order = read_pin_order(views / "utmi_pin_order.txt")

        run(["openroad", "-no_init", "-exit", str(SCRIPTS / "handoff_pin_plan.tcl")],
            {"HANDOFF_FLOORPLAN": arguments.floorplan, "HANDOFF_PLAN": str(out / "pin_plan.txt")},
            out / "pin_plan.log")
        plan = {"pins": {}, "supplies": set(), "die": None}
        for line in read_session(out / "pin_plan.txt"):
            words = line.split()
            if words[0] == "die":
                plan["die"] = (float(words[1]), float(words[2]))
            elif words[2] in ("POWER", "GROUND"):
                plan["supplies"].add(words[1])
            else:
                plan["pins"][words[1]] = (words[4], words[5])

        compare_pins(netlist_ports, lef, {corner: model[0] for corner, model in models.items()},
                     {corner: model[1] for corner, model in models.items()}, gds, plan, order)

        func = check_sdc_objects(views / f"{DESIGN}_func.sdc", netlist_ports, instances, nets)
        check_sdc_objects(views / f"{DESIGN}_shift.sdc", netlist_ports, instances, nets)
        clocks = clock_table(func)
        port_clock, asynchronous = port_clocks(func)
        clock_ports = {source for clock in clocks.values() for source in clock["sources"]}
        budgeted = {port for port in port_clock if port not in asynchronous and port not in clock_ports}
        bare_sdc(func, out / "bare_func.sdc")
        chip_netlist(declarations, out / "chip.v")
        outputs = sorted(port for port in budgeted if netlist_ports[port] == "output")
        board_load = budgets(limits, outputs[0], port_clock[outputs[0]], 1.0)["load"] / 1000

        # Timing, one corner a session
        corner_values = {}
        for corner in CORNERS:
            _, _, model, trees, means = models[corner]
            # Output arcs are compared at the point nearest the board's load in the load index
            # that most clock-to-output tables share. Outputs with a strong driver (scan_out)
            # get an index of their own, where that load is interpolated.
            indexes = Counter(tuple(model[key][0]) for key in model if key[0] == "clock_to_output")
            if not indexes:
                raise CannotRun(f"{corner}: the model has no clock-to-output table")
            index_load = min(indexes.most_common(1)[0][0], key=lambda point: abs(point - board_load))
            clock_of_port = {source: name for name, clock in clocks.items() for source in clock["sources"]}
            pairs = sorted({(key[1], clock_of_port[key[2]]) for key in model
                            if key[0] in ("setup", "hold") and key[2] in clock_of_port})
            (out / f"model_pairs_{corner}.txt").write_text("".join(f"{port} {clock}\n" for port, clock in pairs))
            routed_path = out / f"routed_{corner}.txt"
            run(["sta", "-no_init", "-no_splash", "-threads", os.environ.get("NUM_THREADS", "2"), "-exit",
                 str(SCRIPTS / "handoff_routed.tcl")],
                {"HANDOFF_VIEWS": str(views), "HANDOFF_CORNER": corner, "HANDOFF_BARE_SDC": str(out / "bare_func.sdc"),
                 "HANDOFF_MODEL_PAIRS": str(out / f"model_pairs_{corner}.txt"),
                 "HANDOFF_ROUTED": str(routed_path), "HANDOFF_LOAD": str(index_load)},
                out / f"routed_{corner}.log")
            routed, routed_means, latency = routed_timing(read_session(routed_path), clocks, routed_path)

            compared, largest, spread = compare_arcs(corner, model, routed, index_load)
            for key, value in sorted(trees.items()):
                kind, clock_pin, edge = key
                clock = next(name for name, clock in clocks.items() if clock_pin in clock["sources"])
                measured = latency.get((kind, clock, edge))
                compared += 1
                if measured is None or abs(measured - value) > ARC_TOLERANCE:
                    mismatch(f"{corner}: {kind} clock tree latency of {clock_pin} ({edge}): model {value:.3f} ns, "
                             f"routed {measured} ns")
            for clock in clocks:
                if clock not in means:
                    mismatch(f"{corner}: the model gives no mean clock arrival for {clock}")
                elif abs(means[clock] - routed_means[clock]) > MEAN_TOLERANCE:
                    mismatch(f"{corner}: mean clock arrival of {clock}: model comment {means[clock]:.3f} ns, "
                             f"routed {routed_means[clock]:.3f} ns")
            note(f"{corner}: {compared} model arcs against the routed netlist, largest difference {largest * 1000:.1f} ps")
            # One clock-to-output arc carries the latest delay only.
            latest = max(spread, key=spread.get)
            note(f"{corner}: the model's clock-to-output is up to {spread[latest] * 1000:.1f} ps later than the "
                 f"routed netlist's earliest ({latest}), which hold at the chip does not see")
            corner_values[corner] = {key: table_value(value, index_load) for key, value in model.items()
                                     if key[0] == "clock_to_output"}
            if any(clock not in means for clock in clocks):
                continue

            # Budgets at the chip
            budget_sdc(out / f"budget_{corner}.sdc", clocks, limits, port_clock, budgeted, means, netlist_ports)
            budget_path = out / f"budgets_{corner}.txt"
            run(["sta", "-no_init", "-no_splash", "-threads", os.environ.get("NUM_THREADS", "2"), "-exit",
                 str(SCRIPTS / "handoff_budgets.tcl")],
                {"HANDOFF_VIEWS": str(views), "HANDOFF_CORNER": corner, "HANDOFF_CHIP": str(out / "chip.v"),
                 "HANDOFF_BUDGET_SDC": str(out / f"budget_{corner}.sdc"), "HANDOFF_BUDGETS": str(budget_path)},
                out / f"budgets_{corner}.log")
            worst = {}
            for line in read_session(budget_path):
                words = line.split()
                if len(words) != 4:
                    raise CannotRun(f"{budget_path}: line not understood: {line}")
                direction, kind, port, slack = words
                key = (direction, kind, port)
                worst[key] = min(worst.get(key, float("inf")), float(slack))
            # Output hold again with the routed netlist's earliest clock-to-output
            for (direction, kind, port), slack in list(worst.items()):
                if direction == "output" and kind == "min":
                    worst[("output", "earliest", port)] = slack - spread.get(port, 0.0)
            checks = {"max": "setup", "min": "hold", "earliest": "hold with the earliest clock-to-output"}
            for (direction, kind, port), slack in sorted(worst.items()):
                if slack < 0:
                    mismatch(f"{corner}: {port} misses its {direction} budget on {port_clock.get(port)} by "
                             f"{-slack:.3f} ns ({checks[kind]})")
            for kind, check in checks.items():
                values = sorted((slack, key[2]) for key, slack in worst.items() if key[1] == kind)
                if values:
                    note(f"{corner}: {check} against the port budgets on {len(values)} ports, "
                         f"worst slack {values[0][0]:.3f} ns ({values[0][1]})")
            unchecked = sorted(port for port in budgeted if not any(key[2] == port for key in worst))
            (out / f"unbudgeted_{corner}.txt").write_text("".join(f"{port}\n" for port in unchecked))
            note(f"{corner}: {len(unchecked)} budgeted ports without a timed path in the model "
                 f"(unbudgeted_{corner}.txt)")

        # Corners in order
        for key in corner_values[CORNERS[0]]:
            values = [corner_values[corner].get(key) for corner in CORNERS]
            if None not in values and not values[0] > values[1] > values[2]:
                mismatch(f"clock-to-output {key[1]} ({key[3]}) is not slowest at the slow corner and fastest at "
                         f"the fast one: " + ", ".join(f"{value:.3f}" for value in values) + " ns")
        note(f"ports left out of the budgets as asynchronous: {' '.join(sorted(asynchronous))}")
    except CannotRun as error:
        print(f"ERROR: {error}")
        print("check_handoff: could not run")
        return 2
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        print("check_handoff: could not run")
        return 2

    if findings:
        print(f"check_handoff: {len(findings)} mismatches")
        return 1
    print("check_handoff: the views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
