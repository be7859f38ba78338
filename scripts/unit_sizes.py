#!/usr/bin/env python3
"""Logic cells of each unit, from the cell usage of a synthesis that keeps every module.

Logic cells leave out buffers, ties, pads and SRAMs, as the size figure does. Each module's
copies ($1, $2 or a parameter hash) are summed under the module's name.
"""
import re
import sys
from collections import Counter, defaultdict

EXCLUDED = re.compile(r"^(sg13g2_buf_|sg13g2_tie|sg13g2_IOPad|RM_IHPSG13_)")


def read_usage(path):
    own = defaultdict(Counter)
    children = defaultdict(Counter)
    module = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            module = header.group(1)
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if module and cell and cell.group(2) != "cells":
            own[module][cell.group(2)] += int(cell.group(1))
        child = re.match(r"^\s+(\d+)\s+-\s+(\S+)\s*$", line)
        if module and child:
            children[module][child.group(2)] += int(child.group(1))
    if not own:
        sys.exit(f"unit sizes: no module in {path}")
    return own, children


def instances(children, top):
    """How many times each module is placed under the top."""
    count = Counter({top: 1})
    pending = [top]
    while pending:
        parent = pending.pop()
        for child, number in children[parent].items():
            count[child] += count[parent] * number
            pending.append(child)
    return count


def unit_name(module):
    return re.sub(r"(\$v?\d+|__[0-9a-f]{8})+$", "", module.lstrip("\\")).replace("$v1", "")


def main():
    own, children = read_usage(sys.argv[1])
    units = Counter()
    copies = Counter()
    flat = own.pop("design hierarchy", None)
    if flat is None:
        sys.exit("unit sizes: no design hierarchy section")
    placed = instances(children, sys.argv[2] if len(sys.argv) > 2 else "bindura")
    for module, cells in own.items():
        name = unit_name(module)
        units[name] += placed[module] * sum(count for cell, count in cells.items() if not EXCLUDED.match(cell))
        copies[name] += placed[module]
    total = sum(units.values())
    print(f"{'unit':24s}{'copies':>8s}{'logic cells':>13s}{'share':>8s}")
    for name, count in units.most_common():
        print(f"{name:24s}{copies[name]:8d}{count:13,d}{100 * count / total:7.1f}%")
    flat_total = sum(count for cell, count in flat.items() if not EXCLUDED.match(cell))
    print(f"{'total':24s}{'':8s}{total:13,d}")
    if flat_total != total:
        sys.exit(f"unit sizes: the units add up to {total}, the whole design to {flat_total}")


main()
