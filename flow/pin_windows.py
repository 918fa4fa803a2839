#!/usr/bin/env python3
"""Fill the pin windows of a partition's abstract with the partition's own metal.

The abstract's obstructions are cut open at the inner end of each signal pin
(0.15 um deep, 0.08 um to each side; see write_partition_view.tcl), so that a
top wire ending on the pin does not meet obstruction in its end-of-line
keep-out. An empty window, however, lets the top router put another net's wire
on the pin's own wire inside the partition: sign-off's LVS found 6 such shorts
and DRC 2 spacing faults on top-final-16, at the banks' east and west edges,
where the router's check, which reads the abstract, found none.

The window also takes the partition's cuts on the via layers above and below
the pin's layer. The abstract holds no cuts, and without them the top router
puts its own cuts closer to the partition's than the kit's cut spacing allows,
at a pin's inner end and where the abstract leaves a layer open between the
partition's core and its outline. The cuts above the pin's layer are
obstruction, whole. A cut below the pin's layer that lies under the pin's own
metal joins the pin's port: the router then keeps its own cuts clear of it,
and reads a top wire on the pin as the cut's own net, where an obstruction
there would be a short that it cannot mend. The other cuts below the pin's
layer are obstruction.

This script puts the real shapes back into each window, read from the
partition's GDS and clipped to the window. Metal that touches a pin is that
pin's own wire and joins the pin's shape; all other metal becomes obstruction,
kept 0.03 um off the pins. No other net can then reach the pin's wire, and a
top wire that ends on the pin finds the pin's own metal, not obstruction, in
its end-of-line keep-out (M4: 0.048 um ahead of the line end). With the wire
as obstruction 0.03 um past the pin (e43ad58 and before), sign-off's routing
check read 5,370 end-of-line keep-out faults on M4 and 526 on M5 at the QM's
pins on top-final-22, such as fq0_cell[7], whose top wire ended 0.015 um past
the pin's end and met the obstruction 0.015 um further on.

The pin's own wire joins the pin only up to END_GAP short of the window's
inner end, and the rest of it is left open. Extended to the window's end
(cdc7fbe), the longer pin ended where the abstract's obstruction starts again,
whose metal on the neighbouring tracks then lay in the corners of the pin's
own end-of-line keep-out: all 250 faults of the routing check on top-final-24
lay at the windows' inner ends, 0.39 um inside the partitions. The open stretch
is narrower than a wire and its spacing, so no other net fits into it.

Where the pin's own wire reaches into that open stretch, its end is not in the
abstract, and where the partition has no metal of its own beyond the window,
the abstract has no obstruction there either: the top router ended an M4 wire
14 nm from the end of bank 1's own wire at rd_data[129], which had a via down
to M3 at the window's inner end, and sign-off's DRC marked M4.S.2 there
(top-trial-35; bank 3's rd_data[129] on top-trial-29). Such a pin gets KEEP of
obstruction on its track just beyond the window's inner end.

Usage: pin_windows.py ABSTRACT.lef PARTITION.gds LAYERS.lyt
The abstract is rewritten in place. A window shape that touches two pins is a
short inside the partition and stops the script with an error.
"""
import re
import sys

import klayout.db as kdb

DEPTH = 0.15
SIDE = 0.08
GAP = 0.03
END_GAP = 0.06
KEEP = 0.05


def layer_map(lyt_path):
    """Metal layers' GDS numbers from the technology file's layer map."""
    text = open(lyt_path).read()
    found = dict((name, (int(num), int(dt)))
                 for name, num, dt in re.findall(r"'([MV]\d) : (\d+)/(\d+)'", text))
    if not found:
        sys.exit("pin_windows: no metal layers in the layer map of " + lyt_path)
    return found


