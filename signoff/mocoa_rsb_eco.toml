include = ["signoff/mocoa_rsb.limits.toml", "signoff/mocoa_rsb.shared.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/mocoa_rsb.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# Release 1.1's routed database, which the ECO starts from.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 lays the W burst length rule into release 1.1's routed database, whose outline, pins and placement the chip has already taken; the cells listed under except are the start cells that the change left without a load (the old cones of the changed registers and the hold and repair buffers in them), which the ECO removes"
# BEGIN REMOVED CELLS (written by eco/frozen_except.py from the ECO's final DEF)
except = []
# END REMOVED CELLS
