Sign-off run on the frozen RTL
==============================

We ran ``signoff run signoff/doubs_prp.toml --record`` on the layout of run 4
(RTL of commit 705ea29, configuration of commit 459b9f2, six cores,
25 minutes) in both modes and with every check. The figures went into
``runs/signoff.csv``. It printed this summary::

    PASS  lock         2 of 2     PASS  placement    4 of 4
    PASS  structure    6 of 6     PASS  size         2 of 2
    PASS  grid         7 of 7     PASS  design      14 of 14
    PASS  crossings    3 of 3     PASS  lvs          7 of 7
    PASS  equiv        6 of 6     PASS  coverage     3 of 3
    PASS  routing      5 of 5     PASS  bench       16 of 16
    PASS  macros      15 of 15    PASS  parasitics   3 of 3
    PASS  electrical  13 of 13    PASS  slack       36 of 36
    PASS  corners     11 of 11    PASS  power        3 of 3
    PASS  rtl          7 of 7     PASS  ir           2 of 2
    PASS  gatesim     24 of 24    PASS  constrained 19 of 19
    PASS  exceptions   3 of 3     PASS  clocks      16 of 16
    PASS  sdc         21 of 21    PASS  drc          3 of 3
    OPEN  mutants      1 of 2     PASS  goals        2 of 2
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF OPEN doubs_prp (not signed off): 27 passed; open: mutants

The one open item is the mutation bar: 23 of 30 caught over all modules
(26 needed), 19 of 20 in control logic. A new survivor (18) holds a replica
buffer's new capture gate open. Like survivor 1, it makes a wrapper capture in
cycles whose data no reader takes. The survivors and their reasons stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +33.7 / +278.8 / +321.0 ps
   * - hold slack, func, SS / TT / FF
     - +29.6 / +20.9 / +13.0 ps
   * - hold slack, shift, FF
     - +13.0 ps
   * - clock latency (largest mean) / skew / clock-pin slew
     - 259 ps / 31.4 ps / 27.1 ps
   * - port skew
     - 10.4 ps
   * - static IR drop
     - 10.5 mV, 1.50%
   * - power over the workload (TT)
     - 68.7 mW, of which macros 45.5 mW
   * - placed cells / registers
     - 60,012 / 13,158
   * - core
     - 227.178 x 151.470 um, 57.3% utilization
   * - DRC
     - 0 violations, and 37,476 markers in the rules that stock blocks also
       break
   * - coverage
     - 99.1% of lines, 97.6% of branches

Our own checks on the same layout (``make signoff`` runs them after the
command) all pass: scan shift through the eight chains, four-state power-up
on the RTL and the placed netlist, clock sequence, clock trees and crossings
(insertion at most 270.7 ps at SS, skew at most 29.5 ps among the registers
of a domain and 48.5 ps across crossings with the SRAM pins counted), idle
power 12.5%, SLVT 5.0%, floorplan and scan targets, hand-off views.

The macros' views are typical only, so every figure that rests on them is an
estimate.
