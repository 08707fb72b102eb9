#!/usr/bin/env python3
import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header = re.search(r"module\s+slrx\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("netlist_without_port: no module slrx")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"netlist_without_port: slrx has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"netlist_without_port: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
