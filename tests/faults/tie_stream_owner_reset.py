import re
import sys

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

NETLIST = FOLDER + "/final/pyr_chip.v"

with open(NETLIST) as handle:
    text = handle.read()

# RESET PIN OF THE SEQUENCER'S STREAM_OWNER FLOP
cell = re.search(r"\\u_core/u_seq/stream_owner\$\S*\s+\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"no stream_owner flop in {NETLIST}")
start, end = cell.span(1)
body, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end])
if count != 1:
    sys.exit("the stream_owner flop has no single RESET_B pin")
with open(NETLIST, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print("RESET_B of u_core/u_seq/stream_owner tied high")
