#!/usr/bin/env python3
"""Writes spare_cells_bad.def: two spare cell groups, of which spare_g01 has lost its oai22."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
SITE = 54
ROW_HEIGHT = 270
CORE = 2160

# kind, cell, width in dbu, count, input pins
GROUP = [
    ("nand2", "NAND2x1", 324, 2, "A B"),
    ("nor2", "NOR2x1", 324, 2, "A B"),
    ("inv", "INVx1", 162, 2, "A"),
    ("and2", "AND2x2", 324, 1, "A B"),
    ("or2", "OR2x2", 324, 1, "A B"),
    ("aoi22", "AOI22x1", 540, 1, "A1 A2 B1 B2"),
    ("oai22", "OAI22x1", 540, 1, "A1 A2 B1 B2"),
    ("buf", "BUFx2", 270, 1, "A"),
    ("flop", "SDFHx1", 1350, 2, "D"),
    ("tie", "TIELOx1", 162, 1, ""),
]

# group: row, first site, kind left out
GROUPS = [(0, 20, None), (2, 400, "oai22")]


def main():
    components, nets = [], []
    for number, (row, site, missing) in enumerate(GROUPS):
        prefix = f"spare_g{number:02d}"
        x = CORE + site * SITE
        y = CORE + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        pins = [f"( {prefix}_tie L )"]
        for kind, cell, width, count, inputs in GROUP:
            if kind == missing:
                continue
            for index in range(count):
                name = f"{prefix}_tie" if kind == "tie" else f"{prefix}_{kind}_{index}"
                components.append(f"- {name} {cell}_ASAP7_75t_L + FIXED ( {x} {y} ) {orient} ;")
                x += width
                if kind != "tie":
                    pins += [f"( {name} {pin} )" for pin in inputs.split()]
        nets.append(f"- {prefix}_low {' '.join(pins)} ;")

    rows = [f"ROW ROW_{row} asap7sc7p5t {CORE} {CORE + row * ROW_HEIGHT} {'N' if row % 2 == 0 else 'FS'} "
            f"DO 660 BY 1 STEP {SITE} 0 ;" for row in range(4)]
    lines = [
        "# written by tests/cases/spare_cells_bad.py, do not edit",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN tone_engine ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 40000 5400 ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
    ]
    (HERE / "spare_cells_bad.def").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
