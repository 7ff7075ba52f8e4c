Release 1.2: functional ECO for the state table's power-up and reset content
============================================================================

Release 1.1 listed a fault that every release had. The state table is an
SRAM whose content is undefined at power-up, and the predictor and the loops
took a slot's loop-state entry as valid whenever its start number matched the
slot's gains. With the wrong power-up content a slot's window was placed far
away and the sequencer waited for it for ever (about 1 in 256 for each slot at
each power-up). A combined reset without a power cycle left each slot's last
loop state in place, so firmware that configured the same start numbers again
got it back. Release 1.2 fixes this, and two faults that the work on it
found, as a functional ECO on release 1.1's routed database. The RTL and
testbench of release 1.0 and release 1.1's patch stay as they are, so make
still rebuilds both earlier databases exactly (release 1.1's DEF rebuilt
byte for byte after every change to the ECO scripts).

The faults on release 1.1
-------------------------

The specification now says, for each macro, which reads can come before the
first write after each reset and why the content read then cannot reach an
output (Doubs-PRP specification, section Memories, Content before the first
write). The audit behind that table read every unit that reads a macro:

.. list-table::
   :header-rows: 1

   * - macros
     - reads before the first write
     - planted at power-up
   * - ring banks
     - only a window that starts before sample 1 (a firmware error, now a
       rule of the interface)
     - every word 0x80007FFF four times (I = 0x7FFF, Q = 0x8000)
   * - replica buffers
     - none; a buffer is read only after the commit of a whole packet
     - every word 0xC0000001_3FFFFFFF
   * - accumulation banks
     - none; the first symbol of a period writes every entry, and a record
       that a div2 reset cuts is now written again
     - every word 0xC0000001_3FFFFFFF
   * - state table, segments and gains
     - only a slot in the mask that firmware did not configure (a firmware
       error, now a rule of the interface)
     - every byte 0x5A, the gains entry with the slot's start number
   * - state table, loop state
     - every slot's first occasion after the combined reset
     - the slot's start number in bits 183:176 and large loop fields

Two cases join existing runs of the testbench, which keeps twelve. The
powerup run starts from the planted content above (plusargs that our SRAM
models read at time 0). The reset_min run with seed 6 replays a case with
loops on three slots, applies a combined reset at the minimum lengths once a
period has been reported, configures the block as at power-up with the same
start numbers, and compares every beat with the model, which starts each slot
from zero loop state; two more combined resets with the pins 4 ns apart
follow. On release 1.1 (its patched copy with the new testbench) both fail::

    ERROR run=powerup t=13721.5 ns: result beat 2 (packet 0, beat 2): expected tlast=0 data=fc90fffffe8b5d40, got tlast=0 data=61bd00066c7e7500 (compared bits ffffffffffffffff)
    ERROR run=reset_min t=153468.5 ns: result beat 212 (packet 47, beat 2): expected tlast=0 data=fd94fffffeca6a60, got tlast=0 data=fa78fffffcc6f360 (compared bits ffffffffffffffff)

The first review of the fix showed that the pins at their minimum lengths,
with ``rst_div4_n`` a few nanoseconds behind the others, let the div4 domain
miss the combined reset, since each domain sampled the overlap on its own
edges. With the first fix alone, the skewed round fails::

    ERROR run=reset_min t=182768.5 ns: result beat 2 (packet 53, beat 2): expected tlast=0 data=fd8efffffe451820, got tlast=0 data=fae0fffffc895d00 (compared bits ffffffffffffffff)

The rounds that release 1.1 listed as missing, a div2 reset overlapped by a
core reset and a strobe during a reset of one domain, went into the
reset_div2 run and the three single-reset runs. With ``rst_core_n`` falling 2
or 14 core edges before ``rst_div2_n`` in mid-traffic, releases 1.1 and 1.2
before its last fix stopped::

    ERROR run=reset_div2 t=128429.0 ns: only 2 result packets after the last reset, expected at least 8
    ERROR run=reset_div2 t=423875.5 ns: watchdog: run not finished after 423876 core cycles (samples sent 13651 of 13651, result beats 560, expected 2240)

The predictor waited in its slot state for one slot's loop update. The core
reset had turned the slot into a skip record, ``prp_accum`` acknowledged the
record when it started it, and the div2 reset then lost the record and the
occasion event that it owed the loops. The strobe rounds passed.

The patch
---------

``eco/loop_state.patch`` is applied after ``eco/replica_cut.patch``. Its RTL
part has three changes.

* ``prp_config`` keeps one bit a slot (``loop_written``) on the free div4
  branch. The combined reset clears it and the table port sets it on the edge
  that writes the slot's loop-state entry. On the edge that reads an entry
  the port reads the bit of its slot, and hands it over with the read data
  (``tbl_written``), so a reader never pairs an old entry with a bit that a
  later write set. The predictor and the loops AND it into their start-number
  check. The bits sit in the port, not in the readers, because the port sees
  every write and runs on the free branch; eight bits are the least that can
  tell a written entry from power-up content, and two more flops align the
  bit with the data (a review finding, see below).
