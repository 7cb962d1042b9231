#!/usr/bin/env python3
"""Write copies of the error source RTL, each with one fault in the changed logic."""

import argparse
import shutil
import sys
from pathlib import Path

REGS = "rfu_bank_regs.sv"
BANK = "rfu_bank.sv"

CLEAR = """    if (!rst_n || error_clear) begin
      error_valid <= 1'b0;
      error_more <= 1'b0;
      error_lookup <= 1'b0;
      error_index <= '0;
    end else if (count_uncorrectable) begin
"""
LOAD = """      if (!error_valid) begin
        error_lookup <= access_lookup;
        error_index <= access_index;
      end
"""
READ = "read_data = {error_valid, error_more, error_lookup, 29'(error_index)};"
ACCESS = ".access_lookup(b2_op == OP_LOOKUP),"
ALWAYS = "  always_ff @(posedge clk) begin\n" + CLEAR.splitlines(keepends=True)[0]
NOT_CLEARED = CLEAR.replace("      error_lookup <= 1'b0;\n", "")


def own_clear(condition):
    """error_lookup cleared by the condition alone, ahead of the register's shared clear."""
    return (REGS, ALWAYS, ALWAYS.replace("begin\n", f"begin\n    if ({condition}) error_lookup <= 1'b0;\n", 1),
            (CLEAR, NOT_CLEARED))


# name: (file, text, replacement[, second text and replacement in the same file])
MUTANTS = {
    "load_always": (REGS, LOAD, "      error_lookup <= access_lookup;\n" + LOAD.replace(
        "        error_lookup <= access_lookup;\n", "")),
    "load_one": (REGS, LOAD, LOAD.replace("error_lookup <= access_lookup;", "error_lookup <= 1'b1;")),
    "load_zero": (REGS, LOAD, LOAD.replace("error_lookup <= access_lookup;", "error_lookup <= 1'b0;")),
    "never_cleared": (REGS, CLEAR, NOT_CLEARED),
    "cleared_by_write_only": own_clear("error_clear"),
    "cleared_by_reset_only": own_clear("!rst_n"),
    "read_zero": (REGS, READ, READ.replace("error_more, error_lookup,", "error_more, 1'b0,")),
    "read_one": (REGS, READ, READ.replace("error_more, error_lookup,", "error_more, 1'b1,")),
    "read_inverted": (REGS, READ, READ.replace("error_more, error_lookup,", "error_more, !error_lookup,")),
    "read_swapped": (REGS, READ, READ.replace("error_more, error_lookup,", "error_lookup, error_more,")),
    "access_inverted": (BANK, ACCESS, ACCESS.replace("==", "!=")),
    "access_bucket_read": (BANK, ACCESS, ACCESS.replace("OP_LOOKUP", "OP_BUCKET_READ")),
    "access_not_set_pending": (BANK, ACCESS, ".access_lookup(b2_op != OP_SET_PENDING),"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="rtl folder of the error source copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.rtl)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(source, out / "none")
    for name, change in MUTANTS.items():
        file, old, new = change[:3]
        edits = [(old, new)] + list(change[3:])
        target = out / name
        shutil.copytree(source, target)
        path = target / file
        text = path.read_text()
        for before, after in edits:
            if text.count(before) != 1:
                sys.exit(f"mutants: {name}: the text to change is not found once in {file}")
            text = text.replace(before, after)
        path.write_text(text)
        print(name)


if __name__ == "__main__":
    main()
