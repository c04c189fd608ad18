include = ["signoff/sru_top.limits.toml", "signoff/sru_top.bumps.toml", "signoff/sru_top.common.toml"]
design = "designs/sru_top.json"

[files]
synth = "build/sru_top/flow/results/asap7/sru_top/base/1_2_yosys.v"
def = "build/sru_top/flow/results/asap7/sru_top/eco/6_final.def"
gds = "build/sru_top/flow/results/asap7/sru_top/eco/6_final.gds"

# The ECO on the routed top may only swap the threshold flavour of a
# partition's clock leaf or of a cell on a setup path, which moves nothing
# and changes no wire. It has no [frozen] table: on this layout it changed no
# cell, and sign-off refuses a frozen start that equals the final layout.
