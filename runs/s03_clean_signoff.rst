make signoff from a clean checkout
==================================

We ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of commit
62e9e94 with an empty build folder. It rebuilt the whole block from the
committed files (synthesis, floorplan, placement, clock tree, routing, GDS
and the hand-off views), ran the sign-off command and then every check of
our own. It took 39 minutes.

The sign-off command gave the same verdict as the recorded run, and its
figures matched ``runs/signoff.csv``::

    PASS  record      17 of 17 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    SIGNOFF OPEN doubs_prp (not signed off): 28 passed; open: mutants

Our own checks all passed on the rebuilt layout:

* scan shift through all eight chains of the placed netlist
* four-state power-up, RTL and placed netlist
* clock sequence, RTL and placed netlist
* clock trees and crossings: at SS, insertion and skew 270.7/53.1 ps on
  clk_core, 260.7/29.8 ps on clk_div2 and 266.1/40.7 ps on clk_div4, worst
  crossing 48.5 ps, with the SRAM clock pins counted
* idle power: 3.48 mW against 27.74 mW busy, 12.5%
* SLVT share, floorplan, pin sides, scan chains, routing layers and outline
  (core 227.18 x 151.47 um, 1.500)
* hand-off views loaded and held to the LEF's pins

The target ends with ``FAIL signoff`` because it counts only SIGNOFF PASS as
passed, and the mutation bar is open. The clock trees and timing came out
the same as in the main build, so the flow repeats from committed files.
