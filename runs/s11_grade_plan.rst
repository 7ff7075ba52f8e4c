Implementation plan of the 1.1 GHz grade
=========================================

The grade (level ``doubs_prp_1g1``) is release 1.2's RTL with the reset-flag
fix, built again from synthesis with ``clk_core`` at 909 ps, on release
1.2's die, pins and pin order. ``make grade`` builds it in
``build/doubs_prp_1g1``. This note gives the plan by stage with the reason
for each setting. The starting point is the run record "Release 1.2 at the
1.1 GHz grade's period", where release 1.2's database missed on 135
core-to-core endpoints at SS by up to 54.7 ps, in carry logic of 25 to 28
cells, with wire under 1% and 15 to 24 ps of clock cost.

Leakage budget
--------------

Before synthesis we measured the idle share of release 1.2's routed netlist
at SS with its activity simulated at 909 ps, over the same sample-count
windows as the 1.0 GHz check (``make eco2-check CHECK=check-idle-power
POWER_PERIOD=0.909`` on a clean build of commit f3447d1).

.. list-table::
   :header-rows: 1

   * - release 1.2 at 909 ps, SS
     - busy (mW)
     - idle (mW)
   * - dynamic
     - 23.52
     - 2.98
   * - leakage
     - 0.34
     - 0.48
   * - standard cells
     - 23.86
     - 3.46

The idle share is 14.5% against 14.3% at 1.0 ns, so 0.117 mW of idle power
is left under the 15% limit, not the 0.2 mW that the record's scaled
estimate gave. Idle leakage rises about 1.4 times as fast as busy leakage
(0.48 against 0.34 mW), so with the dynamic power of release 1.2 the idle
leakage at SS may grow by at most 0.13 mW. The grade's budget is therefore
0.61 mW of idle leakage at SS for the standard cells, and we aim to stay
below release 1.2's 0.48 mW, because the grade's clock and repair buffers
add dynamic power as well. The layout stages report leakage at SS with the
tool's default activity, which tracks the idle figure's changes but not its
level; the check itself runs on the routed netlist.

Synthesis
---------

- The period is 909 ps (``CORE_PERIOD_PS``), with the constraints'
  uncertainties and a late derate of 1.10, as for release 1.0, which keeps
  5% above the layout's OCV for placement, tree and wires.
