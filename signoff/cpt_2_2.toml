include = ["signoff/cpt.limits.toml", "signoff/cpt_block.toml"]
# release 2.2: release 2.1's routed and filled layout with the lock rule of doc/interface.rst made by two spare cells
# and ID[7:0] at 0x05, a metal-only change; the RTL and testbench copy with the lock rule and ID 0x43505405
# (eco/lock_rule.patch and eco/revision_2_2.patch) and that copy synthesized, which make revision-2.2-source and
# revision-2.2-synth build
design = "build/revision-2.2/src/design.json"
patience = 3

[files]
synth = "build/revision-2.2/synth/synth.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

# release 2.1's routed and filled layout, which the metal-only change starts from
[frozen]
start = "build/fill/final/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the inputs and outputs of a spare o21ai and a spare inverter leave their tie-low and take the lock rule's nets, the merge nand2 of the loop filter takes the new lock in place of held_lock, revision bit 0 moves to the tie-high of its pair, the nets that these touch are routed again, and the fill is cleared and drawn again only near the changed metal; no cell is added, moved, resized or removed"

[decks]
extra_rules = false

# as for release 2.0: hold of at least 0.05 ns on the sign-off's extraction, the margin the block keeps for the top
[[goal]]
figure = "hold_slack_ns"
min = 0.05

# close and equal lag powers, each peak checked on the record frames, against the 2.2 copy's reference model
[[extra_bench]]
top = "peak_tb"
files = ["build/revision-2.2/src/tb/cpt_model_pkg.sv", "tests/peak_scenes_pkg.sv", "tests/peak_tb.sv"]
plusargs = ["+test=margins", "+test=ties"]
