include = "signoff/doubs_prp.limits.toml"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/doubs_prp_eco3/results/1_synth_paired.v"
def = "build/doubs_prp_eco3/route/doubs_prp.def"
gds = "build/doubs_prp_eco3/route/doubs_prp.gds"

# THE START
# Release 1.2's routed database, which the top level holds: its ports, pins
# and their order, outline, clock trees and every placed cell stay as they
# are.
[frozen]
start = "build/doubs_prp_eco2/route/doubs_prp.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_2186_", "_2187_", "_2188_", "_2189_", "rebuffer2065", "u_config._2875_",
          "u_correlator._24930_", "u_correlator._24931_", "u_correlator._24932_",
          "u_correlator._24933_", "u_correlator._24934_", "u_correlator._26768_",
          "u_correlator._26769_", "u_correlator._26770_", "u_correlator._26771_",
          "u_correlator._26773_", "u_correlator._26774_", "u_correlator._26775_",
          "u_loops._4246_", "u_loops._4247_", "u_loops._4249_", "u_sequencer._4031_",
          "u_sequencer._4599_", "u_sequencer._4607_", "u_sequencer._4871_",
          "u_sequencer._4872_", "u_sequencer._4873_", "u_sequencer._4913_",
          "u_sequencer._4914_", "u_sequencer._4915_", "u_sequencer._4916_",
          "u_sequencer._4938_", "u_sequencer._4939_", "u_sequencer._4940_",
          "u_sequencer._4942_", "u_sequencer._4944_", "u_sequencer._5322_",
          "u_sequencer._5323_", "u_sequencer._5326_", "u_sequencer._5352_",
          "u_sequencer._5353_", "u_sequencer._5354_", "u_sequencer._5355_",
          "u_sequencer._5356_", "u_sequencer._5357_", "u_sequencer._5358_",
          "u_sequencer._5359_", "u_sequencer._5360_", "u_sequencer._5361_",
          "u_sequencer._5362_", "u_sequencer._5363_", "u_sequencer._5364_",
          "u_config.held_q$_SDFFE_PP0P_", "u_sequencer.dump_due$_SDFFE_PP0P_",
          "u_sequencer.lost_dump$_SDFFE_PP0P_"]
reason = "release 1.4 is a functional ECO on release 1.2's routed database; the 52 gates listed are those whose outputs the change replaced (the reset terms of the correlator's shadow status and information, the sequencer's in-flight, lost and rescue-record terms, the loops' token request and occasion acknowledge, the reset flag's input and the core activity term that takes the sequencer's busy), and they drive nothing after it; the test_mode port's net now drives one buffer at the port, which drives its loads; the three registers are the new sinks, each on an existing leaf net of its clock branch (build/doubs_prp_eco3/reports/eco_diff.rpt and eco_registers.rpt list them)"

# ECO TARGETS
# The bounds are those of the patch that the comparison and its proof give:
# 105 gates and 3 registers of the new netlist, 3 buffers on scan hops
# longer than 30 um, the buffer of the test_mode port and 9 repair buffers on
# new nets with many loads are added, 52 gates of the start are left driving
# nothing, and no start cell moves or changes size. 455 nets are routed
# again: the 373 whose wires the stage took up (every net of a new cell, every
# net that gained or lost a pin, and the nets that the buffers split) and 82
# neighbours that the detailed router moved aside for the new wires.
[[goal]]
figure = "cells_added"
max = 121

[[goal]]
figure = "cells_removed"
max = 52

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 455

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
model = ["build/eco3/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco3/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco3/src/tb/models/fakeram7_64x256.v"]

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

# RELEASE 1.2'S FAULTS
# Each fix of release 1.4, undone in the patched copy, must make the bench
# fail: the reset flag's condition of release 1.2, the token request that
# only the combined reset clears, the occasion event taken during the
# loops' reset, and the slot hand-over that a core reset can repeat or
# lose.
[[fault]]
patch = "eco/fault_1_2_flag.patch"
fails = "bench"

[[fault]]
patch = "eco/fault_1_2_token.patch"
fails = "bench"

[[fault]]
patch = "eco/fault_1_2_event.patch"
fails = "bench"

[[fault]]
patch = "eco/fault_1_2_shadow.patch"
fails = "bench"
