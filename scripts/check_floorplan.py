#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

# DEF orientations of the banks: the left bank of a pair is mirrored (MY).
MIRRORED = "FN"
UPRIGHT = "N"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
INTERFACES = [
    ("west FFT stream", ["s_axis_fft_*"], "left"),
    ("east LLR and SCI streams", ["m_axis_llr_*", "m_axis_sci_*"], "right"),
    ("north AXI4-Lite and interrupt", ["s_axil_*", "cfg_irq"], "top"),
    ("south clocks and resets", ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"], "bottom"),
    ("south test access", ["scan_en", "scan_mode", "scan_in*", "scan_out*"], "bottom"),
]
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
FLUSH_TOLERANCE = 0.01
CHANNEL_TOLERANCE = 2.0


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            found = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if not found:
                continue
            value = found.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[found.group(1)] = value
    needed = ["core_utilization", "core_aspect", "bank_channel", "macro_halo_x", "macro_halo_y",
              "bank_master", "survivor_master", "signal_layers", "clock_layers",
              "pin_layer_horizontal", "pin_layer_vertical", "clock_pin_span", "scan_pin_span", "scan_chains"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{path}: no setting {', '.join(missing)}")
    return settings


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            master = None
            for line in handle:
                found = re.match(r"\s*(?:MACRO|SITE)\s+(\S+)\s*$", line)
                if found:
                    master = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
                    master = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


# DEF
def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "regions": {}, "groups": {}}
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(found.group(1))
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not found:
        raise Unreadable(f"{path}: no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in found.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["site"] = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    if not design["rows"]:
        raise Unreadable(f"{path}: no ROW")
    if design["site"] not in sizes:
        raise Unreadable(f"{path}: no LEF size for site {design['site']}")
    design["row_height"] = sizes[design["site"]][1]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else None

    components = section("COMPONENTS")
    if components is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    for entry in components.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = section("PINS")
    if pins is None:
        raise Unreadable(f"{path}: no PINS")
    for entry in pins.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"][plain(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = section("NETS")
    if nets is None:
        raise Unreadable(f"{path}: no NETS")
    for entry in re.split(r";\s*\n", nets):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        body = rest.split("+")[0]
        design["nets"][plain(name)] = [(plain(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", rest):
            design.setdefault("routed_layers", set()).add(layer)

    regions = section("REGIONS") or ""
    for entry in regions.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(2))
            design["regions"][found.group(1)] = [tuple(int(v) / scale for v in box) for box in boxes]
    groups = section("GROUPS") or ""
    for entry in groups.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            words = found.group(2).split("+")
            region = re.search(r"REGION\s+(\S+)", found.group(2))
            design["groups"][found.group(1)] = {
                "members": [plain(w) for w in words[0].split()],
                "region": region.group(1) if region else None,
            }
    return design


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[3] for r in rows) + design["row_height"])


# CHECKS
class Checks:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.misses.append(message)


def check_utilization(checks, design, sizes, settings):
    lx, ly, ux, uy = core_box(design)
    width, height = ux - lx, uy - ly
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if master.startswith("TAPCELL"):
            continue
        w, h = sizes[master]
        area += w * h
    target = float(settings["core_utilization"])
    utilization = area / (width * height)
    checks.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"utilization at the floorplan {utilization:.3f}, target {target} +- {UTILIZATION_TOLERANCE}")
    aspect = width / height
    target = float(settings["core_aspect"])
    checks.expect(abs(aspect - target) <= ASPECT_TOLERANCE,
                  f"core aspect {aspect:.3f} (width over height), target {target} +- {ASPECT_TOLERANCE}")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilization {utilization:.3f}")


def check_macros(checks, design, sizes, settings):
    lx, ly, ux, uy = core_box(design)
    bank_master = settings["bank_master"]
    banks = sorted((n for n, c in design["components"].items() if c["master"] == bank_master),
                   key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    checks.expect(len(banks) == 8, f"{len(banks)} instances of {bank_master}, expected 8")
    if len(banks) != 8:
        return
    width, height = sizes[bank_master]
    channel = float(settings["bank_channel"])
    for left, right, side, edge in [(0, 1, "west", "south"), (2, 3, "east", "south"),
                                    (4, 5, "west", "north"), (6, 7, "east", "north")]:
        a, b = design["components"][banks[left]], design["components"][banks[right]]
        for bank, component in ((banks[left], a), (banks[right], b)):
            checks.expect(component["status"] in ("FIXED", "COVER"),
                          f"bank {bank} is {component['status']}, not fixed")
        if a["x"] is None or b["x"] is None:
            continue
        checks.expect(a["orient"] == MIRRORED, f"bank {banks[left]} is {a['orient']}, expected MY ({MIRRORED})")
        checks.expect(b["orient"] == UPRIGHT, f"bank {banks[right]} is {b['orient']}, expected R0 ({UPRIGHT})")
        gap = b["x"] - (a["x"] + width)
        checks.expect(abs(gap - channel) <= CHANNEL_TOLERANCE,
                      f"banks {left} and {right}: channel {gap:.2f} um, expected about {channel}")
        outer = a["x"] - lx if side == "west" else ux - (b["x"] + width)
        checks.expect(abs(outer) <= FLUSH_TOLERANCE, f"banks {left} and {right} stand {outer:.3f} um off the {side} edge")
        for bank, component in ((banks[left], a), (banks[right], b)):
            offset = component["y"] - ly if edge == "south" else uy - (component["y"] + height)
            checks.expect(abs(offset) <= FLUSH_TOLERANCE, f"bank {bank} stands {offset:.3f} um off the {edge} edge")

    survivor_master = settings["survivor_master"]
    survivors = [n for n, c in design["components"].items() if c["master"] == survivor_master]
    checks.expect(len(survivors) == 1, f"{len(survivors)} instances of {survivor_master}, expected 1")
    if len(survivors) == 1 and design["components"][survivors[0]]["x"] is not None:
        survivor = design["components"][survivors[0]]
        s_width, s_height = sizes[survivor_master]
        band_low, band_high = ly + height, uy - height
        checks.expect(survivor["orient"] == UPRIGHT, f"survivor memory is {survivor['orient']}, its pins must face west")
        checks.expect(survivor["y"] >= band_low and survivor["y"] + s_height <= band_high,
                      "survivor memory lies outside the band between the bank pairs")
        checks.expect(survivor["x"] > (lx + ux) / 2, "survivor memory lies outside the east half")


def check_keepouts(checks, design, sizes, settings):
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    macros = []
    for name, component in design["components"].items():
        if component["master"] in (settings["bank_master"], settings["survivor_master"]) and component["x"] is not None:
            w, h = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((name, component["x"] - halo_x, component["y"] - halo_y,
                           component["x"] + w + halo_x, component["y"] + h + halo_y))
    inside = []
    placed = 0
    for name, component in design["components"].items():
        if component["master"] in (settings["bank_master"], settings["survivor_master"]):
            continue
        if component["x"] is None:
            continue
        placed += 1
        w, h = sizes[component["master"]]
        for macro, x1, y1, x2, y2 in macros:
            if component["x"] < x2 - 1e-6 and component["x"] + w > x1 + 1e-6 and \
               component["y"] < y2 - 1e-6 and component["y"] + h > y1 + 1e-6:
                inside.append((name, macro))
                break
    checks.expect(not inside, f"{len(inside)} cells inside a macro keep-out, such as {inside[:3]}")

    groups = [g for g in design["groups"].values() if g["region"]]
    checks.expect(bool(groups), "no placement region with a group of cells (ACS)")
    for group in groups:
        boxes = design["regions"].get(group["region"], [])
        checks.expect(bool(boxes), f"region {group['region']} has no box")
        outside = []
        for member in group["members"]:
            component = design["components"].get(member)
            if component is None:
                checks.expect(False, f"group member {member} is no component")
                continue
            if component["x"] is None:
                continue
            if not any(x1 - 1e-6 <= component["x"] <= x2 and y1 - 1e-6 <= component["y"] <= y2
                       for x1, y1, x2, y2 in boxes):
                outside.append(member)
        checks.expect(not outside, f"{len(outside)} members of region {group['region']} lie outside it")


def check_pins(checks, design, settings):
    lx, ly, ux, uy = design["die"]
    core = core_box(design)
    centre = (core[0] + core[2]) / 2
    clock_span = float(settings["clock_pin_span"]) / 2
    scan_span = float(settings["scan_pin_span"])
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    assigned = set()
    for interface, patterns, wanted in INTERFACES:
        names = [n for n in signal_pins if matches(n, patterns)]
        checks.expect(bool(names), f"{interface}: no port matches {patterns}")
        wrong = []
        for name in names:
            pin = signal_pins[name]
            assigned.add(name)
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            side = ("left" if abs(pin["x"] - lx) < 0.5 else "right" if abs(pin["x"] - ux) < 0.5 else
                    "bottom" if abs(pin["y"] - ly) < 0.5 else "top" if abs(pin["y"] - uy) < 0.5 else "inside")
            if side != wanted:
                wrong.append(f"{name} on {side}")
            if "clocks" in interface and abs(pin["x"] - centre) > clock_span + 0.5:
                wrong.append(f"{name} {pin['x'] - centre:.1f} um off centre")
            if "test" in interface and abs(pin["x"] - centre) > clock_span + scan_span + 0.5:
                wrong.append(f"{name} {pin['x'] - centre:.1f} um off centre")
            layer = settings["pin_layer_horizontal"] if side in ("left", "right") else settings["pin_layer_vertical"]
            if pin["layer"] != layer:
                wrong.append(f"{name} on {pin['layer']}, not {layer}")
        checks.expect(not wrong, f"{interface}: {len(wrong)} pins misplaced, such as {wrong[:4]}")
    stray = sorted(set(signal_pins) - assigned)
    checks.expect(not stray, f"ports of no interface: {stray[:6]}")


def check_layers(checks, design, settings):
    top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        checks.expect(LAYER_ORDER.index(high) <= top, f"setting {key} reaches {high}, above {TOP_SIGNAL_LAYER}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        checks.expect(LAYER_ORDER.index(settings[key]) <= top, f"setting {key} is {settings[key]}, above {TOP_SIGNAL_LAYER}")
    high = [layer for layer in design.get("routed_layers", ()) if LAYER_ORDER.index(layer) > top]
    checks.expect(not high, f"signal wires on {sorted(high)}")
    high = [n for n, p in design["pins"].items()
            if p["use"] not in ("POWER", "GROUND") and p["layer"] and LAYER_ORDER.index(p["layer"]) > top]
    checks.expect(not high, f"signal pins above {TOP_SIGNAL_LAYER}: {high[:4]}")


# SCAN CHAINS
def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[4::2], words[5::2]))
                chains.append({"index": int(words[1]), "in": plain(words[2]), "out": plain(words[3]),
                               "flops": int(fields["flops"]), "lockups": int(fields["lockups"]), "cells": []})
            elif words[0] in ("flop", "lockup") and chains:
                chains[-1]["cells"].append((words[0], plain(words[1]), words[2]))
            else:
                raise Unreadable(f"{path}: cannot read '{line.strip()}'")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    return chains


def check_chains(checks, design, chains, settings):
    wanted = int(settings["scan_chains"])
    checks.expect(len(chains) == wanted, f"{len(chains)} scan chains, expected {wanted}")
    lengths = [c["flops"] for c in chains]
    checks.expect(max(lengths) - min(lengths) <= 1, f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")

    net_of = {}
    loads = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
            loads.setdefault(net, []).append(pin)

    def reaches(net, target):
        # buffers and inverters that repair put on a scan net, and the inversions they add
        # The whole buffer tree of the net is searched, since a flop output that
        # also feeds functional logic can reach the next SI pin only after many
        # of the repair's buffers.
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current == target:
                return inversions
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                master = design["components"].get(component, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    output = net_of.get((component, "Y"))
                    if output:
                        frontier.append((output, inversions + ("INV" in master)))
        return None

    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    stitched = set()
    broken = []
    for chain in chains:
        flops = [c for c in chain["cells"] if c[0] == "flop"]
        checks.expect(len(flops) == chain["flops"], f"chain {chain['index']}: report lists {len(flops)} flops, header {chain['flops']}")
        domains = [c[2] for c in chain["cells"] if c[0] == "flop"]
        changes = sum(1 for a, b in zip(domains, domains[1:]) if a != b)
        checks.expect(changes == chain["lockups"], f"chain {chain['index']}: {changes} clock changes, {chain['lockups']} lockup latches")
        net = net_of.get(("PIN", chain["in"]))
        if net is None:
            broken.append(f"chain {chain['index']}: {chain['in']} drives nothing")
            continue
        inversions = 0
        for kind, name, domain in chain["cells"]:
            pin_in, pin_out = ("SI", "QN") if kind == "flop" else ("D", "Q")
            step = reaches(net, net_of.get((name, pin_in)))
            if step is None:
                broken.append(f"chain {chain['index']}: {name}/{pin_in} is not reached from {net}")
                break
            inversions += step + (kind == "flop")
            if kind == "flop":
                stitched.add(name)
            net = net_of.get((name, pin_out))
            if net is None:
                broken.append(f"chain {chain['index']}: {name}/{pin_out} is open")
                break
        else:
            step = reaches(net, net_of.get(("PIN", chain["out"])))
            if step is None:
                broken.append(f"chain {chain['index']}: {chain['out']} is not reached from the last output {net}")
            else:
                print(f"scan: chain {chain['index']} shifts through {len(flops)} flops with {inversions + step} inversions")
    checks.expect(not broken, f"scan chains broken: {broken[:4]}")
    off = scan_flops - stitched
    checks.expect(not off, f"{len(off)} scan flops on no chain, such as {sorted(off)[:3]}")
    plain_flops = [n for n, c in design["components"].items()
                   if c["master"].startswith("DFF") and not c["master"].startswith("DFFASRHQN")]
    checks.expect(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
    print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(c['lockups'] for c in chains)} lockup latches")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--chains", required=True, help="scan chain report")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = arguments.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
            lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
            lefs += [os.path.join(platform, "lef", settings[k] + ".lef") for k in ("bank_master", "survivor_master")]
        sizes = read_lef_sizes(lefs)
        floorplan = read_def(arguments.floorplan_def, sizes)
        placed = read_def(arguments.placed, sizes)
        chains = read_chains(arguments.chains)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"CHECK FLOORPLAN ERROR: {error}")
        return 2

    checks = Checks()
    try:
        check_utilization(checks, floorplan, sizes, settings)
        check_macros(checks, placed, sizes, settings)
        check_keepouts(checks, placed, sizes, settings)
        check_pins(checks, placed, settings)
        check_layers(checks, placed, settings)
        check_chains(checks, placed, chains, settings)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"CHECK FLOORPLAN ERROR: {error}")
        return 2

    for miss in checks.misses:
        print(f"MISS {miss}")
    if checks.misses:
        print(f"CHECK FLOORPLAN FAIL: {len(checks.misses)} of {checks.passes + len(checks.misses)} checks missed")
        return 1
    print(f"CHECK FLOORPLAN PASS: {checks.passes} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
