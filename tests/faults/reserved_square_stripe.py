import re
import sys

sys.path.insert(0, "scripts")
from check_floorplan import RESERVED_SIDE, read_settings  # noqa: E402

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

LAYOUT = FOLDER + "/final/pyr_chip.def"

_, core, _, _ = read_settings("flow")
with open(LAYOUT) as handle:
    text = handle.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# A METAL3 STRIPE OF VDD ACROSS THE MIDDLE OF THE RESERVED SQUARE
left = int((core[2] - RESERVED_SIDE + 50) * scale)
right = int((core[2] - 50) * scale)
middle = int((core[3] - RESERVED_SIDE / 2) * scale)
routed = re.search(r"^SPECIALNETS \d+ ;.*?^\s+- VDD .*?\n(\s+\+ ROUTED [^\n]*\n)", text, re.S | re.M)
if not routed:
    sys.exit(f"no routed VDD special net in {LAYOUT}")
stripe = f"      NEW Metal3 2000 + SHAPE STRIPE ( {left} {middle} ) ( {right} {middle} )\n"
text = text[:routed.end(1)] + stripe + text[routed.end(1):]
with open(LAYOUT, "w") as handle:
    handle.write(text)
print(f"Metal3 stripe of VDD from x {left / scale:.2f} to {right / scale:.2f} um at y {middle / scale:.2f} um")
