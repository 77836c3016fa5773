import sys

# The layout folder, release 1.1 unless named
FOLDER = sys.argv[1] if len(sys.argv) > 1 else "build/full"

CHAINS = FOLDER + "/reports/chains.txt"
CHAIN = "5"

with open(CHAINS) as handle:
    lines = handle.readlines()
kept = [line for line in lines if line.split("\t", 1)[0] != CHAIN]
if len(kept) == len(lines):
    sys.exit(f"chain {CHAIN} is not in {CHAINS}")
with open(CHAINS, "w") as handle:
    handle.writelines(kept)
print(f"chain {CHAIN} taken out of {CHAINS}: {len(lines) - len(kept)} rows")
