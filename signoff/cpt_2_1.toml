include = ["signoff/cpt.limits.toml", "signoff/cpt_block.toml"]
# release 2.1: release 2.0's routed layout with ID[7:0] at 0x04 and the block's own metal fill, a metal-only
# change; the RTL and testbench copy with ID 0x43505404 (flow/revision_2_1.patch) and that copy synthesized,
# which make revision-2.1-source and revision-2.1-synth build
design = "build/revision-2.1/src/design.json"
patience = 3

[files]
synth = "build/revision-2.1/synth/synth.v"
def = "build/fill/final/final.def"
gds = "build/fill/final/final.gds"

# release 2.0's routed and hold-closed layout, which the metal-only stage starts from
[frozen]
start = "build/flow/final/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: three revision mux inputs move to the other tie of their pairs, a spare buf_4 takes the far sinks of one net that fill took over its capacitance limit, the nets that these touch are routed again, and fill is added on Metal1 to Metal5 and TopMetal1; no cell is added, moved, resized or removed"

[decks]
extra_rules = false

# as for release 2.0: hold of at least 0.05 ns on the sign-off's extraction, the margin the block keeps for the top
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# close and equal lag powers, each peak checked on the record frames, against the committed reference model, whose lock rule is release 2.1's
[[extra_bench]]
top = "peak_tb"
files = ["tb/cpt_model_pkg.sv", "tests/peak_scenes_pkg.sv", "tests/peak_tb.sv"]
plusargs = ["+test=margins", "+test=ties"]