* ``prp_clocks`` records on a core edge that the three logic resets have met
  (``all_met``) and holds the combined reset for each divided domain until it
  leaves its own reset.
* ``prp_accum`` acknowledges a skip record, like a drain, once its bank
  writes are done, and keeps an owed occasion event (``event_due``) across a
  div2 reset until the loops take it.

The testbench part adds the SRAM models' content plusargs, the rounds above
and the design file's plusargs of the powerup and reset_min runs. The model
gained the written bits and the combined reset, and three cases were added
(``smoke_powerup``, ``combined_reset``, ``replica_overlap``). Every earlier
vector regenerates byte for byte. ``eco/fault_1_1.patch`` plants release
1.1's start-number check in the copy; the configuration's faults check needs
the bench to fail on it.

Two independent reviews of the change and the audit gave ten findings. Each
is a row of the second table of the design review, with its fix or the
reason for none and its test. Three changed the RTL (the read-aligned bit,
the combined reset's record and the accumulator's handshake). The others
changed the specification and the interface: the rules for firmware after a
combined reset and a div4 reset, the undefined sums of a period that a div2
reset cuts, and the strobe caveat of the minimum lengths.

The ECO stage
-------------

``make eco2`` runs the stage of release 1.1 on release 1.1's routed database,
extended for registers:

#. The patched copy is synthesized with the same script and settings.
#. The paired comparison with release 1.1's routed netlist first gives each
   of the twelve new registers a partner in a copy of the start (the same
   cell, clocked as a register that shares its clock, data tied low), so
   every register pairs. 361 points differ: the inputs of the twelve new
   registers, of the two divided combined-reset registers, of 83 job and
   handshake registers of ``prp_accum`` and of the 264 loop-state capture
   registers of the predictor and the loops.
#. ``scripts/eco_diff.py`` finds them again in simulation. Its first
   attempts replaced nets of the start, as for release 1.1, and the new
   proof step rejected them: behind the 8-bit start-number compare the
   patterns could not tell the right replacement from a wrong one, and three
   rounds of feeding the proof's counterexamples back left 88, 160 and 151
   points wrong. Release 1.2's stage therefore gives every changed endpoint
   its own new cone from the patched synthesis (``--own-cones``), which the
   proof accepted in its first round. That costs 593 gates and removes 554
   of the start, against 164 and 102 in the rejected patch.
#. ``tools/eco_verify.sh`` proves the start with the edits made equal to the
   patched synthesis, registers paired, before any layout edit. Release
   1.1's edits pass the same proof.
#. ``flow/eco.tcl`` makes the edits by name. New registers keep their
   synthesis names, become the kit's scan twins (SDFHx1) and are placed at
   the mean of their connections. Every new cell is legalized with all start
   cells locked. Each register then takes the leaf net of its nearest clock
   peer (a start register on the same branch in the patched synthesis), so no
   tree cell is added, moved or resized, and goes into one of the shortest
   scan chains at the place that adds the least wire. A scan hop longer than
   30 um gets a buffer at its driver's end (17 hops). Five repair buffers
   fix the slew of new nets with many loads, with every start cell and every
   untouched net marked do-not-touch. Only the nets whose pins changed lose
   their wires, and the router finishes with no violation.

New sinks and scan order
~~~~~~~~~~~~~~~~~~~~~~~~

From ``make eco2-check CHECK=check-clock-tree`` on the release build
(``reports/eco_sinks_slow.rpt`` and ``eco_sinks_fast.rpt``), with the
specification's limits of 350 ps (core) and 420 ps (divided) insertion delay
and 80 ps of skew:

.. list-table::
   :header-rows: 1

   * - register
     - branch, leaf net
     - latency SS / FF (ps)
     - hold at FF, D / SI (ps)
   * - ``u_clocks.all_met``
     - core free, ``clknet_leaf_23__0034_``
     - 257.2 / 151.8
     - 57.8 / 47.2
   * - ``u_accum.event_due``
     - div2 gated, ``clknet_leaf_18__0032_``
     - 256.5 / 151.7
     - 62.6 / 26.6
   * - ``u_config.loop_written[0..7]``
     - div4 free, four leaf nets
     - 252.1 to 253.8 / 151.6 to 153.3
     - 43.1 to 66.1 / 18.8 to 104.9
   * - ``u_config.read_written``, ``tbl_written``
     - div4 free
     - 251.0, 251.5 / 151.5, 152.5
     - 49.3, 35.5 / 24.0, 59.5

The domains' register skew at SS is 29.5 ps (core), 17.0 ps (div2) and 22.4
ps (div4), against 29.5, 17.0 and 21.4 ps on release 1.1; the new sinks lie
inside each domain's range. The hold figures are from the functional
constraints; the sign-off command's hold in both modes is in the results.
The chains hold 1,646 flops each, and chains 4 and 6 hold 1,647
(``reports/scan_chains.rpt``); ``reports/eco_registers.rpt`` gives each new
register's chain, place and neighbours, and the scan flush shifts through
every chain of the ECO netlist.

