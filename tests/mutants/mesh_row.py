#!/usr/bin/env python3
# ============================================================================
# mesh_row.py: hand mutants of the decoder's answer to a mesh row sent as its
# header alone
# ============================================================================
#
# A mesh-row header that carries cmd_tlast ends its packet at once. The
# interface specification (section 4.5) answers it with error 7, detail 0,
# and a row counted as received while a frame runs and rows are missing, and
# with error 4, detail the rows received, otherwise. The decoder decides this
# in one branch of its word processing, which only such a one-word packet
# reaches. The commands case sends one with no frame running, one in frame 1
# as its row 1, and one behind the last row of each frame.

import sys

from mesh_format import Mutant, run_mutants

DECODER = "dwe_top_decoder.sv"

# The condition of the branch also opens a header with more words, so the
# search text takes in the line before it, which is unique to the branch.
BRANCH = ("error_detail = {7'd0, rows_received};\n"
          "              if (frame_running && rows_missing) begin")
COUNTED = ("error_detail = 16'd0;\n"
           "                row_done     = 1'b1;")


def branch(condition):
    return f"error_detail = {{7'd0, rows_received}};\n              if ({condition}) begin"


MUTANTS = [
    Mutant("header_row_inverted", DECODER, BRANCH, branch("!(frame_running && rows_missing)"),
           "a header alone is refused while rows are missing and counted otherwise"),
    Mutant("header_row_running", DECODER, BRANCH, branch("frame_running"),
           "a header alone behind a frame's last row is counted as a row"),
    Mutant("header_row_missing", DECODER, BRANCH, branch("rows_missing"),
           "a header alone with no frame running is counted as a row"),
    Mutant("header_row_detail", DECODER, COUNTED,
           "error_detail = {7'd0, rows_received};\n                row_done     = 1'b1;",
           "error 7 of a header alone carries the rows received, not 0 points"),
    Mutant("header_row_not_counted", DECODER, COUNTED,
           "error_detail = 16'd0;\n                row_done     = 1'b0;",
           "a header alone draws error 7 but is not counted as a row"),
]


# Whether a frame still runs when a header alone arrives depends on the bus
# and stream timing of each run, so every run is kept. The commands runs,
# which send such headers, go first, so that a killed mutant stops early.
# Each mutant is built on its own (tests/mutants/mesh_format.py), since the
# condition it changes also stands in another branch and so cannot be chosen
# at run time as an expression.
def choose_runs(runs):
    return sorted(runs, key=lambda text: 0 if "+test=commands" in text.split() else 1)


def main():
    return run_mutants("mesh_row", "Hand mutants of the decoder's answer to a mesh row of its header alone",
                       MUTANTS, "build/mutants/mesh_row", choose_runs)


if __name__ == "__main__":
    sys.exit(main())
