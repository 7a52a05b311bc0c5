#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
VERTICAL_LAYERS = {"M3", "M5", "M7", "M9"}
HORIZONTAL_LAYERS = {"M2", "M4", "M6", "M8"}
TOLERANCE_UM = 0.06
ROW_HEIGHT_UM = 0.27

# The specification's outline limits, so that a flow setting can't relax them
CHANNEL_LIMIT_UM = 12.0
NORTH_STRIP_SHARE = 0.08


# FLOW SETTINGS
# make itself reads the settings, so that computed values come out as the
# flow sees them.
def read_config(path):
    dump = "dump: ; @$(foreach v,$(.VARIABLES),$(if $(filter file,$(origin $(v))),$(info $(v)=$($(v)))))"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", path, "--eval", dump, "dump"],
                            capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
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


# PLACED DESIGN
PLACEMENT = r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    # Section ends carry no semicolon in DEF.
    text = re.sub(r"^\s*(END \w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif words[0] == "ROW":
            step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
            count = int(words[words.index("DO") + 1]) if "DO" in words else 1
            design["rows"].append((int(words[3]), int(words[4]), int(words[3]) + count * step))
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(PLACEMENT, statement)
            design["components"][words[1]] = {
                "master": words[2],
                "x": int(place.group(1)) / design["dbu"] if place else None,
                "y": int(place.group(2)) / design["dbu"] if place else None,
                "orient": place.group(3) if place else None,
            }
        elif section == "PINS" and words[0] == "-":
            pin = {"net": re.search(r"\+ NET (\S+)", statement).group(1), "use": "SIGNAL"}
            use = re.search(r"\+ USE (\w+)", statement)
            if use:
                pin["use"] = use.group(1)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(PLACEMENT, statement)
            pin["shape"] = " ".join(re.findall(r"\+ (?:PORT|LAYER|POLYGON|VIA|PLACED|FIXED|COVER)[^+]*",
                                               " ".join(statement.split())))
            if layer and place:
                pin["layer"] = layer.group(1)
                pin["x"] = int(place.group(1)) / design["dbu"]
                pin["y"] = int(place.group(2)) / design["dbu"]
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM \
        and a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def is_macro(master):
    return master.startswith("fake") or master == "voq_slice"


def pin_edge(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "bottom": abs(pin["y"] - die[1]),
                 "right": abs(pin["x"] - die[2]), "top": abs(pin["y"] - die[3])}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else "inside"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}")
        if not passed:
            self.failures += 1


# UTILIZATION
def check_utilization(report, design, sizes, target, tolerance):
    if not design["rows"]:
        report.item("utilization", False, "the design has no rows")
        return
    dbu = design["dbu"]
    left = min(row[0] for row in design["rows"]) / dbu
    right = max(row[2] for row in design["rows"]) / dbu
    bottom = min(row[1] for row in design["rows"]) / dbu
    top = max(row[1] for row in design["rows"]) / dbu + ROW_HEIGHT_UM
    core_area = (right - left) * (top - bottom)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    share = 100.0 * used / core_area
    report.item("utilization", abs(share - target) <= tolerance,
                f"{share:.1f}% of a {core_area:.0f} um2 core (cells, taps and macros),"
                f" target {target:g}% within {tolerance:g}")


# KEEP-OUTS
def check_keepouts(report, design, sizes, keepouts):
    for name, area in keepouts:
        cells = [label for label, component in design["components"].items()
                 if component["x"] is not None and not is_macro(component["master"])
                 and overlaps(box_of(component, sizes), area)]
        report.item(f"keep-out {name}", not cells,
                    f"{len(cells)} cells in ({area[0]:.2f} {area[1]:.2f}) ({area[2]:.2f} {area[3]:.2f})"
                    + (f", such as {cells[0]}" if cells else ""))


# PINS
def check_pins(report, design, rules):
    signal_pins = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if "x" not in pin]
    report.item("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of"
                f" {len(signal_pins)} signal pins placed")
    for description, pattern, edge, span, layers in rules:
        names = [name for name in signal_pins if re.fullmatch(pattern, name) and name not in unplaced]
        wrong = []
        for name in names:
            pin = signal_pins[name]
            along = pin["x"] if edge in ("top", "bottom") else pin["y"]
            if pin_edge(pin, design["die"]) != edge or not span[0] <= along <= span[1] \
                    or pin["layer"] not in layers:
                wrong.append(f"{name} ({pin_edge(pin, design['die'])}, {along:.2f}, {pin['layer']})")
        report.item(f"pins {description}", names and not wrong,
                    f"{len(names) - len(wrong)} of {len(names)} on the {edge} edge within"
                    f" {span[0]:.1f}-{span[1]:.1f} on {'/'.join(sorted(layers))}"
                    + (f", not {wrong[0]}" if wrong else ""))


