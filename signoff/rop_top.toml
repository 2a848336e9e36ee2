include = ["signoff/rop_top.limits.toml", "signoff/rop_top.sources.toml", "signoff/rop_top.common.toml"]
design = "designs/rop_top.json"
patience = 8

[files]
synth = "build/rop_top/synth/rop_top.v"
def = "build/rop_top/final/rop_top.def"
gds = "build/rop_top/final/rop_top.gds"
