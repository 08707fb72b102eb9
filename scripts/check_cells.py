#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_SHARE_MAX = 0.28
GATED_SHARE_MIN = 0.85
FLOP = re.compile(r"^(SDFH|SDFL|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s+slrx\b.*?^\s*endmodule", text, re.M | re.S)
    if body is None:
        raise Unreadable(f"{path}: no module slrx")
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body.group(0)):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        instances.append((cell, name.strip(), pins))
    if not instances:
        raise Unreadable(f"{path}: no cell instances")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the placed design")
    arguments = parser.parse_args()
    try:
        instances = read_netlist(arguments.netlist)
    except (OSError, Unreadable) as error:
        print(f"CHECK CELLS ERROR: {error}")
        return 2

    # VT SHARE
    logic = [(cell, name, pins) for cell, name, pins in instances
             if cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) and not PHYSICAL.match(cell)]
    slvt = sum(1 for cell, _, _ in logic if cell.endswith("_SL"))
    if not logic:
        print("CHECK CELLS ERROR: no standard cell in the netlist")
        return 2
    slvt_share = slvt / len(logic)

    # GATED FLOPS
    driver = {}
    for cell, name, pins in instances:
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = (cell, pins)
    flops = [(cell, pins) for cell, _, pins in instances if FLOP.match(cell)]
    if not flops:
        print("CHECK CELLS ERROR: no flop in the netlist")
        return 2
    gated = 0
    for cell, pins in flops:
        net = pins.get("CLK")
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            if CLOCK_GATE.match(source[0]):
                gated += 1
                break
            if not PASS_THROUGH.match(source[0]):
                break
            net = source[1].get("A")
    gated_share = gated / len(flops)

    print(f"cells: {len(logic)} standard cells, {slvt} SLVT ({100 * slvt_share:.1f}%, at most {100 * SLVT_SHARE_MAX:.0f}%)")
    print(f"flops: {len(flops)}, {gated} behind a clock gate ({100 * gated_share:.1f}%, at least {100 * GATED_SHARE_MIN:.0f}%)")
    misses = []
    if slvt_share > SLVT_SHARE_MAX:
        misses.append("SLVT share")
    if gated_share < GATED_SHARE_MIN:
        misses.append("gated-flop share")
    if misses:
        print(f"CHECK CELLS FAIL: {', '.join(misses)}")
        return 1
    print("CHECK CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
