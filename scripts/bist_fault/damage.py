#!/usr/bin/env python3
import argparse
import re
import sys

# A self-test fail flag that cannot report a fault, for the fault run's self-test.
# In the RTL the flag's clear condition is inverted, so it no longer holds between
# compares. In a netlist the data input of row buffer 1's flag is tied low.
RTL_LINE = "end else if (bist_clear) begin"
RTL_DAMAGED = "end else if (!bist_clear) begin"
NETLIST_FLAG = re.compile(r"(\\u_core\.u_front\.u_rowbuf1\.u_collar\.bist_fail\S*\s*\([^;]*?\.D\()([^)]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.kind == "rtl":
        count = text.count(RTL_LINE)
        text = text.replace(RTL_LINE, RTL_DAMAGED)
    else:
        text, count = NETLIST_FLAG.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"expected one fail flag to damage, found {count}")
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.kind}: one fail flag damaged")


if __name__ == "__main__":
    main()
