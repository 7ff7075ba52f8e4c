Sixth RTL patch: ten faults at the ports
========================================

Release 1.6's sources (``rtl/`` with the five patches of ``eco/``, which
both products take) break the specification and the interface at the ports
in ten places. ``eco/port_faults.patch`` fixes them at their causes, for
both products, and adds one bench round for each. It is applied after the
five earlier patches in the same way. No existing file of ``rtl/`` or
``tb/`` changes.

The faults and their fixes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - fault
     - cause
     - fix
     - round (run)
   * - A new schedule below the stopped one's symbol numbers loses every
       replica but the first
     - ``prp_sequencer`` freed a replica buffer only when its number lay 1
       to 32,767 below the staged symbol's, so the buffer of the stopped
       schedule's last symbol stayed full
     - at the first slot of a symbol the sequencer also frees the buffer
       that the symbol before it used, whatever its number (1 register)
     - three stopped schedules: 15,051 below, more than half the range
       above, and wrapping to 0 (``errors``)
   * - A SCHEDULE taken after CONTROL stop, before the stop has taken
       effect, is neither refused nor run
     - ``prp_config`` took a SCHEDULE whenever ``run`` was clear, while the
       predictor still read the schedule registers
     - a SCHEDULE is a bad packet until the predictor is idle; a run before
       then cancels the stop
     - stop, SCHEDULE and run back to back inside an occasion (``smoke``)
   * - CONTROL stop takes effect one or two occasions late
     - the predictor read ``run`` only after staging the last slot of the
       occasion that it evaluated, up to an occasion ahead of the
       correlator
     - the check moves to a new state at an occasion's first symbol, which
       waits until the occasion is due (a div4 copy of the ring's written
       count, 24 registers) and the last slot before it has been taken
     - a stop between occasions and one inside an occasion, each with the
       interface's bound (``smoke``)
   * - Overrun on packets whose content is whole
     - ``prp_accum`` set overrun at a period's first write whenever the
       report held the slot, stored or in progress
     - the banks flag a write that reaches a lane that the report has not
       read, and the report owes the overrun to the slot's next packet;
       a dropped report flags nothing (22 registers)
     - ``res_tready`` low for two symbols; every overrun flag must have a
       cause at the ports (``backpressure``)
   * - A div2 reset sets time-base lost with no refused sample
     - ``prp_sample_in`` set the flag on every cycle of the div2 logic
       reset
     - set by the combined reset or a refused beat only
     - a div2 reset of the idle block with no beat offered
       (``reset_div2``)
   * - After GAINS turns a running slot's loop off and on, the predictor
       stops waiting for the loop update
     - one wait bit a slot, cleared by any loop update of the slot
     - the predictor waits while the loop was on at the slot's last staged
       occasion and ``prp_config``'s count of owed updates is not zero
     - loop off and on, then occasions compared with a fresh run
       (``segments``)
   * - Above 64 lags, slots 5 to 7 are reported with other slots' sums
     - the banks hold five slots, but the predictor staged all eight
     - above 64 lags a SCHEDULE that selects slot 5, 6 or 7 is a bad
       packet; no logic at 32 lags
     - a SCHEDULE with slot 5 (``smoke`` at 96 lags, ``make lags96-bench``;
       skipped with a note at 32 lags)
   * - A skip record overwrites a slot's lanes before its report has read
       them
     - ``prp_accum`` wrote a period-opening skip's zeros into the slot's
       entries at once
     - a skip writes nothing; a period's first correlated symbol is written
       rather than added; a period with no correlated symbol reports zeros
       (1 register)
     - slots 2 and 4 with slot 4 late and a late replica, compared beat by
       beat with an on-time pass (``backpressure``)
   * - A SEGMENTS or GAINS packet whose ``tlast`` transfers just before a
       div4 reset closes the port is lost
     - the div4 logic reset caught the parser between the port's last beat
       and its table write and set switch
     - the parser takes the div4 reset only once it has obeyed the beats
       that the port took, within the 48 ns minimum; while the domain is in
       reset only the parser is served at the table
     - GAINS and SEGMENTS swept over tlast offsets 1 to 20 core cycles
       after the fall (``reset_div4``)
   * - All three resets with a short overlap send two stale packets
     - ``prp_clocks`` gave the core the combined reset only during the
       overlap, and the div4 logic took it a div4 edge later, so the core
       left its reset with ``stage_req`` and ``stage_ack`` apart
     - every domain stays in its logic reset until the div4 logic has taken
       the combined reset (1 register); this mends every toggle handshake
       between domains at once
     - core and div2 pins together, div4 pin 8 or 9 cycles later, with
       the logic resets meeting for a few cycles (``reset_min``)

