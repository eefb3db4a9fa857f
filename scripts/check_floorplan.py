"""Hold the placed grimma_tc and its flow settings to the floorplan targets.

Run as: openroad -python -no_splash -exit scripts/check_floorplan.py [DATABASE]
Exits 1 on any miss and 2 when the check cannot run.
"""

import math
import os
import sys

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")
M7_SHARE = 1.0 / 3.0
M7_SHARE_TOLERANCE = 0.01
PROTECTION_EDGE_GAP = 5.0

# Interfaces by port name prefix: edge and pin layer
INTERFACES = [
    (("fetch_",), "west", "M4"),
    (("bundle_",), "west", "M4"),
    (("fill_",), "north", "M5"),
    (("store0_", "store1_"), "east", "M4"),
    (("report_", "apb_"), "south", "M5"),
    (("clk", "rst_n", "pclk", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"), "south", "M5"),
]


class CheckError(Exception):
    pass


class Settings:
    """Variables of flow/setup.tcl, read by the same Tcl as the flow's."""

    def __init__(self, design, path):
        self.design = design
        result = design.evalTclString(f"if {{[catch {{source {{{path}}}}} message]}} {{set message}} else {{set message ok}}")
        if result != "ok":
            raise CheckError(f"{path} does not read: {result}")

    def text(self, name):
        result = self.design.evalTclString(f"if {{[info exists ::{name}]}} {{set ::{name}}} else {{set {{}} MISSING}}")
        if result == "MISSING":
            raise CheckError(f"flow setting {name} is not set")
        return result

    def number(self, name):
        text = self.text(name)
        try:
            return float(text)
        except ValueError:
            raise CheckError(f"flow setting {name} is not a number: {text}") from None


def wire_boxes(wire):
    """Kind, layer name and box of every segment and via shape of a routed wire."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes += [("via", part.getTechLayer().getName(),
                           (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
                          for part in via.getBoxes()]
            else:
                boxes.append(("segment", shape.getTechLayer().getName(), box_of(shape)))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/grimma_tc_base/3_place.odb")
    if not os.path.isfile(database):
        raise CheckError(f"no database at {database}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{database} holds no block")
    settings = Settings(design, os.path.join(ROOT, "flow/setup.tcl"))
    dbu = block.getDbUnitsPerMicron()
    db_tech = block.getTech()
    misses = []

    def um(value):
        return value / dbu

    # Outline and starting utilization
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width, die_height = um(die.dx()), um(die.dy())
    for name, value in (("die_width", die_width), ("die_height", die_height),
                        ("core_width", um(core.dx())), ("core_height", um(core.dy()))):
        if abs(value - settings.number(name)) > 1.0 / dbu:
            misses.append(f"{name} is {value:.3f} um in the database and {settings.number(name):.3f} in the settings")
    if abs(settings.number("target_aspect") - ASPECT) > 1e-9 or abs(settings.number("target_utilization") - UTILIZATION) > 1e-9:
        misses.append("the settings' aspect or utilization target differs from the specification")
    aspect = die_height / die_width
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        misses.append(f"outline aspect {aspect:.3f}, target {ASPECT} within {ASPECT_TOLERANCE}")

    area_property = odb.dbDoubleProperty_find(block, "synth_cell_area")
    if area_property is None:
        raise CheckError("the database has no synth_cell_area property from the floorplan stage")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
    core_area = um(core.dx()) * um(core.dy())
    utilization = (area_property.getValue() + macro_area) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"starting utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}% "
                      f"within {100 * UTILIZATION_TOLERANCE:.0f} points")

    # Macro keep-outs: a halo on every macro and no cell inside it
    halo = round(settings.number("macro_halo") * dbu)
    keepouts = []
    for inst in macros:
        inst_halo = inst.getHalo()
        if inst_halo is None or min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) < halo:
            misses.append(f"macro {inst.getName()} has no halo of {halo / dbu} um")
        box = inst.getBBox()
        keepouts.append((inst.getName(), (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_of(inst.getBBox())
        for name, keepout in keepouts:
            if overlaps(cell, keepout):
                intruders += 1
                if intruders <= 10:
                    misses.append(f"cell {inst.getName()} lies in the keep-out of {name}")
    if intruders > 10:
        misses.append(f"{intruders} cells in all lie in macro keep-outs")

    # Pin sides and layers per interface, and bus order along the edge
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [(edge, layer) for prefixes, edge, layer in INTERFACES if name.startswith(prefixes)]
        if not expected:
            misses.append(f"port {name} belongs to no interface of the floorplan")
            continue
        edge, layer = expected[0]
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            misses.append(f"port {name} is not placed")
            continue
        for box in pins[0].getBoxes():
            actual = [side for side, touches in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                                 ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax()))
                      if touches]
            if actual != [edge]:
                misses.append(f"port {name} is on the {' and '.join(actual) or 'inside'} edge, not {edge}")
            if box.getTechLayer().getName() != layer:
                misses.append(f"port {name} is on {box.getTechLayer().getName()}, not {layer}")
            along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
            if "[" in name:
                base, bit = name[:-1].split("[")
                buses.setdefault(base, []).append((int(bit), along))
    for base, bits in buses.items():
        positions = [along for bit, along in sorted(bits)]
        if positions != sorted(positions) and positions != sorted(positions, reverse=True):
            misses.append(f"bus {base} is not in bit order along its edge")

    # Macro orientation per group
    def pin_side(inst):
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        xs = [(term.getBBox().xMin() + term.getBBox().xMax()) / 2 for term in inst.getITerms()
              if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins()]
        if not xs:
            raise CheckError(f"macro {inst.getName()} has no signal pins")
        return "east" if sum(xs) / len(xs) > centre else "west"

    bundles = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"),
                     key=lambda inst: inst.getBBox().xMin())
    columns = sorted({inst.getBBox().xMin() for inst in bundles})
    if len(bundles) != 8 or len(columns) != 4:
        misses.append(f"expected 8 bundle macros in 4 columns, found {len(bundles)} in {len(columns)}")
    else:
        for inst in bundles:
            index = columns.index(inst.getBBox().xMin())
            wanted = "east" if index % 2 == 0 else "west"
            if pin_side(inst) != wanted:
                misses.append(f"bundle macro {inst.getName()} in column {index} has pins {pin_side(inst)}, not {wanted} "
                              "into its pair's channel")
        for pair in (0, 1):
            left = max(inst.getBBox().xMax() for inst in bundles if inst.getBBox().xMin() == columns[2 * pair])
            channel = um(columns[2 * pair + 1] - left)
            if abs(channel - settings.number("pair_channel")) > 0.5:
                misses.append(f"bundle pair {pair} has a channel of {channel:.2f} um, "
                              f"not {settings.number('pair_channel')}")
    tags = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"
            and inst.getBBox().xMin() in columns]
    if len(tags) != 4:
        misses.append(f"expected a tag macro on each of the 4 bundle columns, found {len(tags)}")
    for inst in tags:
        below = [bundle for bundle in bundles if bundle.getBBox().xMin() == inst.getBBox().xMin()]
        if any(bundle.getBBox().yMax() > inst.getBBox().yMin() for bundle in below):
            misses.append(f"tag macro {inst.getName()} is not above its bundle column")
        if any(bundle.getOrient() != inst.getOrient() for bundle in below):
            misses.append(f"tag macro {inst.getName()} is not in its bundle column's orientation")
    protection = [inst for inst in macros if inst not in bundles and inst not in tags]
    if len(protection) != 4:
        misses.append(f"expected 4 protection macros in the east strip, found {len(protection)}")
    for inst in protection:
        gap = um(core.xMax() - inst.getBBox().xMax())
        if gap < 0 or gap > PROTECTION_EDGE_GAP:
            misses.append(f"protection macro {inst.getName()} stands {gap:.2f} um from the east edge")
        if pin_side(inst) != "west":
            misses.append(f"protection macro {inst.getName()} has pins {pin_side(inst)}, not west")

    # Routing layers: the settings, the signal pins and wires, and the supply pins
    def level(name):
        layer = db_tech.findLayer(name)
        if layer is None:
            raise CheckError(f"no layer {name}")
        return layer.getRoutingLevel()

    for name, wanted in (("signal_layer_bottom", SIGNAL_LAYERS[0]), ("signal_layer_top", SIGNAL_LAYERS[1])):
        if settings.text(name) != wanted:
            misses.append(f"flow setting {name} is {settings.text(name)}, not {wanted}")
    if settings.text("supply_pin_layers").split() != list(SUPPLY_LAYERS):
        misses.append(f"supply pins are set on {settings.text('supply_pin_layers')}, not {' '.join(SUPPLY_LAYERS)}")
    lowest, highest = level(SIGNAL_LAYERS[0]), level(SIGNAL_LAYERS[1])
    signal_wires = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = wire_boxes(net.getWire())
        signal_wires[net.getName()] = [(layer_name, box) for _, layer_name, box in shapes]
        # Vias may land on M1 pins; wires stay within the signal layers
        for kind, layer_name, _ in shapes:
            level_of = db_tech.findLayer(layer_name).getRoutingLevel()
            if level_of > highest or (kind == "segment" and level_of < lowest):
                misses.append(f"net {net.getName()} is routed on {layer_name}")
                break
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None or not net.getBTerms():
            misses.append(f"supply {net_name} has no block pins")
            continue
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins()
                  for box in pin.getBoxes()}
        if layers != set(SUPPLY_LAYERS):
            misses.append(f"supply {net_name} has pins on {' '.join(sorted(layers))}, not {' '.join(SUPPLY_LAYERS)}")
        top = max((box.getTechLayer().getRoutingLevel() for swire in net.getSWires() for box in swire.getWires()
                   if not box.isVia()), default=0)
        if top != level(SUPPLY_LAYERS[-1]):
            misses.append(f"supply {net_name} does not reach {SUPPLY_LAYERS[-1]}")

    # M7 reservation: a third of the tracks in channels of 32 in every 96, each
    # an obstruction over the whole height with no block shape in it
    m7 = db_tech.findLayer("M7")
    pitch = round(settings.number("m7_pitch") * dbu)
    offset = round(settings.number("m7_offset") * dbu)
    period = int(settings.number("m7_period_tracks"))
    first = int(settings.number("m7_reserved_first"))
    reserved = int(settings.number("m7_reserved_tracks"))
    if (period, reserved) != (96, 32):
        misses.append(f"M7 reservation is set as {reserved} of every {period} tracks, not 32 of 96")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid is not None else []
    if not tracks or tracks[1] - tracks[0] != pitch or tracks[0] != offset:
        raise CheckError("M7 tracks do not follow the settings' pitch and offset")
    channels = []
    for index, x in enumerate(tracks):
        if first <= index % period < first + reserved:
            if channels and index - channels[-1][2] == 1:
                channels[-1][1] = x + pitch // 2
                channels[-1][2] = index
            else:
                channels.append([x - pitch // 2, x + pitch // 2, index])
    taken = sum(1 for index in range(len(tracks)) if first <= index % period < first + reserved)
    share = taken / len(tracks)
    if abs(share - M7_SHARE) > M7_SHARE_TOLERANCE:
        misses.append(f"M7 channels take {100 * share:.1f}% of the tracks, not a third")
    obstructions = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == "M7"]
    for left, right, _ in channels:
        if not any(box[0] <= left and box[2] >= min(right, die.xMax()) and box[1] <= die.yMin() and box[3] >= die.yMax()
                   for box in obstructions):
            misses.append(f"M7 channel {um(left):.3f} to {um(right):.3f} um has no routing obstruction")
    reserved_levels = {"M7", "V6", "V7"}

    def shapes_in_channels(owner, boxes):
        for layer_name, box in boxes:
            if layer_name in reserved_levels:
                for left, right, _ in channels:
                    if box[0] < right and left < box[2]:
                        misses.append(f"{owner} has a {layer_name} shape at {um(box[0]):.3f} to {um(box[2]):.3f} um "
                                      f"in the M7 channel {um(left):.3f} to {um(right):.3f}")
                        return

    for net in block.getNets():
        for swire in net.getSWires():
            boxes = []
            for sbox in swire.getWires():
                if sbox.isVia():
                    boxes += [(via_box.getTechLayer().getName(), box_of(via_box)) for via_box in sbox.getViaBoxes([])]
                else:
                    boxes.append((sbox.getTechLayer().getName(), box_of(sbox)))
            shapes_in_channels(f"supply {net.getName()}", boxes)
        if net.getName() in signal_wires:
            shapes_in_channels(f"net {net.getName()}", signal_wires[net.getName()])
        for bterm in net.getBTerms():
            shapes_in_channels(f"port {bterm.getName()}",
                               [(box.getTechLayer().getName(), box_of(box)) for pin in bterm.getBPins()
                                for box in pin.getBoxes()])

    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"check_floorplan: {len(misses)} misses in {database}")
        return 1
    print(f"check_floorplan: {database} meets the floorplan targets "
          f"(utilization {100 * utilization:.2f}%, aspect {aspect:.3f}, M7 reserved {100 * share:.1f}%)")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"check_floorplan: cannot run: {error}")
        status = 2
    except Exception as error:
        print(f"check_floorplan: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
