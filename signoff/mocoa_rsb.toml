include = ["signoff/mocoa_rsb.limits.toml", "signoff/mocoa_rsb.shared.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/mocoa_rsb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
