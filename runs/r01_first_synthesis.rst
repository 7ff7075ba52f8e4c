First synthesis and the choice of LAGS
======================================

The first synthesis of the whole block ran at ``LAGS = 48`` (commit 87c680c
with the integration fixes, slow-corner libraries of the three thresholds,
every register kept). It gave 63,908 cells and 14,949 registers, against the
planned 52,000 placed cells:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at LAGS 48
     - cells at LAGS 32 (run 2)
     - architecture's estimate at 64
   * - prp_correlator
     - 23,833
     - 16,100
     - 26,000
   * - prp_resampler
     - 6,113
     - 6,264
     - 7,000
   * - prp_ring
     - 6,005
     - 6,178
     - 2,500
   * - prp_derotator
     - 4,778
     - 4,848
     - 6,000
   * - prp_sequencer
     - 3,581
     - 3,592
     - 1,500
   * - prp_predictor
     - 3,500
     - 3,511
     - 3,500
   * - prp_report
     - 3,312
     - 3,322
     - 1,000
   * - prp_loops
     - 3,297
     - 3,283
     - 3,000
   * - prp_replica
     - 2,998
     - 2,849
     - 1,500
   * - prp_config
     - 2,676
     - 2,672
     - 1,500
   * - prp_accum
     - 2,420
     - 2,443
     - 1,500
   * - prp_sample_in
     - 1,292
     - 1,283
     - 800
   * - whole block
     - 63,908
     - 56,448
     -

A lane costs about 480 cells in the netlist (23,833 against 16,100 for 16
lanes), more than the plan's 330. The two 26-bit accumulators are built in
segments of at most ten bits to meet 1 GHz, and the kit's flops give only an
inverted output. The units that do not scale came out at about 40,000 cells
instead of the plan's 35,000, mostly the ring's four-word window, the
report's token store and the sequencer's per-slot records.

Decision. Even at the lowest accepted value, 32 lags, the block holds 56,448
cells after synthesis and 58,032 placed standard cells (run 2), so ``LAGS`` is
set to 32 and the planned size is corrected to about 58,000 placed cells. No
function was cut. The test vectors were generated again for 32 lags and all
twelve testbench runs pass.

The first placement at 48 lags missed the core clock by 121.9 ps. Its worst
paths ran from the div4 staging register of the symbol number through the
sequencer's drop compare into its wait counter in one core cycle::

    Startpoint: u_predictor.stage_sym[3]$_DFFE_PP_
    Endpoint: u_sequencer.wait_count[12]$_DFFE_PP_
      1061.05   data arrival time
      -121.85   slack (VIOLATED)

Both sides of that compare are stable for several cycles before a slot is
checked, so the compare result is now registered (commit 7fd4edc).
