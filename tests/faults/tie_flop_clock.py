import os
import re
import sys

sys.path.insert(0, "scripts")
from check_floorplan import LEF_FILES, PLATFORM  # noqa: E402

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

LAYOUT = FOLDER + "/final/pyr_chip.def"

with open(LAYOUT) as handle:
    text = handle.read()
spares = len(re.findall(r"^\s+- spare_\S+ sg13g2_", text, re.M))
if not spares:
    sys.exit(f"{LAYOUT} holds no spare cells")
flops = {name: (master, int(x), int(y), orientation) for name, master, x, y, orientation in
         re.findall(r"^\s+- (\S+) (sg13g2_sdfrbpq_\d) .*?\( (\d+) (\d+) \) (\w+) ;", text, re.M)
         if not name.startswith("spare_")}
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# A SCAN FLOP ON A TIE NET OUTSIDE THE SPARE ISLANDS
# The flop's clock pin joins the net of a tie cell that already drives one of its pins, so that the wire added to
# reach it stays inside the cell and the net keeps its parasitics.
victim = None
for kind in ("L_LO", "L_HI"):
    for tie in re.finditer(r"^\s+- (\S+) \( (?!spare_)\S+ " + kind + r" \)(.*?);", nets, re.M | re.S):
        loads = [name for name, _ in re.findall(r"\( (\S+) (\w+) \)", tie.group(2).split("+ ROUTED")[0])]
        victim = next((name for name in loads if name in flops), None)
        tie_net = tie.group(1)
        if victim:
            break
    if victim:
        break
if victim is None:
    sys.exit(f"no tie net drives a scan flop in {LAYOUT}")
pin = f"( {victim} CLK )"
if nets.count(pin) != 1:
    sys.exit(f"{victim} CLK is on {nets.count(pin)} nets")
clock = re.findall(r"^\s+- (\S+) [^;]*?" + re.escape(pin), nets, re.M | re.S)[-1]

# CLOCK PIN FROM THE LIBRARY
master, x, y, orientation = flops[victim]
with open(os.path.join(PLATFORM, LEF_FILES[0])) as lef:
    macro = re.search(rf"^MACRO {master}\n(.*?)^END {master}\n", lef.read(), re.S | re.M).group(1)
width, height = (round(float(value) * 1000) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro).groups())
box = [float(value) for value in re.search(r"PIN CLK\n.*?RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", macro, re.S).groups()]
pin_x, pin_y = round((box[0] + box[2]) * 500), round((box[1] + box[3]) * 500)
if orientation in ("S", "FN"):
    pin_x = width - pin_x
if orientation in ("S", "FS"):
    pin_y = height - pin_y
pin_x, pin_y = x + pin_x // 10 * 10, y + pin_y // 10 * 10

# CLOCK PIN MOVED TO THE TIE NET, WIRED FROM ITS FIRST METAL2 POINT
nets = nets.replace(pin + " ", "").replace(pin, "")
tie = re.search(r"^\s+- " + re.escape(tie_net) + r" .*?;", nets, re.M | re.S)
entry = tie.group(0)
wire = re.search(r"(?:ROUTED|NEW) Metal2 \( (\d+) (\d+) \)", entry)
if not wire:
    sys.exit(f"tie net {tie_net} has no Metal2 wire")
wire_x, wire_y = int(wire.group(1)), int(wire.group(2))
segments = [f"Metal2 ( {wire_x} {wire_y} ) ( {pin_x} * )"] if pin_x != wire_x else []
segments += [f"Metal2 ( {pin_x} {wire_y} ) ( * {pin_y} )"] if pin_y != wire_y else []
segments += [f"Metal1 ( {pin_x} {pin_y} ) Via1_XY"]
entry = re.sub(r"(\)\s)", r"\1" + pin + " ", entry, count=1)
entry = entry[:-1].rstrip() + "".join(f"\n      NEW {segment}" for segment in segments) + " ;"
nets = nets[:tie.start()] + entry + nets[tie.end():]
with open(LAYOUT, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print(f"CLK of {victim.replace(chr(92), '')} moved from {clock} to the tie net {tie_net}, "
      f"beside {spares} spare cells")