- Synthesis maps to RVT, LVT and SLVT logic, with its default leakage
  price, so SLVT goes only where a path needs it. Registers, latches and
  clock gates are barred from SLVT (``SLVT_REGISTERS``), since an SLVT flop
  costs hold on its scan hops (+11 ps in the record's trial) and the idle
  clock keeps every register leaking.
- Trials at 909 ps (``synthesize``'s own layout estimate): RVT and LVT only
  gave 57,274 cells and a 74 ps miss; all three thresholds with SLVT
  registers 54,881 cells and 35 ps; all three with registers off SLVT
  54,833 cells and 49 ps. Higher effort gave the same netlist. We take the
  third, whose miss the layout's repair is expected to close, as at 1.0 GHz
  where the estimate's +6 ps became +33.7 ps at sign-off.
- After the review, four RVT cells (XOR2x1, XOR2x2, XNOR2x1, XNOR2x2) are
  barred as well, since the kit's FF library times their arcs from pin A
  otherwise than the SS one and a session with both corners would leave
  them untimed at FF. Synthesis then gives 55,360 cells and a 53 ps miss.
- Register policy, kept hierarchy and the free clock gate stay as released,
  so that the netlist pairs register by register with the RTL.

Floorplan
---------

- The die and core are release 1.0's (``CORE_WIDTH``, ``CORE_HEIGHT``), and
  the macro placement script is unchanged, so the macros stand where
  release 1.2 has them.
- The pins are copied from release 1.2's routed DEF (``FROZEN_PIN_DEF``),
  since the pin placer follows the netlist: in a trial without the copy,
  the DEF's PINS section differed from release 1.2's on 212 lines. The
  floorplan stops if a port lacks a pin there.
- Taps, keep-outs, grid and layers are unchanged.

Placement
---------

- Timing-driven placement, port buffers and design repair as released. The
  port buffers are RVT (``PORT_BUFFER_CELL``): the tool's default took the
  SLVT BUFx3, 224 cells on paths with 100 ps of slack or more.
- ``test_mode`` feeds the clock gates of all nine macros and of the clock
  unit across the die, and the repair leaves a port under case analysis
  alone. Its slew at the replica buffers' gates was 355 ps in a trial
  (limit 320 ps, 315 ps on release 1.2), so each unit's loads get a buffer
  of their own (``CASE_PORT_BUFFERS``).
- The class report at placement counts 24 ps of clock cost as setup
  uncertainty, the larger of release 1.2's two measured figures (derate
  below the branch point and the leaves' difference). No setup repair runs
  at placement (``GRADE_PLACE_REPAIR_SETUP`` = 0): the repair after the tree
  sees the real latencies.

Clock trees
-----------

- The tree is built as released: BUFx12 LVT buffers, a 40 ps skew bound,
  no gate clones, the six root gates together by the ``clk_core`` pin and
  the SRAM clock pins hung 25 ps ahead of their registers. The idle gates
  stay at the root, so every crossing sees them.
- No useful skew is planned. The record's Farrow class was the only one
  that was expected to need it (six registers at -12.1 ps after the SLVT
  what-if); we first see whether synthesis at the grade's period closes it.
  If it does not, capture latency goes only on registers whose launching
  and capturing paths both have the slack, with hold at FF read in both
  modes, and the registers are named in the closure record.
- After the tree, setup is repaired at SS and hold at both corners with a
  15 ps margin. The repair may take SLVT logic on failing paths; registers,
  latches and clock gates stay barred.

Routing and closure
-------------------

- Global routing with repair, then detailed routing only if setup at SS is
  -15 ps or better (``ROUTE_SETUP_FLOOR``) and hold -5 ps or better, with no
  overflow (the router stops on overflow).
- Timing ECO (``flow/timing_eco.tcl``) on the routed database with its
  extracted parasitics: fill out, routed repair to a setup margin of 5 ps
  and a hold margin of 12 ps, fill back, database
  ``results/6_timing_eco.odb``. The functional ECO stage of releases 1.1 and
  1.2 is not used, since it holds every start cell fixed.
- Leakage recovery (``flow/leakage.tcl``): logic cells whose worst setup
  slack at SS is more than 10 ps plus a step above the margin move one
  threshold up (SLVT to LVT, then LVT to RVT), with steps of 120, 60, 30, 15
  and 5 ps. Endpoints that fall under the 10 ps margin get that step's cells
  back. Registers, clock gates and clock buffers do not move. The swap keeps
  every footprint and pin, so the routing stands. Hold at FF may not fall
  under the 12 ps margin, or under its value before, whichever is lower.
- No RTL change is made. If setup at SS cannot be met after three
  different, well-founded attempts, the miss is listed with its best figure
  and the RTL change that would reach the target.

Changes after the review
------------------------

The review of this plan (review table, section 1.1 GHz grade's
implementation) found five faults, all taken in before the layout that was
signed off: the grade joins ``make signoff`` as a fourth level; its own
simulations run at 0.909 ns (``SIM_PERIOD_NS``) on its patched bench; the
four RVT cells above are barred and every layout run fails on an arc passed
by at one corner; the stages time with the timer settings of the sign-off
comparisons (``USE_TIMER_SETTINGS``); and the layout tool's own commands
stand in ``tools/layout_steps.tcl``. With the sign-off timer's settings the
timing ECO's margins of 5 and 12 ps were kept. Trial layouts of about a
minute each were run while this plan was written, before the review.

Checks on the grade
-------------------

Sign-off with ``signoff/doubs_prp_1g1.toml``, and every own check at 909 ps
on the grade's database: scan shift, four-state power-up, clock sequence,
the clock and reset sequence on the routed netlist, the clock report by
corner with the crossing report, the idle share at SS with TT beside it,
the SLVT share, the floorplan check and the equivalence of the routed
netlist.
