#!/usr/bin/env python3
"""Write a variant of rtl/sram_bank.sv, named sram_bank_variant, with one change
to the always block of its BIST fail flag.

  no_reset   the flag is never reset (the surviving mutant of the mutants check)
  no_clear   the flag is never cleared by a BIST start (a bad input of the proof,
             which must fail it)
  none       the RTL as written (the proof of a copy against itself)

Usage: bank_variant.py CHANGE rtl/sram_bank.sv OUT.sv
"""
import re
import sys

FLAG_BLOCK = re.compile(
    r"  always_ff @\(posedge clk or negedge rst_n\) begin\n"
    r"    if \(!rst_n\) begin\n"
    r"      bist_fail <= 1'b0;\n"
    r"    end else if \(bist_clear_q\) begin\n"
    r"      bist_fail <= 1'b0;\n"
    r"    end else if \(mismatch\) begin\n"
    r"      bist_fail <= 1'b1;\n"
    r"    end\n"
    r"  end\n")

CHANGES = {
    "none": None,
    "no_reset": (
        "  always_ff @(posedge clk) begin\n"
        "    if (bist_clear_q) begin\n"
        "      bist_fail <= 1'b0;\n"
        "    end else if (mismatch) begin\n"
        "      bist_fail <= 1'b1;\n"
        "    end\n"
        "  end\n"),
    "no_clear": (
        "  always_ff @(posedge clk or negedge rst_n) begin\n"
        "    if (!rst_n) begin\n"
        "      bist_fail <= 1'b0;\n"
        "    end else if (mismatch) begin\n"
        "      bist_fail <= 1'b1;\n"
        "    end\n"
        "  end\n"),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CHANGES:
        sys.exit(__doc__)
    change, source, output = sys.argv[1:]
    text = open(source).read()
    if len(FLAG_BLOCK.findall(text)) != 1:
        sys.exit(f"bank_variant: the fail flag's always block was not found once in {source}")
    text, renamed = re.subn(r"^module sram_bank \(", "module sram_bank_variant (", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"bank_variant: module sram_bank not found in {source}")
    if CHANGES[change] is not None:
        text = FLAG_BLOCK.sub(lambda _: CHANGES[change], text)
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
