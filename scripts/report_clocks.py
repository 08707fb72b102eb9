#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CLOCKS = ["core_clk", "cfg_clk"]
GROUPS = ["fft_west", "streams_east", "axil_north", "scan_south"]
MEMORIES = 9
STATISTICS = r"registers (\d+)(?: min (\S+) mean (\S+) max (\S+) spread (\S+))?"


class Unreadable(Exception):
    pass


def statistics(match, first):
    count = int(match.group(first))
    if count == 0:
        return {"registers": 0}
    values = [float(match.group(first + i)) for i in range(1, 5)]
    return dict(zip(["registers", "min", "mean", "max", "spread"], [count] + values))


def read_report(path):
    report = {"clocks": {}, "groups": {}, "memories": {}, "hold_buffers": {}}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: the report ends early")
    for line in lines[:-1]:
        if match := re.fullmatch(r"corner (\w+)", line):
            report["corner"] = match.group(1)
        elif match := re.fullmatch(r"parasitics (.+)", line):
            report["parasitics"] = match.group(1)
        elif match := re.fullmatch(r"clock (\w+) " + STATISTICS, line):
            report["clocks"][match.group(1)] = statistics(match, 2)
        elif match := re.fullmatch(r"group (\w+) clock (\w+) " + STATISTICS, line):
            report["groups"].setdefault(match.group(1), {})[match.group(2)] = statistics(match, 3)
        elif match := re.fullmatch(r"memory (\S+) arrival (\S+) " + STATISTICS, line):
            entry = statistics(match, 3)
            entry["arrival"] = float(match.group(2))
            report["memories"][match.group(1)] = entry
        elif match := re.fullmatch(r"memory (\S+) arrival none", line):
            raise Unreadable(f"{path}: no clock arrival at {match.group(1)}")
        elif match := re.fullmatch(r"hold_buffers (\S+) inputs (\d+) buffers (\d+) hold_named (\d+) longest (\d+)", line):
            report["hold_buffers"][match.group(1)] = dict(zip(["inputs", "buffers", "hold_named", "longest"],
                                                              map(int, match.groups()[1:])))
        elif match := re.fullmatch(r"hold_classes scan (\d+) memory (\d+) functional (\d+)", line):
            report["hold_classes"] = dict(zip(["scan", "memory", "functional"], map(int, match.groups())))
        else:
            raise Unreadable(f"{path}: unparsed line '{line[:80]}'")
    return report


def read_max_skew(settings):
    text = pathlib.Path(settings).read_text()
    match = re.search(r"^set clock_max_skew ([\d.]+)", text, re.M)
    if match is None:
        raise Unreadable(f"{settings}: no clock_max_skew")
    return float(match.group(1))


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7")


