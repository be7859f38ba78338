#!/usr/bin/env python3
"""The cells of a synthesized patch netlist as a Tcl list for the ECO stage.

usage: flow/eco_patch.py PATCH.v PATCH.tcl

Each entry is {name master {PIN net ...}}, with names as the netlist gives them (escapes removed).
"""
import re
import sys

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def braced(word):
    if re.search(r"[{}\\\s]", word):
        sys.exit(f"eco_patch: {word!r} cannot be written as a Tcl word")
    return "{" + word + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("eco_patch: the netlist has assign statements, which the ECO stage does not take")
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = CONNECTION.findall(body)
        if not pins or len(pins) != body.count("."):
            sys.exit(f"eco_patch: cannot read the connections of {plain(name)}")
        words = " ".join(f"{pin} {braced(plain(net).replace(' ', ''))}" for pin, net in pins)
        cells.append(f"    {{{braced(plain(name))} {master} {{{words}}}}}")
    if not cells:
        sys.exit("eco_patch: no cells in the netlist")
    with open(sys.argv[2], "w") as out:
        out.write(f"# Written by flow/eco_patch.py from {sys.argv[1]}\n")
        out.write("set patch_cells {\n" + "\n".join(cells) + "\n}\n")
    print(f"eco_patch: {len(cells)} cells")


if __name__ == "__main__":
    main()
