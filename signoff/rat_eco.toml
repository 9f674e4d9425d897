include = "signoff/rat.limits.toml"
design = "build/eco/design.json"
patience = 3

# The locked planned size of 96,000 cells is twice the specification's 48,000, so the bar
# on the synthesized netlist is tightened to 1.5 times 48,000, as for revision A.
[limits]
size_ratio = 0.75

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# REVISION B ON THE ROUTED REVISION A
[frozen]
start = "build/rat/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B is a functional ECO on the routed revision A, whose outline, pins and clock tree stay as they are"

# The specification allows at most 2% of the instances to be added, moved or resized. The bar
# counts against the 47,427 cells of the revision-A synthesis, which the routed database exceeds.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved + cells_resized"
max = 948