def read_pins(lines, width, height):
    """Signal pins' edge shapes: a list of (pin, layer, (x0, y0, x1, y1), line index)."""
    pins = []
    name = None
    signal = False
    layer = None
    for index, line in enumerate(lines):
        match = re.match(r"^  PIN (\S+)", line)
        if match:
            name, signal = match.group(1), False
            continue
        if name and re.match(r"^  END \S+", line):
            name = None
            continue
        if name is None:
            continue
        if "USE SIGNAL" in line:
            signal = True
        match = re.search(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and signal:
            x0, y0, x1, y1 = (float(v) for v in match.groups())
            if x0 <= 0.0 or x1 >= width or y0 <= 0.0 or y1 >= height:
                pins.append((name, layer, (x0, y0, x1, y1), index))
    return pins


def window(box, width, height):
    """The window that write_partition_view.tcl cut at this pin."""
    x0, y0, x1, y1 = box
    if x0 <= 0.0:
        return (x0, y0 - SIDE, x1 + DEPTH, y1 + SIDE)
    if x1 >= width:
        return (x0 - DEPTH, y0 - SIDE, x1, y1 + SIDE)
    if y0 <= 0.0:
        return (x0 - SIDE, y0, x1 + SIDE, y1 + DEPTH)
    return (x0 - SIDE, y0 - DEPTH, x1 + SIDE, y1)


def trimmed(box, width, height):
    """The window without its inner END_GAP, where a pin's own wire may join the pin."""
    x0, y0, x1, y1 = window(box, width, height)
    if box[0] <= 0.0:
        return (x0, y0, x1 - END_GAP, y1)
    if box[2] >= width:
        return (x0 + END_GAP, y0, x1, y1)
    if box[1] <= 0.0:
        return (x0, y0, x1, y1 - END_GAP)
    return (x0, y0 + END_GAP, x1, y1)


def beyond(box, width, height, tail, dbu):
    """KEEP of the tail's track past the window's inner end, further into the partition."""
    x0, y0, x1, y1 = window(box, width, height)
    tx0, ty0, tx1, ty1 = (tail.left * dbu, tail.bottom * dbu, tail.right * dbu, tail.top * dbu)
    if box[0] <= 0.0:
        return (x1, ty0, x1 + KEEP, ty1)
    if box[2] >= width:
        return (x0 - KEEP, ty0, x0, ty1)
    if box[1] <= 0.0:
        return (tx0, y1, tx1, y1 + KEEP)
    return (tx0, y0 - KEEP, tx1, y0)


def rects(region, dbu):
    """A Manhattan region as rectangles in microns."""
    out = []
    for polygon in region.each_merged():
        if not polygon.is_box():
            pieces = polygon.decompose_trapezoids()
        else:
            pieces = [polygon]
        for piece in pieces:
            box = piece.bbox()
            if not piece.is_box() and piece.area() != box.area():
                sys.exit("pin_windows: a window shape is not Manhattan at %s" % box)
            out.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return out


def fmt(rect):
    return "RECT  %.3f %.3f %.3f %.3f ;" % rect


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, gds_path, lyt_path = sys.argv[1:]
    layers = layer_map(lyt_path)
    lines = open(lef_path).read().split("\n")
    size = next((re.search(r"SIZE (\S+) BY (\S+) ;", l) for l in lines if " SIZE " in l), None)
    if size is None:
        sys.exit("pin_windows: no SIZE in " + lef_path)
    width, height = float(size.group(1)), float(size.group(2))

    layout = kdb.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    top = layout.top_cell()
    if abs(top.bbox().width() * dbu - width) > 0.001 or abs(top.bbox().height() * dbu - height) > 0.001:
        sys.exit("pin_windows: the GDS outline %s differs from the abstract's %.3f x %.3f"
                 % (top.bbox(), width, height))

    pins = read_pins(lines, width, height)
    if not pins:
        sys.exit("pin_windows: no signal pins on the outline of " + lef_path)

    def to_box(rect):
        return kdb.Box(*(int(round(v / dbu)) for v in rect))

    obstruction = {}  # layer -> rectangles
    extension = {}  # line index of a pin's rectangle -> rectangles of its own wire
    port_cuts = {}  # line index of a pin's rectangle -> (cut layer, rectangles) under its own metal
    for layer in sorted(set(p[1] for p in pins)):
        if layer not in layers:
            sys.exit("pin_windows: layer %s is not in the layer map" % layer)
        on_layer = [p for p in pins if p[1] == layer]
        windows = kdb.Region()
        for _, _, box, _ in on_layer:
            windows.insert(to_box(window(box, width, height)))
        windows.merge()
        reach = kdb.Region()
        for _, _, box, _ in on_layer:
            reach.insert(to_box(trimmed(box, width, height)))
        reach.merge()
        gds_layer = layout.find_layer(*layers[layer])
        metal = kdb.Region()
        if gds_layer is not None:
            metal = kdb.Region(top.begin_shapes_rec_touching(gds_layer, windows.bbox()))
            metal.merge()
        # Pins' shapes count as metal even where the GDS holds them on a pin layer only
        for _, _, box, _ in on_layer:
            metal.insert(to_box(box))
        metal.merge()
        clipped = (metal & windows).merged()
        # Keep the obstruction off each pin by the gap
        clear = kdb.Region()
        gap = int(round(GAP / dbu))
        for _, _, box, _ in on_layer:
            clear.insert(to_box(box).enlarged(gap, gap))
        clear.merge()
        pin_boxes = [(kdb.Region(to_box(box)), index, name) for name, _, box, index in on_layer]
        own_metal = []  # (region, line index of the pin's rectangle) of each pin's own metal in its window
        for polygon in clipped.each():
            piece = kdb.Region(polygon)
            touched = [(index, name) for region, index, name in pin_boxes
                       if not piece.interacting(region).is_empty()]
            names = set(name for _, name in touched)
            if len(names) > 1:
                sys.exit("pin_windows: %s metal at %s touches pins %s: a short inside the partition"
                         % (layer, polygon.bbox(), " ".join(sorted(names))))
            if touched:
                # The pin's own wire joins the pin
                own_pins = kdb.Region()
                for pin_name, _, box, _ in on_layer:
                    if pin_name in names:
                        own_pins.insert(to_box(box))
                own = (piece & reach) - own_pins
                index = min(index for index, _ in touched)
                extension.setdefault(index, []).extend(rects(own, dbu))
                own_metal.append((piece, index))
                # Own metal in the window's last END_GAP is kept off by obstruction beyond it
                tail = (piece - reach) - own_pins
                if not tail.is_empty():
                    for pin_name, _, box, _ in on_layer:
                        if pin_name in names:
                            guard = kdb.Region(to_box(beyond(box, width, height, tail.bbox(), dbu)))
                            obstruction.setdefault(layer, []).extend(rects(guard, dbu))
                continue
            shapes = rects(piece - clear, dbu)
            obstruction.setdefault(layer, []).extend(shapes)
        # The partition's cuts above the pin layer in the windows, whole, as obstruction
        level = int(layer[1:])
        for cut in ("V%d" % level,):
            if cut not in layers:
                sys.exit("pin_windows: cut layer %s is not in the layer map" % cut)
            gds_cut = layout.find_layer(*layers[cut])
            if gds_cut is None:
                continue
            cuts = kdb.Region(top.begin_shapes_rec_touching(gds_cut, windows.bbox()))
            cuts = cuts.interacting(windows)
            obstruction.setdefault(cut, []).extend(rects(cuts, dbu))
        # The partition's cuts below the pin layer in the windows: those under a pin's own metal join
        # that pin's port, and the others are obstruction
        below = "V%d" % (level - 1)
        if level > 1:
            if below not in layers:
                sys.exit("pin_windows: cut layer %s is not in the layer map" % below)
            gds_cut = layout.find_layer(*layers[below])
            if gds_cut is not None:
                cuts = kdb.Region(top.begin_shapes_rec_touching(gds_cut, windows.bbox()))
                cuts = cuts.interacting(windows).merged()
                for polygon in cuts.each():
                    piece = kdb.Region(polygon)
                    owners = set(index for region, index in own_metal if not piece.interacting(region).is_empty())
                    if len(owners) > 1:
                        sys.exit("pin_windows: %s cut at %s joins two pins' wires" % (below, polygon.bbox()))
                    if owners:
                        port_cuts.setdefault(owners.pop(), []).append((below, rects(piece, dbu)))
                    else:
                        obstruction.setdefault(below, []).extend(rects(piece, dbu))

    # Write the window shapes into OBS
    out = []
    in_obs = False
    obs_count = sum(len(v) for v in obstruction.values())
    cut_count = sum(len(r) for v in port_cuts.values() for _, r in v)
    # A pin's cuts go at the end of its port, after its metal
    port_end = {}
    for index in port_cuts:
        end = next((k for k in range(index + 1, len(lines)) if re.match(r"^    END\s*$", lines[k])), None)
        if end is None:
            sys.exit("pin_windows: no end of the port after line %d" % (index + 1))
        port_end[end] = index
    for index, line in enumerate(lines):
        if index in port_end:
            for cut, shapes in port_cuts[port_end[index]]:
                out.append("      LAYER %s ;" % cut)
                out.extend("        " + fmt(r) for r in shapes)
        out.append(line)
        if index in extension:
            indent = line[:len(line) - len(line.lstrip())]
            out.extend(indent + fmt(r) for r in extension[index])
        if re.match(r"^  OBS", line):
            in_obs = True
            for layer, shapes in sorted(obstruction.items()):
                out.append("      LAYER %s ;" % layer)
                out.extend("        " + fmt(r) for r in shapes)
            obstruction = {}
    if not in_obs and obstruction:
        sys.exit("pin_windows: the abstract has no OBS section for the window obstructions")
    open(lef_path, "w").write("\n".join(out))
    print("pin_windows: %d pins, %d obstruction shapes added, %d pins extended along their own wire, "
          "%d cuts below the pin layer in %d ports" % (len(pins), obs_count, len(extension), cut_count, len(port_cuts)))


if __name__ == "__main__":
    main()
