#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan, pin, keep-out and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CHANNEL_UTILIZATION = (0.56, 0.60)
CHANNEL_ASPECT      = (1.95, 2.05)
TOP_ASPECT          = (8.5, 9.5)
CHANNEL_GAP_MAX     = 12.0
CUT_USE_MAX         = 70.0
SIGNAL_TOP_LAYER    = {"psb_channel": "M6", "psb_top": "M7"}
PLAIN_FLOP          = re.compile(r"^DFFHQN")
PARTITION_NAME      = re.compile(r"^u_ch([0-7])$")
SYNCHRONIZER        = re.compile(r"\.stage\[\d+\]|_reset_[a-z]+\.chain\[")
SRAM_NAME           = re.compile(r"g_bank\\?\[([0-3])\\?\].*g_slice\\?\[([0-3])\\?\]")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "regions": {}}
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                name, master = words[1], words[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                region = re.search(r"\+ REGION (\S+)", line)
                design["components"][name] = {
                    "master": master,
                    "status": match.group(1) if match else "UNPLACED",
                    "x": float(match.group(2)) if match else None,
                    "y": float(match.group(3)) if match else None,
                    "orient": match.group(4) if match else None,
                    "region": region.group(1) if region else None,
                }
            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "layer": None, "x": None, "y": None, "special": "SPECIAL" in words}
                    design["pins"][words[1]] = pin
                layer = re.search(r"\+ LAYER (\S+)", line)
                if layer and pin["layer"] is None:
                    pin["layer"] = layer.group(1)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and pin["x"] is None:
                    pin["x"], pin["y"] = float(place.group(2)), float(place.group(3))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                design["blockages"].append(numbers[-4:])
            elif section == "REGIONS" and head == "-":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                design["regions"][words[1]] = numbers[-4:]
    if "dbu" not in design or "die" not in design:
        raise Failure(f"{path}: no UNITS or DIEAREA line")
    scale = design["dbu"]
    design["die"] = [v / scale for v in design["die"]]
    design["blockages"] = [[v / scale for v in box] for box in design["blockages"]]
    design["regions"] = {name: [v / scale for v in box] for name, box in design["regions"].items()}
    for component in design["components"].values():
        if component["x"] is not None:
            component["x"] /= scale
            component["y"] /= scale
    for pin in design["pins"].values():
        if pin["x"] is not None:
            pin["x"] /= scale
            pin["y"] /= scale
    return design


def core_box(tcl_log):
    match = re.search(r"Core BBox: \(\s*([\d.]+)\s+([\d.]+)\s*\)\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)", tcl_log)
    if not match:
        raise Failure("floorplan log has no core box (IFP-0101)")
    return [float(v) for v in match.groups()]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{self.level:<12} {name:<28} {'pass' if passed else 'FAIL'}  {detail}")
        if not passed:
            self.failures += 1


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def routing_layer(script):
    with open(script) as tcl:
        match = re.search(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)", tcl.read())
    if not match:
        raise Failure(f"{script} sets no signal routing layers")
    return match.group(1)


def check_pins_on_edges(report, design, south):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        want_south = south(name)
        on_south = abs(pin["y"] - die[1]) < 0.5
        on_north = abs(pin["y"] - die[3]) < 0.5
        if (want_south and not on_south) or (not want_south and not on_north):
            wrong.append(name)
    report.item("pin sides", not wrong,
                f"{len(design['pins'])} pins" if not wrong else f"{len(wrong)} off their edge, first {wrong[:3]}")


def check_scan(report, design):
    plain = [name for name, c in design["components"].items() if PLAIN_FLOP.match(c["master"])]
    scan = sum(1 for c in design["components"].values() if c["master"].startswith("SDFH"))
    report.item("scan flops", not plain and scan > 0,
                f"{scan} scan flops, {len(plain)} plain" + (f", first {plain[:2]}" if plain else ""))


