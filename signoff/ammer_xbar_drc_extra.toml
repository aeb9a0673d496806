# Kit DRC with the extra rule sets on the final layout
# The main configuration leaves the extra sets out, as a release does above
# 10,000 cells, since they take hours on this die. This one holds only what
# the kit's DRC reads, with the extra sets in, on the same files and
# limits. Run it alone, in the background, with make check-drc-extra.
include = "signoff/ammer_xbar.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/results/ihp-sg13g2/ammer_xbar/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ammer_xbar/$final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ammer_xbar/$final/6_final.gds"

[vars]
final = "eco4"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
