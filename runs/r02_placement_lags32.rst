Placement at LAGS 32
====================

We ran synthesis, floorplan, power grid, scan swap and stitching, and
placement of the block at ``LAGS = 32`` (commit 81d40b6, eight threads, about
two minutes in all).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 56,448 (13,158 registers)
   * - placed standard cells
     - 58,032, with 4,738 taps and 9 macros
   * - core
     - 228.366 x 152.280 um, sized for 53% at the netlist's area
   * - utilization after placement
     - 56%
   * - scan chains
     - 8, of 1,644 and 1,645 flops
   * - setup WNS / TNS (SS, ideal clocks)
     - -2.6 ps / -2.6 ps
   * - hold WNS (SS, ideal clocks)
     - +3.5 ps

The one failing endpoint is again on the staged symbol number, now into the
sequencer's "older replica" flags::

    Startpoint: u_predictor.stage_sym[1]$_DFFE_PP_
    Endpoint: u_sequencer.older1$_DFF_P_
    Path Group: clk_core
      -2.63   slack (VIOLATED)

That is within the 5% of the period that the placement stage allows, so the
flow goes on to the clock tree. The placement check found the three reset
synchronizers' first stages without a clocked arrival. They are bounded by
``set_max_delay`` from their pins, which the check now accepts, and the check
was seen to fail with that bound removed. ``signoff run --early`` on the placed
DEF passed lock, placement (taps), sdc, constrained and exceptions.

Not run here: the clock tree, routing, extraction and the fast corner.
