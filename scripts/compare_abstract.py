#!/usr/bin/env python3
import argparse
import mmap
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SCALE = 1000
SHOWN = 20
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.ports = []
        self.shapes = []

    def finish(self, where):
        self.shapes = sorted(shape for port in self.ports for shape in port)
        if not self.shapes:
            raise InputError(f"{where}: PIN {self.name} has no shapes")

    @property
    def supply(self):
        return self.attributes.get("USE") in SUPPLY_USES


class Macro:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.size = None
        self.pins = {}
        self.obs = []


# NUMBERS
def to_dbu(text, where):
    try:
        value = Decimal(text) * SCALE
    except InvalidOperation:
        raise InputError(f"{where}: '{text}' is no number")
    if value != value.to_integral_value():
        raise InputError(f"{where}: {text} is off the 0.001 um grid")
    return int(value)


def scaled(value, units, where):
    whole, rest = divmod(value * SCALE, units)
    if rest:
        raise InputError(f"{where}: {value} at {units} per um is off the 0.001 um grid")
    return whole


def microns(value):
    return format((Decimal(value) / SCALE).normalize(), "f")


def signed(value):
    return ("+" if value > 0 else "") + microns(value)


def rect_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


def shapes_text(shapes):
    text = ", ".join(f"{layer} {rect_text(rect)}" for layer, rect in shapes[:3])
    if len(shapes) > 3:
        text += f" and {len(shapes) - 3} more"
    return text or "none"


def normal_rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def normal_token(token):
    try:
        return format(Decimal(token).normalize(), "f")
    except InvalidOperation:
        return token


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path} is unreadable ({error})")
    if not text.strip():
        raise InputError(f"{path} is empty")
    return text


# LEF
class LefReader:
    def __init__(self, path):
        self.path = path
        numbered = enumerate(read_text(path).splitlines(), 1)
        self.lines = [(number, line.split("#", 1)[0].split()) for number, line in numbered]
        self.lines = [(number, tokens) for number, tokens in self.lines if tokens]
        self.index = 0

    def more(self):
        return self.index < len(self.lines)

    def next(self, context):
        if not self.more():
            raise InputError(f"{self.path} ends inside {context}")
        self.index += 1
        return self.lines[self.index - 1]

    def where(self, number):
        return f"{self.path}:{number}"

    def refuse(self, number, tokens, context):
        raise InputError(f"{self.where(number)}: '{' '.join(tokens)}' in {context} is not understood")


def statement(tokens, length=None):
    if tokens[-1] != ";":
        return False
    return length is None or len(tokens) == length


def read_shapes(reader, context, port):
    shapes = []
    layer = None
    while True:
        number, tokens = reader.next(context)
        keyword = tokens[0]
        if tokens == ["END"]:
            return shapes
        if keyword == "LAYER" and statement(tokens, 3):
            layer = tokens[1]
        elif keyword == "RECT" and statement(tokens) and layer:
            values = tokens[1:-1]
            shape_layer = layer
            if values[:1] == ["MASK"] and len(values) == 6:
                shape_layer = f"{layer} MASK {values[1]}"
                values = values[2:]
            if len(values) != 4:
                reader.refuse(number, tokens, context)
            rect = normal_rect(*(to_dbu(value, reader.where(number)) for value in values))
            shapes.append((shape_layer, rect))
        elif keyword == "CLASS" and port and statement(tokens, 3):
            shapes.append(("CLASS", tokens[1]))
        else:
            reader.refuse(number, tokens, context)


def read_pin(reader, name):
    pin = Pin(name)
    context = f"PIN {name}"
    while True:
        number, tokens = reader.next(context)
        keyword = tokens[0]
        if tokens == ["END", name]:
            break
        if keyword in ("DIRECTION", "USE", "SHAPE") and statement(tokens) and len(tokens) > 2:
            pin.attributes[keyword] = " ".join(tokens[1:-1])
        elif tokens == ["PORT"]:
            shapes = read_shapes(reader, f"a PORT of {context}", True)
            port_class = [shape[1] for shape in shapes if shape[0] == "CLASS"]
            if port_class:
                pin.attributes["PORT CLASS"] = " ".join(port_class)
            pin.ports.append([shape for shape in shapes if shape[0] != "CLASS"])
        else:
            reader.refuse(number, tokens, context)
    pin.finish(reader.where(number))
    return pin


