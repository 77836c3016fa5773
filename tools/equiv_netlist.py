import re
import sys

text = open(sys.argv[1]).read()


# The checker refuses an open input. Scan flops that are not stitched yet get their scan input tied low in its
# copy of the netlist, since scan enable is held at 0 there anyway.
def tie(match):
    statement = match.group(0)
    if ".SCD(" in statement:
        return statement
    return statement.replace(".SCE(", ".SCD(1'b0),\n    .SCE(", 1)


text = re.sub(r"\bsg13g2_sdf\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.S)

# Supply pads have no signal pins and vanish from the reference, so they leave the copy too.
text = re.sub(r"\bsg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)\s+\S+\s*\(\s*\);\n?", "", text)

open(sys.argv[2], "w").write(text)