def run_corner(layout, corner, arguments, folder):
    out = folder / f"{corner}.rpt"
    log = folder / f"{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=platform_dir(), REPORT_CORNER=corner, REPORT_OUT=str(out), REPORT_DB=str(arguments.db),
                       REPORT_SDC=" ".join(str(pathlib.Path(s).resolve()) for s in arguments.sdc),
                       REPORT_SPEF=arguments.spef.replace("CORNER", corner) if arguments.spef else "")
    command = shlex.split(layout) + [str(pathlib.Path("flow/report_clocks.tcl").resolve())]
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{corner} corner timed out after {arguments.timeout} s, see {log}")
    if result.returncode != 0:
        raise Unreadable(f"{corner} corner exited {result.returncode}, see {log}")
    return read_report(out), time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/final.odb", help="database with the clock tree")
    parser.add_argument("--sdc", nargs="+", default=["constraints/slrx_func.sdc"], help="constraints, read in order")
    parser.add_argument("--spef", default="", help="parasitics, CORNER standing for slow or fast")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with clock_max_skew")
    parser.add_argument("--work", default="build/scripts/clocks")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        layout = os.environ.get("LAYOUT")
        if not layout:
            raise Unreadable("LAYOUT is not set; run this through make, which takes it from tools/tools.mk")
        if not pathlib.Path(arguments.db).is_file():
            raise Unreadable(f"{arguments.db}: no such file")
        max_skew = read_max_skew(arguments.settings)
        with ThreadPoolExecutor(2) as pool:
            futures = {corner: pool.submit(run_corner, layout, corner, arguments, folder) for corner in ("slow", "fast")}
            results = {corner: future.result() for corner, future in futures.items()}

        for corner, (report, seconds) in results.items():
            print(f"{corner} corner, parasitics {report.get('parasitics')}, {seconds:.0f} s")

            # CLOCKS
            print(f"  {'clock':<10} {'registers':>9} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}  (ps)")
            for clock in CLOCKS:
                entry = report["clocks"].get(clock)
                if not entry or entry["registers"] == 0:
                    raise Unreadable(f"{corner} corner: no register on {clock}")
                print(f"  {clock:<10} {entry['registers']:>9} {entry['min']:>8.1f} {entry['mean']:>8.1f} "
                      f"{entry['max']:>8.1f} {entry['spread']:>8.1f}")
                if entry["spread"] > max_skew:
                    failures.append(f"{corner} corner: {clock} skew {entry['spread']:.1f} ps over {max_skew:.0f} ps")

            # PORT GROUPS
            print(f"  {'port group':<14} {'clock':<9} {'registers':>9} {'mean':>8} {'spread':>8}")
            for group in GROUPS:
                clocks = report["groups"].get(group, {})
                if not any(entry["registers"] for entry in clocks.values()):
                    raise Unreadable(f"{corner} corner: no register on the ports of {group}")
                for clock, entry in clocks.items():
                    print(f"  {group:<14} {clock:<9} {entry['registers']:>9} {entry['mean']:>8.1f} {entry['spread']:>8.1f}")

            # MEMORIES
            if len(report["memories"]) != MEMORIES or len(report["hold_buffers"]) != MEMORIES:
                raise Unreadable(f"{corner} corner: {len(report['memories'])} memories reported, {MEMORIES} expected")
            print(f"  {'memory':<44} {'arrival':>8} {'registers':>9} {'mean':>8} {'lead':>7} {'buffers':>8}")
            for memory, entry in sorted(report["memories"].items()):
                if entry["registers"] == 0:
                    raise Unreadable(f"{corner} corner: no register beside {memory}")
                lead = entry["mean"] - entry["arrival"]
                buffers = report["hold_buffers"][memory]
                print(f"  {memory:<44} {entry['arrival']:>8.1f} {entry['registers']:>9} {entry['mean']:>8.1f} "
                      f"{lead:>7.1f} {buffers['buffers']:>8}")
                # Hold into the memories rests on each one being clocked ahead of its own registers.
                if lead < 0:
                    failures.append(f"{corner} corner: {memory} clocked {-lead:.1f} ps after its registers' mean")
            total = sum(entry["buffers"] for entry in report["hold_buffers"].values())
            named = sum(entry["hold_named"] for entry in report["hold_buffers"].values())
            inputs = sum(entry["inputs"] for entry in report["hold_buffers"].values())
            print(f"  buffers on the memories' {inputs} inputs: {total}, of them {named} named by hold repair")
            if "hold_classes" not in report:
                raise Unreadable(f"{corner} corner: no hold buffer classes in the report")
            classes = report["hold_classes"]
            print(f"  hold buffers by the pins they serve: scan {classes['scan']}, memory {classes['memory']}, "
                  f"functional {classes['functional']}, all {sum(classes.values())}")
    except (Unreadable, OSError) as error:
        print(f"CLOCK REPORT FAIL: cannot run: {error}")
        return 2

    for failure in failures:
        print(failure)
    if failures:
        print(f"CLOCK REPORT FAIL: {len(failures)} {'miss' if len(failures) == 1 else 'misses'} at the slow and fast corners")
        return 1
    print(f"CLOCK REPORT PASS: skew within {max_skew:.0f} ps and every memory clocked ahead of its registers "
          f"at the slow and fast corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
