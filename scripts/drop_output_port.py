#!/usr/bin/env python3
"""Copy a flat structural netlist with one output port of the top turned into a wire."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_output_port.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_output_port.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_output_port.py: {top} has no port {port}")
    names.remove(port)
    ports = "(" + ",\n    ".join(names) + ")"
    text = text[:header.start(2) - 1] + ports + text[header.end(2) + 1:]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    replacement = "" if wire.search(text) else r"\1wire\2" + port + ";"
    text, count = declaration.subn(replacement, text, count=1)
    if count != 1:
        sys.exit(f"drop_output_port.py: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
