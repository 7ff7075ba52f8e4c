include = "signoff/doubs_prp.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/doubs_prp_eco/results/1_synth.v"
def = "build/doubs_prp_eco/route/doubs_prp.def"
gds = "build/doubs_prp_eco/route/doubs_prp.gds"

# THE START
# Release 1.0's routed database, which the top level already holds: its
# ports, pins and their order, outline, clock trees and every placed cell
# stay as they are.
[frozen]
start = "build/doubs_prp/route/doubs_prp.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_replica._2837_", "u_replica._3594_", "u_replica._3605_", "u_replica._3905_", "u_replica._3906_",
          "u_replica._3907_", "u_replica._3958_", "u_replica._4115_", "u_replica._4116_", "u_replica._4117_",
          "u_replica._4119_"]
reason = "release 1.1 is a functional ECO on release 1.0's routed database; the eleven gates listed computed the replica writer's old consume, next-state and skid-enable terms, which the ECO replaces, and drive nothing after it (build/doubs_prp_eco/reports/eco_diff.rpt lists them)"

# ECO TARGETS
# The bounds are those of the patch that the comparison gives: five nets of
# the replica writer take new functions, built from 16 gates of the new
# netlist, and 11 gates of the start are left driving nothing. No start cell
# moves or changes size. The nets rerouted are the 61 whose pins changed (16
# new, 11 that go with the removed gates, 34 that gained or lost a pin) and
# four neighbours that the detailed router moved aside for the new wires.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 65

[[mode]]
name = "func"
sdc = ["constraints/doubs_prp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doubs_prp_shift.sdc"]

# PORT DRIVERS AND LOADS
# Every input, clocks included, is driven by a BUFx4 and every output sees
# 4 fF, in both modes.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In the functional mode scan_en = 0 blocks the chains, so the scan ports
# only need a budget that any flop meets against the core clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In the shift mode the tester drives and samples every port with 30% of the
# shift period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement; the RTL declares the scan ports and ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_div2_n", "rst_div4_n"]
modes = ["func"]
reason = "each domain's reset pin is asynchronous and enters a two-flop synchronizer on its own free branch"

# RELEASE 1.0'S FAULT
# The 1.0 writer, planted in the patched copy, takes a header cut by a core
# reset as a new packet; the reset_core run must fail on it.
[[fault]]
patch = "eco/fault_1_0.patch"
fails = "bench"
