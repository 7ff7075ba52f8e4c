Release 1.5: functional ECO of the 1.1 GHz grade for the reset flag and the repeated report
===========================================================================================

Release 1.4 fixed the reset flag, the repeated report and the slot hand-over
at a core reset in the 1.0 GHz line. The 1.1 GHz grade (release 1.3) kept
them: its own probe at 0.909 ns found reports without the flag at 858
points, 916 repeated reports and 3 lost ones. Release 1.5 (level
``doubs_prp_1g1_eco``) gives the grade the same fix as a functional ECO on
release 1.3's routed database at 909 ps, so both products run one RTL again
and the top level swaps only the views.

Sources and bench
-----------------

The RTL is release 1.4's: release 1.2's two patches, ``eco/reset_flag.patch``
and ``eco/report_once.patch``, applied to a copy in ``build/1g1_eco/src``.
The concatenated ``rtl/*.v`` of that copy and of release 1.4's copy have the
same SHA-256 (1d9a8bc6...), so the RTL probe that passed on release 1.4's
sources at 0.909 ns (run record "Reset and report probe") stands for release
1.5's sources. The bench is the grade's bench with the four patches'
testbench parts, at 0.909 ns. ``rtl/``, ``tb/`` and the four patches are
unchanged.

Each fix of the fourth patch, undone to release 1.3's logic in the patched
copy, fails that bench at 0.909 ns (the sign-off command's faults check, run
by itself and again in the record run)::

    fault_1_3_flag:   ERROR run=reset_core t=549845.0 ns: core reset, loops updating: report of slot 0, symbol 22797 with flags 08 lacks the reset flag 20
    fault_1_3_token:  ERROR run=reset_div4 t=193290.2 ns: result beat 1967: slot 0's report of the period ending at symbol 9 sent twice
    fault_1_3_event:  ERROR run=reset_div4 t=457094.3 ns: div4 reset, banks' event during the loops' reset at 112: 0 reports of slot 0, symbol 23, expected exactly one
    fault_1_3_shadow: ERROR run=reset_core t=660228.5 ns: core reset, drain of the shadow at 13: 0 reports of slot 0, symbol 22805, expected exactly one

The flag fault is release 1.3's condition (sequencer and banks busy, the
banks masked during their reset), not release 1.2's, since the grade already
had the third patch.

The patch
---------

``make grade-eco`` runs the ECO stage of releases 1.1, 1.2 and 1.4 with the
grade's settings: the patched RTL is synthesized at 909 ps with the grade's
cell list (no SLVT registers), and the synthesized netlist is compared with
release 1.3's routed netlist, which is the database that the patch edits.
Names, register pairing and the drivers of removed gates all come from the
routed netlist, so its 9,464 resized cells, 2,785 repair and hold buffers
and 3,474 changed thresholds are read as they stand (review row J1). The
register pairing gave 11 registers the start's name again, the comparison
found 43 endpoints that differ (as for release 1.4), the first proof failed
with one witness and the second patch was proved equal to the new netlist.

.. list-table::
   :header-rows: 1

   * - change
     - release 1.4's patch
     - release 1.5's patch
   * - reset flag's condition and ``held_q`` (``prp_config``)
     - 13 gates, 1 register
     - 11 gates, 1 register
   * - shadow status, information and done handshake (``prp_correlator``)
     - 13 gates
     - 13 gates
   * - in flight, dump due and rescue records (``prp_sequencer``)
     - 72 gates, 2 registers
     - 74 gates, 2 registers
   * - token request and occasion acknowledge (``prp_loops``)
     - 3 gates
     - 4 gates
   * - the sequencer's busy in the core activity term (top)
     - 4 gates
     - 4 gates
   * - gates of the start left driving nothing
     - 52
     - 44

The counts include the inverters that give a net's complement (4 in release
1.4, 3 here). The patch is one gate larger and removes 8 fewer start gates,
and the reason is the start, which the grade synthesized again at 909 ps.
Its sequencer builds the rescue-record selection from wider AO332 gates, so
fewer of them fall out of use (25 against 31) and the new selection takes
two gates more. Release 1.3 already has the third patch's flag condition,
so the flag's cone takes two gates less, and the loops' token term one
inverter more. Release 1.4's patch also removed one repair buffer of
release 1.2; this one removes none.

The stage then:

* places the 106 gates and the 3 registers at the mean place of their
  connections and legalizes them with every start cell locked;
* gives every new gate the RVT flavour (``ECO_NEW_CELL_VT``): synthesis had
  picked 5 SLVT and 3 LVT cells for a layout of its own, and the change
  has setup margin, so SLVT would only add leakage off any failing cone;
* clocks each new register from the leaf net of its nearest clock peer and
  stitches it into one of the shortest chains (2 scan hops over 30 um
  buffered);
* routes the 320 nets that lost their wires again, and no other.

New registers
-------------

The new registers are the kit's scan flops on existing leaf nets
(``reports/eco_registers.rpt``, ``reports/eco_sinks_slow.rpt``)::

    u_config.held_q$_SDFFE_PP0P_        clknet_leaf_4__0038_    chain 5, place 1590
    u_sequencer.dump_due$_SDFFE_PP0P_   clknet_leaf_131__0034_  chain 4, place 1257
    u_sequencer.lost_dump$_SDFFE_PP0P_  clknet_leaf_131__0034_  chain 2, place 929

Chains 2, 4 and 5 gained one flop each and the chains hold 1,646 or 1,647
flops. No tree cell was added, moved or resized. Each new sink's latency
lies inside the range of its leaf's other sinks at both corners
(``make grade-eco-check CHECK=check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - register
     - leaf net (other sinks)
     - latency at SS / FF (ps)
     - leaf's other sinks at SS / FF (ps)
   * - ``u_config.held_q`` (div4)
     - ``clknet_leaf_4__0038_`` (28)
     - 272.9 / 160.6
     - 272.2 to 273.6 / 159.8 to 161.3
   * - ``u_sequencer.dump_due`` (core)
     - ``clknet_leaf_131__0034_`` (38)
     - 264.3 / 155.4
     - 263.2 to 264.9 / 154.1 to 156.0
   * - ``u_sequencer.lost_dump`` (core)
     - ``clknet_leaf_131__0034_`` (38)
     - 264.9 / 156.0
     - 263.2 to 264.9 / 154.1 to 156.0

The clock trees stay within the skew budget of 80 ps: 49.5 ps in the core
domain with the SRAM pins and 56.5 ps across the worst crossing at SS
(release 1.3: 49.5 and 56.4 ps).

Timing before and after
-----------------------

The stage's own sessions (``reports/eco_modes.rpt``, one mode and corner a
session, the kit's extraction, 909 ps with the grade's uncertainty), in ps.
"Change" is the worst slack at an endpoint of the change's cells or the pins
that they drive:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before / after
     - hold before / after
     - change setup / hold
   * - func, SS
     - 10.09 / 10.09
     - 37.33 / 37.33
     - 117.75 / 69.02
   * - func, FF
     - 210.29 / 210.23
     - 11.32 / 11.26
     - 516.32 / 23.66
   * - shift, SS
     - 650.25 / 650.15
     - 37.33 / 37.33
     - 8890.07 / 69.02
   * - shift, FF
     - 788.69 / 788.66
     - 9.79 / 9.75
     - 9296.72 / 23.66

The timing ECO stage had nothing to repair. After the edits the worst setup
slack on global routes was +4.79 ps (a path of the start; the change's own
worst is +117.75 ps after routing), so none of its three steps ran
(``reports/eco_timing_repair.rpt``: "no setup miss: nothing repaired"). The
hold repair sessions at FF, one in each mode, found the change's worst hold
at +23.66 ps against the 5 ps margin and added no buffer. No start cell was
resized or moved.

Post-route electrical check
---------------------------

After detailed routing and extraction the stage holds every pin to its
slew limit less a margin and its capacitance limit less a margin, at SS and
FF, and stops on a miss (review row J2, ``flow/eco_electrical.tcl``). The
margin comes from release 1.4's ``test_mode`` net, whose wires did not
change but whose slew rose from 0.3153 to 0.3211 ns (limit 0.32 ns) by the
coupling of the new wires:

* the rise that the flow may not see: 5.8 ps (the flow's reading of that
  layout was not kept, so we take the whole rise);
* the flow's extraction against the sign-off command's on an unchanged
  net: 0.4 ps on release 1.2's ``test_mode`` clock-gate enable (314.87
  against 315.28 ps) and 1.6 ps on release 1.3's worst pin (273.34 against
  274.91 ps);
* 5.8 + 1.6 = 7.4 ps, rounded up to 10 ps for slew. The capacitance
  margin takes a larger share of its limit, 5%, since the worst load is a
  third of its limit and costs nothing.

On release 1.5 the check passes at both corners. The worst pins at SS are
the new gates on net ``u_sequencer._2091_`` (285.5 ps against the 310 ps
bound), which the change gave 19 new loads; at FF ``test_mode``'s unit
buffers (214.9 ps). Run again on the same database with a 40 ps slew
margin, it stopped as it should::

    electrical: 21 pins within the margin at SS
    electrical: max_slew at eco15_71/A1 on net u_sequencer._2091_
    ...
    electrical: max_slew at u_sequencer._4666_/Y on net u_sequencer._2091_

No existing net needed a buffer, so ``ECO_NET_BUFFERS`` stays empty for
release 1.5. The grade buffers ``test_mode`` in each unit, and release 1.4's
port buffer is not carried over.

Sign-off
--------

``signoff run signoff/doubs_prp_1g1_eco.toml --record`` on the ECO database
(the stage of commit 0aec534, the configuration of commit 3f74bb9; 51 min
at four jobs) gave::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS doubs_prp_1g1_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote the release's row in ``runs/signoff.csv`` (commit 5a83ffb). The
frozen check against release 1.3's routed DEF finds ports, pins, pin order,
outline, placement and clock tree unchanged but for the 44 removed gates and
the 3 new sinks that ``except`` names. The goals are met exactly: 111 cells
added (106 gates, 3 registers, 2 scan buffers), 44 removed, none moved or
resized, 380 nets routed again (the stage's 320 and 60 neighbours that the
router moved aside).

The mutation score is 26 of 30 over all modules (26 needed) and 19 of 20 in
control logic. Four survivors of the draw are those of the earlier releases
at the same places (``prp_sram_256x64`` capture after a write, the replica
reader's fetch during a core reset, the replica writer's channel-idle term,
a replica buffer's capture gate). The fifth, control mutant 109, lies in
the fourth patch: ``core_in_reset`` stuck at 0 in ``prp_config``'s
``resets_quiet``, so ``held_q`` also samples on the first div4 edge of a core
reset. It is a survivor in the fix's lines; see "Mutant 109" below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.5 (ECO)
   * - setup, func, SS / FF (ps)
     - +14.5 / +229.9
     - +14.5 / +229.9
   * - hold, func, SS / FF (ps)
     - +36.5 / +11.5
     - +36.5 / +11.3
   * - setup, shift, SS / FF (ps)
     - +658.4 / +792.6
     - +658.5 / +792.7
   * - hold, shift, SS / FF (ps)
     - +34.2 / +5.1
     - +34.8 / +5.4
   * - worst slew, SS (ns, limit 0.32)
     - 0.2749 (``test_mode`` unit buffer)
     - 0.2747 (the same pin)
   * - clock skew, port skew (ps)
     - 28.9, 11.8
     - 29.0, 11.6
   * - placed cells, cell area
     - 60,343, 9,652.1 um2
     - 60,410, 9,658.7 um2
   * - wire length
     - 349,699 um
     - 351,785 um
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - power on the workload
     - 74.25 mW (TT)
     - 69.42 mW (SS)
   * - static IR drop
     - 1.73% (12.1 mV, TT)
     - 2.03% (12.8 mV, SS)

Release 1.5's power and drop analysis runs at SS, where the specification's
targets stand (``[power] corner = "SS"`` in its configuration); the earlier
releases kept the command's default, the typical corner. The drop is a share
of the corner's supply (0.63 V at SS, 0.7 V at TT), which is why the same
grid reads higher at SS. Release 1.4's drop at SS was taken once by the
same check (``make eco3-drop-slow``, a copy of its configuration with the
power corner set, its released configuration and record unchanged): 1.85%
(11.6 mV) on VDD and 1.73% on VSS, 64.35 mW, against 1.50% at TT.

Probe on the routed netlist
---------------------------

The reset and report probe's netlist subset ran on release 1.5's routed
netlist at 0.909 ns (``make probe-reset-report-netlist`` with the netlist
and period given, 4 settings, 112 s)::

    Verdict: PASS: 321 points, 103/103/103 required, every judged report carries the flag, none sent twice or lost

Mutant 109
----------

Control mutant 109 of release 1.5's draw survives and lies in the fourth
patch's lines: ``core_in_reset`` stuck at 0 in ``prp_config``'s
``resets_quiet``, so ``held_q`` also samples on the first div4 edge of a
core reset. A search for a port-level sequence that tells it apart (run
record "Surviving mutant of the reset flag's held copy") found one: a core
reset whose first div4 edge is the first edge of the gap between the two
symbols of an occasion after CONTROL stop, when nothing that the flag's
condition reads is busy. The same search found that the design itself sets
no flag for a core reset one div4 cycle later in that gap, so the better
test (``tb/reset_held_tb.sv``, ``make probe-reset-held``) fails on release
1.5 (35 of 48 points) as well as on the mutant (39 of 48). The test stays in
as a listed miss. It is not an extra bench of the sign-off configuration,
because the mutation check needs every run to pass without a mutant, and a
window cut short where the design's own miss begins was not taken as the
test. Mutant 109 therefore stays a survivor; the mutation bar is met
without it.

Faults found after sign-off
---------------------------

Two runs written for this release fail on release 1.4's RTL, which release
1.5 shares, and stay listed in ``signoff/pending``:

* ``make probe-backpressure`` (run record "Back-pressure probe on release
  1.4") runs the case that release 1.4's review had left reasoned only. It
  fails at 1.0 and at 0.909 ns: reports are lost when a newer period's token
  replaces an unreported one, the overrun flag marks the next report only
  sometimes, and a header waiting on ``res_tready`` holds the loops at a
  token while later dumps overwrite undrained shadows, after which the
  block waits until a div4 or combined reset::

     Verdict: FAIL: 151 reports differ from the clean run unexcused; 366 reports lost with no overrun flag after them; 581 reports lost, the next one flagged overrun; 6 runs stalled; 52 reports lost after a core or div2 reset

* ``make probe-reset-held`` fails on release 1.5's sources at 0.909 ns (35
  of 48 points) and on release 1.4's at 1.0 ns, where the gap begins at
  offset 4,478. We then ran the bench over the whole gap with each domain's
  reset (the bench had read ``+domains`` but run core resets only, which we
  mended):

  .. list-table::
     :header-rows: 1

     * - sources, period
       - offsets after the stop
       - core
       - div2
       - div4
     * - release 1.5, 0.909 ns
       - 4,919 to 4,972
       - 153 of 216
       - 153 of 216
       - 172 of 216
     * - release 1.4, 1.0 ns
       - 4,400 to 4,560
       - 163 of 644
       - not run
       - not run

  ::

     held: offset 4922 phase 1 witness flags 0a FAIL
     ERROR t=654770.0 ns: setting late_two_gap stop 2200 div2 reset 4921 phase 2: witness of slot 0 symbol 148 without the reset flag (flags 0a)

Neither is fixed here: the plan gives release 1.5 release 1.4's RTL with no
new change.

The ECO comparison under load
-----------------------------

A landing check run on a fresh clone while three sign-off runs loaded the
machine stopped in release 1.1's ECO::

    eco_witnesses: 88 points differ, 1 listed with a witness
    eco_diff: 69 endpoints differ in simulation, 88 in the comparison

The comparison's sweep counts the endpoints that differ, and its search then
lists them with witnesses. With the same inputs (both netlists byte-equal)
the search had listed all 88 before; under load it listed 1, 42 or 49 of
them, from run to run, whatever its thread count or time budget. The stage
stopped as it should, since the simulation could not reach the count. Two
changes followed:

* the search runs again, up to three times, until it lists every point that
  the sweep counts (``tools/eco_compare.sh``);
* the sweep's own names of the differing points go into the witness file,
  and an endpoint that the sweep names but no witness or pattern shows takes
  its own new cone, as a wrongly patched one does (``tools/eco_witnesses.py``,
  ``scripts/eco_diff.py``). The sweep does not always name every point
  (release 1.1's named 1 of 88), and the fallback is used only where it does.

Neither changes a run whose search lists every point. With both, releases
1.1, 1.2, 1.4 and 1.5 were built again in the working build while the clean
run below loaded the machine, and their routed DEFs are byte for byte those
before (86e9201b, da8705d5, ca6dfbf6, fc0f9b07). For release 1.4 the
fallback was tried by hand on a search that had listed 42 of 43 points: the
patch came out at the released counts (105 gates, 3 registers, 52 removed).

Clean run
---------

``make signoff THREADS=4`` in a clean checkout of commit 5a83ffb, run once
and without a restart, from 10:08 to 13:43 (215 min 31 s of wall time). It found 91 GB
free, built the six releases from an empty build folder in 28 minutes (the
routed DEFs byte for byte those built step by step: 1.0 2e127181, 1.1
86e9201b, 1.2 da8705d5, 1.3 6cba0fb9, 1.4 ca6dfbf6, 1.5 fc0f9b07), then ran
its four phases in 48, 56, 56 and 27 minutes. After each phase it
deleted the large files of the finished sign-off runs; their folders kept
3.4 GB in all. The verdicts::

    SIGNOFF OPEN doubs_prp (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN doubs_prp_eco (not signed off): 28 passed; open: mutants, gatesim; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN doubs_prp_eco2 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN doubs_prp_1g1 (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS doubs_prp_eco3: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS doubs_prp_1g1_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a checkout that has no lock folder
beside it; it passes in our working checkout (release 1.5's record run: 2 of
2). Release 1.5's record check compared its 17 figures with the row of its
record run and passed. Every own check passed on each of the six databases: the target listed no own check among its misses. Release 1.5's idle share at SS was 14.2% (13.0% typical) and its SLVT share 1.1%, as in the working build. The target's last line reads
``FAIL signoff`` because releases 1.0 to 1.3 are OPEN, as listed in
``signoff/pending``.
