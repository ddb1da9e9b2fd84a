include = ["signoff/hekat_sfe.limits.toml", "signoff/hekat_sfe.common.toml", "signoff/hekat_sfe.layout.toml", "signoff/hekat_sfe.grade.toml"]
name = "hekat_sfe-extra"

# the top's layout as signed off, with the kit's extra rules, for make drc-extra
[decks]
extra_rules = true
