Release 1.9: replicas kept after a stop meet the restart
=========================================================

Release 1.9 takes an eighth patch (``eco/replica_restart.patch``) into both
products, as functional ECOs on release 1.8's routed databases: level
``doubs_prp_eco7`` at 1.0 ns (``make eco7``) and ``doubs_prp_1g1_eco5`` at
909 ps (``make grade-eco5``), with release 1.8's ECO stage and settings.

The fault
---------

Release 1.8 freed, at a symbol's first slot, every buffer whose number was
neither the symbol's nor one of the next two symbols', whichever schedule
the replica was sent for. After CONTROL stop the buffers hold the last
processed symbol L and the first replica beyond the stop, and the header of
the second beyond the stop waits in the port. A new schedule from L - 2
(slots 1, 3 and 7, M = P = 2, K = 1, from 27659 after a stop at 27661)
kept L as its third symbol and freed L + 1, so the waiting L + 2 took the
freed buffer. The second symbol's replica then found no buffer until its
own first slot, and 9 of the 12 reports carried replica missing, since
firmware had been told not to send L + 1 and L + 2 again. From L - 1 with
L sent again (27700, 27701 again), the second copy of 27701 held a buffer
until the symbol after next and 27704 was lost.

The same cause, a buffer kept or a packet taken by its number without
regard to whether a later symbol's replica then finds a buffer, showed in
three more places: two buffers of one number were both kept, a replica of
a symbol already decided was kept until the next first slot, and (found by
the review, below) a stop sent with the run let the waiting packet take the
buffer of a later symbol of the same occasion.

The fix
-------

* ``prp_predictor`` stages the schedule's first symbol
  (``stage_first_in_schedule``).
* ``prp_sequencer``: at a schedule's first symbol a buffer of the third
  symbol is freed unless the other holds the second; at any first slot a
  second buffer of the symbol's number is freed. The header waiting in the
  port (``header_waiting``, ``header_symbol``) is judged at the schedule's
  first symbol, and at later first slots while it waits, once a buffer is
  free: it is refused unless it carries the next symbol that the kept
  buffer lacks. Neither this nor the next refusal is made at the last
  symbol of an occasion with a stop pending.
* ``prp_replica``: a refused packet takes the freed buffer and its commit
  leaves the buffer empty. Besides the waiting packet's refusal, a packet
  of the last symbol decided (``decided_sym``, the drop record's number) or
  an older one is refused until the predictor stops. The verdict is
  registered from the packet's number, which the writer holds from the
  header to the commit.

Four shapes were tried before this one, each read at the layout or at the
bench:

.. list-table::
   :header-rows: 1

   * - shape
     - what was seen
     - change
   * - the writer discards the waiting packet on a toggle from the
       sequencer
     - the equivalence comparison counted 105 differing points, the
       writer's state machine among them, and listed 9 with a witness;
       the patch generator left 56 endpoints unresolved. The bench's
       input 2 also failed: the request and the freed buffer reached the
       div2 port on the same edge, so the header no longer waited
     - the refusal moved to the core side, at the commit (35 points)
   * - refusal only while the run bit is set
     - review H1: a stop sent with the run lost a symbol of the same
       occasion
     - only the last symbol of an occasion with a stop pending skips it
   * - waiting packets of old numbers refused at a first slot
     - review L1: a replica sent again after a free buffer was taken
       without a judgement
     - every old packet refused at its commit; a second buffer of one
       number freed
   * - compares of both next symbols on ``buf_sym0/1``, ``decided_sym``
       registered from ``stage_sym``, the commit verdict combinational
     - 1.1 GHz setup -13.8 ps at SS on ``buf_sym1`` to ``older1`` (the
       inverter of each ``buf_sym`` bit at 137 ps with the new loads),
       then 1.0 GHz +5.7 ps on ``command_data`` to ``buf_full``
     - the symbol after next taken from ``unexpected0/1``, the drop
       record reused, and the verdict registered

Tests
-----

The smoke item's round ``restart_near_last_round`` plays a reference run
and ten restarts, each after its own stopped schedule (L and L + 1 in the
buffers, the header of L + 2 waiting at the port), on a copy of the
reference's samples, and compares flags, counts, ``corr_d`` and sums:
inputs 1 and 2 of the fault, input 2 with firmware's new rule, new
schedules from L, L + 1 and L + 2, every replica sent again from L - 1
with and without a div2 reset of the stopped block, one occasion of four
symbols with CONTROL run and stop sent together, and one symbol every
three from L, where the waiting L + 2 must be refused. The last trial was
added after the first sign-off run of the 1.0 GHz level left control
mutant 92 (``u_sequencer.waiting`` inverted) alive: in every earlier trial
the third-symbol rule alone left a buffer free.

.. list-table::
   :header-rows: 1

   * - sources
     - 1.0 ns
     - 0.909 ns
   * - release 1.8
     - fails (input 1, input 2 as written, both sends of every replica)
     - fails (the same)
   * - release 1.9, all twelve items
     - pass
     - pass
   * - planted fault ``fault_1_8_restart`` (no third-symbol rule, no
       judgement)
     - fails (input 1)
     - fails
   * - planted fault ``fault_1_8_old`` (no refusal at the commit)
     - fails (input 2 as written)
     - fails
   * - control mutant 92 planted by hand (``waiting`` inverted)
     - fails (the last trial: S1 replica missing)
     - not run

The run with the stop sent with the run passes on release 1.8 as well: no
header waits at its last symbol, so it does not reach review H1's case,
which the reference model's test covers. The reference model follows the
rule with four new tests, three of which fail on the model before, and every
generated case is byte for byte the previous model's (the errors and
late_start cases keep their committed send points, as before). The smoke
item took 21 s alone before the last trial was added, about 15 s more than
in release 1.8; the last trial was not timed alone.

