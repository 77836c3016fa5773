include = "signoff/pyrite.common.toml"

# The kit's extra rules run on one core for hours on this die, so the working configuration leaves them out and
# signoff/pyrite_extra.toml runs them alone.
[decks]
extra_rules = false
