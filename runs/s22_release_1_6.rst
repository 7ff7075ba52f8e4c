Release 1.6: the fifth patch as functional ECOs of both products
================================================================

Release 1.6 takes the fifth patch (``eco/result_stream.patch``, run record
"Fifth RTL patch: result back-pressure and the held slot") into both products: level ``doubs_prp_eco4`` on release
1.4's routed database at 1.0 ns (``make eco4``) and level
``doubs_prp_1g1_eco2`` on release 1.5's at 909 ps (``make grade-eco2``). Both
use the ECO stage of releases 1.1 to 1.5. The patch is much larger than the
earlier ones, and the stage needed several changes before both layouts
closed.
This record gives the trial layouts in order, their failures and the fixes.

Size of the change
------------------

The comparison of the patched RTL's synthesis with the start's routed
netlist gives, for both products, 355 new registers and about 1,480 gates,
against 3 registers and about 105 gates for releases 1.4 and 1.5.

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - why the gates are many
   * - token copy for the packet in progress (``prp_report``)
     - 91
     - an 8-to-1 slot select for each of the 91 bits
   * - token store's write condition (``prp_report``)
     - none
     - every one of the 728 store bits takes a new input gate, since the
       write no longer waits for the header in progress; the comparison
       replaces each bit's gate rather than the eight enable nets behind
       them, because the start's enables sit behind repair buffers
   * - sampled record: stamps, wait count, symbol (``prp_report``)
     - 97
     - a 16-bit compare
   * - records' symbol numbers (``prp_sequencer``)
     - 128
     - write and read selects for eight slots
   * - dropped bits (``prp_report``)
     - 9
     -
   * - held occasions (``prp_config``)
     - 26
     - two-bit counts and the staging edge
   * - dump wait (``prp_correlator``)
     - 4
     -

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - run
     - product
     - patch and stage
     - result
     - cause and fix
   * - 1
     - 1.0 GHz
     - first cut, guard in ``ST_LOAD``
     - 1,608 gates and 322 registers added; slew misses at 3 nets; setup
       -8.4 ps at SS (``sw_phase[0]`` to the derotator)
     - the guard changed the enable of the 192 ``sw_*`` registers, so their
       input gates were replaced and loaded their outputs; the guard now
       waits ahead of the slot check
   * - 2
     - both
     - guard moved
     - 1.0 GHz: the electrical check stopped on one new net; 1.1 GHz: new
       gates swapped to RVT XOR and XNOR cells, which the grade bars (no
       fast-corner arcs), and the stage stopped
     - a new gate keeps synthesis's flavour where the RVT cell is a
       don't-use cell
   * - 3
     - both
     - 1.0 GHz with a buffer on that net
     - 1.0 GHz: setup -3.9 ps at SS; 1.1 GHz: setup -21.3 ps at SS from
       ``record_sym`` (core) through the compare to ``next_data[42]``
       (div4) across the 909 ps crossing, and the third repair step
       stopped on a Tcl error (``getDoNotTouch``)
     - the report samples the record one edge ahead of beat 0 (97
       registers instead of 64), and the step reads ``isDoNotTouch``
   * - 4 to 6
     - both
     - record sampled, named buffers
     - the post-route electrical check stopped on 1 to 11 pins a run (new
       nets at 320 to 358 ps, and the loops' nets ``u_loops._2967_`` and
       ``u_loops._2978_`` at up to 315 ps by coupling); each named buffer
       on a new net moved the miss to another
     - the repair ran on global-route parasitics, in which the new nets,
       not yet routed, have no wire
   * - 7
     - both
     - repair on placement parasitics, 10% inside the limits
     - 1.0 GHz: electrical clear, but 4,149 routing violations left in a
       20 x 20 um area of the report, which the stage did not stop on (LVS
       of a record run: 97 shorts, 2 opens); 1.1 GHz: setup -58 ps after
       323 resizes
     - the grade keeps global-route parasitics; see run 9 for the hot spot
   * - 8
     - 1.1 GHz
     - global-route parasitics, buffers on two new nets
     - the stage stopped: ``ECO_REPAIR_PARASITICS`` set empty gave an empty
       estimate option
     - an empty value means the default
   * - 9
     - 1.0 GHz
     - mean place without nets of more than 16 pins
     - setup +24.7 ps, hold +9.5 ps, electrical clear, no routing
       violation
     - record run 1: all passed up to coverage but equiv, where 21
       registers of the resampler's Farrow multiplier (logic the patch does
       not touch) were left undecided with four other runs on the machine
   * - 10
     - 1.1 GHz
     - as run 8
     - setup +7.2 ps, hold +4.9 ps, electrical clear in the flow
     - record run 1: electrical failed on 54 scan-enable pins (up to 537 ps
       on ``net1780`` behind an INVx2, 46 of its 53 loads new). The flow's
       check read the functional constraints, where ``scan_en`` is held by
       case analysis, so its nets had no slew; the check now takes the case
       analysis off ``scan_en`` and ``test_mode``, and four scan-enable nets
       take named buffers
   * - 11
     - 1.1 GHz
     - scan-enable buffers
     - record run 2: hold -0.08 ps in the shift mode at FF from
       ``res_tready`` to ``u_report.res_packet_open`` (a start path)
     - the new sinks load a leaf and delay its edge; the hold repair now
       also takes the data pins of start registers on those leaves (5
       buffers)
   * - 12
     - 1.1 GHz
     - hold on leaf peers
     - own check of the clock trees failed: div4 skew 81.7 ps and crossing
       skew 104.1 ps at SS, div4 insertion 336.4 ps
     - up to 84 new sinks had joined one leaf of 29 (the nearest peer's);
       new sinks now fill the nearest leaf only up to the size of the
       tree's largest start leaf, and then the leaf with the fewest new
       sinks
   * - 13, 14
     - both
     - sinks spread
     - 1.0 GHz: two scan-enable nets within the margin; 1.1 GHz: 1,259
       routing violations in the report area, then, with the placement
       fanout limit, one scan-enable net (``net1739``)
     - named buffers on those nets; the grade takes the placement fanout
       limit too
   * - 15
     - both
     - spread as in runs 13 and 14
     - record runs: clock-pin slew at TT 80.3 ps on 14 sinks (1.0 GHz) and
       60.3 ps on one (1.1 GHz), against the command's 60 ps (ASAP7)
     - a spread sink could join a leaf whose sinks lay far away; the spread
       now keeps to leaves with a peer within 15 um
   * - 16
     - both
     - spread within 15 um
     - 1.0 GHz: one more scan-enable net (``net1927``), named buffer
     - the final layouts below
   * - 17
     - both
     - final
     - every figure below
     - record runs 3 of both levels
   * - 18
     - 1.0 GHz
     - resynthesis built as release 1.0's
     - sign-off ``equiv`` proves every register
     - record run 4 of the 1.0 GHz level; section Run 18

The hot spot of run 7 came from the stage's placement of new gates at the
mean place of every pin they connect to. A store bit's input gate connects
to its slot's write enable, which has 91 loads, so the 728 gates and the
copy's select piled up in the middle of the store: in that area 740 new
report gates sat on top of 1,300 start cells. With nets of more than 16
pins left out of the mean (``ECO_PLACE_FANOUT_LIMIT``), each gate lands by
its own register, where the gate that it replaces was taken out.

The stage now also stops when the detailed route leaves a violation, after
writing the database and reports. It had let run 7 through to the sign-off,
where LVS found the shorts.

The changes of the stage act only through variables that release 1.6 sets
(``ECO_REPAIR_PARASITICS``, ``ECO_PLACE_FANOUT_LIMIT``,
``ECO_HOLD_LEAF_PEERS``, ``ECO_LEAF_SINKS``) or in cases that releases 1.1
to 1.5 never reach (a don't-use cell in ``ECO_NEW_CELL_VT``'s flavour, the
third repair step, a routing violation), except the electrical check's case
analysis, which release 1.5's stage runs and passes.

The two layouts
---------------

The 1.0 GHz column is run 17's layout, which run 18 below replaced
(section Run 18 gives its figures beside these).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``doubs_prp_eco4``)
     - 1.1 GHz (``doubs_prp_1g1_eco2``)
   * - gates and registers of the patch
     - 1,482 and 355
     - 1,484 and 355
   * - scan hop buffers
     - 111
     - 143
   * - repair buffers
     - 48
     - 148
   * - named buffers
     - 5 (``u_loops._2967_``, ``u_loops._2978_``, ``net1866``,
       ``net1858``, ``net1927``)
     - 7 (``eco16_net_1257``, ``eco16_net_1370``, ``net1780``,
       ``net1782``, ``net1774``, ``net1758``, ``net1739``)
   * - cells added (frozen check's figure)
     - 2,001
     - 2,137
   * - gates removed
     - 506
     - 515
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again (of them taken up by the stage)
     - 4,178 (3,272)
     - 4,243 (3,309)
   * - setup repair; hold buffers
     - none needed (+13.7 ps after the edits); none
     - none needed (+4.8 ps after the edits); none
   * - worst setup at SS, flow (change's paths)
     - +24.72 ps (+43.94)
     - +10.09 ps (+34.35)
   * - worst hold at FF, flow, func and shift
     - +11.71 and +11.71 ps
     - +11.07 and +8.77 ps
   * - new sinks: leaves used, most on one leaf
     - 51, 12
     - 45, 20
   * - scan chains
     - eight of 1,691 flops
     - eight of 1,691 flops
   * - electrical check at SS and FF, 10 ps and 5% margins
     - clear
     - clear
   * - routing violations
     - 0
     - 0

Sign-off
--------

``signoff run signoff/doubs_prp_1g1_eco2.toml --record`` on the final
layout (commit 45d0cac's flow with the configuration of commit 8b6e73b)::

    SIGNOFF PASS doubs_prp_1g1_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +14.6 ps at SS and hold +4.2 ps at FF in the shift mode (+10.2 ps in
the functional mode), port skew 10.5 ps, mutants 26 of 30 and 19 of 20 in
control logic, faults 4 of 4, power 69.69 mW and drop 2.03% (12.8 mV) at SS,
62,032 placed cells.

``signoff run signoff/doubs_prp_eco4.toml --record`` on the final layout::

    ERROR equiv        5 of 6 items passed, 1456 s
            error registers: 21 of 13531 registers' next states are undecided: u_resampler.farrow[0].c3_4[10], ...
    SIGNOFF FAIL doubs_prp_eco4 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

Every other check passes: setup +33.7 ps at SS, hold +11.2 ps at FF in both
modes, port skew 10.6 ps, clock-pin slew 35.6 ps at TT, mutants 26 of 30 and
19 of 20, faults 4 of 4, drop 1.85% (11.6 mV) at SS, 61,654 placed cells.
The first record run on the layout of run 9 left the same 21 registers
undecided, and a run of the check alone with patience 6 as well (1,223 s),
so the miss is deterministic: the abc proof runs with a conflict limit. The
resampler is release 1.4's logic in the ECO netlist, while the patched
RTL's resynthesis has 6,316 resampler cells against 6,271 in release 1.4's,
so the proof must match two structures of the Farrow multiplier. The
``rtl`` item (netlist against the patched RTL, with random runs where
undecided) passed, and the stage's own proof of the patched start against
the new netlist passed. The row stood in ``signoff/pending`` until run 18
below.

Own checks on both databases at their periods (``make eco4-check`` and
``make grade-eco2-check`` for each of the nine): all pass. Idle share at SS
14.6% (3.32 of 22.76 mW) and 14.5% (3.45 of 23.77 mW); SLVT 4.9% and 1.1%;
worst crossing skew at SS 50.8 and 67.9 ps. The probes' netlist subsets on
both routed netlists pass: back-pressure 51 and 50 runs, held slot 351 and
378 witnesses, reset and report 381 and 390 points.

Run 18: the resynthesis built as release 1.0's
----------------------------------------------

The 21 undecided registers lie in logic that no patch touches. Each
resynthesis draws the cells of every unit anew when any part of the text
changes, so the resampler came out at 6,111 cells in release 1.0's
synthesis, 6,117 in release 1.2's, 6,271 in release 1.4's and 6,316 in
release 1.6's, while the 1.0 GHz layouts still hold release 1.0's cells.
The earlier proofs of the same kind closed; this one met the conflict limit.

The synthesis script now writes the operator choices of every run
(``results/synth_choices.txt``), and a resynthesis that names
``SYNTH_LIKE`` builds its operators as that file says where they are the
same. Release 1.6 at 1.0 GHz names release 1.0's file, whose units are the
cells of its start's layout::

    Note: [FLOW-063] 268 of 274 operators are built as the file of -like tells

The eight synthesized netlists without ``SYNTH_LIKE`` are byte for byte
those before. The ECO stage then ran again on release 1.4's routed
database with every other setting unchanged. The patch is nearly the same,
and the same 506 gates are removed, so the frozen check's ``except`` list
(``scripts/frozen_except.py``) came out identical. The goals now hold the
new figures.

.. list-table::
   :header-rows: 1

   * - figure, 1.0 GHz
     - run 17
     - run 18
   * - resampler cells in the resynthesis
     - 6,316
     - 6,183
   * - gates and registers of the patch
     - 1,482 and 355
     - 1,477 and 355
   * - scan hop, repair and named buffers
     - 111, 48, 5
     - 107, 51, 5
   * - cells added, removed
     - 2,001, 506
     - 1,995, 506
   * - nets routed again (taken up by the stage)
     - 4,178 (3,272)
     - 4,247 (3,262)
   * - worst setup at SS, flow (change's paths)
     - +24.72 ps (+43.94)
     - +24.70 ps (+45.58)
   * - worst hold at FF, flow, func and shift
     - +11.71 and +11.71 ps
     - +10.24 and +10.24 ps
   * - new sinks: leaves used, most on one leaf
     - 51, 12
     - 51, 13
   * - electrical check at SS and FF; routing violations
     - clear; 0
     - clear; 0
   * - sign-off ``equiv``
     - 21 registers undecided (1,456 s)
     - 6 of 6 items (187 s; 34 s alone)

``signoff run signoff/doubs_prp_eco4.toml --record`` on commit 37d426f, in
66 min at four jobs beside the own checks and the probes (largest process
10.0 GB)::

    PASS  equiv        6 of 6 items passed, 187 s
    PASS  frozen       7 of 7 items passed, 104 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS doubs_prp_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +33.6 ps at SS, hold +9.2 ps at FF in both modes, port skew 10.7 ps,
clock-pin slew 34.9 ps at TT, mutants 26 of 30 and 19 of 20, faults 4 of 4,
power 64.58 mW and drop 1.85% (11.6 mV) at SS, 61,648 placed cells. The
own checks all pass on the new database (idle share 14.6% at SS, 3.32 of
22.76 mW; SLVT 4.9%; worst crossing skew 51.6 ps at SS), and the three
probes' netlist subsets pass on its routed netlist (back-pressure 51 runs,
held slot 351 witnesses, reset and report 381 points). The pending row
``doubs_prp_eco4:equiv`` is gone.

The 1.1 GHz level proved without this and keeps its free resynthesis; its
layout and record row are those of run 17.

Clean run
---------

``make signoff THREADS=4`` in a clean checkout of commit 2f98044 (the flow
and configurations of the signed layouts, the occasion-count probe and
documents beside them), run once and without a restart, from 22:00 to 02:28
(4 h 27 min of wall time). It found 115 GB free, built the eight releases
from an empty build folder in 47 minutes, then ran its four phases in 48,
64, 80 and 29 minutes. The highest memory in use on the machine, sampled
every 20 s, was 42.7 GB of 47 (three sign-off runs, own checks and our own
runs beside them); the largest single process of the run took 9.5 GB. Seven
routed DEFs are byte for byte those of the signed layouts (1.0 2e127181,
1.1 86e9201b, 1.2 da8705d5, 1.3 6cba0fb9, 1.4 ca6dfbf6, 1.5 fc0f9b07, 1.6
at 1.0 GHz fbc3769e). The 1.1 GHz layout of release 1.6 is not (41a60e2f
against f16cfba1): its comparison's three searches each listed 1 of the
1,166 points that differ, and the patch drawn from that witness removes 507
gates where the signed one removes 515. The verdicts::

    SIGNOFF OPEN doubs_prp (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN doubs_prp_eco (not signed off): 29 passed; open: mutants, gatesim; not applicable: antenna, rebuilt, levels
    SIGNOFF OPEN doubs_prp_eco2 (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, levels
    SIGNOFF OPEN doubs_prp_1g1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS doubs_prp_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS doubs_prp_1g1_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS doubs_prp_eco4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL doubs_prp_1g1_eco2 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels

The lock check ran in this checkout and passed. Every own check passed on
each of the eight databases (the target listed none among its misses), with
release 1.6's idle share at SS 14.6% and 14.5% and its SLVT share 4.9% and
1.1%. The target's last line reads ``FAIL signoff``, for the four OPEN
verdicts of releases 1.0 to 1.3 and the FAIL of release 1.6 at 1.1 GHz,
whose goal on cells added also failed (2,138 against at most 2,137); its
record check passed (17 of 17, within 2%: setup +14.6 ps, hold +4.9 ps).
Commit 2f98044 holds no change that a build reads after commit 37d426f but
the make target of the occasion-count probe.

Searches on one thread
----------------------

The clean run of commit 2f98044 (below) built the 1.1 GHz layout with a
patch of 1,484 gates and 507 gates removed, where the signed layout removes
515. Its three searches each listed 1 of the 1,166 points that differ, on
four threads beside a loaded machine, so the witnesses that the patch is
drawn from were others. We ran the comparison on the same inputs by hand:

.. list-table::
   :header-rows: 1

   * - search threads, load
     - points listed by the three searches
     - outcome
   * - 4, clean run's build phase
     - 1, 1, 1
     - 507 removed, DEF 41a60e2f
   * - 1, light (twice)
     - 1, 469, 469 (both runs the same)
     - the same list
   * - 1, beside three sign-off runs
     - 1, 1, 469
     - DEF f16cfba1, the signed layout
   * - 1, final script, beside three sign-off runs
     - 469, 469, 469
     - DEF f16cfba1

``ECO_SEARCH_THREADS`` now sets the threads of the search and of the
witness runs of the stage's proof, and the last of the searches that listed
the most points stands (before, the last search). Release 1.6 sets one
thread at both products. Releases 1.1 to 1.5 keep four: on one thread
release 1.5's search lists 42 of its 43 points where four threads list all
43, and its patch then removes 51 gates instead of 44. With the final
scripts the stage gave, from the clean run's start databases, beside three
sign-off runs:

.. code-block:: text

   86e9201b82651b40715a2a1b9c2b017e  release 1.1
   da8705d5b056bcd8168fe96163bd8453  release 1.2
   ca6dfbf64ad90380c34f90cf3205ca34  release 1.4
   fc0f9b07473b37710c61c685003376de  release 1.5
   fbc3769e533d5ad8f88a0a22e8a4d905  release 1.6, 1.0 GHz
   f16cfba14804f5e9c1b6811455737dd2  release 1.6, 1.1 GHz

What was not done
-----------------

* The ECO's comparison replaces each store bit's input gate, not the eight
  write-enable nets behind them (the start's enables sit behind repair
  buffers, and the rectification does not look through them). A smaller
  patch would need that search.
* The grade keeps global-route parasitics for its repair, since placement
  parasitics made its timing repair resize 323 cells and miss setup by
  58 ps.
* The twelve named buffers were found one layout at a time by the
  post-route electrical check. Five of them sit on scan-enable nets that
  the new registers join through their clock peers; the stage has no rule
  of its own for a scan-enable net's load, and a change of the sinks'
  leaves moves the load to other nets. Some of the earlier named nets may
  no longer need their buffer in the final layouts; we did not run the
  final layouts without them.
* The comparison of the new netlist with the start was not the same from
  run to run under load (the grade's patch came out at 1,473 or 1,484 gates
  and 507 or 515 removed in different runs, each proved equal to the new
  netlist). The clean run below met it: its 1.1 GHz layout differs from
  the signed one. The search of both release 1.6 ECOs now runs on one
  thread (section Searches on one thread), and both signed layouts came out
  byte for byte with it. One thread is not proof against load in every
  case: a single search still listed 1 point where 469 came before, and
  only the repeated search and its rule keep the list.
* After the last change of the stage (commit 082231a), the routed DEFs of
  releases 1.1, 1.2, 1.4, 1.5 and both release 1.6 levels were built again
  byte for byte, each from the clean run's database of its start, while
  that run loaded the machine. Their databases (odb) were not compared,
  and no clean ``make signoff`` of that commit has been run.