Review
------

One reviewer read the patch and the rule and ran a unit bench of 60
restart cases and a symbol-level model of 55,440 cases. The five faults and
their fixes are rows of the review table (design review, release 1.9's
patch).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - differing points of the comparison, listed with a witness
     - 37 of 37
     - 37 of 37
   * - gates and registers of the patch, scan hop, repair and named buffers
     - 203 and 33; 31, 102 and none (369)
     - 190 and 33; 31, 39 and 12 (305)
   * - start gates removed
     - 10
     - 8
   * - nets routed again
     - 1,059
     - 591
   * - worst setup after the edits (global routes, SS), after repair
     - -238.5 ps, +21.9 ps
     - -153.4 ps, +9.0 ps
   * - hold after routing (stage's timer, FF)
     - +8.8 ps, no hold buffer
     - +9.8 ps (shift), no hold buffer
   * - DEF
     - e30ed906
     - 75184216

At 1.1 GHz the refused commit's compare adds three loads to eleven of the
inverters ``u_replica._3370_`` to ``_3399_`` and to ``_0417_``. The
post-route electrical check stopped the layouts on u_replica._1552_ (318
ps of slew against the stage's bound of 310 ps), _0417_ (320 ps) and then
_1548_ and _1549_. One layout passed the stage's check with
u_replica._1546_ at 310.0 ps, 0.04 ps inside the bound, but its sign-off
run failed the slew check at SS with 321.4 ps on that net (limit 320 ps),
so the stage's extraction ran 11 ps low there; that run was stopped. All
twelve nets now drive one buffer at their driver each, and the worst pin
in the stage's check is 300.4 ps. Both layouts were rebuilt from the
recorded witnesses (``eco/witnesses/``) and came out byte for byte.

Sign-off
--------

The record runs (``signoff run ... --record``) of commit 3c3e85a on both
layouts pass 29 checks each and miss only the mutation bar, which now
stands in ``signoff/pending``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3185 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  faults       2 of 2 items passed, 246 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL doubs_prp_eco7 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, record

The five survivors are release 1.8's (1, 2, 11, 14 and 19 of the draw).
The control draw is caught in full; in the first run of the 1.0 GHz layout
(commit 982353d's bench) it was 19 of 20, with mutant 92
(``u_sequencer.waiting`` inverted) alive, which the bench's last restart
trial now catches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8, 1.0 GHz
     - release 1.9, 1.0 GHz
     - release 1.8, 1.1 GHz
     - release 1.9, 1.1 GHz
   * - setup at SS
     - +33.6 ps
     - +33.6 ps
     - +14.6 ps
     - +14.6 ps
   * - hold at FF
     - +8.2 ps
     - +8.0 ps
     - +4.7 ps (shift)
     - +4.5 ps (shift)
   * - power and drop at SS
     - 64.63 mW, 1.85%
     - 64.69 mW, 1.85%
     - 69.76 mW, 2.03%
     - 69.82 mW, 2.03%
   * - port skew
     - 13.4 ps
     - 14.2 ps
     - 11.1 ps
     - 11.3 ps
   * - placed cells, cell area
     - 62,457, 9,959.7 um2
     - 62,816, 10,004.2 um2
     - 62,985, 10,038.1 um2
     - 63,282, 10,078.6 um2

Every own check passes on both layouts (``make eco7-check`` and ``make
grade-eco5-check`` for each check in our working build): scan shift
through the eight chains of 1,708 or 1,709 flops, the four-state power-up,
the clock sequence on the RTL and the routed netlist, the clock trees
(insertion at SS 271.1, 266.1 and 270.7 ps and 282.9, 294.2 and 303.2 ps,
worst crossing skew 52.8 and 70.5 ps), the idle share at SS (14.7% at
both periods, 3.37 of 22.90 mW and 3.52 of 23.94 mW), the SLVT share (4.9%
and 1.3%), the floorplan, and the equivalence of each routed netlist. The
idle share rose from 14.6%, from the new registers' clock pins and the new
cells' leakage. The views build (``make grade-eco5-views``, and the views
of ``make signoff-products`` at 1.0 GHz) with the LEF and pin order of
release 1.8 byte for byte. The probes on release 1.9's sources pass at
1.0 and 0.909 ns:

.. code-block:: text

   count_1.0 rc=0 25 s: count: done: 117 points apart
   held_1.0 rc=0 359 s: held: PASS: 4 settings, 1437 witnesses judged, every one with the reset flag
   report_1.0 rc=0 444 s: Verdict: PASS: 5736 points, 1795/1795/1794 required, every judged report carries the flag, none sent twice or lost
   flag_1.0 rc=0 667 s: Verdict: PASS: condition reached 4446 times, every report after it carries the flag
   bp_1.0 rc=0 1724 s: Verdict: PASS: 2547 runs, 23175 reports judged (528 within the duty), 1208 restarts' reports equal to a fresh block's, no stall
   count_0.909 rc=0 32 s: count: done: 117 points apart
   held_0.909 rc=0 456 s: held: PASS: 4 settings, 1542 witnesses judged, every one with the reset flag
   report_0.909 rc=0 528 s: Verdict: PASS: 6063 points, 1900/1900/1896 required, every judged report carries the flag, none sent twice or lost
   flag_0.909 rc=0 747 s: Verdict: PASS: condition reached 4829 times, every report after it carries the flag
   bp_0.909 rc=0 2911 s: Verdict: PASS: 2676 runs, 27265 reports judged (520 within the duty), 1172 restarts' reports equal to a fresh block's, no stall

The occasion-count probe shows control mutant 90 apart at the same 117
points as on release 1.8. The netlist subsets pass on both routed netlists:

.. code-block:: text

   bp_net_eco7 rc=0 175 s: Verdict: PASS: 51 runs, 382 reports judged (32 within the duty), 64 restarts' reports equal to a fresh block's, no stall
   rr_net_eco7 rc=0 84 s: Verdict: PASS: 363 points, 119/119/119 required, every judged report carries the flag, none sent twice or lost
   held_net_eco7 rc=0 439 s: held: PASS: 4 settings, 363 witnesses judged, every one with the reset flag
   bp_net_1g1_eco5 rc=0 164 s: Verdict: PASS: 50 runs, 385 reports judged (56 within the duty), 60 restarts' reports equal to a fresh block's, no stall
   rr_net_1g1_eco5 rc=0 86 s: Verdict: PASS: 372 points, 119/119/119 required, every judged report carries the flag, none sent twice or lost
   held_net_1g1_eco5 rc=0 534 s: held: PASS: 4 settings, 390 witnesses judged, every one with the reset flag

Not done
--------

* The mutation bar stays missed (pending rows): the five survivors of the
  draw over all modules are release 1.7's and earlier, and survivor 1 cannot
  change a port.
* The bench's restart round plays one stop point and one clock phase for
  each trial; both div2 phases and occasion gaps in either schedule were
  run only in the review's unit bench and the model.
* The round with CONTROL run and stop sent together has no packet to
  refuse and passes on release 1.8 as well; review H1's case is covered by
  the model's test only.
* The 1.1 GHz stage's post-route check and the sign-off command's
  extraction differed by 11 ps on one net, more than the stage's 10 ps
  margin. The layout buffers every net of that shape; the margin itself is
  unchanged.
* The first sign-off runs of both levels, started by ``make
  signoff-products``, were stopped: the 1.1 GHz run failed the slew check
  on the layout before its last named buffers, and the 1.0 GHz run, on the
  same layout as its record run, was stopped with it. A second pair of
  runs, without ``--record``, was stopped for the record runs once the
  bench gained the trial for control mutant 92.
* The own checks and views ran in our working build beside the sign-off
  runs, not from a clean ``make signoff``; no clean run of the fourteen
  releases was made.
* The landing check took 33 min on a fresh clone, at a lower priority beside
  the sign-off runs, over the 20 min aim.
