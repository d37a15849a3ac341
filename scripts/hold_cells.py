#!/usr/bin/env python3
"""Count a layout's hold cells from its DEF: every kit delay cell (HB*), and the
buffers that hold repair named hold*. Prints them by master and in total.

usage: hold_cells.py LAYOUT.def
"""
import re
import sys
from collections import Counter


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    masters = Counter()
    in_components = False
    components = 0
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            components += 1
            name, master = match.groups()
            kind = master.split("_ASAP7")[0]
            if kind.startswith("HB") or (name.startswith("hold") and kind.startswith("BUF")):
                masters[kind] += 1
    if components == 0:
        sys.exit(f"FAIL hold cells: no components read from {sys.argv[1]}")
    for kind, count in sorted(masters.items()):
        print(f"{kind:10s} {count:6d}")
    print(f"FIGURE hold_cells {sum(masters.values())} of {components} components")


if __name__ == "__main__":
    main()
