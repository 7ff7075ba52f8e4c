Clock tree, routing and GDS
===========================

This was the first pass from placement to GDS (commit d41ae8c, eight
threads). The clock tree took 27 s, routing 24 s and GDS about a minute. Both
corners were loaded for repair, each with its own RC.

Clock tree. We built one tree of BUFx12 from ``clk_core`` through the six
root gates, with a skew bound of 40 ps and no copies of the root gates, since
a copied gate would carry no generated clock. The SRAM clock pins were taken
off before the tree and each hung afterwards on a buffer of its own, on the
tree net closest to 25 ps ahead of its domain's registers. Latency of the
register clock pins after routing, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS mean / max / skew
     - FF mean / max / skew
   * - clk_core
     - 8,828
     - 248 / 272 / 33.7
     - 149 / 166 / 25.9
   * - clk_div2
     - 1,235
     - 252 / 258 / 18.4
     - 150 / 154 / 11.7
   * - clk_div4
     - 3,095
     - 250 / 253 / 7.3
     - 149 / 153 / 8.2

The skew across crossings is at most 32.7 ps at SS (core and div2) and
23.5 ps at FF. Every figure is inside the specification's 350 ps, 420 ps and
80 ps.

The SRAM clock lead missed its 25 ps aim in both directions (SS, from the
clock report after the tree)::

    u_ring.u_bank0.u_mem/clk     clk_core      221.0      44.9
    u_ring.u_bank2.u_mem/clk     clk_core      257.3       8.7
    u_accum.u_bank0.u_mem/clk    clk_div2      275.4      -6.5
    u_config.u_table.u_mem/clk   clk_div4      235.9      29.6

The accumulation banks already hang on the div2 idle gate's own output net
and cannot be earlier there. Hold at the macros was met anyway, with
1,207 hold buffers at the tree and 743 at global route, most of them on the
scan shift paths.

Routing. Signals were routed on M2 to M7 and clock trunks on M5 to M7. The
first global route overflowed 9,334 tracks on 3,313 edges, and rip-up cleared
it to none. The tightest spot is at ring bank 2's pin edge. Detailed routing
ended with no DRC marker and no antenna violation (the kit's LEFs carry no
antenna rules).

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS, after the tree and repair
     - +14.4
     - +33.6
   * - FF, after the tree and repair
     - +269.9
     - +15.0
   * - SS, routed and extracted
     - +16.8
     - +32.3
   * - FF, routed and extracted
     - +315.0
     - +13.1

The routed block holds 61,550 logic cells, 4,738 taps, 9 macros and 85,993
fill and decap cells, at 57.0% utilization from 53% at the floorplan. SLVT
cells are 3.4% of the logic. The macros' timing views are typical only, so
every figure that rests on them is an estimate.

The core is 228.474 x 152.280 um, sized again at 53% from this run's netlist,
which followed the change of the accumulation bank layout.

Not run here: the sign-off command's extraction and timing, DRC and LVS
decks. The threaded tree builder chose different taps from run to run, so the
SRAM leads move by up to 20 ps between runs.