# SCAN
# Both ends of a chain are followed through port buffers: the input must
# reach a scan input (a flop's SI, or a slice's scan_in), the output must
# come from a flop or from a slice's scan_out.
def pins_by_net(design):
    nets_of_pin = {}
    for name, pins in design["nets"].items():
        for pin in pins:
            nets_of_pin[pin] = name
    return nets_of_pin


def chain_start(design, net, nets_of_pin):
    scan_inputs = []
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for pin in design["nets"].get(current, []):
                if pin[0] == "PIN":
                    continue
                if pin[1] == "SI" or pin[1].startswith("scan_in"):
                    scan_inputs.append(pin)
                elif design["components"][pin[0]]["master"].startswith(("BUF", "HB")) and pin[1] == "A":
                    following.append(nets_of_pin.get((pin[0], "Y")))
        frontier = following
    return scan_inputs


def chain_end(design, net, nets_of_pin):
    for _ in range(16):
        drivers = [pin for pin in design["nets"].get(net, [])
                   if pin[0] != "PIN" and (pin[1] in ("QN", "Q", "Y") or pin[1].startswith("scan_out"))]
        if len(drivers) != 1:
            return None
        component, pin = drivers[0]
        master = design["components"][component]["master"]
        if not master.startswith(("BUF", "HB")):
            return f"{master}/{pin}" if pin != "Y" else None
        net = nets_of_pin.get((component, "A"))
    return None


def check_scan(report, design, chains):
    masters = [component["master"] for component in design["components"].values()]
    plain = sum(1 for master in masters if master.startswith("DFF"))
    scan = sum(1 for master in masters if master.startswith("SDF"))
    report.item("scan flops", scan > 0 and plain == 0, f"{scan} scan flops, {plain} plain flops left")
    nets_of_pin = pins_by_net(design)
    words = chains.split()
    for index in range(0, len(words), 4):
        chain, clock, scan_in, scan_out = words[index:index + 4]
        in_net = design["pins"].get(scan_in, {}).get("net")
        out_net = design["pins"].get(scan_out, {}).get("net")
        loads = chain_start(design, in_net, nets_of_pin)
        end = chain_end(design, out_net, nets_of_pin)
        report.item(f"scan chain {chain} ({clock})", len(loads) >= 1 and end is not None,
                    f"{scan_in} drives {len(loads)} scan inputs, {scan_out} is driven by"
                    f" {end or 'no flop'}")