Three more changes came from work on the patch. Reading the sequencer
found an eleventh fault of release 1.6: a slot of a symbol with no replica
was skipped before its window was in the ring, so within the result
fabric's duty its token replaced the previous period's while that header
waited (slot 4's report of symbol 65532 lost, its next packet flagged
0x42). Such a slot now waits for its window first (three lines moved, the
``backpressure`` run's record round). A review of the patch (design review,
"Review of release 1.7's patch") found two faults of the new stop logic,
L1 and L2, which are fixed: the predictor takes a stop in the occasion gap
as well, and it compares the ring's written count at full width. And the
first trial layout at 1.1 GHz missed setup by 546 ps at SS after the edits,
on a div2 path from ``u_accum.job_slot`` through the period count, the new
write-or-add choice and the 32-bit adder into ``bank_write_data``; the
stage's third repair step resized 119 start cells to recover it, which
the frozen check refuses. The add now takes the registered choice alone
(its first lane comes three cycles after the cycle that books it), which
removes the period count from the adder's path.

Each fix was looked for elsewhere: the half-range symbol compare (the
report's overtaken compare uses inequality, the predictor's offset is the
specification's signed one), the run check (read nowhere else), the
schedule registers (no other reader), the reset sets of other registers
(only the banks' period flags, whose overrun at a div2 reset is the
specification's), every skip record (the rescue records after a core reset
and the drop records of a replica-missing symbol take the same path), and
the toggle handshakes between domains (ring words, staging, replica
commands and fetches, loop and report tokens, configuration clears): both
ends of each are now cleared before either domain leaves its reset. The
replica port already finishes every packet whose ``tlast`` it took at a
div2 reset.

Failing lines on release 1.6
----------------------------

Each round fails on release 1.6's sources and passes on the patched ones.
First failing lines at 1.0 ns (0.909 ns gives the same lines at other
times):

.. code-block:: text

   ERROR run=errors t=155794.0 ns: replica buffers, new schedule below the stopped one: report of slot 0, symbol 17723 with flags 02 carries bits 02 that must stay clear
   ERROR run=smoke t=151907.0 ns: stop, SCHEDULE and run in an occasion: no report of slot 0, symbol 273 within 3 symbol periods
   ERROR run=smoke t=94115.0 ns: stop between occasions: report of slot 0, symbol 264 (flags 02), which must not run
   ERROR run=backpressure t=492206.0 ns: ready low for two symbols: packet of slot 6, symbol 65532 (flags 44, pass 2 after the clean one) carries the overrun flag 04, but its stamps and wait count are its period's own and the slot's previous packet (none) has whole sums
   ERROR run=reset_div2 t=767409.0 ns: div2 reset with no sample offered: report of slot 0, symbol 54 with flags 08 carries bits 08 that must stay clear
   ERROR run=segments t=202198.0 ns: GAINS turning the loop off and on: symbol 8208, beat 2 is 0a730000002fc3c0, the fresh run's 0a9b000000343e80
   ERROR run=backpressure t=539716.0 ns: skip round, late replica: packet of slot 4, symbol 65532 beat 32 is 0000000000000000, the first pass's fffff3fffffff5f1
   ERROR run=reset_div4 t=1295073.0 ns: GAINS at a div4 reset, tlast due 9 core cycles after the fall: slot 3 reports loop word 0000000000000000 with the old gains, expected the new ones
   ERROR run=reset_min t=194583.0 ns: short overlap of the three resets (offset 2 lag 8 pair 24): report of slot 0, symbol 259 (flags 08) sent after the combined reset
   ERROR ... record round, late replica: no packet of slot 4, symbol 65532, which the first pass sent

The SEGMENTS points of the div4 round fail from offset 5, as the fault
describes. The short-overlap round sees two stale packets on release 1.6,
with flags 08 where the fault's case gave 0a (a replayed replica commit, by
the RTL, not traced in a waveform). The record round fails on the sources
with the other ten fixes and release 1.6's sequencer. The review's two
faults fail on the patch without their fixes:

