#!/usr/bin/env python3
"""The block's LEF abstract against its GDS: obstructions, pins and outline."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

BOTTOM = "M1"
TOP = "M9"
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
SUPPLY_USES = ("POWER", "GROUND")


class CheckError(Exception):
    pass


# LEF abstract

class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            for token in line.split("#", 1)[0].replace(";", " ; ").split():
                self.tokens.append((token, number))
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.tokens):
            return "", self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.index + ahead]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        line = self.peek()[1]
        words = []
        while True:
            if self.done():
                raise self.error(line, "statement has no ';'")
            word, _ = self.take()
            if word == ";":
                return words, line
            words.append(word)

    def expect_end(self, name):
        word, line = self.take()
        closing, _ = self.take()
        if word != "END" or closing != name:
            raise self.error(line, f"expected END {name}, found {word} {closing}")

    def error(self, line, text):
        return CheckError(f"{self.path} line {line}: {text}")


def numbers(reader, words, line):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise reader.error(line, f"'{' '.join(words)}' is not a list of numbers") from None


def read_geometry(reader, owner, shapes):
    """RECT and POLYGON statements of one PORT or OBS, as (layer, points in um), up to its END."""
    layer = None
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.take()
            return
        words, line = reader.statement()
        if word == "LAYER":
            if len(words) != 2:
                raise reader.error(line, f"{owner}: 'LAYER {' '.join(words[1:])}' is not read by this check")
            layer = words[1]
            continue
        if word == "CLASS" and owner.startswith("pin"):
            continue
        if word not in ("RECT", "POLYGON"):
            raise reader.error(line, f"{owner}: '{word}' is not read by this check")
        if layer is None:
            raise reader.error(line, f"{owner}: {word} before any LAYER")
        values = words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        coordinates = numbers(reader, values, line)
        if word == "RECT" and len(coordinates) != 4 or word == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2):
            raise reader.error(line, f"{owner}: {word} with {len(coordinates)} numbers")
        if word == "RECT":
            x1, y1, x2, y2 = coordinates
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        else:
            points = list(zip(coordinates[0::2], coordinates[1::2]))
        shapes.append((layer, points, line))


def read_pin(reader, macro):
    _, line = reader.take()
    name, _ = reader.take()
    pin = {"use": "SIGNAL", "ports": [], "line": line}
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.expect_end(name)
            break
        if word == "PORT":
            reader.take()
            port = []
            read_geometry(reader, f"pin {name}", port)
            pin["ports"].append(port)
            continue
        words, line = reader.statement()
        if word == "USE":
            pin["use"] = words[1]
        elif word not in ("DIRECTION", "SHAPE"):
            raise reader.error(line, f"pin {name}: '{word}' is not read by this check")
    if not pin["ports"]:
        raise reader.error(pin["line"], f"pin {name} has no PORT")
    macro["pins"][name] = pin


def read_macro(reader):
    _, line = reader.take()
    name, _ = reader.take()
    macro = {"name": name, "foreign": None, "origin": None, "size": None, "pins": {}, "obstructions": []}
    while True:
        word, line = reader.peek()
        if reader.done():
            raise reader.error(line, f"macro {name} has no END")
        if word == "END":
            reader.expect_end(name)
            return macro
        if word == "PIN":
            read_pin(reader, macro)
            continue
        if word == "OBS":
            reader.take()
            read_geometry(reader, "obstruction", macro["obstructions"])
            continue
        words, line = reader.statement()
        if word == "FOREIGN":
            offset = numbers(reader, words[2:4], line) if len(words) > 2 else [0.0, 0.0]
            if len(words) > 4 or offset != [0.0, 0.0]:
                raise reader.error(line, f"FOREIGN {' '.join(words[1:])}: only an offset of 0 0 is read")
            macro["foreign"] = words[1]
        elif word == "ORIGIN":
            macro["origin"] = numbers(reader, words[1:], line)
        elif word == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise reader.error(line, f"'{' '.join(words)}' is not a SIZE")
            macro["size"] = numbers(reader, [words[1], words[3]], line)
        elif word not in ("CLASS", "SYMMETRY", "SITE"):
            raise reader.error(line, f"macro {name}: '{word}' is not read by this check")


def read_abstract(path):
    reader = LefReader(path)
    macros = []
    while not reader.done():
        word, line = reader.peek()
        if word in HEADER:
            reader.statement()
        elif word == "UNITS":
            reader.take()
            while reader.peek()[0] != "END":
                words, line = reader.statement()
                if words[:2] != ["DATABASE", "MICRONS"]:
                    raise reader.error(line, f"UNITS: '{' '.join(words)}' is not read by this check")
            reader.expect_end("UNITS")
        elif word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "END" and reader.peek(1)[0] == "LIBRARY":
            reader.take()
            reader.take()
            if not reader.done():
                raise reader.error(reader.peek()[1], "text after END LIBRARY")
        else:
            raise reader.error(line, f"'{word}' is not read by this check")
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None:
        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


# Layers of the tech LEF and the GDS layer map

def read_tech(path):
    """The tech LEF's layers in order, each with its TYPE."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, flags=re.M)
        if not kind:
            raise CheckError(f"{path}: layer {name} has no TYPE")
        layers.append((name, kind[1]))
    names = [name for name, _ in layers]
    for name in (BOTTOM, TOP):
        if name not in names:
            raise CheckError(f"{path} has no layer {name}")
    checked = [(name, kind) for name, kind in layers[names.index(BOTTOM):names.index(TOP) + 1] if kind in ("ROUTING", "CUT")]
    return dict(layers), checked


