#!/usr/bin/env python3
# ============================================================================
# drop_port.py : turn an output port of a netlist into a wire
# ============================================================================
"""drop_port.py PORT IN.v OUT.v: the top module's output PORT becomes an
internal wire of the same width, for a comparison that leaves it out."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.MULTILINE)
    text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, 1)
    if count != 1:
        sys.exit(f"drop_port.py: no output declaration of {port} in {source}")

    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.DOTALL)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_port.py: {port} is not in the port list of {source}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
