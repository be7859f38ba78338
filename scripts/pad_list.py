#!/usr/bin/env python3
"""Pad tables of the integration notes, from the layout settings' pad order and a DEF.

pad_list.py --def FINAL.def [--write DOC | --check DOC]
"""

import argparse
import difflib
import re
import subprocess
import sys

BEGIN = ".. pad tables begin"
END = ".. pad tables end"

SIDES = [
    ("south", "South side, west to east"),
    ("east", "East side, south to north"),
    ("north", "North side, east to west"),
    ("west", "West side, north to south"),
]

# Supply pairs that each rail belongs to
SUPPLY = {"VDD": "VDD / VSS", "VSS": "VDD / VSS", "IOVDD": "IOVDD / IOVSS", "IOVSS": "IOVDD / IOVSS"}


def fail(message):
    print(f"FAIL pad list: {message}")
    sys.exit(1)


def read_settings():
    script = (
        "source flow/settings.tcl\n"
        "foreach side {south east north west} { puts \"pads $side [set pads_$side]\" }\n"
        "puts \"bond $bond_pad\"\n"
        "puts \"chains $scan_chains\"\n"
        "foreach lef $cell_lefs { puts \"lef $lef\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the layout settings do not load: {result.stderr.strip()}")
    settings = {"pads": {}, "lefs": []}
    for line in result.stdout.splitlines():
        key, _, rest = line.partition(" ")
        if key == "pads":
            side, _, names = rest.partition(" ")
            settings["pads"][side] = names.split()
        elif key == "lef":
            settings["lefs"].append(rest)
        else:
            settings[key] = rest
    return settings


def macro_size(lefs, name):
    for lef in lefs:
        with open(lef) as file:
            inside = False
            for line in file:
                words = line.split()
                if words[:2] == ["MACRO", name]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
                elif inside and words[:1] == ["END"] and words[1:2] == [name]:
                    break
    fail(f"no SIZE for {name} in the cell LEFs")


def read_def(path):
    layout = {"components": {}, "pins": {}, "connections": {}, "units": None, "die": None}
    section = None
    statement = ""
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = numbers
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    layout["components"][words[1]] = (words[2], int(match[1]), int(match[2]), match[3])
            elif section == "PINS" and words[0] == "-":
                direction = re.search(r"\+ DIRECTION (\S+)", line)
                use = re.search(r"\+ USE (\S+)", line)
                layout["pins"][words[1]] = (direction[1] if direction else None, use[1] if use else None)
            elif section in ("NETS", "SPECIALNETS"):
                # Only the connections before the first '+' of each net are read
                if words[0] == "-":
                    statement = line
                elif statement:
                    statement += line
                if statement and ("+" in statement or ";" in statement):
                    head = statement.split("+")[0].split(";")[0]
                    name = head.split()[1]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if instance not in ("PIN", "*"):
                            layout["connections"][(instance, pin)] = name
                    statement = ""
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return layout


def test_use(signal, chains):
    match = re.fullmatch(r"(HI|HO)_DATA\[(\d+)\]", signal)
    if match and int(match[2]) < chains:
        return f"scan {'in' if match[1] == 'HI' else 'out'}, chain {match[2]}"
    return {
        "HI_FRAME": "scan enable: 1 shift, 0 capture",
        "CORE_CLK": "scan clock",
        "TEST_MODE": "1 selects test mode",
        "RESET_N": "held high while shifting",
        "REFCLK": "unused, may be held low",
        "RX_CLK": "unused, may be held low",
        "HI_CLK": "unused, may be held low",
        "SPI_SCLK": "unused, may be held low",
    }.get(signal, "")


