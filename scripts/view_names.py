#!/usr/bin/env python3
import os
import re
import shutil
import struct
import sys

STRNAME = 0x0606
SNAME = 0x1206
ENDLIB = 0x0400

# The lines of each text view that carry the macro's name (group 2), and how
# many of each a view holds. In an abstract, only the macro's END and those of
# the LEF's own sections start a line.
TEXT_NAMES = {
    ".lef": [(rb"^(MACRO[ \t]+)(\S+)([ \t]*)$", "MACRO", 1),
             (rb"^([ \t]*FOREIGN[ \t]+)(\S+)([ \t])", "FOREIGN", 1),
             (rb"^(END[ \t]+)(?!(?:LIBRARY|UNITS|PROPERTYDEFINITIONS)\b)(\S+)([ \t]*)$", "END", 1)],
    ".v": [(rb"^([ \t]*module[ \t]+)([A-Za-z_][A-Za-z0-9_$]*)([ \t]*[(;])", "module", 1)],
    ".spef": [(rb'^(\*DESIGN[ \t]+")([^"]+)(")', "*DESIGN", 1)],
    ".lib": [(rb'^([ \t]*library[ \t]*\([ \t]*"?)([^")\s]+)("?[ \t]*\))', "library", 1),
             (rb'^([ \t]*cell[ \t]*\([ \t]*"?)([^")\s]+)("?[ \t]*\))', "cell", 1)],
}


def fail(message):
    sys.exit(f"FAIL view names: {message}")


# GDS STREAM

def gds_records(data):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail("the GDS ends inside a record header")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"the GDS has a record of length {length} at byte {offset}")
        yield offset, length, kind
        if kind == ENDLIB:
            return
        offset += length
    fail("the GDS has no end of library")


def gds_name(data, offset, length):
    return data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")


def gds_top_cell(data):
    defined = {}
    referenced = set()
    for offset, length, kind in gds_records(data):
        if kind == STRNAME:
            name = gds_name(data, offset, length)
            if name in defined:
                fail(f"the GDS defines {name} twice")
            defined[name] = (offset, length)
        elif kind == SNAME:
            referenced.add(gds_name(data, offset, length))
    tops = sorted(set(defined) - referenced)
    if len(tops) != 1:
        fail(f"the GDS has {len(tops)} top cells, not one: {tops[:5]}")
    return tops[0], defined


# The structure's name record is replaced in the stream, so the renamed GDS
# keeps the layout's own cell order and dates byte for byte.
def rename_gds(source, name):
    with open(source, "rb") as stream:
        data = stream.read()
    old, defined = gds_top_cell(data)
    if old == name:
        return old, data
    if name in defined:
        fail(f"{source} already holds a cell {name}")
    encoded = name.encode("ascii")
    if len(encoded) % 2:
        encoded += b"\0"
    offset, length = defined[old]
    record = struct.pack(">HH", 4 + len(encoded), STRNAME) + encoded
    return old, data[:offset] + record + data[offset + length:]


def gds_names(path):
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"the klayout module can't be loaded to read {path}: {error}")
    layout = db.Layout()
    layout.read(path)
    return {"top cell": [cell.name for cell in layout.top_cells()]}


# TEXT VIEWS

def read_bytes(path):
    try:
        with open(path, "rb") as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")


def text_names(path, extension):
    data = read_bytes(path)
    return {label: [match.group(2).decode() for match in re.finditer(pattern, data, re.M)]
            for pattern, label, _ in TEXT_NAMES[extension]}


def rename_text(source, extension, name):
    data = read_bytes(source)
    names = set()
    for pattern, label, count in TEXT_NAMES[extension]:
        found = [match.group(2) for match in re.finditer(pattern, data, re.M)]
        if len(found) != count:
            fail(f"{source} has {len(found)} {label} lines, not {count}")
        names.update(found)
    if len(names) != 1:
        fail(f"{source} names more than one macro: {sorted(names)}")
    old = names.pop()
    if old.decode() == name:
        return old.decode(), data
    for pattern, label, count in TEXT_NAMES[extension]:
        data, done = re.subn(pattern, lambda match: match.group(1) + name.encode() + match.group(3),
                             data, flags=re.M)
        if done != count:
            fail(f"{source}: {label} renamed {done} times, not {count}")
    return old.decode(), data


# COMMANDS

def rename(source, target, name):
    extension = os.path.splitext(source)[1]
    if extension == ".gds":
        old, data = rename_gds(source, name)
    elif extension in (".lef", ".v", ".spef"):
        old, data = rename_text(source, extension, name)
    else:
        fail(f"{source} is not a LEF, netlist, SPEF or GDS")
    if old == name and os.path.abspath(source) == os.path.abspath(target):
        print(f"View names: {target} already names {name}")
        return
    if old == name:
        shutil.copyfile(source, target)
        print(f"View names: {target} copied, it names {name}")
        return
    temporary = target + ".renaming"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, target)
    print(f"View names: {target} renamed from {old} to {name}")


def check(folder, name):
    views = [(f"{name}.lef", ".lef", None), (f"{name}_ss.lib", ".lib", f"{name}_ss"),
             (f"{name}_ff.lib", ".lib", f"{name}_ff"), (f"{name}.v", ".v", None),
             (f"{name}.gds", ".gds", None), (f"{name}.spef", ".spef", None)]
    failures = 0
    for file, extension, library in views:
        path = os.path.join(folder, file)
        if not os.path.isfile(path):
            print(f"FAIL view names: no {path}")
            failures += 1
            continue
        found = gds_names(path) if extension == ".gds" else text_names(path, extension)
        for label, names in found.items():
            expected = library if label == "library" else name
            if names == [expected]:
                print(f"view names: {file:28s} {label:9s} {expected}")
            else:
                print(f"FAIL view names: {file} has {label} {', '.join(names) or 'none'}, not {expected}")
                failures += 1
    for mode in ("func", "shift"):
        for suffix in ("ss", "ff"):
            path = os.path.join(folder, f"{name}_{mode}_{suffix}.sdc")
            if not os.path.isfile(path):
                print(f"FAIL view names: no {path}")
                failures += 1
    if failures:
        fail(f"the views do not all name {name} ({failures} faults)")
    print(f"View names: LEF, models, netlist, GDS, parasitics and constraints all name {name}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "rename":
        rename(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(*sys.argv[2:])
    else:
        sys.exit("usage: view_names.py rename SOURCE TARGET NAME | view_names.py check FOLDER NAME")


if __name__ == "__main__":
    main()
