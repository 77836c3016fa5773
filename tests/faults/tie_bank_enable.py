import re
import sys

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

NETLIST = FOLDER + "/final/pyr_chip.v"
BANK = "u_core/u_bank_c0/u_macro"

with open(NETLIST) as handle:
    text = handle.read()

# A_MEN OF BANK C0 TIED HIGH
cell = re.search(r"\\?" + re.escape(BANK) + r"\s+\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"no {BANK} in {NETLIST}")
start, end = cell.span(1)
body, count = re.subn(r"\.A_MEN\([^)]*\)", ".A_MEN(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"{BANK} has no single A_MEN pin")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"A_MEN of {BANK} tied high")
