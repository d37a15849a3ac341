#!/usr/bin/env python3
"""Copy an RTL folder and plant in the copy one of the mutants that only the
white-box bench catches.

usage: plant_mutant.py [--no-op] REVISION RTL_DIR OUT_DIR NUMBER
       plant_mutant.py --list REVISION

REVISION is 1.0, 2, 3, lp (tone_engine_lp) or 3lp (revision 3 with
tone_engine_lp's gates, the 2:1 derivative's respin). The copy goes to
OUT_DIR/rtl, and OUT_DIR/expected.txt receives the bench message that catches
the mutant.
With --no-op the copy is left as it is, for the bad case of the check.
"""
import shutil
import sys
from pathlib import Path

# MUTANT TABLE

# Numbers below 900 are those of the sign-off's mutant list. Revision 2's
# added logic moves the draw, so two of the three are numbered one higher
# there, and revision 3's commit interrupt moves the last one once more.
# tone_engine_lp draws revision 2's numbers but for the first, one lower. The
# respin (3lp), whose register file keeps the acknowledge through a core
# reset (eco/ack1), draws tone_engine_lp's numbers (signoff-16).
REVISIONS = ("1.0", "2", "3", "lp", "3lp")

GATE_ENABLE = ".enable    (valid | ~reset_n),"
CURVE_ENABLE = ".enable    (valid[stage-1] | ~reset_n),"
CURVE_HEADER = "  parameter int CURVE_SEGMENTS = 64\n) ("
CURVE_INSTANCE = "        .CURVE_SEGMENTS (CURVE_SEGMENTS)\n      ) u_tone_curve ("

MUTANTS = [
    {
        "numbers": {"1.0": 7, "2": 7, "3": 7, "lp": 6, "3lp": 6},
        "place": "luma_weight.sv:15, reset_n inverted in '~reset_n' of u_luma_weight.u_clock_gate.enable",
        "edits": [("luma_weight.sv", GATE_ENABLE, ".enable    (valid | ~(~reset_n)),")],
        "message": "stage 5 clock gate u_luma_weight.u_clock_gate blocked an edge that loads the stage",
    },
    {
        "numbers": {"1.0": 13, "2": 14, "3": 14, "lp": 14, "3lp": 14},
        "place": "output_crossbar.sv:18, '~reset_n' stuck at 1 in u_output_crossbar.u_clock_gate.enable",
        "edits": [("output_crossbar.sv", GATE_ENABLE, ".enable    (valid | 1'b1),")],
        "message": "stage 16 clock gate u_output_crossbar.u_clock_gate passed an edge with the stage idle",
    },
    # The sign-off mutates this one gate instance alone, while the RTL has one
    # enable text for both gates of all six curves. The copy therefore gives
    # tone_curve the top's generate indices as parameters, and ties reset_n to 0
    # inside '~reset_n' only where rendition 1, curve 1 and stage 15 meet.
    {
        "numbers": {"1.0": 96, "2": 97, "3": 98, "lp": 97, "3lp": 97},
        "place": "tone_curve.sv:25, reset_n stuck at 0 in '~reset_n' of "
                 "g_rendition[1].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate.enable",
        "edits": [
            ("tone_curve.sv", CURVE_HEADER,
             "  parameter int CURVE_SEGMENTS = 64,\n"
             "  parameter int RENDITION      = -1,\n"
             "  parameter int CURVE          = -1\n) ("),
            ("tone_curve.sv", CURVE_ENABLE,
             ".enable    (valid[stage-1] | ~(RENDITION == 1 && CURVE == 1 && stage == 15 ? 1'b0 : reset_n)),"),
            ("tone_engine.sv", CURVE_INSTANCE,
             "        .CURVE_SEGMENTS (CURVE_SEGMENTS),\n"
             "        .RENDITION      (rendition),\n"
             "        .CURVE          (color)\n"
             "      ) u_tone_curve ("),
        ],
        "message": "stage 15 clock gate g_rendition[1].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate "
                   "passed an edge with the stage idle",
    },
    # The 900s are the project's own power-only mutants of tone_engine_lp and
    # the respin, not drawn by the sign-off. Each loads nothing that an output
    # uses, so only the white-box bench sees them. The first gives one wrapper
    # a parameter that holds its read gate open, and sets it on LUT bank 3
    # alone.
    {
        "numbers": {"lp": 901, "3lp": 901},
        "place": "sram_128x64.sv, u_lut_banks.u_lut_bank3.u_read_gate.enable held at 1",
        "edits": [
            ("sram_128x64.sv", "module sram_128x64 (",
             "module sram_128x64 #(\n  parameter bit READ_GATE_OPEN = 1'b0\n) ("),
            ("sram_128x64.sv", ".enable    (read_enable),", ".enable    (read_enable | READ_GATE_OPEN),"),
            ("lut_banks.sv", "  sram_128x64 u_lut_bank3 (", "  sram_128x64 #(.READ_GATE_OPEN (1'b1)) u_lut_bank3 ("),
        ],
        "message": "macro clock gate u_lut_banks.u_lut_bank3.u_read_gate passed an edge with its enable low",
    },
    {
        "numbers": {"lp": 902, "3lp": 902},
        "place": "lut_banks.sv, LUT bank 5 read on every stage-7 pixel, its read_enable ORed with valid[7]",
        "edits": [("lut_banks.sv", ".read_enable (read_enable[5]),", ".read_enable (read_enable[5] | valid[7]),")],
        "message": "LUT bank 5 read clock had an edge for a bank that holds no corner",
    },
    {
        "numbers": {"lp": 903, "3lp": 903},
        "place": "lut_banks.sv, g_read[6].u_clock_gate.enable back on valid[8] | ~reset_n",
        "edits": [("lut_banks.sv", ".enable    (read_enable_stage8[bank] | ~reset_n),",
                   ".enable    ((bank == 6 ? valid[8] : read_enable_stage8[bank]) | ~reset_n),")],
        "message": "stage 9 clock gate u_lut_banks.g_read[6].u_clock_gate passed an edge for a bank that holds no corner",
    },
]

