include = "signoff/rat.limits.toml"
design = "design.json"
patience = 3

# The locked planned size of 96,000 cells is twice the specification's 48,000, so the bar
# on the synthesized netlist is tightened to 1.5 times 48,000.
[limits]
size_ratio = 0.75

[files]
synth = "build/rat/synth.v"
def = "build/rat/final.def"
gds = "build/rat/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rat_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# The locked budgets name the scan ports only in shift mode. In func they are held by
# case analysis and keep the decode budget, so every endpoint stays constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
