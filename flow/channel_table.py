#!/usr/bin/env python3
# ==============================================================================
# channel_table.py
# Nets against routing tracks at every channel cut
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (ROOT, SETTINGS, banks_of, channels, outline_edges, read_settings, slots_of, tcl_list,
                             tie_strips)

TOLERANCE = 0.01
EDGE_STEP = 0.05
LOAD_LIMIT = 0.70


# ==============================================================================
# Channels and cuts from the macro boxes
# ==============================================================================

class Channel:
    """A band between macros, or between a macro and the outline.

    A horizontal channel runs along x and its band is a y range.
    """

    def __init__(self, kind, axis, band, along, names):
        self.kind = kind
        self.axis = axis
        self.band = band
        self.along = along
        self.names = names
        self.joints = []
        self.spans = [along]

    @property
    def name(self):
        return f"{self.kind} {' '.join(self.names)}"

    @property
    def width(self):
        return self.band[1] - self.band[0]


def to_outline(outline, axis, band, along, reach):
    """A gap that ends within reach of the outline runs on through the tie strip to it."""
    low, high = along
    for x0, y0, x1, y1 in outline_edges(outline):
        if axis == "h" and x0 == x1 and y0 < band[1] and y1 > band[0]:
            edge = x0
        elif axis == "v" and y0 == y1 and x0 < band[1] and x1 > band[0]:
            edge = y0
        else:
            continue
        if 0 < low - edge <= reach:
            low = edge
        if 0 < edge - high <= reach:
            high = edge
    return (low, high)


def pieces_of(settings, boxes, bank_of):
    outline = [float(value) for value in tcl_list(settings["die_outline"])]
    reach = float(settings["tie_strip_max"])
    pieces = []
    for first, second, gap, box, axis in channels(boxes, float(settings["soft_channel_max"])):
        pair = f"{bank_of[first]}/{bank_of[second]}"
        if axis == "y":
            band = (box[1], box[3])
            pieces.append(("gap", "h", band, to_outline(outline, "h", band, (box[0], box[2]), reach), pair))
        else:
            band = (box[0], box[2])
            pieces.append(("gap", "v", band, to_outline(outline, "v", band, (box[1], box[3]), reach), pair))
    for name, box in boxes.items():
        for side, gap, strip in tie_strips(outline, box, reach):
            label = f"{side} {bank_of[name]}"
            if side in ("north", "south"):
                pieces.append(("strip", "h", (strip[1], strip[3]), (strip[0], strip[2]), label))
            else:
                pieces.append(("strip", "v", (strip[0], strip[2]), (strip[1], strip[3]), label))
    return pieces


def merge(pieces, reach):
    """Pieces on one band, less than reach apart, form one channel."""
    merged = []
    for kind, axis, band, along, label in sorted(pieces, key=lambda piece: (piece[1], piece[2], piece[3])):
        for channel in merged:
            same_band = abs(channel.band[0] - band[0]) < TOLERANCE and abs(channel.band[1] - band[1]) < TOLERANCE
            if channel.kind == kind and channel.axis == axis and same_band \
                    and 0 <= along[0] - channel.along[1] < reach:
                channel.joints.append((channel.along[1] + along[0]) / 2)
                channel.along = (channel.along[0], along[1])
                channel.spans.append(along)
                if kind == "strip":
                    label = label.split()[1]
                channel.names.append(label)
                break
        else:
            merged.append(Channel(kind, axis, band, along, [label]))
    return merged


def spine_of(settings, boxes):
    """North spine between columns A and B, and the south-west strip beside the notch."""
    starts = sorted({round(box[0], 2) for box in boxes.values()})
    if len(starts) < 2:
        raise ValueError("the macros form fewer than two columns")
    column_a = [box for box in boxes.values() if round(box[0], 2) == starts[0]]
    column_b = [box for box in boxes.values() if round(box[0], 2) == starts[1]]
    west = max(box[2] for box in column_a)
    east = min(box[0] for box in column_b)
    outline = [float(value) for value in tcl_list(settings["die_outline"])]
    notch = [float(value) for value in tcl_list(settings["notch"])]
    top = max(outline[1::2])
    return [(west, 0.0, east, top), (west, 0.0, notch[0], notch[3])]