def check_chains(report, design, path):
    """Three chains, one per domain, holding every scan flop once."""
    chains = {}
    with open(path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                raise Failure(f"{path}: unreadable line '{line.strip()}'")
            chain, domain, position, instance = int(words[0]), words[1], int(words[2]), words[3]
            chains.setdefault(chain, {"domain": domain, "flops": []})
            if chains[chain]["domain"] != domain or position != len(chains[chain]["flops"]) + 1:
                raise Failure(f"{path}: chain {chain} breaks at position {position}")
            chains[chain]["flops"].append(instance)

    scan = {name.replace("\\", "") for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    domains = sorted(chain["domain"] for chain in chains.values())
    report.item("chains", sorted(chains) == [0, 1, 2] and domains == ["core", "dfi", "rd"],
                ", ".join(f"{index} {chains[index]['domain']} {len(chains[index]['flops'])}" for index in sorted(chains)))
    missing = scan - set(listed)
    report.item("chain members", not missing and len(listed) == len(set(listed)) == len(scan),
                f"{len(listed)} listed, {len(scan)} scan flops, {len(missing)} in no chain")
    ends = [chain["flops"][-1] for chain in chains.values() if chain["flops"]]
    synchronizer_ends = [flop for flop in ends if SYNCHRONIZER.search(flop)]
    report.item("chain ends", not synchronizer_ends,
                f"last flops {', '.join(ends)}" if not synchronizer_ends else f"on synchronizers {synchronizer_ends}")


def check_channel(build, sizes, chains=None):
    report = Report("psb_channel")
    folder = os.path.join(build, "psb_channel")

    # Outline and starting utilization, from the floorplan before the swap
    floorplan = read_def(os.path.join(folder, "1_floorplan.def"))
    with open(os.path.join(folder, "logs", "1_floorplan.log")) as log:
        core = core_box(log.read())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan["components"].values())
    utilization = cell_area / core_area
    report.item("starting utilization", CHANNEL_UTILIZATION[0] <= utilization <= CHANNEL_UTILIZATION[1],
                f"{100 * utilization:.1f}% of {core_area:.0f} um2")
    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("outline aspect", CHANNEL_ASPECT[0] <= aspect <= CHANNEL_ASPECT[1],
                f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.2f}:1")

    placed = read_def(os.path.join(folder, "4_place.def"))
    check_pins_on_edges(report, placed, lambda name: name.startswith("phy_"))

    top_layer = routing_layer(os.path.join(ROOT, "flow", "psb_channel", "place.tcl"))
    high_pins = [n for n, p in placed["pins"].items()
                 if not p["special"] and int(p["layer"][1:]) > int(SIGNAL_TOP_LAYER["psb_channel"][1:])]
    report.item("routing layers", top_layer == SIGNAL_TOP_LAYER["psb_channel"] and not high_pins,
                f"signals to {top_layer}, {len(high_pins)} pins above {SIGNAL_TOP_LAYER['psb_channel']}")
    supply_layers = {p["layer"] for p in placed["pins"].values() if p["special"]}
    report.item("supply pins", supply_layers == {"M6"}, f"layers {sorted(supply_layers)}")

    # Banded cells inside their own band
    stray = []
    for name, component in placed["components"].items():
        region = component["region"]
        if region and component["x"] is not None:
            if not inside(placed_box(component, sizes), placed["regions"][region]):
                stray.append(name)
    banded = sum(1 for c in placed["components"].values() if c["region"])
    report.item("placement bands", banded > 0 and not stray,
                f"{banded} banded cells, {len(stray)} outside their band")

    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    report.item("all cells placed", not unplaced, f"{len(unplaced)} unplaced")
    check_scan(report, placed)
    check_chains(report, placed, chains or os.path.join(folder, "scan_chains.txt"))
    return report.failures


def check_top(build, sizes, channel_lef):
    report = Report("psb_top")
    folder = os.path.join(build, "psb_top")
    placed = read_def(os.path.join(folder, "4_place.def"))
    die = placed["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.item("outline aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.2f}:1")

    # Partitions: R0, on the south edge of the core, in channel order
    partitions = {}
    for name, component in placed["components"].items():
        match = PARTITION_NAME.match(name)
        if match:
            partitions[int(match.group(1))] = component
    report.item("partition count", sorted(partitions) == list(range(8)), f"{len(partitions)} found")
    boxes = [placed_box(partitions[n], sizes) for n in sorted(partitions)]
    orients = {c["orient"] for c in partitions.values()}
    report.item("partition orientation", orients == {"N"}, f"orientations {sorted(orients)}")
    ordered = all(boxes[n][0] < boxes[n + 1][0] for n in range(len(boxes) - 1))
    bottoms = {round(box[1], 3) for box in boxes}
    report.item("partition row", ordered and len(bottoms) == 1,
                f"u_ch0 west, bottom at {sorted(bottoms)} um")
    gaps = [boxes[n + 1][0] - boxes[n][2] for n in range(len(boxes) - 1)]
    report.item("channels between partitions", gaps and 0 <= min(gaps) and max(gaps) <= CHANNEL_GAP_MAX,
                f"{min(gaps):.2f} to {max(gaps):.2f} um" if gaps else "none")

    # SRAMs: one row at the north edge, slices in order, mirrored pairs
    srams = {}
    for name, component in placed["components"].items():
        if component["master"] == "fakeram_256x64":
            match = SRAM_NAME.search(name)
            if not match:
                raise Failure(f"SRAM {name} has no bank and slice")
            srams[(int(match.group(2)), int(match.group(1)))] = component
    report.item("SRAM count", len(srams) == 16, f"{len(srams)} found")
    order = sorted(srams, key=lambda key: srams[key]["x"])
    by_slice = [key[0] for key in order]
    report.item("SRAM slice order", by_slice == sorted(by_slice), f"slices west to east {by_slice}")
    mirrored = all(srams[key]["orient"] == ("FN" if key[1] % 2 == 0 else "N") for key in srams)
    report.item("SRAM orientation", mirrored, "banks 0 and 2 mirrored to face banks 1 and 3")
    sram_boxes = [placed_box(srams[key], sizes) for key in srams]
    tops = {round(box[3], 2) for box in sram_boxes}
    report.item("SRAM row at north edge", len(tops) == 1 and die[3] - max(tops) < 3.0,
                f"tops at {sorted(tops)} um, die {die[3]:.2f} um")
    macros = boxes + sram_boxes
    clash = sum(1 for i in range(len(macros)) for j in range(i + 1, len(macros)) if overlaps(macros[i], macros[j]))
    outside = sum(1 for box in macros if not inside(box, die))
    report.item("macro overlap", clash == 0 and outside == 0, f"{clash} overlaps, {outside} outside the die")

    # Keep-outs: the SRAM row and every channel, with no cell in them
    covered = [any(inside([boxes[n][2], boxes[n][1] + 0.01, boxes[n + 1][0], boxes[n][3] - 0.01], block)
                   for block in placed["blockages"]) for n in range(len(boxes) - 1)]
    span = [min(b[0] for b in sram_boxes), min(b[1] for b in sram_boxes),
            max(b[2] for b in sram_boxes), max(b[3] for b in sram_boxes)]
    row_covered = any(inside(span, block) for block in placed["blockages"])
    intruders = []
    for name, component in placed["components"].items():
        if component["x"] is None or component["master"] in ("fakeram_256x64", "psb_channel"):
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        box = placed_box(component, sizes)
        if any(overlaps(box, block) for block in placed["blockages"]):
            intruders.append(name)
    report.item("keep-outs", all(covered) and row_covered and not intruders,
                f"{sum(covered)} of {len(covered)} channels and SRAM row blocked, {len(intruders)} cells inside")

    # PHY pins south, under their partition's own pins; the rest north
    check_pins_on_edges(report, placed, lambda name: re.match(r"phy\d_", name) is not None)
    local = pin_offsets(channel_lef)
    misaligned = []
    for name, pin in placed["pins"].items():
        match = re.match(r"phy(\d)_(.*)$", name)
        if match:
            partition = partitions[int(match.group(1))]
            want = partition["x"] + local["phy_" + match.group(2)]
            if abs(pin["x"] - want) > 0.05:
                misaligned.append(name)
    report.item("PHY pins under partitions", not misaligned, f"{len(misaligned)} misaligned")

    top_layer = routing_layer(os.path.join(ROOT, "flow", "psb_top", "place.tcl"))
    high_pins = [n for n, p in placed["pins"].items()
                 if not p["special"] and int(p["layer"][1:]) > int(SIGNAL_TOP_LAYER["psb_top"][1:])]
    report.item("routing layers", top_layer == SIGNAL_TOP_LAYER["psb_top"] and not high_pins,
                f"signals to {top_layer}, {len(high_pins)} pins above {SIGNAL_TOP_LAYER['psb_top']}")
    supply_layers = {p["layer"] for p in placed["pins"].values() if p["special"]}
    report.item("supply pins", supply_layers == {"M9"}, f"layers {sorted(supply_layers)}")

    # North band tracks at the worst cut inside the SRAM span
    with open(os.path.join(folder, "reports", "4_place_cuts.rpt")) as cuts:
        figures = dict(line.split()[:2] for line in cuts if len(line.split()) == 2)
    if "cut_use_pct" not in figures:
        raise Failure("cut-line report has no cut_use_pct")
    use = float(figures["cut_use_pct"])
    report.item("north band cut use", use <= CUT_USE_MAX,
                f"{figures['worst_cut_wires']} wires on {figures['cut_tracks']} tracks, {use:.1f}%")

    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    report.item("all cells placed", not unplaced, f"{len(unplaced)} unplaced")
    check_scan(report, placed)
    return report.failures


def pin_offsets(lef_path):
    offsets = {}
    pin = None
    layer_seen = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin, layer_seen = words[1], False
            elif pin and words and words[0] == "RECT" and not layer_seen:
                x_low, x_high = float(words[1]), float(words[3])
                offsets[pin] = (x_low + x_high) / 2
                layer_seen = True
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return offsets


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the placed layouts to the floorplan targets.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "pnr"), help="place-and-route build folder")
    parser.add_argument("--chains", help="scan chain order file in place of the partition's own")
    parser.add_argument("--partition-views", help="folder of the partition LEF that the top was placed with")
    parser.add_argument("levels", nargs="*", default=["psb_channel", "psb_top"])
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"))
    views = args.partition_views or os.path.join(args.build, "psb_channel")
    channel_lef = os.path.join(views, "psb_channel.lef")
    if "psb_top" in args.levels:
        lefs.append(channel_lef)
    failures = 0
    try:
        sizes = read_lef_sizes(lefs)
        for level in args.levels:
            if level == "psb_channel":
                failures += check_channel(args.build, sizes, args.chains)
            elif level == "psb_top":
                failures += check_top(args.build, sizes, channel_lef)
            else:
                raise Failure(f"unknown level {level}")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL: the check could not run: {error}")
        return 1
    print(f"{'FAIL' if failures else 'PASS'}: {failures} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
