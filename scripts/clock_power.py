#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Cells of the clock network: the tree's buffers, the bank spine and branches, the root delays, the clock pad, the
# clock gates and the test clock multiplexers. Registers and banks are sinks and not counted.
CLOCK_CELL = re.compile(r"(clkbuf_|clkload|u_bank_spine_|u_bank_clock_|u_clock_root_delay_)|"
                        r"(u_pad_clk|.*_clock_gate/u_cell|.*_clock_mux/u_cell)$")


def main():
    parser = argparse.ArgumentParser(description="Power of the clock network from a sign-off power table")
    parser.add_argument("table", help="power/instances.tsv of a sign-off output folder")
    arguments = parser.parse_args()
    try:
        with open(arguments.table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock power: FAIL {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"clock power: FAIL {arguments.table} holds no total_w column")
    total = clock = 0.0
    cells = 0
    for row in rows:
        try:
            power = float(row["total_w"])
        except ValueError:
            sys.exit(f"clock power: FAIL unreadable power for {row['instance']}")
        total += power
        if CLOCK_CELL.match(row["instance"]):
            clock += power
            cells += 1
    if not cells:
        sys.exit("clock power: FAIL no clock cell found")
    print(f"clock power: {clock * 1e3:.2f} mW in {cells} cells, of {total * 1e3:.2f} mW in all")


if __name__ == "__main__":
    main()