Results
-------

Figures of the sign-off command from the clean ``make signoff`` of commit
faf66ea, which built the three databases from an empty build folder and ran
the three configurations side by side (release 1.2's DEF came out byte for
byte equal to the one built step by step before it). Slack is the worst of
each mode and corner with 5% OCV and the specification's uncertainties.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO)
   * - setup, func, SS / FF (ps)
     - +33.7 / +320.9
     - +33.7 / +320.9
   * - hold, func, SS / FF (ps)
     - +29.6 / +13.0
     - +29.6 / +13.0
   * - setup, shift, SS / FF (ps)
     - +928.9 / +958.1
     - +928.4 / +957.7
   * - hold, shift, SS / FF (ps)
     - +29.6 / +13.0
     - +29.6 / +13.0
   * - placed cells, cell area
     - 60,017, 9,587.2 um2
     - 60,090, 9,598.8 um2
   * - registers
     - 13,158
     - 13,170
   * - wire length
     - 342,790 um
     - 352,002 um
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 1.50% (10.5 mV)
     - 1.50% (10.5 mV)
   * - power on the workload
     - 68.73 mW
     - 68.74 mW
   * - port skew
     - 10.4 ps
     - 9.8 ps
   * - worst crossing skew at SS (crossing report)
     - 48.5 ps
     - 49.6 ps

The worst paths of both releases are the same, so the change made no path
that binds; no setup or hold repair ran in the ECO stage (its own estimate
after the edits was +23.3 ps setup and +13.5 ps hold).

The frozen check against release 1.1's routed DEF, the goals and the
planted fault::

    PASS  frozen       7 of 7 items passed, 161 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 554 changes
    PASS  goals        9 of 9 items passed, 0 s
    figures (report.json): cells_added 627, cells_removed 554, cells_resized 0, cells_moved 0, nets_rerouted 2130
    PASS  faults       1 of 1 items passed, 44 s
            caught by bench:run/test=reset_min,seed=6,replay=combined_reset: BENCH FAIL, after: ERROR run=reset_min t=153468.5 ns: result beat 212 (packet 47, beat 2): ...

The summary lines of the three configurations::

    SIGNOFF OPEN doubs_prp (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN doubs_prp_eco (not signed off): 28 passed; open: mutants, gatesim; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF FAIL doubs_prp_eco2 (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock, antenna, rebuilt, levels
    PASS  gatesim      24 of 24 items passed, 2361 s

The clean checkout was made in a folder where the lock check finds no
reference copy of the limits, so that check did not apply there; in the
working checkout it passes. Release 1.2's
record check failed because its row in ``runs/signoff.csv`` was written
after that commit, by ``signoff run signoff/doubs_prp_eco2.toml --record``
on the same database (a full run, whose other checks gave the same
verdicts); the row is committed with this record. Release 1.1's gate
simulation miss stays: its synthesized netlist still hangs from random start
2, which release 1.2 fixes (24 of 24 there, both netlists, every start).

Own checks
----------

``make signoff`` ran every own check on the three databases, side by side,
and all passed. On release 1.2: the scan flush through every chain of the
ECO netlist with the lengths that the ECO stage read back (1,646 and 1,647);
the four-state power-up and clock-sequence simulations on the patched RTL and
the ECO netlist; the netlist sequence run under the root-gate monitor (no
miss from any of four start states); the clock trees and crossings at SS and
FF (insertion 270.7, 260.8 and 267.2 ps at SS, register skew 29.5, 17.0 and
22.4 ps, crossings up to 49.6 ps); idle power 12.6% (3.48 of 27.76 mW);
SLVT 5.0% (3,016 of 60,090 cells); the floorplan check (57.3% with fill left
out); and the routed netlist proved equal to its synthesis register by
register and to the patched RTL. The whole run took 76 minutes.

The per-register listing of the new sinks above was added to the clock tree
check after that run (commit eb1e60b) and was run on the same database
outside it; the clean run's clock tree reports give the same domain figures.

What was not run or stays open
------------------------------

* The mutation bar stays at 25 of 30 in the three configurations, with the
  same five survivors; no survivor lies in the lines that release 1.2
  changed, and the new rounds did not move the score.
* The accumulator rounds that time a div2 reset into a drain's bank writes,
  a zero write and an owed event from the ports alone hit the first two
  windows only by chance and never the third, so they are not in the bench.
  The handshake change rests on the overlap rounds, the reviews and the
  proofs.
* No run makes a predictor read and a loops write of one slot meet on the
  table port (the read-aligned bit's case); it needs firmware to enable a
  loop while the block runs, at a one-cycle alignment.
* The netlist patch is larger than the RTL change. Replacing single nets, as
  for release 1.1, was rejected by the proof three times; a finer search
  that keeps the proof is left.
* The two firmware rules that the audit found (configured slots, windows at
  sample 1 or later) are not checked by the block.
