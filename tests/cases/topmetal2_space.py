"""Writes the test layouts of the TopMetal2 wide-line space deck (rules/topmetal2_wide_space.drc).

Each case is a top cell ``mci`` with TopMetal2 boxes, and the number of markers the deck must give. The files are
written at test time into the folder named on the command line, with ``expected.tsv`` listing case and count.
"""
import sys

import klayout.db as db

# name: (boxes as x1, y1, x2, y2 in um on TopMetal2 drawing 134/0 or pin 134/2, markers expected)
CASES = {
    # Two 10 um lines 4 um apart over 60 um
    "wide_wide_4": ([(0, 0, 60, 10, 0), (0, 14, 60, 24, 0)], 1),
    # The same lines 5 um apart: the limit itself passes
    "wide_wide_5": ([(0, 0, 60, 10, 0), (0, 15, 60, 25, 0)], 0),
    # 4 um apart over 45 um: the run is too short for the rule
    "wide_wide_4_short_run": ([(0, 0, 45, 10, 0), (0, 14, 45, 24, 0)], 0),
    # A 10 um line and a 3 um line 4 um apart over 60 um
    "wide_narrow_4": ([(0, 0, 60, 10, 0), (0, 14, 60, 17, 0)], 1),
    # Two 3 um lines 4 um apart over 60 um: neither is wide
    "narrow_narrow_4": ([(0, 0, 60, 3, 0), (0, 7, 60, 10, 0)], 0),
    # A line of exactly 5 um is not wider than 5 um
    "exact_5_4": ([(0, 0, 60, 5, 0), (0, 9, 60, 14, 0)], 0),
    # A U whose 10 um arms face each other 4 um apart over 70 um
    "notch_4": ([(0, 0, 10, 80, 0), (14, 0, 24, 80, 0), (0, 0, 24, 10, 0)], 1),
    # Two 3 um lines leave a 20 um line 4 um apart: narrow beside narrow, joined to a wide line
    "narrow_branches": ([(0, 0, 100, 20, 0), (10, 20, 13, 90, 0), (17, 20, 20, 90, 0)], 0),
    # A 30 um pin shape 4 um from a 30 um drawn line over 300 um, as two supply taps side by side
    "pin_beside_line": ([(0, 0, 30, 300, 2), (34, 0, 64, 300, 0)], 1),
}


def main():
    out = sys.argv[1]
    with open(f"{out}/expected.tsv", "w") as expected:
        for name, (boxes, markers) in CASES.items():
            layout = db.Layout()
            layout.dbu = 0.001
            top = layout.create_cell("mci")
            for x1, y1, x2, y2, datatype in boxes:
                top.shapes(layout.layer(134, datatype)).insert(db.DBox(x1, y1, x2, y2))
            layout.write(f"{out}/{name}.gds")
            expected.write(f"{name}\t{markers}\n")


if __name__ == "__main__":
    main()
