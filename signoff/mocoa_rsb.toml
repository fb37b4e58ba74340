include = ["signoff/mocoa_rsb.limits.toml", "signoff/mocoa_rsb.shared.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/mocoa_rsb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Release 1.2's floorplan, rebuilt from its commit by make release-1.2-floorplan.
[frozen]
start = "build/release_1_2/build/flow/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is laid out afresh but must drop into release 1.2's place on the chip, so its ports, pin shapes, pin order and outline stay those of release 1.2, whose floorplan DEF carries the same 848 pins and outline as its final DEF"
