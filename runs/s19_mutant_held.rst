Surviving mutant of the reset flag's held copy
==============================================

The mutation check of release 1.5 (bench at 0.909 ns) left control mutant 109
alive. It drops ``core_in_reset`` from ``resets_quiet`` in ``prp_config``, so
``held_q``, the copy of the sequencer's and the banks' busy, is also taken on
the first div4 edge of a core logic reset. The design keeps the copy of the
edge before. The copy only feeds the reset flag's condition, so the mutant
can show only as a missing reset flag (0x20) after a core reset.

We planted the mutant in a copy of release 1.5's sources (not committed) and
looked for a port-level sequence that tells it from the design.

Where the copies differ
-----------------------

The two copies differ only when the sequencer and the banks go from busy on
one div4 edge to idle on the next, and that next edge is the first one of a
core reset. The flags differ only if, from then to the end of the reset,
nothing else holds work open: no schedule running, no packet open, the loops
and the report idle.

* A slot staged and waiting for its window does not do it. The sequencer's
  ``pending`` (``stage_req`` against ``stage_ack``) keeps its busy high
  through a core reset, since only the combined reset clears the two
  toggles. ``inflight``, ``lost``, ``skip_handoff`` and the correlator's
  ``shadow_valid`` also survive a core reset, and the sequencer's state
  register is never the only busy term.
* After the last record of an occasion, the busy of the sequencer and the
  banks hands over to the loops (the occasion event) and then to the
  report, whose busy lasts at least two div4 edges past the banks' last
  read. Both copies set the flag there.
* Between two symbols of one occasion (M of 2 or more), a slot whose symbol
  has no replica is skipped at once and its zero write takes about 40 div4
  cycles. The predictor then needs about 45 div4 cycles to stage the slot of
  the next symbol. Between the end of the write and that staging nothing
  busy is seen, while the occasion's slots sit in the banks until its report.
  The mutant differs from the design at the first edge of that gap.

How we searched
---------------

* The reset and report probe (section Resets of the specification) on the
  mutant at 0.909 ns, every setting of its sweep file::

     Verdict: PASS: 6432 points, 2011/2011/2010 required, every judged report carries the flag, none sent twice or lost

  These are the figures of release 1.4 at 0.909 ns, so the probe does not
  tell the mutant from the design. Its judgement takes the held interval
  from each report and calls the gap's points undecided.
* A scratch copy of the probe bench with a model of the mutant's copy and
  flag beside the design's, compared on every div4 edge. It first logged
  every fall of the sequencer's and the banks' busy in each reference run,
  then ran a core reset at every div4 offset from 5 before to 1 after each
  fall, at all four core phases, for the 13 settings of the sweep file
  (19 minutes, four runs side by side). The copy is not kept, because it
  reads the block's internal signals.

.. list-table::
   :header-rows: 1

   * - settings
     - core resets
     - busy falls on a reset's first edge
     - of them with nothing else open
     - edges with the flags apart
   * - 10 settings of one symbol an occasion
     - 308 to 2,772 each
     - 44 to 451 each
     - 0
     - 0
   * - late_two (M = 2, P = 4)
     - 644
     - 104
     - 8
     - 28,502
   * - two_one (M = 2, P = 2)
     - 728
     - 104
     - 8
     - 24,832
   * - two_eight (M = 2, P = 2, eight slots)
     - 952
     - 136
     - 32
     - 100,108

Every case with nothing else open lies in the two-symbol settings, after the
stop, in the next occasion whose symbols have no replica. In late_two at stop
2200 the busy falls at div4 offset 4,924 after the stop and comes back at
4,969, when the slot of symbol 5 is staged::

   monitor: reference ca 1->0 at div4 offset 4924, before ... acc st 0 ... busy 1 | pred st 9 loops 0 report 0
   monitor: reference ca 0->1 at div4 offset 4969, before ... pred st 22 ... now seq st 0 pend 1 ...

The bench
---------

``tb/reset_held_tb.sv`` (module ``reset_held_tb``) takes the probe's port
drivers and runs one stop of late_two (stop 2200), then a core reset at its
minimum length at every div4 offset of a window and at each core phase. After
each point the witness schedule runs before the flags are cleared, and its
header must carry 0x20, since the reset came while the occasion's slots were
held in the banks (section Resets: a slot is held from its staging until the
report has taken its sums). The window 4,919 to 4,930 covers the gap's start,
48 points, about 48 s for one run::

   sh tools/probe_reset_held.sh build/1g1_eco/src/rtl 0.909 build/held/design

Results at 0.909 ns:

.. list-table::
   :header-rows: 1

   * - sources
     - points
     - witnesses without 0x20
     - first point without it
     - verdict
   * - release 1.5 (``build/1g1_eco/src/rtl``)
     - 48
     - 35
     - offset 4922, phase 1
     - FAIL
   * - release 1.5 with mutant 109
     - 48
     - 39
     - offset 4921, phase 1
     - FAIL

.. code-block:: text

   held: offset 4921 phase 1 witness flags 2a pass     (release 1.5)
   held: offset 4921 phase 1 witness flags 0a FAIL     (mutant 109)
   held: offset 4922 phase 1 witness flags 0a FAIL     (release 1.5 and mutant 109)
   held: done errors 35, witnesses without the reset flag 35     (release 1.5)
   held: done errors 39, witnesses without the reset flag 39     (mutant 109)

A window that ends at offset 4921 (12 points) passes on release 1.5 and
fails on the mutant at three points::

   held: done errors 0, witnesses without the reset flag 0      (release 1.5)
   held: done errors 3, witnesses without the reset flag 3      (mutant 109)

The mutant can be told apart at the ports, at the four pin falls of one div4
cycle (offset 4921 phases 1 to 3 and offset 4922 phase 0), where the design
sets the flag only through its copy of the edge before the reset. A reset
that begins one div4 cycle later, still in the gap, leaves the flag unset on
release 1.5 as well. Release 1.5 therefore misses the specification's rule
for a core reset in this gap, and a test written from the rule fails on the
design.

Outcome
-------

* The bench is kept as a miss of release 1.5. It is not added to the
  sign-off configuration as an ``[[extra_bench]]``: the mutation check needs
  every run to pass with no mutant, so a failing run would stop the whole
  check. A window ending at offset 4921 would pass on the design and fail
  on the mutant, but only because it stops where the design's own miss
  begins, so we did not make that the test.
* Mutant 109 stays a survivor until the design holds a slot over the gap.
  One way is a bit in ``prp_accum`` set by a record's write and cleared when
  the report has read the period's last lane, taken into the banks' busy.
  That is an RTL change for a later release.
* The sign-off runs with the new bench as an extra bench (``--only
  lock,design,bench`` and ``--only mutants``) were not run, since there is
  no passing bench to add.

Not covered
-----------

* Release 1.4 at 1.0 ns and div2 and div4 resets in the gap were run later
  (run record "Release 1.5", section "Faults found after sign-off"); they
  miss the flag too.
* Gaps between occasions of a report period of more than one occasion
  (after the loops' update), and a stop after an occasion that is not the
  last of its period, whose sums are never reported, were not tried.
* The search covers the settings of the probe's sweep file, not every legal
  sequence.
