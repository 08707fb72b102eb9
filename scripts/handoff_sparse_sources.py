#!/usr/bin/env python3
import argparse
import sys

import power_sources

# SPARSE BUMP PLAN
# The sign-off plan with its bumps twice as far apart both ways: on every
# fourth M9 strap of a rail and 100.8 um apart along it, each pad still fed at
# three points.
SPACING = 2


def main():
    parser = argparse.ArgumentParser(description="feed points of a bump plan twice as sparse as the sign-off plan, "
                                                 "as a TOML file that the sign-off configuration includes")
    parser.add_argument("def_file", help="final DEF with the supply grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    power_sources.STRAP_STEP *= SPACING
    power_sources.BUMP_PITCH_UM *= SPACING
    straps, units = power_sources.read_straps(arguments.def_file, arguments.layer)
    points = power_sources.sources(straps, units)

    with open(arguments.out, "w") as out:
        out.write(f"# Written by scripts/handoff_sparse_sources.py from {arguments.def_file}: bumps on every "
                  f"{power_sources.STRAP_STEP}th strap of a rail, {power_sources.BUMP_PITCH_UM:.1f} um apart along it.\n")
        out.write("[power]\n")
        for rail in power_sources.RAILS:
            bumps = len(points[rail]) // len(power_sources.PAD_POINTS_UM)
            if bumps == 0:
                raise SystemExit(f"SPARSE SOURCES FAIL: no bump fits on the {rail} straps")
            out.write(f"# {rail}: {bumps} bumps, {len(points[rail])} points\n")
            out.write(f"sources.{rail} = [\n")
            for x, y in points[rail]:
                out.write(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
            print(f"{rail}: {bumps} bumps, {len(points[rail])} points")


if __name__ == "__main__":
    sys.exit(main())
