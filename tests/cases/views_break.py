"""Breaks a copy of one hand-off view: views_break.py KIND IN OUT

lef: the macro shrinks by 10 um and loses pin SPI_MISO.
netlist: the first two-input NAND gets its inputs swapped.
sdc: one output delay names a port that does not exist.
spef: the first net loses its parasitics.
lib: pin SPI_MISO of the model is renamed.
gds: the top cell is renamed.
"""

import re
import sys


def break_lef(text):
    text, count = re.subn(r"SIZE 2590 BY 2590 ;", "SIZE 2580 BY 2590 ;", text, count=1)
    text, pins = re.subn(r"\n  PIN SPI_MISO\n.*?\n  END SPI_MISO\n", "\n", text, count=1, flags=re.S)
    return text, count and pins


def break_netlist(text):
    pattern = r"(sg13g2_nand2_1 \S+ \(\.Y\([^()]*\),\s*\.A\()([^()]*)(\),\s*\.B\()([^()]*)(\)\);)"
    return re.subn(pattern, lambda m: m[1] + m[4] + m[3] + m[2] + m[5], text, count=1)


def break_sdc(text):
    line = "set_output_delay 4.5000 -clock [get_clocks {ho_clk}] -max -add_delay [get_ports {HO_DTA[3]}]\n"
    return text + line, 1


def break_spef(text):
    return re.subn(r"\*D_NET .*?\*END\n", "", text, count=1, flags=re.S)


def break_lib(text):
    return re.subn(r'pin\s*\("SPI_MISO"\)', 'pin("SPI_MIS0")', text, count=1)


def break_gds(source, target):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    layout.top_cell().name = layout.top_cell().name + "_bad"
    layout.write(target)


def main():
    kind, source, target = sys.argv[1:4]
    if kind == "gds":
        break_gds(source, target)
        return
    edit = {"lef": break_lef, "netlist": break_netlist, "sdc": break_sdc, "spef": break_spef, "lib": break_lib}[kind]
    with open(source) as handle:
        text, count = edit(handle.read())
    if not count:
        sys.exit(f"views_break: nothing to break for {kind} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
