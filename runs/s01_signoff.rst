First full sign-off run
=======================

We ran ``signoff run signoff/doubs_prp.toml`` on the layout of run 3 (commit
d41ae8c, eight cores, 20 minutes) in both modes and with every check. It
printed this summary::

    PASS  placement    4 of 4     PASS  size         2 of 2
    PASS  grid         7 of 7     PASS  structure    6 of 6
    PASS  design      14 of 14    PASS  equiv        6 of 6
    PASS  crossings    3 of 3     PASS  parasitics   3 of 3
    PASS  electrical  13 of 13    PASS  slack       36 of 36
    PASS  corners     11 of 11    PASS  lvs          7 of 7
    PASS  bench       16 of 16    PASS  macros      15 of 15
    PASS  coverage     3 of 3     PASS  power        3 of 3
    PASS  exceptions   3 of 3     PASS  clocks      16 of 16
    PASS  constrained 19 of 19    PASS  sdc         21 of 21
    PASS  routing      5 of 5     PASS  ir           2 of 2
    PASS  gatesim     24 of 24    PASS  drc          3 of 3
    OPEN  mutants      1 of 2     PASS  rtl          7 of 7
    PASS  goals        2 of 2     ERROR record       0 of 1
    SIGNOFF FAIL doubs_prp (not signed off): 27 passed; failed: record;
    open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Two items stand between this run and a sign-off:

* mutants: 24 of 30 caught in the draw over all modules, against 26 needed
  (19 of 20 in control logic, which passes). The survivors and the reason
  for each are listed in ``signoff/pending``.
* record: ``runs/signoff.csv`` did not exist yet. It is written by a run with
  ``--record`` on the final layout.

The main figures are below. SS is 0.63 V and 100 C, and FF is the fast
corner. The macros' views are typical only, so every figure that rests on them
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +22.7 / +290.1 / +330.8 ps
   * - hold slack, func, SS / TT / FF
     - +32.0 / +21.6 / +13.1 ps
   * - hold slack, shift, FF
     - +6.9 ps
   * - clock latency (largest mean, SS) / skew / clock-pin slew
     - 267 ps / 33.1 ps / 33.0 ps
   * - port skew
     - 11.9 ps
   * - static IR drop
     - 11.1 mV, 1.58%
   * - power over the workload (TT)
     - 69.1 mW, of which macros 45.5 mW
   * - placed cells / registers
     - 61,550 / 13,158
   * - core
     - 228.474 x 152.280 um, 57.0% utilization
   * - DRC
     - 0 violations, and 38,383 markers in the 12 rules that stock blocks
       also break, which are not judged
   * - coverage
     - 99.1% of lines, 97.6% of branches
   * - bench
     - symbol_cycles 8,264, switch_cycles 9

The crossing check searched the functional mode only, because the shift mode
only shifts the chains. The DRC deck ran on 77 of the die's 384 windows, as the
command draws them. LVS traced the GDS's metal and vias to the cells' pins,
since ASAP7 has no LVS deck, and took the macros as their LEF pins.
