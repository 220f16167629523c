#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ALLOWED_ORIENTATIONS = {"N", "FN", "FS"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EAST_HALF = ("tag_sram", "operand_sram")
WEST_HALF = ("map_sram", "data_sram")


def read_setup(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orientation)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            components[name] = (entry.split()[2], "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for entry in sections(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name.group(1)] = {
            "layers": layers,
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for entry in sections(text, "NETS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = {
            "connections": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]),
            "layers": re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry),
        }
    design["nets"] = nets
    design["special_layers"] = re.findall(r"(?:ROUTED|NEW|\+ LAYER)\s+(M\d+|Pad)", sections(text, "SPECIALNETS"))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def is_macro(master):
    return master.startswith("fakeregfile") or master.startswith("fakeram")


def is_cell_counted(master):
    return not master.startswith("TAPCELL") and not master.startswith("FILLER")


def utilization(design, sizes):
    x0, y0, x1, y1 = design["die"]
    used = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            raise KeyError("no LEF size for %s" % master)
        if is_cell_counted(master):
            width, height = sizes[master]
            used += width * height
    return 100.0 * used / ((x1 - x0) * (y1 - y0))


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orientation) in design["components"].items():
        if is_macro(master):
            width, height = sizes[master]
            boxes[name] = (master, status, orientation, (x, y, x + width, y + height))
    return boxes


def pin_side(orientation):
    # the kit's SRAMs have every pin on their west edge in N
    return "east" if orientation in ("FN", "S") else "west"


def check_macros(check, design, sizes, halo):
    x0, y0, x1, y1 = design["die"]
    boxes = macro_boxes(design, sizes)
    check.result("macros", len(boxes) > 0, "%d SRAMs" % len(boxes))
    middle = (x0 + x1) / 2
    for name, (master, status, orientation, box) in sorted(boxes.items()):
        problems = []
        if status not in ("FIXED", "COVER"):
            problems.append("not fixed (%s)" % status)
        if orientation not in ALLOWED_ORIENTATIONS:
            problems.append("rotated (%s)" % orientation)
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            problems.append("outside the die")
        if abs(box[1] - y0) > 1e-6 and abs(box[3] - y1) > 1e-6:
            problems.append("not flush with the north or south edge")
        if any(key in name for key in EAST_HALF) and box[0] < middle:
            problems.append("not in the eastern half")
        if any(key in name for key in WEST_HALF) and box[2] > middle:
            problems.append("not in the western half")
        side = pin_side(orientation)
        edge = box[0] if side == "west" else box[2]
        space = edge - x0 if side == "west" else x1 - edge
        for other, (_, _, _, other_box) in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if side == "west" and other_box[2] <= edge:
                space = min(space, edge - other_box[2])
            if side == "east" and other_box[0] >= edge:
                space = min(space, other_box[0] - edge)
            if other_box[0] < box[2] and box[0] < other_box[2]:
                problems.append("overlaps %s" % other)
        if space < 5.0:
            problems.append("pins face %.1f um of space only" % space)
        check.result("macro %s" % name, not problems, ", ".join(problems) or "%s, pins %s" % (orientation, side))

    # keep-outs: no cell within the halo of a macro
    intruders = []
    for name, (master, status, x, y, orientation) in design["components"].items():
        if is_macro(master) or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, (_, _, _, box) in boxes.items():
            if x < box[2] + halo - 1e-6 and x + width > box[0] - halo + 1e-6 and \
               y < box[3] + halo - 1e-6 and y + height > box[1] - halo + 1e-6:
                intruders.append("%s at %s" % (name, macro))
    check.result("keep-outs", not intruders, "%d cells inside a %.2f um halo %s" % (len(intruders), halo, intruders[:3]))


def check_pins(check, design, layers):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    off_layer = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        x, y = pin["location"]
        want = x0 if name.startswith("link_") else x1
        if abs(x - want) > 0.5:
            wrong.append(name)
        if any(layer not in ("M4", "M5") or layer not in layers for layer in pin["layers"]):
            off_layer.append(name)
    check.result("pin sides", not wrong and not unplaced,
                 "%d pins on the wrong edge %s, %d unplaced" % (len(wrong), wrong[:4], len(unplaced)))
    check.result("pin layers", not off_layer, "%d pins off M4 and M5 %s" % (len(off_layer), off_layer[:4]))
    clock = design["pins"].get("clk")
    if clock and clock["location"]:
        offset = abs(clock["location"][1] - (y0 + y1) / 2)
        check.result("clock pin", offset < 2.0, "%.2f um from mid-height" % offset)
    else:
        check.result("clock pin", False, "clk not placed")