.. code-block:: text

   ERROR run=smoke t=231826.0 ns: SCHEDULE after the report of a stopped occasion: no report of slot 1, symbol 300 within 4 symbol periods
   ERROR ...: behind=37748736 samples: 1 occasions staged in 200000 cycles, not caught up   (make predictor-due-bench)

At 96 lags the slot-5 round fails on release 1.6 behind the
earlier rounds, and with the planted fault alone on the patched sources:
``report of slot 5, symbol 280 (flags 00), which must not run``.

Bench on the patched sources
----------------------------

The sign-off command's design and bench groups on the merged sources: 14
of 14 design items and 16 of 16 bench items at 1.0 ns and at 0.909 ns,
``bench_symbol_cycles`` 8264 and ``bench_switch_cycles`` 9 at both. The
runs took 66 s in all at 1.0 ns and 74 s at 0.909 ns, on a loaded machine
(53 s on release 1.6's bench beside a similar load); the sign-off command
notes that over 40 s makes its gate simulation and mutants slow. Before the merge, on release 1.6's sources with the fixes of
the banks and the report alone, the back-pressure probe passed at both
periods (2,660 and 2,695 runs, no report lost or mixed without its flag,
no stall), and so did the four-state power-up run. The probe judges that a
mixed report is flagged, not that a flag has a cause, so it would also
pass release 1.6's overrun.

Each fix with release 1.6's logic put back (``eco/fault_1_6_*.patch``, and
``eco/fault_1_7_idle.patch`` for L1) makes the bench fail in its round's
run, as run by each fix's author on the sources before the merge. The
slot-5 fault fails only at 96 lags (``make lags96-bench``) and the due
compare's only in ``make predictor-due-bench``, so neither is among the
sign-off's planted faults. ``make lags96-bench`` passes on the merged
sources.

What was not done
-----------------

* The stop rule is the one that the existing compared cases allow. With
  ``P = M`` the next occasion is due before the last slot begins, so a stop
  during that slot lets the next occasion run. A stricter rule would need
  the sequencer to drop a staged slot, which is new core-clock logic, and
  the cases that the reference model generated expect the current one.
* The reference model (``model/``) still has release 1.6's stop, loop-wait
  and SCHEDULE rules. The committed cases pass, but the model needs the
  new rules before cases are generated again.
* A stop right after CONTROL run, with ``first_abs`` far ahead, still lets
  occasion 0 run, so its report can come later than the interface's
  restart bound.
* Replicas sent for symbols that the stopped schedule did not reach are
  still freed by the half-range rule only (the interface says so).
* An owed overrun is lost at a div4 reset, where the reset flag marks the
  later reports.
* The configuration packets at a div4 reset are judged with the block
  idle. The parser's worst case (waiting on a predictor read of the same
  slot), a strobe in such a reset and a CONTROL clear queued behind a
  packet are argued from the RTL, not simulated.
* The review's three low faults (L3 to L5) stay, as listed in the
  release notes.
* The predictor-alone bench drives the ring count on the predictor's own
  clock and answers table reads at once; it does not model the crossing's
  delay or the table's arbitration.
* The record round depends on a margin of about 60 samples between slot
  2's check of the late symbol and the late replica's end at 1.0 ns. If the
  replica came in time the round would fail, not pass silently.
* Not run on the patched sources alone: mutants, coverage and the gate
  simulation, which the sign-off runs of release 1.7 cover.
