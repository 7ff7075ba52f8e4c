The 1.1 GHz grade from synthesis to the routed database
========================================================

``make grade`` builds the grade (release 1.3) in ``build/doubs_prp_1g1``
from the grade's sources (release 1.2's RTL and the reset-flag fix) with
``clk_core`` at 909 ps, following the implementation plan (run record
"Implementation plan of the 1.1 GHz grade"). The figures below are from the
build of commit 5fb3b1a, which ``make signoff`` of the README's commit
rebuilds; the stage reports are in ``reports/``. Every layout stage of this
build times with the sign-off comparisons' timer settings and both corners;
the slack is the flow's own, on its placement, global-route or extracted
parasitics. The whole flow takes about 80 s at 8 threads, so each change was
judged on a full build.

Synthesis
---------

With registers, latches, clock gates and the four RVT XOR2 and XNOR2 cells
barred from use, synthesis gave 55,360 cells (13,170 registers) and an
estimated miss of 53 ps at 909 ps, on ``u_accum.rp_ack`` into the clock
unit's activity register. Release 1.2 has 60,090 placed cells and the
ceiling is 104,000. The routed grade has 60,343 logic cells, 4,718 taps and
the nine macros; utilization is 57.5% of the core with taps and macros.

Trials, before the XOR cells were barred (estimate of synthesis at 909 ps):

.. list-table::
   :header-rows: 1

   * - thresholds
     - cells
     - estimated slack
   * - RVT, LVT
     - 57,274
     - -74 ps
   * - RVT, LVT, SLVT
     - 54,881
     - -35 ps
   * - RVT, LVT, SLVT, registers off SLVT
     - 54,833
     - -49 ps
   * - the same, high effort
     - 54,833
     - -49 ps

Two faults of our own were found on the way. A first trial layout started
from a netlist with 204 SLVT flops that did not come from the grade's
synthesis settings; the build was cleaned and synthesized again, and every
figure here comes after that. The first leakage recovery looked up the cells
that it had moved by the timer's names, which escape brackets, so an SLVT
register was moved and never moved back; registers are no candidates now,
and cells are found by their database names.

Placement and the clock tree
----------------------------

The placement reports count 24 ps of clock cost as setup uncertainty. No
setup repair runs before the tree, so placement shows the netlist as
synthesized; the repair after the tree closes every class. Routing is
judged at global route, with the real tree.

.. list-table:: Worst setup slack at SS by class (ps), and failing endpoints
   :header-rows: 1

   * - class
     - release 1.2 at 909 ps
     - placement, with clock cost
     - tree, before repair
     - tree, after repair
     - global route
     - detailed route
     - after leakage recovery
   * - derotator multiplier
     - -54.7 (42)
     - -65.1 (25)
     - -59.5 (21)
     - +25.9
     - +21.3
     - +25.1
     - +10.6
   * - Farrow multiply-add
     - -54.3 (84)
     - -76.4 (15)
     - -69.6 (14)
     - +17.3
     - +21.9
     - +29.3
     - +10.1
   * - position accumulator
     - -45.1 (3)
     - -125.1 (5)
     - -113.6 (5)
     - +125.1
     - +135.3
     - +137.6
     - +21.3
   * - phase accumulator
     - +17.3
     - +28.1
     - +36.3
     - +45.2
     - +49.0
     - +51.8
     - +14.5
   * - frequency accumulator
     - +17.0
     - +18.7
     - +30.7
     - +54.3
     - +64.5
     - +68.6
     - +14.9
   * - first step
     - -45.9 (4)
     - -0.2 (1)
     - +11.9
     - +31.8
     - +40.1
     - +46.1
     - +30.5
   * - correlator lanes
     - -14.0 (2)
     - +13.2
     - +15.1
     - +25.9
     - +20.2
     - +31.1
     - +13.8
   * - div2 into the core
     - +129.5
     - -87.3 (1)
     - -99.3 (2)
     - +122.5
     - +142.8
     - +158.7
     - +130.8
   * - div4 into the core
     - +54.1
     - -40.7 (2)
     - -49.9 (2)
     - +54.7
     - +31.3
     - +37.1
     - +18.5
   * - all paths
     - -54.7 (135)
     - -125.1 (105)
     - -113.6 (131)
     - +17.3
     - +20.2
     - +25.1
     - +10.1

