#!/usr/bin/env python3
"""Write a variant of rtl/pcix_config.sv with one change to the condition on
which its copy of the core status takes the synchronized bits.

  none        the RTL as written
  two_edges   the copy takes the bits once they have held one value at two
              edges in a row (a bad input of the proof, which must fail it)

Usage: config_variant.py CHANGE rtl/pcix_config.sv OUT.sv
"""
import sys

TAKE = "      if (status_steady && status_now == status_last) begin\n"

CHANGES = {
    "none": None,
    "two_edges": "      if (status_now == status_last) begin\n",
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CHANGES:
        sys.exit(__doc__)
    change, source, output = sys.argv[1:]
    text = open(source).read()
    if CHANGES[change] is not None:
        if text.count(TAKE) != 1:
            sys.exit(f"config_variant: the status copy's condition was not found once in {source}")
        text = text.replace(TAKE, CHANGES[change])
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
