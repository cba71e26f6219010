include = ["signoff/tsu.limits.toml", "signoff/tsu_common.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/tsu.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"