# SLICE
def slice_checks(report, design, sizes, settings, arguments):
    check_utilization(report, design, sizes, arguments.utilization, arguments.tolerance)

    components = design["components"]
    banks = sorted((c for c in components.values() if c["master"] == "fakeram_256x128"),
                   key=lambda c: c["x"])
    middle = [c for c in components.values()
              if c["master"] in ("fakeram7_64x256", "fakeram7_256x32", "fakeregfile_128x64")]
    report.item("macro count", len(banks) == 8 and len(middle) == 4,
                f"{len(banks)} page-bank and {len(middle)} middle-band macros")

    # Each pair: the west macro mirrored (pins east), the east one as built
    # (pins west), a bank channel apart.
    channel = float(settings["BANK_CHANNEL_WIDTH"])
    faults = []
    for pair in range(len(banks) // 2):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        gap = east["x"] - box_of(west, sizes)[2]
        if west["orient"] != "FN" or east["orient"] != "N":
            faults.append(f"pair {pair} oriented {west['orient']}/{east['orient']}")
        if abs(gap - channel) > TOLERANCE_UM:
            faults.append(f"pair {pair} channel {gap:.3f} um")
    report.item("macro orientation", banks and not faults,
                f"bank pairs face {channel:g} um channels" if not faults else "; ".join(faults))

    pin_side = settings.get("PIN_EDGE", "top")
    bank_top = max(box_of(c, sizes)[3] for c in banks) if banks else 0
    bank_bottom = min(c["y"] for c in banks) if banks else 0
    if pin_side == "top":
        far = banks and bank_bottom - design["die"][1] < 5.0 \
            and all(c["y"] >= bank_top for c in middle)
    else:
        far = banks and design["die"][3] - bank_top < 5.0 \
            and all(box_of(c, sizes)[3] <= bank_bottom for c in middle)
    report.item("macro bands", far, f"banks along the far edge from the {pin_side} pin edge,"
                " the other macros between them and the pins")

    keepouts = []
    for pair in range(len(banks) // 2 - 1):
        right = box_of(banks[2 * pair + 1], sizes)
        left = banks[2 * pair + 2]
        keepouts.append((f"between bank pairs {pair} and {pair + 1}",
                         (right[2], right[1], left["x"], right[3])))
    check_keepouts(report, design, sizes, keepouts)

    die = design["die"]
    span = (die[0], die[2])
    layers = VERTICAL_LAYERS if pin_side in ("top", "bottom") else HORIZONTAL_LAYERS
    check_pins(report, design, [("on the spine edge", r".*", pin_side, span, layers)])


# REVISION B
# The base's outline less the north strip, every slice where the base has
# it, and every signal pin of the base with its exact shapes and place.
def revision_b_checks(report, design, base, sizes, strip_height):
    die, base_die = design["die"], base["die"]
    expected = base_die[:3] + [base_die[3] - strip_height]
    report.item("outline", all(abs(a - b) < 0.0005 for a, b in zip(die, expected)),
                f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, the base's"
                f" {base_die[2] - base_die[0]:.2f} x {base_die[3] - base_die[1]:.2f} less {strip_height:.2f} um")

    outside = [name for name, c in design["components"].items() if c["x"] is not None
               and not (die[0] <= box_of(c, sizes)[0] and box_of(c, sizes)[2] <= die[2]
                        and die[1] <= box_of(c, sizes)[1] and box_of(c, sizes)[3] <= die[3])]
    report.item("cells inside the die", not outside, f"{len(outside)} cells reach out of the die"
                + (f", such as {outside[0]}" if outside else ""))

    slices = {name: c for name, c in base["components"].items() if c["master"] == "voq_slice"}
    moved = [name for name, c in slices.items()
             if {k: design["components"].get(name, {}).get(k) for k in ("x", "y", "orient")}
             != {k: c[k] for k in ("x", "y", "orient")}]
    report.item("slices as in the base", slices and not moved,
                f"{len(slices) - len(moved)} of {len(slices)} slices at the base's place and orientation"
                + (f", not {moved[0]}" if moved else ""))

    def signal(pins):
        return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    pins, base_pins = signal(design["pins"]), signal(base["pins"])
    changed = sorted(name for name in base_pins if pins.get(name, {}).get("shape") != base_pins[name]["shape"]
                     or pins[name]["net"] != base_pins[name]["net"])
    added = sorted(set(pins) - set(base_pins))
    report.item("pins as in the base", base_pins and not changed and not added,
                f"{len(base_pins) - len(changed)} of {len(base_pins)} signal pins with the base's shapes and"
                f" places, {len(added)} added" + (f", not {changed[0]}" if changed else "")
                + (f", such as {added[0]}" if added else ""))


# TOP
def top_checks(report, design, sizes, settings, arguments, base):
    die = design["die"]
    slice_width = float(settings["SLICE_WIDTH"])
    slice_height = float(settings["SLICE_HEIGHT"])
    channel = float(settings["SLICE_CHANNEL_WIDTH"])
    spine_bottom = float(settings["SPINE_BOTTOM"])
    spine_top = spine_bottom + float(settings["SPINE_HEIGHT"])
    strip_bottom = die[3] - float(settings["NORTH_STRIP_HEIGHT"])
    origin_x = float(settings["SLICE_ORIGIN_X"])

    slices = {name: c for name, c in design["components"].items() if c["master"] == "voq_slice"}
    faults = []
    for name, component in slices.items():
        index = int(re.search(r"u_slice_(\d+)", name).group(1))
        south = index < 4
        expected = "N" if south else "FS"
        box = box_of(component, sizes)
        if component["orient"] != expected:
            faults.append(f"{name} {component['orient']}")
        if south and abs(box[3] - spine_bottom) > TOLERANCE_UM \
                or not south and abs(box[1] - spine_top) > TOLERANCE_UM:
            faults.append(f"{name} not on the spine")
    report.item("macro orientation", len(slices) == 8 and not faults,
                f"{len(slices)} slices, south row N and north row FS about the spine"
                + (f": {'; '.join(faults)}" if faults else ""))

    gaps = []
    for row in (range(0, 4), range(4, 8)):
        boxes = sorted(box_of(slices[f"u_slice_{i}"], sizes) for i in row if f"u_slice_{i}" in slices)
        gaps += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    report.item("channel width", gaps and max(gaps) <= min(channel, CHANNEL_LIMIT_UM) + TOLERANCE_UM,
                f"widest channel between slices {max(gaps) if gaps else 0:.3f} um, setting {channel:g},"
                f" limit {CHANNEL_LIMIT_UM:g}")

    keepouts = []
    if base:
        revision_b_checks(report, design, base, sizes, float(settings["NORTH_STRIP_HEIGHT"]))
    else:
        report.item("north strip", die[3] - strip_bottom >= NORTH_STRIP_SHARE * (die[3] - die[1]) - TOLERANCE_UM,
                    f"{die[3] - strip_bottom:.2f} um of {die[3] - die[1]:.2f} um kept for revision B,"
                    f" at least {100 * NORTH_STRIP_SHARE:g}%")
        strip = (die[0], strip_bottom, die[2], die[3])
        in_strip = [name for name, c in design["components"].items()
                    if c["x"] is not None and is_macro(c["master"]) and overlaps(box_of(c, sizes), strip)]
        report.item("north strip macros", not in_strip, f"{len(in_strip)} slices or macros reach into the strip"
                    + (f", such as {in_strip[0]}" if in_strip else ""))
        keepouts.append(("north strip", strip))
    for column in range(3):
        left = origin_x + column * (slice_width + channel) + slice_width
        keepouts.append((f"south channel {column}", (left, spine_bottom - slice_height,
                                                     left + channel, spine_bottom)))
        keepouts.append((f"north channel {column}", (left, spine_top, left + channel,
                                                     spine_top + slice_height)))
    check_keepouts(report, design, sizes, keepouts)
    if not base:
        in_strip = [name for name, pin in design["pins"].items()
                    if "y" in pin and pin["y"] > strip_bottom + TOLERANCE_UM
                    and pin["use"] not in ("POWER", "GROUND")]
        report.item("north strip pins", not in_strip, f"{len(in_strip)} signal pins in the north strip"
                    + (f", such as {in_strip[0]}" if in_strip else ""))

    centre = origin_x + 2 * slice_width + 1.5 * channel
    half = float(settings["SOUTH_PIN_SPAN"]) / 2
    check_pins(report, design, [
        ("west ingress", r"ing.*", "left", (spine_bottom, spine_top), {"M4", "M6"}),
        ("east egress", r"egr.*", "right", (spine_bottom, spine_top), {"M4", "M6"}),
        ("south control", r"(?!ing|egr).*", "bottom", (centre - half, centre + half), {"M5", "M7"}),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--limits", required=True, help="the level's limits, for the routing layer")
    parser.add_argument("--lef", action="append", default=[], help="LEFs besides the platform's")
    parser.add_argument("--base", help="the base top, which makes the design its revision B")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_config(arguments.config)
        design = read_def(arguments.def_file)
        base = read_def(arguments.base) if arguments.base else None
        sizes = read_lef_sizes(sorted(glob.glob(os.path.join(LEF_FOLDER, "*.lef"))) + arguments.lef)
        limits = tomllib.load(open(arguments.limits, "rb"))
    except (OSError, AttributeError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL: inputs: {error}")
        return 1

    top_layer = limits.get("routing", {}).get("top_layer")
    report.item("routing layers", settings.get("MAX_ROUTING_LAYER") == top_layer,
                f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")

    missing = sorted({c["master"] for c in design["components"].values()} - set(sizes))
    if missing:
        report.item("library", False, f"no size for {', '.join(missing[:5])}")
        return 1
    try:
        if settings.get("DESIGN_NAME") == "voq_top":
            top_checks(report, design, sizes, settings, arguments, base)
        else:
            slice_checks(report, design, sizes, settings, arguments)
        # The routed top has the repair's inverter pairs on its chains, which
        # this trace does not follow, so revision B's chains are left to the
        # scan shift simulation.
        if not base:
            check_scan(report, design, settings.get("SCAN_CHAINS", ""))
    except (KeyError, ValueError, AttributeError) as error:
        report.item("settings", False, f"missing or unreadable: {error}")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
