include = "signoff/rbu_top.limits.toml"
design = "designs/rbu_top.json"

[[macro]]
name = "fakeram_256x64"