Release 1.2's column is its sign-off timing at 909 ps from the earlier run
record. The two crossing rows miss before repair only on single paths that
repair buffers (the div2 row on ``u_accum.rp_ack`` into the clock unit's
activity register, which synthesis had named as its worst path).

What fixed each class: synthesis at the grade's period built the
multipliers, the Farrow multiply-adds and the accumulators for 909 ps,
which already clears the first step and the correlator lanes at placement.
The classes that still miss after the tree are closed by the repair after
the tree: 131 failing endpoints, 9,464 cells resized (2,177 up, 442 down,
6,845 threshold changes, SLVT on failing cones and higher thresholds where
a path had slack), 1,362 buffers added and 195 removed, pins swapped on 125
cells, and 880 hold buffers. No class needed a clock change: no useful skew
was planned or applied, and the tree is as built, with the repair's
``clock_tree_synthesis`` settings of release 1.0 (BUFx12 LVT, 40 ps bound).

Routing and the timing ECO
--------------------------

Global routing had no overflow (the router stops on overflow) and started
detailed routing at +20.2 ps setup at SS and +15 ps hold at FF, above the
-15 ps floor. Global-route repair added 543 hold buffers in four passes.

The timing ECO stage read the routed database with its extracted
parasitics at +25.1 ps setup at SS and +13.1 ps hold at FF, over its
margins of 5 and 12 ps, so the routed repair had nothing to do, and the
stage's database differs from the routed one only by the fill laid again.
It stays in the flow for the runs where detailed routing leaves a miss.

Leakage recovery
----------------

The recovery moved logic cells one threshold up where their setup slack at
SS was over the 10 ps margin by a step (120, 60, 30, 15, 5 ps), and moved
back that step's cells on every endpoint that fell under the margin.
Registers, clock gates, cells on clock nets and cells of the clock unit did
not move, and no cell moved into a barred cell.

.. list-table::
   :header-rows: 1

   * - figure
     - after the timing ECO
     - after the recovery
   * - standard-cell leakage at SS, default activity
     - 263.6 uW
     - 207.6 uW
   * - SLVT, LVT, RVT cells (taps, fill excluded)
     - 1,947, 7,522, 50,874
     - 679, 6,584, 53,080
   * - worst setup at SS (flow)
     - +25.1 ps
     - +10.1 ps
   * - worst hold at FF (flow)
     - +13.1 ps
     - +13.1 ps
   * - idle share at SS, activity at 909 ps
     - 14.5% (3.41 of 23.60 mW)
     - 14.2% (3.32 of 23.42 mW)
   * - idle leakage at SS
     - 0.41 mW
     - 0.31 mW

In all, 3,474 cells moved up: 1,268 from SLVT to LVT and 2,206 from LVT to
RVT. The idle share before the recovery was measured once, on the netlist
of ``results/6_timing_eco.odb`` with the same scripts and windows as
``check-idle-power`` (by hand, not by a make target). Both idle leakage
figures lie under the plan's budget of 0.61 mW. The sign-off figures of the
result are in the run record "Sign-off of release 1.3".

What was not done
-----------------

The placement is not setup-repaired with the clock cost in, so its slack is
that of the synthesized netlist; the alternative (``GRADE_PLACE_REPAIR_SETUP
= 1``) was not run. The timing ECO's routed repair was not exercised on this
database, since nothing missed its margins. The flow scripts keep the layout
tool's own commands in ``tools/layout_steps.tcl``, but the flow was not run
with another layout tool.