def read_layer_map(path):
    """GDS layer and datatype of each LEF layer and purpose, and the property that holds a shape's net."""
    if not path.endswith(".lyt"):
        raise CheckError(f"{path}: the layer map is read from a KLayout technology file (.lyt)")
    root = ElementTree.parse(path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise CheckError(f"{path} has no LEF/DEF layer map")
    entries = {name.strip(): (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", text)}
    if not entries:
        raise CheckError(f"{path}: the LEF/DEF layer map holds no entry that this check reads")
    key = (root.findtext("reader-options/lefdef/net-property-name") or "").strip()
    if not key:
        raise CheckError(f"{path} names no property for the nets of shapes")
    return entries, int(key[1:]) if re.fullmatch(r"#\d+", key) else key


# GDS

class Layout:
    def __init__(self, path, entries, net_key):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.entries = entries
        self.net_key = net_key

    def index(self, name):
        """Layer index of a map entry, or None where the GDS has no such layer."""
        if name not in self.entries:
            return None
        return self.layout.find_layer(*self.entries[name])

    def indexes(self, layer):
        # find_layer gives None for a layer that the GDS lacks, and the shape iterators read None as
        # layer index 0, so absent layers are dropped here.
        return [index for index in (self.index(layer), self.index(f"{layer}.PIN")) if index is not None]

    def region(self, layer):
        region = db.Region()
        for index in self.indexes(layer):
            region.insert(self.top.begin_shapes_rec(index))
        return region

    def shapes(self, layer, box):
        """Polygons overlapping a box, each with its net (or None) and the cell that holds it."""
        found = []
        for index in self.indexes(layer):
            iterator = self.top.begin_shapes_rec_overlapping(index, box)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_box() or shape.is_path() or shape.is_polygon():
                    cell = iterator.cell()
                    found.append((shape.polygon.transformed(iterator.trans()), shape.property(self.net_key),
                                  None if cell.cell_index() == self.top.cell_index() else cell.name))
                iterator.next()
        return found

    def labels(self, layer, box=None):
        index = self.index(f"{layer}.LABEL")
        if index is None:
            return []
        found = []
        iterator = self.top.begin_shapes_rec(index) if box is None else self.top.begin_shapes_rec_touching(index, box)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                found.append((shape.text_string, iterator.trans() * db.Point(shape.text.x, shape.text.y)))
            iterator.next()
        return found

    def um(self, value):
        return f"{value * self.dbu:.3f}"

    def box_text(self, box):
        return " ".join(self.um(value) for value in (box.left, box.bottom, box.right, box.top))


def to_polygon(points, dbu):
    return db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points])


def region_of(polygons):
    region = db.Region()
    for polygon in polygons:
        region.insert(polygon)
    return region


# Nets of shapes

def neighbours(checked, layer):
    """The layer itself for a metal, the metals below and above for a cut."""
    names = [name for name, _ in checked]
    kind = dict(checked)[layer]
    if kind == "ROUTING":
        return [layer]
    position = names.index(layer)
    return [names[position - 1], names[position + 1]]


def net_region(layout, checked, layer, net, box):
    """Shapes of one net on a layer within a box. A via cell's shapes carry no net, so a via takes the
    net of the routed shapes that it lands on."""
    shapes = layout.shapes(layer, box)
    own = region_of(polygon for polygon, name, _ in shapes if name == net)
    netless = region_of(polygon for polygon, name, _ in shapes if name is None)
    landing = region_of(polygon for metal in neighbours(checked, layer) for polygon, name, _ in layout.shapes(metal, box) if name == net)
    netless.merged_semantics = False
    return own + netless.interacting(landing)


def describe(layout, checked, layer, polygon):
    """Net and cell of a GDS shape, for the report."""
    shapes = layout.shapes(layer, polygon.bbox())
    match = [shape for shape in shapes if shape[0] == polygon] or shapes
    _, net, cell = match[0] if match else (None, None, None)
    if net is None:
        nets = {name for metal in neighbours(checked, layer) for shape, name, _ in layout.shapes(metal, polygon.bbox())
                if name is not None and shape.touches(polygon)}
        net = ", ".join(sorted(nets)) if nets else None
    words = [f"net {net}" if net else "no net"]
    if cell:
        words.append(f"in {cell}")
    return ", ".join(words)


# Checks

def check_outline(layout, macro, failures):
    origin = macro["origin"]
    origin_text = "" if origin else " (not given, so 0 0)"
    origin = origin or [0.0, 0.0]
    width, height = macro["size"]
    expected = to_polygon([(-origin[0], -origin[1]), (width - origin[0], -origin[1]), (width - origin[0], height - origin[1]),
                           (-origin[0], height - origin[1])], layout.dbu).bbox()
    index = layout.index("DIEAREA")
    boxes = [] if index is None else [shape.bbox() for shape in layout.top.shapes(index).each() if shape.is_box()]
    others = 0 if index is None else layout.top.shapes(index).size() - len(boxes)
    if len(boxes) != 1 or others:
        raise CheckError(f"the GDS top cell has {len(boxes)} DIEAREA boxes and {others} other DIEAREA shapes, not one box")
    print(f"outline: SIZE {width:.3f} BY {height:.3f} at ORIGIN {origin[0]:.3f} {origin[1]:.3f}{origin_text}, "
          f"GDS DIEAREA {layout.box_text(boxes[0])} um")
    if boxes[0] != expected:
        failures.append(f"outline: the abstract spans {layout.box_text(expected)} um, the GDS DIEAREA {layout.box_text(boxes[0])} um")
    return boxes[0]


def check_layers(layout, checked, macro, die, show, failures):
    dbu = layout.dbu
    obstructions = {}
    for layer, points, _ in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(to_polygon(points, dbu))
    pins = {}
    for name, pin in macro["pins"].items():
        for port in pin["ports"]:
            for layer, points, _ in port:
                pins.setdefault(layer, {}).setdefault(name, []).append(to_polygon(points, dbu))

    print(f"{'layer':<6} {'shapes':>9}  {'obstruction':<16} {'pin shapes':>10} {'outside':>9} {'other net':>9}")
    for layer, _ in checked:
        shapes = layout.region(layer)
        count = shapes.count()
        if count == 0:
            raise CheckError(f"no GDS shapes read on {layer} ({'/'.join(map(str, layout.entries[layer]))})")
        blocked = region_of(obstructions.get(layer, []))
        if blocked.is_empty():
            coverage = "none"
        elif (blocked ^ db.Region(die)).is_empty():
            coverage = "whole die"
        else:
            coverage = f"{len(obstructions[layer])} shapes"
        layer_pins = {name: region_of(polygons) for name, polygons in pins.get(layer, {}).items()}
        pinned = db.Region()
        for region in layer_pins.values():
            pinned += region
        pin_count = sum(len(polygons) for polygons in pins.get(layer, {}).values())

        raw = shapes.dup()
        raw.merged_semantics = False
        # A layer whose shapes lie within its obstructions as a whole needs no boolean.
        covered = blocked + pinned
        if covered.is_empty():
            outside_shapes = raw
        elif (db.Region(shapes.bbox()) - covered).is_empty():
            outside_shapes = db.Region()
        else:
            outside = shapes - covered
            outside_shapes = raw.overlapping(outside) if not outside.is_empty() else db.Region()

        # Parts inside a pin and outside every obstruction must belong to that pin's net.
        wrong = db.Region()
        if layer_pins:
            open_part = (shapes & pinned) - blocked
            for name, region in layer_pins.items():
                pieces = open_part & region
                if not pieces.is_empty():
                    wrong += pieces - net_region(layout, checked, layer, name, pieces.bbox())
        wrong_shapes = raw.overlapping(wrong) if not wrong.is_empty() else db.Region()

        print(f"{layer:<6} {count:>9}  {coverage:<16} {pin_count:>10} {outside_shapes.count():>9} {wrong_shapes.count():>9}")
        for region, text in ((outside_shapes, "outside every obstruction and pin"), (wrong_shapes, "in a pin of another net")):
            total = region.count()
            if not total:
                continue
            for position, polygon in enumerate(region.each()):
                if position == show:
                    break
                failures.append(f"{layer} shape {layout.box_text(polygon.bbox())} um ({describe(layout, checked, layer, polygon)}) lies {text}")
            failures.append(f"{layer}: {total} shape{'s' if total > 1 else ''} {text}")


def check_pins(layout, checked, macro, failures):
    checked_names = dict(checked)
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES)
    port_count = 0
    layers = {}
    for name, pin in macro["pins"].items():
        for port in pin["ports"]:
            port_count += 1
            names = set()
            for layer, points, line in port:
                layers.setdefault(layer, set()).add(name)
                if layer not in checked_names:
                    failures.append(f"pin {name} (line {line}) has a shape on {layer}, which is not compared")
                    continue
                polygon = to_polygon(points, layout.dbu)
                target = db.Region(polygon)
                box = polygon.bbox()
                drawn_index = layout.index(layer)
                drawn = db.Region() if drawn_index is None else db.Region(layout.top.begin_shapes_rec_overlapping(drawn_index, box))
                if not (target - drawn).is_empty():
                    failures.append(f"pin {name}: {layer} shape {layout.box_text(box)} um is not covered by drawn GDS {layer}")
                pin_index = layout.index(f"{layer}.PIN")
                marked = db.Region() if pin_index is None else db.Region(layout.top.begin_shapes_rec_overlapping(pin_index, box))
                if not (target - marked).is_empty():
                    failures.append(f"pin {name}: {layer} shape {layout.box_text(box)} um is not covered by a GDS {layer} pin shape")
                for covering in marked.merged().overlapping(target).each():
                    names |= {text for text, point in layout.labels(layer, covering.bbox()) if covering.inside(point)}
            if name not in names:
                failures.append(f"pin {name} (line {port[0][2]}): no GDS label {name} on the pin shapes of its port")
            for other in sorted(names - {name}):
                failures.append(f"pin {name} (line {port[0][2]}): GDS label {other} on the pin shapes of its port")

    label_count = 0
    for layer, _ in checked:
        for text, point in layout.labels(layer):
            label_count += 1
            if text not in layers.get(layer, ()):
                failures.append(f"GDS label {text} on {layer} at {layout.um(point.x)} {layout.um(point.y)} um names no pin of the abstract on {layer}")
    print(f"pins: {len(macro['pins'])} ({', '.join(supplies) or 'no'} supply), {port_count} ports, {label_count} GDS labels on {BOTTOM} to {TOP}")