def mouths(channel, spine):
    """Ends of a channel that touch the spine."""
    found = []
    for end in channel.along:
        for x0, y0, x1, y1 in spine:
            if channel.axis == "h":
                touches = x0 - TOLERANCE <= end <= x1 + TOLERANCE \
                    and channel.band[0] <= y1 + TOLERANCE and channel.band[1] >= y0 - TOLERANCE
            else:
                touches = y0 - TOLERANCE <= end <= y1 + TOLERANCE \
                    and channel.band[0] <= x1 + TOLERANCE and channel.band[1] >= x0 - TOLERANCE
            if touches and end not in found:
                found.append(end)
    return found


# ==============================================================================
# Database
# ==============================================================================

def open_design(odb_path, settings):
    from openroad import Design, Tech

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    views = os.environ.get("BOXELDER_VIEWS", os.path.join(ROOT, "build", "flow", "views"))
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"))
    tech.readLef(os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"))
    tech.readLef(os.path.join(views, f"{settings['sram_master']}.lef"))
    design = Design(tech)
    design.readDb(odb_path)
    return tech, design


def macro_boxes(block, settings, arrangement):
    scale = block.getDbUnitsPerMicron()
    slots = slots_of(settings, arrangement)
    banks = banks_of(settings)
    boxes, bank_of, insts = {}, {}, {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["sram_master"]:
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        boxes[name] = tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        insts[name] = inst
    if len(boxes) != len(slots):
        raise ValueError(f"{len(boxes)} macros in the database, {len(slots)} slots in the settings")
    for bank, (x, y, orientation) in slots.items():
        name = banks.get(bank)
        if name not in boxes:
            raise ValueError(f"bank {bank} has no macro in the database")
        if abs(boxes[name][0] - x) > TOLERANCE or abs(boxes[name][1] - y) > TOLERANCE:
            raise ValueError(f"bank {bank} is at {boxes[name][:2]}, its slot is ({x}, {y})")
        bank_of[name] = bank
    return boxes, bank_of, insts


def pin_points(block, boxes, insts):
    """Every signal net with the points of its pins, in microns.

    A cell pin is taken at the cell centre. A macro pin is taken just
    outside the macro edge that it lies on, where a route reaches it.
    """
    scale = block.getDbUnitsPerMicron()
    macro_of = {inst.getId(): boxes[name] for name, inst in insts.items()}
    centres = {}
    unplaced = 0
    for inst in block.getInsts():
        if inst.getId() in macro_of:
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        centres[inst.getId()] = ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)

    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            inst_id = iterm.getInst().getId()
            if inst_id in macro_of:
                x0, y0, x1, y1 = macro_of[inst_id]
                pin = iterm.getBBox()
                x, y = (pin.xMin() + pin.xMax()) / 2 / scale, (pin.yMin() + pin.yMax()) / 2 / scale
                edges = [(x - x0, (x0 - EDGE_STEP, y)), (x1 - x, (x1 + EDGE_STEP, y)),
                         (y - y0, (x, y0 - EDGE_STEP)), (y1 - y, (x, y1 + EDGE_STEP))]
                points.append(min(edges)[1])
            elif inst_id in centres:
                points.append(centres[inst_id])
        for bterm in net.getBTerms():
            pin = bterm.getBBox()
            points.append(((pin.xMin() + pin.xMax()) / 2 / scale, (pin.yMin() + pin.yMax()) / 2 / scale))
        if len(points) > 1:
            nets[net.getName()] = points
    return nets, unplaced


def blockers(block, boxes, layer_names):
    """Shapes per routing layer that a signal wire must keep clear of.

    Power rails, straps and via stacks, routing obstructions, and each macro
    box on met1 to met4, because the SRAM obstructs nearly all of its area.
    """
    scale = block.getDbUnitsPerMicron()
    shapes = {name: [] for name in layer_names}

    def add(layer, x0, y0, x1, y1):
        if layer is not None and layer.getName() in shapes:
            shapes[layer.getName()].append((x0 / scale, y0 / scale, x1 / scale, y1 / scale))

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    x, y = wire.getViaXY()
                    for box in via.getBoxes():
                        add(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                else:
                    add(wire.getTechLayer(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for box in boxes.values():
        for name in ("met1", "met2", "met3", "met4"):
            if name in shapes:
                shapes[name].append(box)
    return shapes


def track_layers(block, signal_layers):
    """Routing layers between the signal limits, with direction, tracks, width and spacing."""
    scale = block.getDbUnitsPerMicron()
    bottom, top = signal_layers
    layers = {}
    inside_range = False
    for layer in block.getTech().getLayers():
        if layer.getRoutingLevel() == 0:
            continue
        if layer.getName() == bottom:
            inside_range = True
        if inside_range:
            grid = block.findTrackGrid(layer)
            if grid is None:
                raise ValueError(f"no track grid on {layer.getName()}")
            horizontal = layer.getDirection() == "HORIZONTAL"
            positions = grid.getGridY() if horizontal else grid.getGridX()
            layers[layer.getName()] = {
                "axis": "h" if horizontal else "v",
                "tracks": sorted(value / scale for value in positions),
                "clearance": layer.getWidth() / 2 / scale + layer.getSpacing() / scale,
            }
        if layer.getName() == top:
            break
    if not inside_range or top not in layers:
        raise ValueError(f"signal layers {bottom} to {top} not found in the technology")
    return layers


# ==============================================================================
# Counts at one cut
# ==============================================================================

def crossing_nets(channel, cut, nets):
    """Nets with a pin inside the channel on one side of the cut and a pin
    anywhere on the other side of the cut line.

    Inside means within one of the channel's own pieces, so a pin where the
    channel crosses another gap does not count as inside.
    """
    along_index = 0 if channel.axis == "h" else 1
    band_index = 1 - along_index
    low, high = channel.band
    count = 0
    for points in nets.values():
        before = after = False
        inside_before = inside_after = False
        for point in points:
            along = point[along_index]
            inside = low - TOLERANCE <= point[band_index] <= high + TOLERANCE \
                and any(start - TOLERANCE <= along <= end + TOLERANCE for start, end in channel.spans)
            if along < cut:
                before = True
                inside_before |= inside
            else:
                after = True
                inside_after |= inside
        if (inside_before and after) or (inside_after and before):
            count += 1
    return count


def free_tracks(channel, cut, layer, shapes):
    """Tracks inside the band whose wire, with its spacing, passes the cut
    line clear of every blocking shape."""
    low, high = channel.band
    clearance = layer["clearance"]
    if channel.axis == "h":
        near = [(shape[1], shape[3]) for shape in shapes if shape[0] <= cut <= shape[2]]
    else:
        near = [(shape[0], shape[2]) for shape in shapes if shape[1] <= cut <= shape[3]]
    free = 0
    for track in layer["tracks"]:
        if not low < track < high:
            continue
        if any(start < track + clearance and end > track - clearance for start, end in near):
            continue
        free += 1
    return free


def read_guides(path):
    """Guide boxes of write_guides, per net: (x0, y0, x1, y1, layer) in DBU."""
    guides = {}
    net = None
    inside_net = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside_net and net is None and len(words) == 1 and words[0] not in "()":
                net = words[0]
                guides[net] = []
            elif words == ["("] and net is not None and not inside_net:
                inside_net = True
            elif words == [")"] and inside_net:
                inside_net = False
                net = None
            elif inside_net and len(words) >= 5:
                guides[net].append(tuple(int(value) for value in words[:4]) + (words[4],))
            else:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()[:60]}")
    if inside_net or net is not None:
        raise ValueError(f"{path}: ends inside net {net}")
    if not guides:
        raise ValueError(f"{path}: no guides")
    return guides


def guide_crossings(channel, cut, guides, scale, layer_names):
    """Nets per layer with a guide box that spans the cut line inside the band."""
    low, high = (value * scale for value in channel.band)
    line = cut * scale
    counts = {name: 0 for name in layer_names}
    for boxes in guides.values():
        seen = set()
        for x0, y0, x1, y1, layer in boxes:
            if layer not in counts or layer in seen:
                continue
            if channel.axis == "h":
                spans = x0 < line < x1 and y0 < high and y1 > low
            else:
                spans = y0 < line < y1 and x0 < high and x1 > low
            if spans:
                seen.add(layer)
                counts[layer] += 1
    return counts


# ==============================================================================
# Tie strips
# ==============================================================================

def strip_rows(block, settings, boxes, bank_of, insts):
    """Tie cells, taps and tied macro pins in each tie strip, one row per macro side."""
    scale = block.getDbUnitsPerMicron()
    outline = [float(value) for value in tcl_list(settings["die_outline"])]
    tie_master, tap_master = settings["tie_master"], settings["tap_master"]
    centres = {tie_master: [], tap_master: []}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in centres and inst.isPlaced():
            box = inst.getBBox()
            centres[master].append(((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale))

    def within(point, box):
        return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    rows = []
    for name in sorted(boxes, key=lambda item: bank_of[item]):
        x0, y0, x1, y1 = boxes[name]
        for side, gap, strip in tie_strips(outline, boxes[name], float(settings["tie_strip_max"])):
            tied = reached = 0
            for iterm in insts[name].getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isInputSignal():
                    continue
                ties = [other.getInst() for other in net.getITerms()
                        if other.isOutputSignal() and other.getInst().getMaster().getName() == tie_master]
                if not ties:
                    continue
                pin = iterm.getBBox()
                x, y = (pin.xMin() + pin.xMax()) / 2 / scale, (pin.yMin() + pin.yMax()) / 2 / scale
                facing = min([(x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north")])[1]
                if facing != side:
                    continue
                tied += 1
                box = ties[0].getBBox()
                if ties[0].isPlaced() and within(((box.xMin() + box.xMax()) / 2 / scale,
                                                  (box.yMin() + box.yMax()) / 2 / scale), strip):
                    reached += 1
            rows.append([f"{side} {bank_of[name]}", f"{gap:.2f}", tied, reached,
                         sum(within(point, strip) for point in centres[tie_master]),
                         sum(within(point, strip) for point in centres[tap_master])])
    return rows


def placement_check(design, unplaced):
    """Whether check_placement passes, with the end of its report.

    On a floorplan database the cells that the placer has not reached are
    deleted first, in memory, so that the check judges the fixed cells.
    """
    if unplaced:
        import odb
        for inst in list(design.getBlock().getInsts()):
            if not inst.isFixed():
                odb.dbInst.destroy(inst)
    text = design.evalTclString(
        "sta::redirect_string_begin; set failed [catch {check_placement -verbose} message]; "
        "set report [sta::redirect_string_end]; list $failed $report $message")
    failed, report, message = tcl_list(text) + [""] * (3 - len(tcl_list(text)))
    return failed == "0", " ".join((report + " " + message).split())


# ==============================================================================
# Table
# ==============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def build_table(arguments):
    settings = read_settings(arguments.settings)
    for name in ("die_outline", "notch", "sram_master", "banks", f"slots_{arguments.arrangement}",
                 "soft_channel_max", "tie_strip_max", "signal_layers", "layer_adjustment"):
        if name not in settings:
            raise ValueError(f"{arguments.settings} sets no {name}")
    adjustment = dict(zip(tcl_list(settings["layer_adjustment"])[0::2],
                          (float(value) for value in tcl_list(settings["layer_adjustment"])[1::2])))
    if not os.path.exists(arguments.odb):
        raise ValueError(f"no database {arguments.odb}")
    guides = read_guides(arguments.guides) if arguments.guides else None

    # The tech and design objects own the database, so both are kept
    tech, design = open_design(arguments.odb, settings)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    boxes, bank_of, insts = macro_boxes(block, settings, arguments.arrangement)
    layers = track_layers(block, tcl_list(settings["signal_layers"]))
    shapes = blockers(block, boxes, list(layers))
    nets, unplaced = pin_points(block, boxes, insts)
    spine = spine_of(settings, boxes)
    merged = merge(pieces_of(settings, boxes, bank_of), float(settings["soft_channel_max"]))

    rows, loaded = [], []
    for channel in sorted(merged, key=lambda item: (item.kind, item.axis, -item.band[0])):
        cuts = [("mouth", value) for value in mouths(channel, spine)] + [("joint", value) for value in channel.joints]
        if not cuts:
            raise ValueError(f"channel {channel.name} has no cut")
        along_layers = [name for name, layer in layers.items() if layer["axis"] == channel.axis]
        for kind, cut in cuts:
            crossing = crossing_nets(channel, cut, nets) if not unplaced else None
            figures, usable = [], 0
            for name in along_layers:
                free = free_tracks(channel, cut, layers[name], shapes[name])
                share = int(free * (1 - adjustment.get(name, 0.0)))
                usable += share
                figures.append(f"{name} {free}/{share}")
            ratio = f"{100 * crossing / usable:.0f}%" if crossing is not None and usable else "n/a"
            row = [channel.name, f"{channel.width:.2f}", f"{kind} {'x' if channel.axis == 'h' else 'y'} {cut:.2f}",
                   "n/a" if crossing is None else crossing, ", ".join(figures), usable, ratio]
            if guides is not None:
                counts = guide_crossings(channel, cut, guides, scale, along_layers)
                row.append(", ".join(f"{name} {counts[name]}" for name in along_layers))
            rows.append(row)
            if crossing is not None and usable and crossing > LOAD_LIMIT * usable:
                loaded.append(f"over {100 * LOAD_LIMIT:.0f}%: {channel.name} at {row[2]}: "
                              f"{crossing} nets on {usable} tracks ({ratio})")
    header = ["Channel", "Width (um)", "Cut (um)", "Nets", "Free/usable tracks", "Usable", "Load"]
    if guides is not None:
        header.append("Guide nets")
    tables = [rst_table(header, rows)]
    failures = [f"{unplaced} cells are not placed, so no net was counted"] if unplaced else []

    if arguments.strips:
        strips = strip_rows(block, settings, boxes, bank_of, insts)
        tables.append(rst_table(["Strip", "Width (um)", "Tied pins", "Tie cell in strip", "Tie cells", "Taps"],
                                strips))
        missed = [row[0] for row in strips if row[2] != row[3]]
        if missed:
            failures.append(f"tied pins without a tie cell in their strip: {', '.join(missed)}")
        passed, text = placement_check(design, unplaced)
        loaded.append(f"check_placement: {'clean' if passed else 'failed'} {text[-300:]}".rstrip())
        if not passed:
            failures.append("check_placement reports illegal cells")
    return "\n\n".join(tables), loaded, failures


def main():
    parser = argparse.ArgumentParser(description="Nets against routing tracks at the channel cuts.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--arrangement", default="sliced", choices=["sliced"])
    parser.add_argument("--guides", help="guide file of write_guides")
    parser.add_argument("--strips", action="store_true", help="add the tie strip trial")
    parser.add_argument("--out", help="file for the table as well")
    arguments = parser.parse_args()

    try:
        table, loaded, failures = build_table(arguments)
    except Exception as error:
        print(f"FAIL  the table could not be made: {type(error).__name__}: {error}")
        return 1

    text = "\n".join([table, ""] + loaded)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    if failures:
        print(f"FAIL  {'; '.join(failures)}")
        return 1
    print(f"{len([line for line in loaded if line.startswith('over')])} cuts over {100 * LOAD_LIMIT:.0f}% of their tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
