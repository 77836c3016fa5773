import re
import sys

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

NETLIST = FOLDER + "/final/pyr_chip.v"
CHAINS = FOLDER + "/reports/chains.txt"
CHAIN = 3

# CHAIN 3 FROM THE TABLE
with open(CHAINS) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle][1:]
entries = sorted((int(position), kind, name) for chain, position, kind, name in rows if int(chain) == CHAIN)

# A flop in the second half whose two predecessors are flops too
index = next(index for index in range(len(entries) // 2, len(entries))
             if all(entries[index - back][1] == "flop" for back in range(3)))
victim, skipped, source = entries[index][2], entries[index - 1][2], entries[index - 2][2]

with open(NETLIST) as handle:
    text = handle.read()


def cell(name):
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"{name} is not in {NETLIST}")
    return match


# SCAN INPUT TAKEN FROM TWO FLOPS BACK
source_q = re.search(r"\.Q\(\s*(\\\S+ |[^()]*?)\s*\)", cell(source).group(1)).group(1)
body = cell(victim)
start, end = body.span(1)
new_body, count = re.subn(r"\.SCD\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".SCD({source_q})", text[start:end])
if count != 1:
    sys.exit(f"{victim} has no single SCD pin")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + new_body + text[end:])
print(f"chain {CHAIN} position {entries[index][0]}: {victim} now shifts from {source}, past {skipped}")
