Release 1.7 sign-off: a held skip pass and an overrun survivor
==============================================================

The record run of release 1.7 at 1.1 GHz (run record "Release 1.7: the
sixth patch as functional ECOs of both products") failed on two items, the
planted fault of the skip record's early zero write and the mutation bar.
We took both up on the layouts of that record, which stay as they are
(DEFs b17761f5 and c1979f3e), and ran the sign-off of both levels and the
probes on release 1.7's sources again.

The skip fault
--------------

A run of the two items alone on the 1.0 GHz layout, before any change,
showed the same miss at that period::

    FAIL  faults       10 of 11 items passed, 550 s
            fail fault_1_6_skip: no item of bench went from pass to fail

The skip round of the backpressure run plays slots 2 and 4 with slot 4's
window 1,025 samples behind slot 2's and the third symbol's replica late.
We traced the late pass on the planted fault at both periods (monitor lines
added to a copy of the sources, not committed). Slot 4's packet of the
symbol before the late one ends at sample 3,732 (1.0 ns) and 3,715
(0.909 ns), and slot 4's skip of the late symbol, with its zero write,
comes at sample 4,641 at both periods, when slot 4's window of that symbol
is in the ring. Since the sequencer's fix of the same patch a dropped
symbol's slot is skipped only at its window, so the zero write lands
almost a symbol after the packet has been read, and no pass of the round
could see it. A trial pass with all eight slots, whose last slot ends its
correlation closest to its next window, left 2,908 ns between that slot's
dump into the banks and its skip, while its packet, offered about 200 ns
after the dump, may take 1,115 ns (its share), and did not see it either.

Within the duty the fault therefore cannot reach a port. Beyond it the
specification still has a rule that it breaks: a skipped slot leaves its
entries as they are (section Coherent add), so a packet that is read after
the skip of the slot's next symbol is still whole. The round now has a
third pass, the late replica with ``res_tready`` held low from beat 8 of
slot 4's packet of the symbol before the late one until sample 4,672, after
slot 4's skip. That packet must equal the first pass's in every beat, and
no packet of the pass may carry overrun or report dropped.

.. list-table::
   :header-rows: 1

   * - sources
     - 1.0 ns
     - 0.909 ns
   * - release 1.7
     - pass
     - pass
   * - release 1.7 with ``fault_1_6_skip``
     - fail: slot 4, symbol 65532, lanes 8 to 31 zero, next packet flags 06
     - fail: the same lanes and flags

The pass adds about 60 us of simulated time to the backpressure run. Every
bench item passes on release 1.7's sources at both periods.

The overrun survivor
--------------------

Survivor 1 of the draw inverts bit 1 of the slot index in ``owed_set
[pick_slot]`` of ``prp_report``'s ``entry_overrun``. It can change a port
only on an edge that starts a packet while ``owed_set`` is not zero, and
there is no such edge:

* The accumulator holds each overtake hit for the two div2 cycles after
  its write, so a start edge sees only hits of writes in the div4 cycle
  before it.
* An ``overtake_read`` hit needs the report in a lane state at the write
  and the written entry not yet read. A packet starts only on the edge
  after the one that pushed the last lane, whose read was granted by
  then, and no entry of the slot lies above the last lane. A write after
  that push sees the report idle.
* An ``overtake_stored`` hit reaches ``owed_set`` only when the slot's
  token, stored at the write, is no longer stored at the start edge. That
  needs a start on the edge before, which leaves the report in its
  header.

A monitor added to a copy of the sources (not committed) over the twelve
bench items with the held pass confirms it:

.. list-table::
   :header-rows: 1

   * - period
     - edges that start a packet
     - div4 edges with ``owed_set`` not zero
     - both
   * - 1.0 ns
     - 1,025
     - 115
     - 0
   * - 0.909 ns
     - 1,021
     - 195
     - 0

The term is redundant, so no bench can catch the mutant, and the sign-off
command's own equivalence proof of it does not end within its limit. The
other four survivors of the draw over all modules (2, 11, 13 and 19) are
those of release 1.6 and earlier, so both levels stay at 25 of 30 against
26.

The occasion count's mutant
---------------------------

Control mutant 90 (slot 7's occasion count falls back one edge after each
increment) survived in release 1.6 because the count fed only the reset
flag's condition (run record "Surviving mutant of the occasion count").
Release 1.7's predictor also waits on that count for a slot's loop update
(``prp_predictor``, ``loop_wait[slot] & occasion_owed[slot]``), so with the
mutant the predictor evaluates slot 7's next occasion before the update.
``make probe-reset-count`` on release 1.7's sources lists 117 points apart
at each period, against 12 on release 1.6's.

That is a fault that the specification's arithmetic shows whenever the wait
binds. Among eight slots it never binds, since the predictor stages slot 7
long after its previous update has ended; with slot 7 alone it binds on
every occasion. The backpressure run's new loop wait round plays slot 7 of
the workload with its loop on, first among the eight slots and then alone,
and each report of the slot alone must equal the first pass's from beat 2
on. With the mutant planted in a copy, the round fails at both periods::

    ERROR run=backpressure t=799188.0 ns: loop wait round: slot 7, symbol 65532 beat 2 is 045600000050c080 alone, 035700000038d700 among eight

On release 1.7's sources it passes at both periods (four reports of slot 7
judged), and so does every bench item.

Record runs
-----------

