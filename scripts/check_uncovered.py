#!/usr/bin/env python3
"""Hold the sign-off's list of lines not covered to the configuration's own.

usage: check_uncovered.py EXPECTED UNCOVERED

EXPECTED is signoff/uncovered/NAME.txt: the lines that no input reaches,
one a line as the sign-off writes them (file:line, module, kind and code,
separated by tabs), with '#' comments. UNCOVERED is coverage/uncovered.txt
of a sign-off run that included the coverage check, whose file names may
be absolute; both are taken relative to the project's root, with build/ by
that name where it is a link. The check passes only
when both hold exactly the same lines: a line not covered that the
configuration does not name means the bench no longer reaches it, and a
named line that is covered means the list is stale. A missing or empty
file, or an expected line that is not four fields, fails.
"""
import os
import sys


def fail(message):
    print(f"FAIL coverage-uncovered: {message}")
    sys.exit(1)


def project_path(name):
    """A file as the project names it: relative to its root, with the build
    folder by its own name where build/ is a link to a folder elsewhere."""
    for root, alias in ((os.path.realpath("build"), "build"), (os.getcwd(), ""), (os.path.realpath("."), "")):
        if name.startswith(root + "/"):
            rest = name[len(root) + 1:]
            return f"{alias}/{rest}" if alias else rest
    return name


def read(path, expected):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or (expected and line.startswith("#")):
            continue
        if len(line.split("\t")) != 4:
            fail(f"{path}:{number} is not file:line, module, kind and code separated by tabs: {line!r}")
        fields = line.rstrip().split("\t")
        place, _, number = fields[0].rpartition(":")
        fields[0] = f"{project_path(place)}:{number}"
        lines.append("\t".join(fields))
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: check_uncovered.py EXPECTED UNCOVERED")
    expected = read(sys.argv[1], True)
    if not expected:
        fail(f"{sys.argv[1]} names no line")
    uncovered = read(sys.argv[2], False)
    extra = [line for line in uncovered if line not in expected]
    stale = [line for line in expected if line not in uncovered]
    for line in extra:
        print(f"not covered and not named: {line}")
    for line in stale:
        print(f"named but covered: {line}")
    if extra or stale:
        fail(f"{len(extra)} lines not covered beyond {sys.argv[1]}, {len(stale)} named lines covered")
    for line in uncovered:
        print(f"not covered, as named: {line}")
    print(f"coverage-uncovered: pass, {len(uncovered)} line(s) not covered, all named in {sys.argv[1]}")


main()
