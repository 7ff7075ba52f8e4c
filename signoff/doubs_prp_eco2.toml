include = "signoff/doubs_prp.limits.toml"
design = "build/eco2/src/design.json"
patience = 3

[files]
synth = "build/doubs_prp_eco2/results/1_synth.v"
def = "build/doubs_prp_eco2/route/doubs_prp.def"
gds = "build/doubs_prp_eco2/route/doubs_prp.gds"

# THE START
# Release 1.1's routed database, which the top level now holds: its ports,
# pins and their order, outline, clock trees and every placed cell stay as
# they are.
[frozen]
start = "build/doubs_prp_eco/route/doubs_prp.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_2178_", "_2180_", "hold6250", "load_slew1078",
          "load_slew1269", "load_slew1270", "load_slew1281", "rebuffer3256",
          "rebuffer3302", "rebuffer3303", "rebuffer3309", "rebuffer3412",
          "rebuffer3413", "rebuffer3418", "rebuffer3420", "rebuffer3421",
          "rebuffer3563", "rebuffer3564", "rebuffer4846", "remap3749",
          "remap3750", "remap4727", "remap4728", "remap4729",
          "remap4730", "u_accum._2272_", "u_accum._2280_", "u_accum._2283_",
          "u_accum._2290_", "u_accum._2484_", "u_accum._2485_", "u_accum._2613_",
          "u_accum._2615_", "u_accum._2616_", "u_accum._2617_", "u_accum._2618_",
          "u_accum._2620_", "u_accum._2621_", "u_accum._2624_", "u_accum._2625_",
          "u_accum._2627_", "u_accum._2628_", "u_accum._2671_", "u_accum._2672_",
          "u_accum._2675_", "u_accum._2676_", "u_accum._2678_", "u_accum._2680_",
          "u_accum._2682_", "u_accum._2683_", "u_accum._2684_", "u_accum._2685_",
          "u_accum._2686_", "u_accum._2687_", "u_accum._2688_", "u_accum._2689_",
          "u_accum._2696_", "u_accum._2700_", "u_accum._2703_", "u_accum._2907_",
          "u_accum._2908_", "u_accum._2909_", "u_accum._2910_", "u_accum._2911_",
          "u_accum._2912_", "u_accum._2913_", "u_accum._2914_", "u_accum._2915_",
          "u_accum._2916_", "u_accum._2917_", "u_accum._2918_", "u_accum._2919_",
          "u_accum._2920_", "u_accum._2921_", "u_accum._2922_", "u_accum._2923_",
          "u_accum._2924_", "u_accum._2925_", "u_accum._2926_", "u_accum._2927_",
          "u_accum._2935_", "u_accum._2970_", "u_accum._2972_", "u_accum._2974_",
          "u_accum._2976_", "u_accum._2977_", "u_accum._2978_", "u_accum._2980_",
          "u_accum._2982_", "u_accum._2984_", "u_accum._2985_", "u_accum._2986_",
          "u_accum._2987_", "u_accum._2988_", "u_accum._2989_", "u_accum._2990_",
          "u_accum._3149_", "u_accum._3152_", "u_accum._3153_", "u_accum._3154_",
          "u_accum._3155_", "u_accum._3156_", "u_accum._3157_", "u_accum._3158_",
          "u_accum._3159_", "u_accum._3160_", "u_accum._3161_", "u_accum._3162_",
          "u_accum._3163_", "u_accum._3164_", "u_accum._3165_", "u_accum._3166_",
          "u_accum._3167_", "u_accum._3168_", "u_accum._3169_", "u_accum._3173_",
          "u_accum._3174_", "u_accum._3175_", "u_accum._3179_", "u_accum._3180_",
          "u_accum._3181_", "u_accum._3182_", "u_accum._3183_", "u_accum._3184_",
          "u_accum._3185_", "u_accum._3186_", "u_accum._3187_", "u_accum._3188_",
          "u_accum._3189_", "u_accum._3190_", "u_accum._3196_", "u_accum._3197_",
          "u_accum._3206_", "u_accum._3220_", "u_accum._3296_", "u_accum._3297_",
          "u_accum._3298_", "u_accum._3300_", "u_accum._3301_", "u_accum._3302_",
          "u_accum._3303_", "u_accum._3304_", "u_accum._3305_", "u_accum._3306_",
          "u_accum._3307_", "u_accum._3308_", "u_accum._3336_", "u_accum._3339_",
          "u_accum._3340_", "u_accum._3341_", "u_accum._3342_", "u_accum._3343_",
          "u_accum._3344_", "u_accum._3345_", "u_accum._3346_", "u_accum._3347_",
          "u_accum._3348_", "u_accum._3349_", "u_accum._3350_", "u_accum._3425_",
          "u_accum._3426_", "u_loops._4149_", "u_loops._4150_", "u_loops._4151_",
          "u_loops._4152_", "u_loops._4154_", "u_loops._4155_", "u_loops._4156_",
          "u_loops._4157_", "u_loops._4158_", "u_loops._4240_", "u_loops._4241_",
          "u_loops._4600_", "u_loops._4615_", "u_loops._4616_", "u_loops._4617_",
          "u_loops._4812_", "u_loops._4857_", "u_loops._4858_", "u_loops._5146_",
          "u_loops._5147_", "u_loops._5181_", "u_loops._5182_", "u_loops._5183_",
          "u_loops._5184_", "u_loops._5185_", "u_loops._5186_", "u_loops._5187_",
          "u_loops._5369_", "u_loops._5374_", "u_loops._5378_", "u_loops._5379_",
          "u_loops._5380_", "u_loops._5381_", "u_loops._5382_", "u_loops._5383_",
          "u_loops._5384_", "u_loops._5385_", "u_loops._5386_", "u_loops._5387_",
          "u_loops._5388_", "u_loops._5389_", "u_loops._5390_", "u_loops._5391_",
          "u_loops._5392_", "u_loops._5393_", "u_loops._5394_", "u_loops._5395_",
          "u_loops._5396_", "u_loops._5397_", "u_loops._5398_", "u_loops._5427_",
          "u_loops._5428_", "u_loops._5429_", "u_loops._5467_", "u_loops._5468_",
          "u_loops._5548_", "u_loops._5551_", "u_loops._5552_", "u_loops._5553_",
          "u_loops._5554_", "u_loops._5555_", "u_loops._5556_", "u_loops._5557_",
          "u_loops._5558_", "u_loops._5559_", "u_loops._5560_", "u_loops._5562_",
          "u_loops._5563_", "u_loops._5564_", "u_loops._5565_", "u_loops._5566_",
          "u_loops._5567_", "u_loops._5568_", "u_loops._5569_", "u_loops._5570_",
          "u_loops._5571_", "u_loops._5572_", "u_loops._5573_", "u_loops._5574_",
          "u_loops._5575_", "u_loops._5576_", "u_loops._5577_", "u_loops._5578_",
          "u_loops._5582_", "u_loops._5583_", "u_loops._5584_", "u_loops._5585_",
          "u_loops._5586_", "u_loops._5587_", "u_loops._5588_", "u_loops._5589_",
          "u_loops._5590_", "u_loops._5591_", "u_loops._5592_", "u_loops._5601_",
          "u_loops._5603_", "u_loops._5607_", "u_loops._5610_", "u_loops._5612_",
          "u_loops._5615_", "u_loops._5620_", "u_loops._5623_", "u_loops._5627_",
          "u_loops._5629_", "u_loops._5632_", "u_loops._5633_", "u_loops._5640_",
          "u_loops._5645_", "u_loops._5648_", "u_loops._5649_", "u_loops._5650_",
          "u_loops._5651_", "u_loops._5652_", "u_loops._5653_", "u_loops._5654_",
          "u_loops._5655_", "u_loops._5656_", "u_loops._5657_", "u_loops._5658_",
          "u_loops._5659_", "u_loops._5660_", "u_loops._5661_", "u_loops._5662_",
          "u_loops._5663_", "u_loops._5664_", "u_loops._5665_", "u_loops._5666_",
          "u_loops._5667_", "u_loops._5668_", "u_loops._5669_", "u_loops._5670_",
          "u_loops._5671_", "u_loops._5672_", "u_loops._5673_", "u_loops._5674_",
          "u_loops._5675_", "u_loops._5676_", "u_loops._5677_", "u_loops._5678_",
          "u_loops._5679_", "u_loops._5680_", "u_loops._5681_", "u_loops._5682_",
          "u_loops._5683_", "u_loops._5684_", "u_loops._5685_", "u_loops._5686_",
          "u_loops._5687_", "u_loops._5688_", "u_loops._5689_", "u_loops._5690_",
          "u_loops._5691_", "u_loops._5692_", "u_loops._5693_", "u_loops._5694_",
          "u_loops._5695_", "u_loops._5696_", "u_loops._5697_", "u_loops._5698_",
          "u_loops._5699_", "u_loops._5700_", "u_loops._5701_", "u_loops._5702_",
          "u_loops._5703_", "u_loops._5704_", "u_loops._5705_", "u_loops._5706_",
          "u_loops._5707_", "u_loops._5708_", "u_loops._5709_", "u_loops._5710_",
          "u_loops._5711_", "u_loops._5712_", "u_loops._5713_", "u_loops._5714_",
          "u_loops._5715_", "u_loops._5716_", "u_loops._5717_", "u_loops._5718_",
          "u_loops._5719_", "u_loops._5720_", "u_loops._5721_", "u_loops._5722_",
          "u_loops._5723_", "u_loops._5724_", "u_loops._5725_", "u_loops._5726_",
          "u_loops._5727_", "u_loops._5728_", "u_loops._5729_", "u_loops._5730_",
          "u_loops._5731_", "u_loops._5732_", "u_loops._5733_", "u_loops._5734_",
          "u_loops._5735_", "u_loops._5736_", "u_loops._5737_", "u_loops._5738_",
          "u_loops._5739_", "u_loops._5740_", "u_loops._5741_", "u_loops._5742_",
          "u_loops._5743_", "u_loops._5744_", "u_loops._5745_", "u_loops._5746_",
          "u_loops._5747_", "u_loops._5748_", "u_loops._5749_", "u_loops._5750_",
          "u_loops._5751_", "u_loops._5752_", "u_loops._5753_", "u_loops._5754_",
          "u_loops._5755_", "u_loops._5756_", "u_loops._5757_", "u_loops._5758_",
          "u_loops._5759_", "u_loops._5760_", "u_loops._5761_", "u_loops._5762_",
          "u_loops._5763_", "u_loops._5764_", "u_loops._5765_", "u_loops._5766_",
          "u_loops._5767_", "u_loops._5768_", "u_loops._5769_", "u_loops._5770_",
          "u_loops._5771_", "u_loops._5772_", "u_loops._5774_", "u_loops._5775_",
          "u_loops._5776_", "u_loops._5777_", "u_loops._5778_", "u_loops._5779_",
          "u_loops._5780_", "u_loops._5781_", "u_loops._5782_", "u_loops._5783_",
          "u_loops._5784_", "u_loops._5785_", "u_loops._5786_", "u_loops._5787_",
          "u_loops._5788_", "u_loops._5789_", "u_loops._5790_", "u_loops._5791_",
          "u_loops._5792_", "u_loops._5793_", "u_loops._5794_", "u_loops._5795_",
          "u_loops._5796_", "u_loops._5797_", "u_loops._5798_", "u_loops._5799_",
          "u_loops._5800_", "u_loops._5801_", "u_loops._5802_", "u_loops._5803_",
          "u_loops._5804_", "u_loops._5805_", "u_loops._5806_", "u_loops._5807_",
          "u_loops._5808_", "u_loops._5809_", "u_loops._5810_", "u_loops._5813_",
          "u_loops._5815_", "u_loops._5818_", "u_loops._5819_", "u_loops._5821_",
          "u_loops._5824_", "u_loops._5825_", "u_loops._5826_", "u_loops._5827_",
          "u_loops._5828_", "u_loops._5829_", "u_loops._5830_", "u_loops._5831_",
          "u_loops._5836_", "u_loops._5837_", "u_loops._5838_", "u_loops._5839_",
          "u_loops._5840_", "u_loops._5841_", "u_loops._5842_", "u_loops._5844_",
          "u_predictor._3956_", "u_predictor._3957_", "u_predictor._3958_", "u_predictor._4342_",
          "u_predictor._4343_", "u_predictor._4344_", "u_predictor._4615_", "u_predictor._4652_",
          "u_predictor._4654_", "u_predictor._4655_", "u_predictor._4656_", "u_predictor._4657_",
          "u_predictor._4698_", "u_predictor._4699_", "u_predictor._4824_", "u_predictor._4825_",
          "u_predictor._4826_", "u_predictor._4827_", "u_predictor._4828_", "u_predictor._4829_",
          "u_predictor._4830_", "u_predictor._4831_", "u_predictor._4832_", "u_predictor._4833_",
          "u_predictor._4834_", "u_predictor._4835_", "u_predictor._4836_", "u_predictor._4837_",
          "u_predictor._4838_", "u_predictor._4839_", "u_predictor._4840_", "u_predictor._4841_",
          "u_predictor._4842_", "u_predictor._4843_", "u_predictor._4844_", "u_predictor._4845_",
          "u_predictor._4846_", "u_predictor._4847_", "u_predictor._4848_", "u_predictor._4849_",
          "u_predictor._4850_", "u_predictor._4851_", "u_predictor._4852_", "u_predictor._4853_",
          "u_predictor._4854_", "u_predictor._4855_", "u_predictor._5169_", "u_predictor._5170_",
          "u_predictor._5171_", "u_predictor._5172_", "u_predictor._5253_", "u_predictor._5254_",
          "u_predictor._5255_", "u_predictor._5256_", "u_predictor._5257_", "u_predictor._5258_",
          "u_predictor._5259_", "u_predictor._5260_", "u_predictor._5261_", "u_predictor._5262_",
          "u_predictor._5263_", "u_predictor._5264_", "u_predictor._5265_", "u_predictor._5266_",
          "u_predictor._5267_", "u_predictor._5268_", "u_predictor._5269_", "u_predictor._5270_",
          "u_predictor._5271_", "u_predictor._5272_", "u_predictor._5273_", "u_predictor._5274_",
          "u_predictor._5275_", "u_predictor._5276_", "u_predictor._5277_", "u_predictor._5278_",
          "u_predictor._5279_", "u_predictor._5280_", "u_predictor._5281_", "u_predictor._5282_",
          "u_predictor._5283_", "u_predictor._5284_", "u_predictor._5285_", "u_predictor._5286_",
          "u_predictor._5287_", "u_predictor._5288_", "u_predictor._5404_", "u_predictor._5405_",
          "u_predictor._5406_", "u_predictor._5407_", "u_predictor._5408_", "u_predictor._5409_",
          "u_predictor._5410_", "u_predictor._5411_", "u_predictor._5412_", "u_predictor._5413_",
          "u_predictor._5414_", "u_predictor._5415_", "u_predictor._5416_", "u_predictor._5417_",
          "u_predictor._5418_", "u_predictor._5419_", "u_accum.event_due$_SDFFE_PP0P_", "u_clocks.all_met$_DFFE_PP_",
          "u_config.loop_written\\[0\\]$_DFFE_PP_", "u_config.loop_written\\[1\\]$_DFFE_PP_", "u_config.loop_written\\[2\\]$_DFFE_PP_", "u_config.loop_written\\[3\\]$_DFFE_PP_",
          "u_config.loop_written\\[4\\]$_DFFE_PP_", "u_config.loop_written\\[5\\]$_DFFE_PP_", "u_config.loop_written\\[6\\]$_DFFE_PP_", "u_config.loop_written\\[7\\]$_DFFE_PP_",
          "u_config.read_written$_DFFE_PP_", "u_config.tbl_written$_DFFE_PP_"]