def check(arguments):
    for path in (arguments.gds, arguments.lef, arguments.tech, arguments.layer_map):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    kinds, checked = read_tech(arguments.tech)
    entries, net_key = read_layer_map(arguments.layer_map)
    macro = read_abstract(arguments.lef)

    unknown = sorted({layer for layer, _, _ in macro["obstructions"]} - set(kinds))
    unknown += sorted({layer for pin in macro["pins"].values() for port in pin["ports"] for layer, _, _ in port} - set(kinds) - set(unknown))
    if unknown:
        raise CheckError(f"the abstract has shapes on {', '.join(unknown)}, which the tech LEF does not define")
    skipped = sorted({layer for layer, _, _ in macro["obstructions"]} - set(dict(checked)))
    for layer, _ in checked:
        if layer not in entries:
            raise CheckError(f"the layer map has no GDS layer for {layer}")

    layout = Layout(arguments.gds, entries, net_key)
    cell = macro["foreign"] or macro["name"]
    if layout.top.name != cell:
        raise CheckError(f"the GDS top cell is {layout.top.name}, the abstract's FOREIGN cell {cell}")
    print(f"layout: {arguments.gds}, top cell {layout.top.name}, database unit {layout.dbu:g} um")
    print(f"abstract: {arguments.lef}, macro {macro['name']}, {len(macro['obstructions'])} obstruction shapes")
    if skipped:
        print(f"not compared: obstructions on {', '.join(f'{layer} ({kinds[layer].lower()})' for layer in skipped)}")
    empty = sorted(master.name for master in layout.layout.each_cell() if master.is_empty() and master.parent_cells())
    if empty:
        print(f"not compared: GDS cells without shapes ({', '.join(empty)})")

    failures = []
    die = check_outline(layout, macro, failures)
    check_layers(layout, checked, macro, die, arguments.show, failures)
    check_pins(layout, checked, macro, failures)
    for failure in failures:
        print(f"FAIL: {failure}")
    return not failures


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("--tech", default=os.path.join(platform, "lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--layer-map", default=os.path.join(platform, "KLayout/asap7.lyt"))
    parser.add_argument("--show", type=int, default=5, help="offending shapes listed on each layer")
    arguments = parser.parse_args()
    start = time.time()
    try:
        passed = check(arguments)
    except Exception as error:
        print(f"abstract against GDS: FAIL: the check could not run: {error}")
        return 1
    print(f"abstract against GDS: {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
