include = "signoff/rbu_slice.limits.toml"
design = "designs/rbu_slice.json"

[[macro]]
name = "fakeram_256x64"