We ran the sign-off command with ``--record`` on both levels, four jobs
each side by side, first on commit d54fc8f (the held skip pass). That pair
ended in SIGNOFF FAIL, at 1.0 GHz on the mutants alone, which had no
pending row yet, and at 1.1 GHz on one item of the planted faults, which
said that the faults row was no longer needed (``nothing fails under the
pending row doubs_prp_1g1_eco3:faults: remove the row``). A pair on commit
b5288c6, with the pending rows, was stopped after 12 minutes when the loop
wait round was added. The pair on commit 4875ce5 took 79 and 82 minutes::

    OPEN  mutants      1 of 2 items passed, 4199 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  faults       11 of 11 items passed, 530 s
    SIGNOFF OPEN doubs_prp_eco5 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

    OPEN  mutants      1 of 2 items passed, 4343 s
    PASS  faults       11 of 11 items passed, 555 s
    SIGNOFF OPEN doubs_prp_1g1_eco3 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

Control logic is caught 20 of 20 at both levels, mutant 90 by the
backpressure run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, previous record
     - 1.0 GHz, commit 4875ce5
     - 1.1 GHz, previous record
     - 1.1 GHz, commit 4875ce5
   * - verdict
     - not ended
     - OPEN, 29 passed
     - FAIL, 28 passed
     - OPEN, 29 passed
   * - planted faults caught
     - not reported
     - 11 of 11
     - 10 of 11
     - 11 of 11
   * - mutants, all and control
     - not reported
     - 25 of 30, 20 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 20 of 20
   * - setup at SS, hold at FF
     - +33.6 ps, +8.2 ps
     - +33.6 ps, +8.2 ps
     - +14.6 ps, +5.3 ps
     - +14.6 ps, +5.3 ps
   * - power and drop at SS, port skew
     - not read, 1.85%, not read
     - 64.61 mW, 1.85%, 11.1 ps
     - 69.73 mW, 2.03%, 11.1 ps
     - 69.73 mW, 2.03%, 11.1 ps

The previous records are those of run record "Release 1.7: the sixth
patch as functional ECOs of both products" (the 1.0 GHz run there was
left unfinished). The figures that ``--record`` writes are the same as
before at 1.1 GHz, and the 1.0 GHz level's are new in ``runs/signoff.csv``.
The bench figures are unchanged by the new rounds (8,264 cycles a symbol
and a 9-cycle switch).

Probes on release 1.7
---------------------

The probes ran on release 1.7's sources (RTL of the sixth patch, which no
later commit changes), three settings side by side, and their netlist
subsets on the two routed netlists:

.. list-table::
   :header-rows: 1

   * - probe
     - 1.0 ns
     - 0.909 ns
   * - back-pressure
     - pass: 2,547 runs, 23,175 reports judged (528 within the duty), no
       stall (24 min)
     - pass: 2,676 runs, 27,265 reports judged (520 within the duty), no
       stall (24 min)
   * - reset and report
     - pass: 5,736 points, every judged report flagged (7 min)
     - pass: 6,063 points (9 min)
   * - reset flag
     - pass: condition reached 4,433 times (8 min)
     - pass: condition reached 4,817 times (9 min)
   * - held slot, release 1.6's sweep
     - fail: 1,212 of 1,365 witnesses without the flag, every gap point
     - fail: 1,212 of 1,470, every gap point
   * - held slot, release 1.7's sweep
     - pass: 1,437 witnesses, every one flagged (6 min)
     - pass: 1,542 witnesses, every one flagged (7 min)
   * - occasion count (mutant 90 planted beside the sources)
     - 117 points apart
     - 117 points apart
   * - netlist subsets, back-pressure
     - pass on the 1.0 GHz netlist: 51 runs, 382 reports judged
     - pass on the 1.1 GHz netlist: 50 runs, 385 reports judged
   * - netlist subsets, reset and report
     - pass: 363 points
     - pass: 372 points
   * - netlist subsets, held slot (release 1.7's)
     - pass: 363 witnesses
     - pass: 390 witnesses

Release 1.6's held-slot sweep stops at sample 2200, between occasions 0
and 1. Release 1.6 took the stop an occasion late and ran occasion 1, whose
gap between its two symbols the sweep resets into. Release 1.7 ends the
block with occasion 0 there, so every gap point resets a stopped block
with nothing held, where the specification requires no flag. Release
1.7's sweep (``tests/probe/reset_held_sweep_1_7.txt``, netlist subset
``reset_held_netlist_1_7.txt``) stops at sample 3400, 220 samples after
occasion 1 is due and long before its last slot begins, and sweeps 1,990
to 2,202 div4 cycles after the stop at 1.0 ns and 2,190 to 2,402 at
0.909 ns, from the sequencer's wait for symbol 4's first slot to past the
staging of symbol 5's first slot. With release 1.4's flag condition (no
held occasions) planted into a copy of release 1.7's sources, 957 of its
1,284 gap points lose the flag at 1.0 ns, between symbol 4's two slots
and between the two symbols. Release 1.6's sources pass it as well.

What was not done
-----------------

* No clean ``make signoff`` of the ten releases has been run. Our working
  build folder built releases 1.1, 1.2, 1.5, 1.6 at 1.1 GHz and 1.7 at
  1.1 GHz again after the comparison script's change for the 1.0 GHz
  layout, byte for byte (86e9201b, da8705d5, fc0f9b07, f16cfba1,
  c1979f3e); the 1.0 GHz releases 1.4 to 1.7 come from the fresh clone's
  build folder, where the tests' changes left every DEF as it was.
* The monitor for survivor 1 and the traces of the skip round were added
  to copies of the sources and are not committed, and no formal proof of
  the term's redundancy was tried.
* The loop wait round reaches mutant 90 through the predictor's wait only.
  The count's part in the reset flag's condition is still covered by
  ``make probe-reset-count`` alone.
* The held-slot window depends on the setting's timing, and the run with
  the held state planted out was made at 1.0 ns only.
* The 1.0 GHz witness record still names the DEF of the build that it was
  drawn from (1aa940bf).
* The review's three low faults of release 1.7 and the replicas sent
  beyond a stop stay as known faults (release notes).