# Revisions 2 and 3 have the histogram window, only revision 3 and the respin
# have the commit flag, and only tone_engine_lp and the respin gate the macro
# clocks in the wrapper, which tells the RTL folders apart.
REVISION_MARK = "histogram_window.sv"
COMMIT_MARK = ("register_file.sv", "commit_flag")
LP_MARK = ("sram_128x64.sv", "u_read_gate")


def marked(rtl_dir, mark):
    name, text = mark
    path = rtl_dir / name
    if not path.is_file():
        fail(f"{path} does not exist")
    return text in path.read_text()


def revision_of(rtl_dir):
    if marked(rtl_dir, LP_MARK):
        return "3lp" if marked(rtl_dir, COMMIT_MARK) else "lp"
    if not (rtl_dir / REVISION_MARK).exists():
        return "1.0"
    return "3" if marked(rtl_dir, COMMIT_MARK) else "2"


def fail(message):
    sys.exit(f"plant_mutant: {message}")


def listed(revision):
    return [m["numbers"][revision] for m in MUTANTS if revision in m["numbers"]]


def find_mutant(revision, number):
    for mutant in MUTANTS:
        if mutant["numbers"].get(revision) == number:
            return mutant
    numbers = " ".join(str(n) for n in listed(revision))
    fail(f"no mutant {number} in revision {revision}'s table (it has {numbers})")


def plant(revision, rtl_dir, out_dir, number, no_op):
    mutant = find_mutant(revision, number)
    if not rtl_dir.is_dir():
        fail(f"{rtl_dir} is not a folder")
    found = revision_of(rtl_dir)
    if found != revision:
        fail(f"{rtl_dir} holds revision {found}'s RTL, not revision {revision}'s "
             f"({REVISION_MARK}, {COMMIT_MARK[1]} in {COMMIT_MARK[0]} and {LP_MARK[1]} in {LP_MARK[0]} "
             f"tell them apart)")

    copy = out_dir / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)

    # Every original must stand exactly once, in the no-op case too.
    for name, original, replacement in mutant["edits"]:
        path = copy / name
        if not path.is_file():
            fail(f"mutant {number}: {rtl_dir / name} does not exist")
        text = path.read_text()
        count = text.count(original)
        if count != 1:
            fail(f"mutant {number}: {rtl_dir / name} holds the original text {count} times, "
                 f"expected exactly once: {original!r}")
        if not no_op:
            path.write_text(text.replace(original, replacement))

    (out_dir / "expected.txt").write_text(mutant["message"] + "\n")
    action = "left unchanged (no-op)" if no_op else "planted"
    print(f"mutant {number} {action} in {copy}: {mutant['place']}")


def main():
    args = sys.argv[1:]
    if len(args) == 2 and args[0] == "--list" and args[1] in REVISIONS:
        print(" ".join(str(n) for n in listed(args[1])))
        return
    no_op = bool(args) and args[0] == "--no-op"
    if no_op:
        args = args[1:]
    if len(args) != 4 or args[0] not in REVISIONS or not args[3].isdigit():
        sys.exit(__doc__)
    out_dir = Path(args[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    plant(args[0], Path(args[1]), out_dir, int(args[3]), no_op)


if __name__ == "__main__":
    main()
