import re
import sys

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

LAYOUT = FOLDER + "/final/pyr_chip.def"
NAME = "unchained_q"

with open(LAYOUT) as handle:
    text = handle.read()
spares = len(re.findall(r"^\s+- spare_\S+ sg13g2_", text, re.M))
if not spares:
    sys.exit(f"{LAYOUT} holds no spare cells")

# A SCAN FLOP THAT NO CHAIN HOLDS, ON TOP OF A CHAINED ONE
head = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
flop = re.compile(r"^\s+- (\S+) (sg13g2_sdfrbpq_1 .*)\n", re.M).search(text, head.end())
while flop and flop.group(1).startswith("spare_"):
    flop = re.compile(r"^\s+- (\S+) (sg13g2_sdfrbpq_1 .*)\n", re.M).search(text, flop.end())
if not flop:
    sys.exit(f"no scan flop in {LAYOUT}")
added = f"    - {NAME} {flop.group(2)}\n"
text = (text[:head.start()] + f"COMPONENTS {int(head.group(1)) + 1} ;\n" + text[head.end():flop.end()] + added
        + text[flop.end():])
with open(LAYOUT, "w") as handle:
    handle.write(text)
print(f"{NAME} added at {flop.group(1).replace(chr(92), '')}, in no chain, beside {spares} spare cells")
