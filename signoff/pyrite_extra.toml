include = "signoff/pyrite.common.toml"
name = "pyrite-extra"
design = "design.json"

# RELEASE 2.0
[files]
synth = "build/flow/synth/pyr_chip.v"
def = "build/full/final/pyr_chip.def"
gds = "build/full/final/pyr_chip.gds"

[decks]
extra_rules = true
