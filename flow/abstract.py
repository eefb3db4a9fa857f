"""LEF abstract of grimma_tc for the processor top.

Run as: openroad -python -no_splash -exit flow/abstract.py DATABASE LEF
Exits 1 when the block's shapes do not fit the abstract, 2 when it cannot run.
"""

import os
import sys

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_TYPES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "FEEDTHRU": "FEEDTHRU"}


class AbstractError(Exception):
    pass


class Settings:
    """Variables of flow/setup.tcl, read by the same Tcl as the flow's."""

    def __init__(self, design, path):
        self.design = design
        result = design.evalTclString(f"if {{[catch {{source {{{path}}}}} message]}} {{set message}} else {{set message ok}}")
        if result != "ok":
            raise AbstractError(f"{path} does not read: {result}")

    def number(self, name):
        text = self.design.evalTclString(f"if {{[info exists ::{name}]}} {{set ::{name}}} else {{set {{}} MISSING}}")
        try:
            return float(text)
        except ValueError:
            raise AbstractError(f"flow setting {name} is {text}, not a number") from None


def port_order(bterm):
    base, _, bit = bterm.getName().rstrip("]").partition("[")
    return (base, int(bit) if bit.isdigit() else -1)


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, in slabs across y."""
    holes = [(max(h[0], outline[0]), max(h[1], outline[1]), min(h[2], outline[2]), min(h[3], outline[3]))
             for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({outline[1], outline[3]} | {h[1] for h in holes} | {h[3] for h in holes})
    pieces = []
    open_pieces = {}
    for bottom, top in zip(edges, edges[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] <= bottom and h[3] >= top)
        spans = []
        x = outline[0]
        for left, right in cuts:
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < outline[2]:
            spans.append((x, outline[2]))
        # Spans that go on unchanged from the slab below grow upward
        grown = {}
        for span in spans:
            grown[span] = open_pieces.pop(span, bottom)
        for (left, right), start in open_pieces.items():
            pieces.append((left, start, right, bottom))
        open_pieces = grown
    for (left, right), start in open_pieces.items():
        pieces.append((left, start, right, outline[3]))
    return sorted(pieces, key=lambda p: (p[1], p[0]))


def via_boxes(via, x, y):
    return [(part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
            for part in via.getBoxes()]


def wire_boxes(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                boxes += via_boxes(shape.getTechVia() or shape.getVia(), *shape.getViaXY())
            else:
                boxes.append((shape.getTechLayer().getName(), box_of(shape)))
    return boxes


def block_shapes(block, layer_names):
    """Every shape of the block on the named layers: wires, supplies, ports and cells."""
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            found += [(layer, box, net.getName()) for layer, box in wire_boxes(wire) if layer in layer_names]
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    found += [(via_box.getTechLayer().getName(), box_of(via_box), net.getName())
                              for via_box in sbox.getViaBoxes([]) if via_box.getTechLayer().getName() in layer_names]
                elif sbox.getTechLayer().getName() in layer_names:
                    found.append((sbox.getTechLayer().getName(), box_of(sbox), net.getName()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            found += [(box.getTechLayer().getName(), box_of(box), bterm.getName()) for box in pin.getBoxes()
                      if box.getTechLayer().getName() in layer_names]
    master_boxes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_boxes:
            boxes = list(master.getObstructions())
            boxes += [box for mterm in master.getMTerms() for pin in mterm.getMPins() for box in pin.getGeometry()]
            master_boxes[master.getName()] = [box for box in boxes if box.getTechLayer() is not None
                                              and box.getTechLayer().getName() in layer_names]
        for box in master_boxes[master.getName()]:
            rect = box.getBox()
            inst.getTransform().apply(rect)
            found.append((box.getTechLayer().getName(), box_of(rect), inst.getName()))
    return found


def main():
    if len(sys.argv) != 3:
        raise AbstractError("usage: flow/abstract.py DATABASE LEF")
    database, output = sys.argv[1:]
    if not os.path.isfile(database):
        raise AbstractError(f"no database at {database}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()
    settings = Settings(design, os.path.join(ROOT, "flow/setup.tcl"))
    db_tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    misses = []

    def um(value):
        return f"{value / dbu:.3f}"

    def rect(box):
        return f"RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"

    routing = [layer for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
    names = [layer.getName() for layer in routing]
    if names[:9] != [f"M{level}" for level in range(1, 10)]:
        raise AbstractError(f"routing layers are {' '.join(names)}, not M1 to M9")

    # Signal pins, each with its shapes kept clear of the obstructions by the layer's spacing
    pins = []
    holes = {name: [] for name in names}
    for bterm in sorted(block.getBTerms(), key=port_order):
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        shapes = [(box.getTechLayer(), box_of(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            misses.append(f"port {bterm.getName()} has no pin shape")
            continue
        for layer, box in shapes:
            if layer.getRoutingLevel() > 6:
                misses.append(f"port {bterm.getName()} is on {layer.getName()}, above the obstructed layers")
            clear = layer.getSpacing()
            holes[layer.getName()].append((box[0] - clear, box[1] - clear, box[2] + clear, box[3] + clear))
        pins.append((bterm.getName(), DIRECTIONS[bterm.getIoType()], bterm.getSigType(), shapes))

    # M7: open over the reserved tracks, so that a wire of the top on the
    # first or last track of a channel keeps the layer's spacing to the
    # obstruction. The block's own shapes must stay outside that opening.
    m7 = db_tech.findLayer("M7")
    pitch = round(settings.number("m7_pitch") * dbu)
    offset = round(settings.number("m7_offset") * dbu)
    period = int(settings.number("m7_period_tracks"))
    first = int(settings.number("m7_reserved_first"))
    reserved = int(settings.number("m7_reserved_tracks"))
    grid = block.findTrackGrid(m7)
    tracks = list(grid.getGridX()) if grid is not None else []
    if len(tracks) < 2 or tracks[1] - tracks[0] != pitch or tracks[0] != offset:
        raise AbstractError("M7 tracks do not follow the settings' pitch and offset")
    reach = m7.getWidth() // 2 + m7.getSpacing()
    channels = []
    for index, x in enumerate(tracks):
        if first <= index % period < first + reserved:
            if channels and index - channels[-1][2] == 1:
                channels[-1][1:] = [x + reach, index]
            else:
                channels.append([x - reach, x + reach, index])
    channel_tracks = sum(1 for index in range(len(tracks)) if first <= index % period < first + reserved)
    openings = [(left, die[1], right, die[3]) for left, right, _ in channels]
    holes["M7"] += openings

    # The floorplan's own channel obstructions must lie inside the openings
    floorplan_channels = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
                          if obstruction.getBBox().getTechLayer().getName() == "M7"]
    if len(floorplan_channels) != len(openings):
        misses.append(f"the block has {len(floorplan_channels)} M7 channel obstructions, the settings give {len(openings)}")
    for box in floorplan_channels:
        if not any(o[0] <= box[0] and box[2] <= o[2] for o in openings):
            misses.append(f"M7 channel obstruction {um(box[0])} to {um(box[2])} lies outside the abstract's openings")

    # Supplies: the M9 straps under the processor's bump pads
    pad_pitch = settings.number("pad_pitch")
    pad_offsets = {"VDD": settings.number("vdd_pad_offset"), "VSS": settings.number("vss_pad_offset")}
    supplies = {}
    for net_name, offset_um in pad_offsets.items():
        net = block.findNet(net_name)
        if net is None or net.getSigType() not in SUPPLY_TYPES:
            raise AbstractError(f"the block has no supply net {net_name}")
        straps = [box_of(sbox) for swire in net.getSWires() for sbox in swire.getWires()
                  if not sbox.isVia() and sbox.getTechLayer().getName() == "M9"]
        for strap in straps:
            centre = (strap[0] + strap[2]) / 2 / dbu
            column = (centre - offset_um) / pad_pitch
            if abs(column - round(column)) > 1e-6:
                misses.append(f"{net_name} M9 strap at x = {centre:.3f} um lies under no {net_name} pad column")
        columns = [offset_um + pad_pitch * i for i in range(int(die[2] / dbu / pad_pitch) + 1)]
        for column in columns:
            if 0 < column < die[2] / dbu and not any(abs((s[0] + s[2]) / 2 / dbu - column) < 1e-6 for s in straps):
                misses.append(f"{net_name} pad column x = {column:.1f} um has no M9 strap under it")
        if not straps:
            misses.append(f"{net_name} has no M9 strap")
        supplies[net_name] = (net.getSigType(), sorted(straps))

    # No block shape may reach into an M7 opening, and M9 holds only the straps
    for layer, box, owner in block_shapes(block, {"M7", "M9"}):
        if layer == "M7":
            for opening in openings:
                if overlaps(box, opening):
                    misses.append(f"{owner} has an M7 shape at {um(box[0])} to {um(box[2])} um, "
                                  f"inside the channel opening {um(opening[0])} to {um(opening[2])}")
                    break
        elif owner not in supplies:
            misses.append(f"{owner} has an M9 shape; M9 holds only the supply straps")

    if misses:
        for miss in misses[:40]:
            print(f"MISS {miss}")
        print(f"abstract: {len(misses)} misses, no LEF written")
        return 1

    # Write
    macro = block.getName()
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {macro}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {macro} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;",
    ]
    for name, direction, use, shapes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer, box in shapes:
            lines += [f"      LAYER {layer.getName()} ;", f"        {rect(box)}"]
        lines += ["    END", f"  END {name}"]
    for name, (use, straps) in supplies.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        lines += [f"        {rect(strap)}" for strap in straps]
        lines += ["    END", f"  END {name}"]

    # Obstructions: M1 to M7 less the pins and channels, M8 whole
    lines.append("  OBS")
    summary = []
    for layer in routing[:8]:
        name = layer.getName()
        pieces = subtract(die, holes[name])
        # The M7 obstruction stands for the block's narrow wires beside the
        # channels, not for a wide shape with its larger spacing.
        rule = f" DESIGNRULEWIDTH {um(layer.getWidth())}" if name == "M7" else ""
        lines.append(f"    LAYER {name}{rule} ;")
        lines += [f"      {rect(piece)}" for piece in pieces]
        summary.append(f"{name} {len(pieces)}")
    lines += ["  END", f"END {macro}", "", "END LIBRARY", ""]

    with open(output + ".tmp", "w") as lef:
        lef.write("\n".join(lines))
    os.replace(output + ".tmp", output)
    print(f"abstract: {output}: {len(pins)} signal pins, "
          f"VDD {len(supplies['VDD'][1])} and VSS {len(supplies['VSS'][1])} M9 straps, "
          f"{len(openings)} M7 openings over {channel_tracks} of {len(tracks)} tracks, "
          f"obstruction rectangles {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except AbstractError as error:
        print(f"abstract: cannot run: {error}")
        status = 2
    except Exception as error:
        print(f"abstract: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
