Surviving mutant of the occasion count
======================================

The mutation check of release 1.6 (both levels) left control mutant 90 alive.
In ``prp_config``, for slot 7 only, it inverts ``ends`` in the count's
decrement::

   else if (ends & ~adds & (count != 2'd0)) count <= count - 2'd1;     (design)
   else if (~ends & ~adds & (count != 2'd0)) count <= count - 2'd1;    (mutant)

Slot 7's count then falls back on the div4 edge after each increment, so
``occasion_owed[7]`` is high for one edge after the staging of an occasion's
last symbol instead of until the loops end that occasion's update. The count
feeds only the reset flag's condition, so the mutant can show only as a
missing reset flag (0x20) after a reset of one domain.

We planted the mutant in a copy of release 1.6's sources (not committed) and
searched for a port-level sequence that tells it from the design.

Where the count is the only cover
---------------------------------

We first ran a probe bench with a monitor on every div4 edge that compares
the design's flag condition with the one that the mutant's count would give,
for every slot. Over ten settings (slot 7 alone, slots 6 and 7, all eight;
M of 1 to 3; K of 1 to 4; loops on and off; no, periodic and random
back-pressure; stops every 1,100 samples) the two conditions differ on single
div4 edges only, never on two in a row, and only with K of 2 or more.

Every such edge is the one that sees the loops' done pulse of an occasion
that ends no report period, after CONTROL stop:

* The loops leave ``ST_DONE`` for ``ST_IDLE`` on the edge that registers
  ``loop_done`` (``prp_loops.v``, state ``ST_DONE``). For an occasion that
  ends its report period they pass through ``ST_TOKEN`` first, and
  ``token_sent`` and then the report's busy hold the slot. For any other
  occasion ``loops_busy`` (``(state != ST_IDLE) | (occ_req != occ_ack) |
  token_sent``) is already low on the next edge.
* ``prp_config`` takes the pulse on its rising edge (``loop_ends = loop_done
  & ~loop_done_q``) and lowers the count on that same edge, so the design's
  count is the only term of ``slot_held`` for exactly that one edge.
* Up to there the staging, the sequencer (``pending``, ``inflight``,
  ``shadow_valid``, ``skip_handoff``), the banks (``event_due``,
  ``~occasion_free``) and the loops (``occ_req != occ_ack``, the state) hold
  the slot with no gap, and ``held_q`` covers the edges of a core or div2
  reset. While the schedule runs, ``run`` or the next occasion's staging is
  also high on that edge.

The flag's condition is evaluated one div4 edge after a core or div2 logic
reset begins (``reset_seen`` takes ``core_reset_q`` and ``div2_reset_q``).
A reset whose logic begins in the last div4 cycle of the loops' update
therefore sees the loops idle, and only the count still says that the slot
was held while the reset lasted. That is the single point that the count
serves beyond the units' own busy flags.

Runs at the ports
-----------------

The sweep (tests/probe/reset_count_sweep.txt, run by
``tools/probe_reset_count.sh``) runs slot 7 alone with M = P = 1 and K = 2,
stops the schedule at once, so that its occasion ends no period, and resets
one domain at every div4 offset 352 to 366 after the stop and at each core
phase. The witness after each point shows the flag. The design and the
planted mutant give, at both periods::

   count: count_core offset 357 phase 1 design 2a mutant 0a
   count: count_core offset 358 phase 0 design 2a mutant 0a
   count: count_div2 offset 356 phase 2 design 2a mutant 0a
   count: count_div4 offset 355 phase 0 design 22 mutant 02
   count: done: 12 points apart

.. list-table::
   :header-rows: 1

   * - period
     - domain
     - points
     - flagged (design)
     - points apart
     - pin falls apart
   * - 1.0 ns
     - core
     - 60
     - 25
     - 4
     - 357 phases 1 to 3, 358 phase 0
   * - 1.0 ns
     - div2
     - 60
     - 22
     - 4
     - 356 phases 2 and 3, 357 phases 0 and 1
   * - 1.0 ns
     - div4
     - 60
     - 16
     - 4
     - 355 phases 0 to 3
   * - 0.909 ns
     - core, div2, div4
     - 60 each
     - 25, 22, 16
     - 4 each
     - the same offsets

The script fails where it cannot run: on sources already mutated it stops
with ``count: mutant not planted (0 lines changed)``, and with a 5 s limit per
run it ends with ``count: FAIL: 6 runs did not finish``.

So a legal sequence tells the mutant from the design: one div4 cycle of pin
falls for each domain, at the end of the loops' update of an occasion that
ends no report period. Earlier points carry the flag on both copies, later
ones on neither.

Why we added no bench
---------------------

A test written from the rule of section Resets of the specification must
know, for each reset point, whether the slot was still held while the reset
lasted. Here the slot is held until the loops have ended the occasion's
update, and the points apart lie in the last div4 cycle of that update. For
an occasion that ends no report period no port shows when the update ends:
there is no report, the loops never wait for the result stream, and the
specification gives the update's length in no cycles. A bench could require
the flag at those four pin falls only by taking their position from the
design (here, offsets 355 to 358 after the stop), so it would check the RTL
against itself, not against the specification. The core points also follow
the specification only where the reset is counted from its logic start, and
the div4 points that the design flags lie one edge past the loops' end,
where the specification requires no flag.

A bench judged as ``tb/reset_held_tb.sv`` judges (the slot certainly held
from the pin's fall to one div4 cycle after the registration edge) calls
all twelve points undecided, so it cannot catch the mutant. We therefore
added no ``[[extra_bench]]`` and left both release 1.6 configurations as they
were. Mutant 90 stays a survivor, and it can be listed as seen at the ports
only in the last div4 cycle of a loop update of an occasion that ends no
report period.

Not run or not covered
----------------------

* No extra bench, so no sign-off run (``--only lock,design,bench``) was made
  for it, and the mutation check was not run.
* The probe reads the block's internals for its monitor, so it stays a probe
  (``tests/probe/reset_count_probe.patch`` builds it from the held-gap
  bench in the work folder).
* Four wider reset sweeps over whole tails (K of 1 and 2, every domain,
  steps of 3 to 5 div4 cycles, one phase) were stopped unfinished after 266
  to 405 points each. In those points the conditions differed on 392 single
  edges, every one an edge that sees slot 7's done pulse, and never on two
  edges in a row.
* The monitor shows the same single edges for every other slot (slots 0 to
  6 with all eight slots on and K = 2), but no mutant of theirs was
  planted.