reason = "release 1.2 is a functional ECO on release 1.1's routed database; the 554 gates listed are those whose outputs the change replaced (the old combined-reset terms of the divided domains, the accumulator's record and event logic, and the input logic of the 264 loop-state capture registers of the predictor and the loops, which take their new cones whole), and they drive nothing after it; the twelve registers are the new sinks, each on an existing leaf net of its clock branch (build/doubs_prp_eco2/reports/eco_diff.rpt and eco_registers.rpt list them)"

# ECO TARGETS
# The bounds are those of the patch that the comparison and its proof give:
# 593 gates and 12 registers of the new netlist, 17 buffers on scan hops
# longer than 30 um and 5 repair buffers on new nets with many loads are
# added, 554 gates of the start are left driving nothing, and no start cell
# moves or changes size. 2,130 nets are routed again: the 1,428 whose wires
# the stage took up (every net of a new cell, every net that gained or lost
# a pin, and the nets that the repair buffers split), and 702 neighbours
# that the detailed router moved aside for the new wires.
[[goal]]
figure = "cells_added"
max = 627

[[goal]]
figure = "cells_removed"
max = 554

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2130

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
model = ["build/eco2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco2/src/tb/models/fakeram7_64x256.v"]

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

# RELEASE 1.1'S FAULT
# Release 1.1's loop-state rule, planted in the patched copy, takes a
# loop-state entry as valid whenever its start number matches; the runs with
# planted power-up content and with start numbers repeated after a combined
# reset must fail on it.
[[fault]]
patch = "eco/fault_1_1.patch"
fails = "bench"