def read_macro(reader, name):
    macro = Macro(name)
    context = f"MACRO {name}"
    while True:
        number, tokens = reader.next(context)
        keyword = tokens[0]
        if tokens == ["END", name]:
            return macro
        if keyword == "PIN" and len(tokens) == 2:
            if tokens[1] in macro.pins:
                raise InputError(f"{reader.where(number)}: PIN {tokens[1]} appears twice")
            macro.pins[tokens[1]] = read_pin(reader, tokens[1])
        elif tokens == ["OBS"]:
            macro.obs.extend(read_shapes(reader, f"the OBS of {context}", False))
        elif keyword == "SIZE" and statement(tokens, 5) and tokens[2] == "BY":
            macro.size = (to_dbu(tokens[1], reader.where(number)), to_dbu(tokens[3], reader.where(number)))
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and statement(tokens) and len(tokens) > 2:
            macro.attributes[keyword] = " ".join(normal_token(token) for token in tokens[1:-1])
        else:
            reader.refuse(number, tokens, context)


def read_lef(path):
    reader = LefReader(path)
    units = None
    macros = {}
    while reader.more():
        number, tokens = reader.next("the library")
        keyword = tokens[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and statement(tokens):
            continue
        if tokens == ["UNITS"]:
            while True:
                number, tokens = reader.next("UNITS")
                if tokens == ["END", "UNITS"]:
                    break
                if tokens[:2] == ["DATABASE", "MICRONS"] and statement(tokens, 4):
                    units = tokens[2]
                elif not statement(tokens, 4):
                    reader.refuse(number, tokens, "UNITS")
        elif keyword == "MACRO" and len(tokens) == 2:
            if tokens[1] in macros:
                raise InputError(f"{reader.where(number)}: MACRO {tokens[1]} appears twice")
            macros[tokens[1]] = read_macro(reader, tokens[1])
        elif tokens == ["END", "LIBRARY"]:
            break
        else:
            reader.refuse(number, tokens, "the library")
    return units, macros


def pick_macro(path, macros, name):
    if not macros:
        raise InputError(f"{path} holds no MACRO")
    if name is None:
        if len(macros) > 1:
            raise InputError(f"{path} holds {len(macros)} macros, so --macro must name one")
        name = next(iter(macros))
    if name not in macros:
        raise InputError(f"MACRO {name} is missing from {path} (it holds {' '.join(macros)})")
    macro = macros[name]
    if not macro.pins:
        raise InputError(f"MACRO {name} in {path} has no pins")
    if macro.size is None:
        raise InputError(f"MACRO {name} in {path} has no SIZE")
    return macro


# DEF
# The file is mapped and searched, not parsed, up to the PINS section. COMPONENTS comes
# before PINS and holds most of a routed DEF.
def find_line(data, keyword, start=0):
    if start == 0 and data[:len(keyword) + 1] == keyword + b" ":
        return 0
    position = data.find(b"\n" + keyword + b" ", start)
    return -1 if position < 0 else position + 1


def def_statement(data, path, keyword):
    start = find_line(data, keyword)
    end = data.find(b";", start) if start >= 0 else -1
    if end < 0:
        raise InputError(f"{path} has no {keyword.decode()} statement")
    return data[start:end].decode().split()


def read_points(tokens, where):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise InputError(f"{where}: '{' '.join(tokens)}' is not understood")
        try:
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise InputError(f"{where}: '{' '.join(tokens)}' is not understood")
        index += 4
    return points


def canonical_polygon(points, where):
    if len(points) == 2:
        (x0, y0, x1, y1) = normal_rect(*points[0], *points[1])
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    vertices = []
    for point in points:
        if not vertices or vertices[-1] != point:
            vertices.append(point)
    if len(vertices) > 1 and vertices[0] == vertices[-1]:
        vertices.pop()
    changed = True
    while changed and len(vertices) > 3:
        changed = False
        for index in range(len(vertices)):
            before, here, after = vertices[index - 1], vertices[index], vertices[(index + 1) % len(vertices)]
            if before[0] == here[0] == after[0] or before[1] == here[1] == after[1]:
                del vertices[index]
                changed = True
                break
    count = len(vertices)
    for index in range(count):
        here, after = vertices[index], vertices[(index + 1) % count]
        if here[0] != after[0] and here[1] != after[1]:
            raise InputError(f"{where}: the DIEAREA edge {here} to {after} is not rectilinear")
    area = sum(vertices[index - 1][0] * vertices[index][1] - vertices[index][0] * vertices[index - 1][1]
               for index in range(count))
    if count < 4 or area == 0:
        raise InputError(f"{where}: the DIEAREA encloses no area")
    if area < 0:
        vertices.reverse()
    first = vertices.index(min(vertices))
    return vertices[first:] + vertices[:first]


def def_port_shapes(port, units, name, where):
    if not port["shapes"]:
        return []
    if port["place"] is None:
        raise InputError(f"{where}: PIN {name} has shapes but no placement")
    (origin_x, origin_y), orientation = port["place"]
    turn = ORIENTATIONS[orientation]
    shapes = []
    for layer, (x0, y0, x1, y1) in port["shapes"]:
        corner_a = turn(x0, y0)
        corner_b = turn(x1, y1)
        rect = normal_rect(corner_a[0] + origin_x, corner_a[1] + origin_y, corner_b[0] + origin_x, corner_b[1] + origin_y)
        shapes.append((layer, tuple(scaled(value, units, where) for value in rect)))
    return shapes


def read_def_pins(tokens, units, path):
    where = f"{path} PINS"
    if len(tokens) < 3 or tokens[2] != ";" or not tokens[1].isdigit():
        raise InputError(f"{where}: the section header '{' '.join(tokens[:3])}' is not understood")
    declared = int(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] != "-" or index + 1 >= len(tokens):
            raise InputError(f"{where}: '{' '.join(tokens[index:index + 6])}' is not understood")
        pin = Pin(tokens[index + 1])
        ports = []
        index += 2
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise InputError(f"{where}: '{' '.join(tokens[index:index + 6])}' in PIN {pin.name} is not understood")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "PORT" or (not ports and keyword in ("LAYER", "PLACED", "FIXED", "COVER")):
                ports.append({"shapes": [], "place": None})
            if keyword in ("NET", "DIRECTION", "USE"):
                pin.attributes[keyword] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                pin.attributes[keyword] = "yes"
            elif keyword == "LAYER":
                layer = tokens[index]
                index += 1
                if tokens[index] == "MASK":
                    layer = f"{layer} MASK {tokens[index + 1]}"
                    index += 2
                if tokens[index] in ("SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                (x0, y0), (x1, y1) = read_points(tokens[index:index + 8], f"{where} PIN {pin.name}")
                ports[-1]["shapes"].append((layer, normal_rect(x0, y0, x1, y1)))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                (point,) = read_points(tokens[index:index + 4], f"{where} PIN {pin.name}")
                orientation = tokens[index + 4] if index + 4 < len(tokens) else ""
                if orientation not in ORIENTATIONS:
                    raise InputError(f"{where}: PIN {pin.name} has the orientation '{orientation}'")
                ports[-1]["place"] = (point, orientation)
                index += 5
            elif keyword != "PORT":
                raise InputError(f"{where}: '+ {keyword}' in PIN {pin.name} is not understood")
        index += 1
        if pin.name in pins:
            raise InputError(f"{where}: PIN {pin.name} appears twice")
        pin.ports = [def_port_shapes(port, units, pin.name, where) for port in ports]
        pin.finish(where)
        pins[pin.name] = pin
    if len(pins) != declared:
        raise InputError(f"{where}: the section declares {declared} pins and holds {len(pins)}")
    if not pins:
        raise InputError(f"{where}: the section holds no pins")
    return pins


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise InputError(f"{path} is unreadable ({error})")
    with handle:
        if os.fstat(handle.fileno()).st_size == 0:
            raise InputError(f"{path} is empty")
        with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
            design = def_statement(data, path, b"DESIGN")
            units = def_statement(data, path, b"UNITS")
            if units[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(units) != 4 or not units[3].isdigit():
                raise InputError(f"{path}: '{' '.join(units)}' is not understood")
            units = int(units[3])
            die = def_statement(data, path, b"DIEAREA")
            corners = read_points(die[1:], f"{path} DIEAREA")
            corners = [(scaled(x, units, path), scaled(y, units, path)) for x, y in corners]
            outline = canonical_polygon(corners, path)
            start = find_line(data, b"PINS")
            end = data.find(b"\nEND PINS", start) if start >= 0 else -1
            if end < 0:
                raise InputError(f"{path} has no PINS section")
            try:
                tokens = data[start:end].decode().split()
            except UnicodeDecodeError as error:
                raise InputError(f"{path} PINS is unreadable ({error})")
    try:
        pins = read_def_pins(tokens, units, path)
    except (IndexError, ValueError):
        raise InputError(f"{path} PINS ends inside a statement or holds one that is not understood")
    return " ".join(design[1:]), outline, pins


# OUTLINE
# An outline is kept as horizontal slabs, each with the x spans that it covers, and the
# edges are taken from the slabs.
def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def subtract_spans(spans, removed):
    result = []
    for low, high in spans:
        pieces = [(low, high)]
        for cut_low, cut_high in removed:
            pieces = [piece for start, end in pieces
                      for piece in ((start, min(end, cut_low)), (max(start, cut_high), end)) if piece[0] < piece[1]]
        result.extend(pieces)
    return result


def add_slab(slabs, low, high, spans):
    if not spans:
        return
    if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
        slabs[-1] = (slabs[-1][0], high, spans)
    else:
        slabs.append((low, high, spans))


def rect_slabs(rects):
    rects = sorted(set(rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]))
    levels = sorted({value for rect in rects for value in (rect[1], rect[3])})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        add_slab(slabs, low, high, merge_spans((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high))
    return slabs


def polygon_slabs(vertices):
    count = len(vertices)
    verticals = [(vertices[index][0], min(vertices[index][1], vertices[(index + 1) % count][1]),
                  max(vertices[index][1], vertices[(index + 1) % count][1]))
                 for index in range(count) if vertices[index][0] == vertices[(index + 1) % count][0]]
    levels = sorted({y for _, y in vertices})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in verticals if bottom <= low and top >= high)
        add_slab(slabs, low, high, merge_spans(zip(crossings[0::2], crossings[1::2])))
    return slabs


def outline_edges(slabs):
    pieces = []
    for low, high, spans in slabs:
        for left, right in spans:
            pieces.append(("west", left, low, high))
            pieces.append(("east", right, low, high))
    below = {}
    above = {}
    for low, high, spans in slabs:
        above[low] = spans
        below[high] = spans
    for level in sorted(set(below) | set(above)):
        for start, end in subtract_spans(above.get(level, []), below.get(level, [])):
            pieces.append(("south", level, start, end))
        for start, end in subtract_spans(below.get(level, []), above.get(level, [])):
            pieces.append(("north", level, start, end))
    edges = []
    for piece in sorted(pieces):
        last = edges[-1] if edges else None
        if last and last[:2] == piece[:2] and last[3] == piece[2]:
            edges[-1] = (last[0], last[1], last[2], piece[3])
        else:
            edges.append(piece)
    return edges


def edge_name(edge):
    facing, position, start, end = edge
    across, along = ("x", "y") if facing in ("west", "east") else ("y", "x")
    return f"{facing} {across}={microns(position)} {along}={microns(start)}..{microns(end)}"


def lef_outline(macro):
    width, height = macro.size
    rects = [(max(rect[0], 0), max(rect[1], 0), min(rect[2], width), min(rect[3], height)) for _, rect in macro.obs]
    return rect_slabs(rects or [(0, 0, width, height)])


# PIN ORDER
def gap(low, high, start, end):
    return max(0, start - high, low - end)


def place_on_edge(box, edges):
    best = None
    for edge in edges:
        facing, position, start, end = edge
        if facing in ("west", "east"):
            distance = gap(box[0], box[2], position, position) + gap(box[1], box[3], start, end)
            along = (box[1], box[3])
        else:
            distance = gap(box[1], box[3], position, position) + gap(box[0], box[2], start, end)
            along = (box[0], box[2])
        if best is None or (distance, edge) < best[:2]:
            best = (distance, edge, along)
    return best[1], best[2]


def edge_places(pins, edges):
    places = {}
    for pin in pins.values():
        if pin.supply:
            continue
        rects = [rect for _, rect in pin.shapes]
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        places[pin.name] = place_on_edge(box, edges)
    return places


def longest_rising(values):
    tails = []
    links = [None] * len(values)
    for index, value in enumerate(values):
        low, high = 0, len(tails)
        while low < high:
            middle = (low + high) // 2
            if values[tails[middle]] < value:
                low = middle + 1
            else:
                high = middle
        links[index] = tails[low - 1] if low else None
        if low == len(tails):
            tails.append(index)
        else:
            tails[low] = index
    kept = set()
    index = tails[-1] if tails else None
    while index is not None:
        kept.add(index)
        index = links[index]
    return kept


def compare_order(report, category, reference, candidate):
    common = sorted(set(reference) & set(candidate))
    for name in common:
        if reference[name][0] != candidate[name][0]:
            report.add(category, f"{name} is on the {edge_name(reference[name][0])} edge in the reference "
                                 f"and the {edge_name(candidate[name][0])} edge in the candidate")
    for edge in sorted({place[0] for place in reference.values()}):
        names = [name for name in common if reference[name][0] == edge and candidate[name][0] == edge]
        by_reference = sorted(names, key=lambda name: (reference[name][1], name))
        by_candidate = sorted(names, key=lambda name: (candidate[name][1], name))
        rank = {name: index for index, name in enumerate(by_candidate)}
        kept = longest_rising([rank[name] for name in by_reference])
        for index, name in enumerate(by_reference):
            if index in kept:
                continue
            before_reference = by_reference[index - 1] if index else "the edge's start"
            before_candidate = by_candidate[rank[name] - 1] if rank[name] else "the edge's start"
            report.add(category, f"{name} is out of order on the {edge_name(edge)} edge: it follows "
                                 f"{before_reference} in the reference and {before_candidate} in the candidate")


# COMPARISON
class Report:
    def __init__(self):
        self.lines = {}

    def add(self, category, text):
        self.lines.setdefault(category, []).append(text)

    def count(self):
        return sum(len(lines) for lines in self.lines.values())

    def show(self):
        for category, lines in self.lines.items():
            for line in lines[:SHOWN]:
                print(f"DROPIN {category}: {line}")
            shown = f", {SHOWN} shown" if len(lines) > SHOWN else ""
            print(f"DROPIN {category}: {len(lines)} difference{'s' if len(lines) != 1 else ''}{shown}")


def compare_values(report, category, label, reference, candidate):
    for key in sorted(set(reference) | set(candidate)):
        if reference.get(key) != candidate.get(key):
            report.add(category, f"{label}{key} is {reference.get(key, 'absent')} in the reference "
                                 f"and {candidate.get(key, 'absent')} in the candidate")


def compare_shape_sets(report, category, label, reference, candidate):
    reference = Counter(reference)
    candidate = Counter(candidate)
    for (layer, rect), count in sorted((reference - candidate).items()):
        report.add(category, f"{label}{layer} {rect_text(rect)} is only in the reference" + (f" ({count} times)" if count > 1 else ""))
    for (layer, rect), count in sorted((candidate - reference).items()):
        report.add(category, f"{label}{layer} {rect_text(rect)} is only in the candidate" + (f" ({count} times)" if count > 1 else ""))


def describe_move(name, reference, candidate):
    if len(reference) == len(candidate):
        layers = [(a[0], b[0]) for a, b in zip(reference, candidate)]
        sizes_equal = all(a[1][2] - a[1][0] == b[1][2] - b[1][0] and a[1][3] - a[1][1] == b[1][3] - b[1][1]
                          for a, b in zip(reference, candidate))
        offsets = {(b[1][0] - a[1][0], b[1][1] - a[1][1]) for a, b in zip(reference, candidate)}
        if sizes_equal and len(offsets) == 1 and all(a == b for a, b in layers):
            ((dx, dy),) = offsets
            on = "/".join(sorted({layer for layer, _ in reference}))
            return (f"{name} moved by ({signed(dx)}, {signed(dy)}) um on {on}, "
                    f"from {shapes_text(reference)} to {shapes_text(candidate)}")
        if [shape[1] for shape in reference] == [shape[1] for shape in candidate]:
            return (f"{name} changed layer from {'/'.join(sorted({a for a, _ in layers}))} "
                    f"to {'/'.join(sorted({b for _, b in layers}))}")
    return f"{name} has other shapes: {shapes_text(reference)} in the reference, {shapes_text(candidate)} in the candidate"


def compare_pins(report, prefix, reference, candidate, edges):
    missing = [name for name in reference if name not in candidate]
    extra = [name for name in candidate if name not in reference]
    extra_by_shapes = {tuple(candidate[name].shapes): name for name in extra}
    for name in missing:
        stand_in = extra_by_shapes.get(tuple(reference[name].shapes))
        note = f", where {stand_in} has its shapes" if stand_in else ""
        report.add(f"{prefix}pin", f"{name} is missing from the candidate{note}")
    for name in extra:
        report.add(f"{prefix}pin", f"{name} is only in the candidate")

    supply_shapes = 0
    for name, pin in reference.items():
        if name not in candidate:
            continue
        other = candidate[name]
        compare_values(report, f"{prefix}pin", f"{name} ", pin.attributes, other.attributes)
        if len(pin.ports) != len(other.ports):
            report.add(f"{prefix}pin", f"{name} has {len(pin.ports)} ports in the reference and {len(other.ports)} in the candidate")
        if pin.supply:
            supply_shapes += len(pin.shapes)
            compare_shape_sets(report, f"{prefix}supply", f"{name} ", pin.shapes, other.shapes)
        elif pin.shapes != other.shapes:
            report.add(f"{prefix}shape", describe_move(name, pin.shapes, other.shapes))

    compare_order(report, f"{prefix}order", edge_places(reference, edges), edge_places(candidate, edges))
    return supply_shapes


def compare_lef(report, notes, reference_path, candidate_path, macro_name):
    reference_units, reference_macros = read_lef(reference_path)
    candidate_units, candidate_macros = read_lef(candidate_path)
    reference = pick_macro(reference_path, reference_macros, macro_name)
    candidate = pick_macro(candidate_path, candidate_macros, reference.name)

    compare_values(report, "macro", "", {"UNITS DATABASE MICRONS": reference_units or "unset", **reference.attributes},
                   {"UNITS DATABASE MICRONS": candidate_units or "unset", **candidate.attributes})
    if reference.size != candidate.size:
        report.add("size", f"SIZE is {microns(reference.size[0])} BY {microns(reference.size[1])} in the reference "
                           f"and {microns(candidate.size[0])} BY {microns(candidate.size[1])} in the candidate")

    reference_edges = outline_edges(lef_outline(reference))
    candidate_edges = outline_edges(lef_outline(candidate))
    for edge in sorted(set(reference_edges) - set(candidate_edges)):
        report.add("outline", f"the {edge_name(edge)} edge is only in the reference")
    for edge in sorted(set(candidate_edges) - set(reference_edges)):
        report.add("outline", f"the {edge_name(edge)} edge is only in the candidate")

    supply_shapes = compare_pins(report, "", reference.pins, candidate.pins, reference_edges)

    # The obstructions say what the block holds inside its outline, which a speed grade
    # may change (its SLVT cells add implant layers), so they are shown and not judged.
    obs_layers = sorted({layer for layer, _ in reference.obs} | {layer for layer, _ in candidate.obs})
    for layer in obs_layers:
        compare_shape_sets(notes, "note obs", "", [shape for shape in reference.obs if shape[0] == layer],
                           [shape for shape in candidate.obs if shape[0] == layer])
    return len(reference.pins), supply_shapes


def compare_def(report, reference_path, candidate_path):
    reference_design, reference_outline, reference_pins = read_def(reference_path)
    candidate_design, candidate_outline, candidate_pins = read_def(candidate_path)
    if reference_design != candidate_design:
        report.add("def design", f"DESIGN is {reference_design} in the reference and {candidate_design} in the candidate")
    if reference_outline != candidate_outline:
        def corners(outline):
            return " ".join(f"({microns(x)} {microns(y)})" for x, y in outline)
        report.add("def outline", f"DIEAREA is {corners(reference_outline)} in the reference "
                                  f"and {corners(candidate_outline)} in the candidate")
    edges = outline_edges(polygon_slabs(reference_outline))
    supply_shapes = compare_pins(report, "def ", reference_pins, candidate_pins, edges)
    return len(reference_pins), supply_shapes, len(reference_outline)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract (LEF) that the chip was built with")
    parser.add_argument("--candidate", required=True, help="abstract (LEF) that must drop into its place")
    parser.add_argument("--reference-def")
    parser.add_argument("--candidate-def")
    parser.add_argument("--macro", help="macro to compare, where the reference holds more than one")
    args = parser.parse_args()
    if bool(args.reference_def) != bool(args.candidate_def):
        print("DROPIN: fail, --reference-def and --candidate-def must be given together")
        return 2

    report = Report()
    notes = Report()
    try:
        pins, supply_shapes = compare_lef(report, notes, args.reference, args.candidate, args.macro)
        if args.reference_def:
            def_counts = compare_def(report, args.reference_def, args.candidate_def)
    except InputError as error:
        print(f"DROPIN: fail, {error}")
        return 2

    notes.show()
    report.show()
    if report.count():
        print(f"DROPIN: fail, {report.count()} differences")
        return 1
    if args.reference_def:
        print(f"DROPIN: DEF PINS with {def_counts[0]} pins and {def_counts[1]} supply shapes, "
              f"and a DIEAREA of {def_counts[2]} corners compared")
    print(f"DROPIN: pass, {pins} pins, {supply_shapes} supply shapes compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
