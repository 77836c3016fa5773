include = "signoff/pyrite.common.toml"
name = "pyrite-extra"

[decks]
extra_rules = true