def pad_rows(settings, layout):
    units = layout["units"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    bond_width, bond_height = macro_size(settings["lefs"], settings["bond"])
    chains = int(settings["chains"])
    tables = {}
    counts = {}
    for side, _ in SIDES:
        placed = []
        rows = []
        for position, pad in enumerate(settings["pads"][side], start=1):
            if pad not in layout["components"]:
                fail(f"{pad} of the {side} side is not in the DEF")
            cell, x, y, _ = layout["components"][pad]
            bond = "IO_BOND_" + pad
            if bond not in layout["components"]:
                fail(f"{pad} has no bond pad {bond} in the DEF")
            bond_cell, bond_x, bond_y, orient = layout["components"][bond]
            if bond_cell != settings["bond"]:
                fail(f"{bond} is a {bond_cell}, the settings ask for {settings['bond']}")
            width, height = (bond_height, bond_width) if orient in ("E", "W", "FE", "FW") else (bond_width, bond_height)
            centre_x = bond_x / units + width / 2
            centre_y = bond_y / units + height / 2

            # Side and order along it, as placed
            edges = {
                "south": centre_y - die_y0 / units,
                "north": die_y1 / units - centre_y,
                "west": centre_x - die_x0 / units,
                "east": die_x1 / units - centre_x,
            }
            placed_side = min(edges, key=edges.get)
            if placed_side != side:
                fail(f"{pad} is listed on the {side} side and placed on the {placed_side} side")
            along = {"south": centre_x, "east": centre_y, "north": -centre_x, "west": -centre_y}[side]
            placed.append((along, pad))

            net = layout["connections"].get((bond, "pad"))
            if net is None:
                fail(f"the bond pad of {pad} is on no net")
            direction, use = layout["pins"].get(net, (None, None))
            if use in ("POWER", "GROUND"):
                kind = use.lower()
                supply = SUPPLY.get(net)
                if supply is None:
                    fail(f"{pad} carries {net}, which is no known rail")
            elif direction in ("INPUT", "OUTPUT"):
                if layout["connections"].get((pad, "pad")) != net:
                    fail(f"{pad} and its bond pad are on different nets")
                kind = direction.lower()
                supply = SUPPLY["IOVDD"]
            else:
                fail(f"{pad} carries {net}, a port of direction {direction} and use {use}")
            rows.append([str(position), net, kind, cell, supply, f"{centre_x:.1f}, {centre_y:.1f}", test_use(net, chains)])
            counts[cell] = counts.get(cell, 0) + 1

        order = [pad for _, pad in sorted(placed)]
        if order != settings["pads"][side]:
            first = next(i for i, (a, b) in enumerate(zip(order, settings["pads"][side])) if a != b)
            fail(f"the {side} side runs {order[first]} at position {first + 1} in the DEF, "
                 f"the settings list {settings['pads'][side][first]}")
        tables[side] = rows
    return tables, counts


def render(tables, counts):
    header = ["position", "signal", "direction", "cell", "supply", "bond pad centre (um)", "test mode"]
    lines = [BEGIN, ".. Written by scripts/pad_list.py from flow/settings.tcl and the final DEF; do not edit.", ""]
    for side, title in SIDES:
        lines += [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 8 14 9 22 16 16 15", ""]
        for row in [header] + tables[side]:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {value}" if value else "     -" for value in row[1:]]
        lines.append("")
    inputs = sum(1 for rows in tables.values() for row in rows if row[2] == "input")
    supplies = sum(1 for rows in tables.values() for row in rows if row[2] in ("power", "ground"))
    outputs = sorted((cell, count) for cell, count in counts.items() if "Out" in cell)
    total = sum(len(rows) for rows in tables.values())
    output_text = ", ".join(f"{count} {cell}" for cell, count in outputs)
    lines.append(f"That makes {total} pads: {inputs} inputs, {output_text} and {supplies} supply pads.")
    lines.append(END)
    return "\n".join(lines) + "\n"


def split_doc(text, path):
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{path} must hold exactly one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN, 1)
    body, tail = rest.split(END, 1)
    return head, BEGIN + body + END + "\n", tail[1:] if tail.startswith("\n") else tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="DOC")
    group.add_argument("--check", metavar="DOC")
    args = parser.parse_args()

    settings = read_settings()
    layout = read_def(args.def_path)
    tables, counts = pad_rows(settings, layout)
    block = render(tables, counts)

    doc = args.write or args.check
    with open(doc) as file:
        text = file.read()
    head, committed, tail = split_doc(text, doc)
    if args.write:
        with open(doc, "w") as file:
            file.write(head + block + tail)
        print(f"wrote the pad tables into {doc}")
        return
    if committed != block:
        diff = difflib.unified_diff(committed.splitlines(), block.splitlines(), "committed", "generated", lineterm="", n=1)
        print("\n".join(list(diff)[:40]))
        fail(f"the tables in {doc} differ from the layout")
    print(f"PASS pad list: {doc} matches {args.def_path}, {sum(counts.values())} pads")


if __name__ == "__main__":
    main()