def check_layers(check, design, layers):
    used = set(design["special_layers"])
    for net in design["nets"].values():
        used.update(net["layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    extra = sorted(layer for layer in used if layer not in layers)
    check.result("routing layers", not extra, "used %s, allowed %s to %s" % (
        " ".join(sorted(used)) or "none", layers[0], layers[-1]))


def check_scan(check, design, chains):
    components = design["components"]
    driver = {}
    pin_net = {}
    port_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_net[pin] = net_name
                continue
            pin_net[(instance, pin)] = net_name
            if pin in OUTPUT_PINS:
                driver[net_name] = (instance, pin)

    flops = {name for name, entry in components.items() if entry[0].startswith("SDF")}
    plain = sorted(name for name, entry in components.items() if re.match(r"(DFF|DHL|DLL)", entry[0]))
    check.result("scan flops", not plain and flops, "%d scan flops, %d flops without scan %s" % (
        len(flops), len(plain), plain[:3]))

    seen = set()
    lengths = []
    for chain in range(chains):
        net = port_net.get("scan_out[%d]" % chain)
        length = 0
        start = None
        steps = 0
        while net is not None and steps < len(components) + 10:
            steps += 1
            source = driver.get(net)
            if source is None:
                start = next((pin for pin, port in port_net.items() if port == net and pin.startswith("scan_in")), None)
                break
            instance, pin = source
            master = components[instance][0]
            if master.startswith("SDF"):
                if instance in seen:
                    break
                seen.add(instance)
                length += 1
                net = pin_net.get((instance, "SI"))
            elif master.startswith(("BUF", "HB")):
                net = pin_net.get((instance, "A"))
            else:
                break
        lengths.append(length)
        check.result("scan chain %d" % chain, start == "scan_in[%d]" % chain and length > 0,
                     "%d flops from %s" % (length, start))
    missing = len(flops - seen)
    check.result("scan coverage", missing == 0 and len(lengths) == chains,
                 "%d chains hold %d of %d scan flops" % (len(lengths), len(seen & flops), len(flops)))

    # scan enable reaches every flop and clock gate, through buffers only
    reached = set()
    pending = [port_net.get("scan_en")]
    loads = defaultdict(list)
    for (instance, pin), net_name in pin_net.items():
        loads[net_name].append((instance, pin))
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for instance, pin in loads[net]:
            master = components[instance][0]
            if master.startswith(("BUF", "HB")) and pin == "A":
                pending.append(pin_net.get((instance, "Y")))
            elif pin == "SE":
                reached.add(instance)
    gates = {name for name, entry in components.items() if entry[0].startswith("ICG")}
    unreached = sorted((flops | gates) - reached)
    check.result("scan enable", not unreached, "%d flops and gates off scan_en %s" % (len(unreached), unreached[:3]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed block to its floorplan and scan targets.")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    try:
        settings = read_setup(arguments.setup)
        lefs = arguments.lef or glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
        sizes = read_lef_sizes(lefs)
        floorplan = read_def(arguments.floorplan_def)
        placed = read_def(arguments.placed_def)
        target = 100.0 * float(settings["core_utilization"])
        ratio = float(settings["aspect_ratio"])
        chains = int(settings["scan_chains"])
        halo = float(settings["macro_halo"])
        layers = LAYER_ORDER[LAYER_ORDER.index(settings["min_layer"]):LAYER_ORDER.index(settings["max_layer"]) + 1]
        start = utilization(floorplan, sizes)
        now = utilization(placed, sizes)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print("FAIL inputs: %s" % error)
        return 2

    check = Checker()
    x0, y0, x1, y1 = placed["die"]
    check.result("outline", abs((x1 - x0) / (y1 - y0) - ratio) < 0.05,
                 "%.3f x %.3f um, ratio %.3f against %.2f" % (x1 - x0, y1 - y0, (x1 - x0) / (y1 - y0), ratio))
    check.result("utilization", abs(start - target) <= 2.5 and now < target + 20,
                 "%.1f%% at the floorplan against %.0f%%, %.1f%% placed" % (start, target, now))
    check.result("layer settings", settings["max_layer"] == "M5" and settings["min_layer"] == "M1",
                 "%s to %s" % (settings["min_layer"], settings["max_layer"]))
    check_macros(check, placed, sizes, halo)
    check_pins(check, placed, layers)
    check_layers(check, placed, layers)
    check_scan(check, placed, chains)
    print("%d failures" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
