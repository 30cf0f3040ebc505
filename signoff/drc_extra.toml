# =============================================================================
# drc_extra.toml : The kit's extra layout rules on the vdp block, run apart
# =============================================================================
#
# signoff/vdp.toml leaves the extra rules (sg13g2_maximal) out, as at a
# release of a block over 10,000 cells, since some of their decks run flat on
# one core for hours. This configuration runs the drc group with them, on the
# same GDS, in a run of its own:
#
#   signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra

include = "signoff/vdp.limits.toml"
name = "vdp"
design = "design.json"

# Eight times every deck's time-out
patience = 8

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/9_final.odb"
gds   = "$flow/vdp.gds"
