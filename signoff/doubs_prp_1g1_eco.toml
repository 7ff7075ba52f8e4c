include = "signoff/doubs_prp_1g1.limits.toml"
design = "build/1g1_eco/design.json"
patience = 3

[files]
synth = "build/doubs_prp_1g1_eco/results/1_synth_paired.v"
def = "build/doubs_prp_1g1_eco/route/doubs_prp.def"
gds = "build/doubs_prp_1g1_eco/route/doubs_prp.gds"

# THE START
# Release 1.3's routed database, which the 1.1 GHz product's top level holds:
# its ports, pins and their order, outline, clock trees and every placed cell
# stay as they are.
[frozen]
start = "build/doubs_prp_1g1/route/doubs_prp.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_2184_", "_2193_", "_2194_", "_2195_", "u_config._3317_", "u_correlator._28283_",
          "u_correlator._28299_", "u_correlator._28300_", "u_correlator._28301_",
          "u_correlator._28302_", "u_correlator._28303_", "u_correlator._28304_",
          "u_correlator._28305_", "u_correlator._28306_", "u_correlator._28307_",
          "u_correlator._28308_", "u_correlator._28309_", "u_loops._4550_", "u_loops._4962_",
          "u_sequencer._4929_", "u_sequencer._4930_", "u_sequencer._4931_", "u_sequencer._4932_",
          "u_sequencer._4933_", "u_sequencer._4934_", "u_sequencer._4935_", "u_sequencer._4941_",
          "u_sequencer._4997_", "u_sequencer._4998_", "u_sequencer._4999_", "u_sequencer._5001_",
          "u_sequencer._5002_", "u_sequencer._5003_", "u_sequencer._5006_", "u_sequencer._5007_",
          "u_sequencer._5008_", "u_sequencer._5009_", "u_sequencer._5010_", "u_sequencer._5011_",
          "u_sequencer._5012_", "u_sequencer._5013_", "u_sequencer._5014_", "u_sequencer._5015_",
          "u_sequencer._5049_", "u_config.held_q$_SDFFE_PP0P_",
          "u_sequencer.dump_due$_SDFFE_PP0P_", "u_sequencer.lost_dump$_SDFFE_PP0P_"]
reason = "release 1.5 is a functional ECO on release 1.3's routed database; the 44 gates listed are those whose outputs the change replaced (the reset terms of the correlator's shadow status and information, the sequencer's in-flight, lost and rescue-record terms, the loops' token request and occasion acknowledge, the reset flag's condition and the core activity term that takes the sequencer's busy), and they drive nothing after it; the three registers are the new sinks, each on an existing leaf net of its clock branch (build/doubs_prp_1g1_eco/reports/eco_diff.rpt and eco_registers.rpt list them)"

# ECO TARGETS
# The bounds are those of the patch that the comparison and its proof give:
# 106 gates and 3 registers of the new netlist and 2 buffers on scan hops
# longer than 30 um are added, 44 gates of the start are left driving
# nothing, and no start cell moves or changes size. 380 nets are routed
# again: the 320 whose wires the stage took up (every net of a new cell and
# every net that gained or lost a pin) and 60 neighbours that the detailed
# router moved aside for the new wires.
[[goal]]
figure = "cells_added"
max = 111

[[goal]]
figure = "cells_removed"
max = 44

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 380

[[mode]]
name = "func"
sdc = ["constraints/doubs_prp_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/doubs_prp_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# POWER AND DROP
# At the slow corner, where the specification's targets stand.
[power]
corner = "SS"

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
model = ["build/1g1_eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/1g1_eco/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/1g1_eco/src/tb/models/fakeram7_64x256.v"]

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

# RELEASE 1.3'S FAULTS
# Each fix that release 1.5 takes over release 1.3, undone in the patched
# copy, must make the bench fail at 0.909 ns: the reset flag's condition of
# release 1.3, the token request that only the combined reset clears, the
# occasion event taken during the loops' reset, and the slot hand-over that
# a core reset can repeat or lose.
[[fault]]
patch = "eco/fault_1_3_flag.patch"
fails = "bench"

[[fault]]
patch = "eco/fault_1_3_token.patch"
fails = "bench"

[[fault]]
patch = "eco/fault_1_3_event.patch"
fails = "bench"

[[fault]]
patch = "eco/fault_1_3_shadow.patch"
fails = "bench"
