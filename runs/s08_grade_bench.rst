Testbench at the 1.1 GHz grade's period
=======================================

The 1.1 GHz grade runs release 1.2's RTL and testbench with ``clk_core`` at
909 ps. Before its implementation starts, the testbench has to run at that
period and is then held fixed. This record covers the testbench at 0.909 ns,
the power windows, the state-table collision round, the idle share at SS,
the constraints by period, and the rebuild of the three released databases.

The failing runs
----------------

With release 1.2's patched copy and the grade's configuration
(``signoff/doubs_prp_1g1.toml``, design description with ``clk_core`` at
0.909 ns), ``make grade-bench`` failed all twelve runs the same way:

.. code-block:: text

   fail run/test=smoke: BENCH FAIL, after: ERROR run=smoke t=227905.4 ns:
     watchdog: run not finished after 250446 core cycles (samples sent 0 of
     3076, result beats 0, expected 210)
   SIGNOFF FAIL doubs_prp_1g1 (not signed off): 2 passed; failed: bench

The resets were never released. The power-up task looped for the reset
length in nanoseconds plus one core edges and released each reset when the
edges times the period reached its length, which at a period under 1 ns
comes after the loop has ended. The times in the line also show that the
clock ran at 0.910 ns: the generator rounded each half period to 1 ps.

Fixes
-----

Every place where the bench used a length in time as a count of edges, or
the reverse, was read and converted. A time is turned into core cycles by
rounding up in whole picoseconds.

.. list-table::
   :header-rows: 1

   * - place
     - before
     - after
   * - clock generator
     - half periods rounded to 1 ps (0.910 ns)
     - half periods of whole ps that add up to the period (455 + 454 ps)
   * - power-up
     - loop of (length in ns + 1) edges
     - loop over the length in cycles, release in whole ps
   * - skewed combined reset (release 1.2)
     - edge counts labelled as ns, 21.8 and 43.6 ns at 909 ps
     - each pin held for its minimum length, rounded up to whole cycles
   * - reset cut steps, symbol length of the cut target, watchdog
     - ns used as cycles
     - derived from the period (8,919 and 9,812 cycles a symbol)
   * - waits on sample-paced traffic (result packets, quiet result stream,
       the end of a compared play, a replica in flight, release 1.1's idle
       wait)
     - core cycles
     - nanoseconds
   * - sample pacing
     - 12,288 of every 50,000 div2 edges (135.2 Msps at 550 MHz)
     - ``12288 * period_ps`` per div2 edge against ``50000 * 1000``
       (122.88 Msps at both periods)

Counts that the specification or the block gives in edges stay in edges:
the ports' reopening bounds, the mirror of the synchronizers, the edges of
the replica port's reset table, the strobe offsets and stretched periods,
pipeline settles and the random points of the seeded runs. Packets were
already paced by sample count.

At 1.0 ns every run's log is byte for byte that of the old bench, and a
trace of the core edge of every accepted sample, over the twelve runs on
the three releases, is the same before and after. So every figure of the
released builds stays. The measured rate is 122.878 Msps at 1.0 ns and
122.880 Msps at 0.909 ns. Both patches' testbench hunks were regenerated,
since the watchdog hunk of ``replica_cut.patch`` no longer applied; their
RTL, model and design-description hunks are unchanged, and both apply
without fuzz or offset.

.. list-table::
   :header-rows: 1

   * - release
     - twelve runs at 1.0 ns
     - twelve runs at 0.909 ns
   * - 1.0
     - pass, 5.0 s
     - pass, 5.4 s
   * - 1.1
     - pass, 6.1 s
     - pass, 6.6 s
   * - 1.2
     - pass, 8.4 s
     - pass, 9.2 s

The times are the sum of the twelve runs, one thread each, before the
collision round below was added. The workload gives ``FIGURE symbol_cycles 8264``
and ``FIGURE switch_cycles 9`` on every release at both periods. At 0.909 ns
a symbol's samples take 9,812 cycles, and the figure subtracts the cycles
in which the sequencer waits for them, so it stays the block's own
processing time. The fault of release 1.1 (``eco/fault_1_1.patch``) still
fails the bench at both periods.

Power windows
-------------

The idle-power windows were fixed in nanoseconds. They now run between two
counts of samples sent by the bench, the workload's own time base.

.. list-table::
   :header-rows: 1

   * - window
     - samples
     - at 1.0 ns (routed netlist, release 1.0)
     - at 0.909 ns (RTL)
   * - busy
     - 4,880 to 5,977
     - 40,000.0 to 48,928.0 ns, as before; 8,928 core edges on every gated
       branch
     - 39,992.4 to 48,920.6 ns, 9,822 cycles, every gated branch running
   * - idle
     - 8,013 to 8,148
     - 65,496.0 to 66,596.0 ns, 4 ns earlier than before; no gated edge
     - 65,489.8 to 66,587.9 ns, 1,208 cycles, no gated edge

The busy activity file is the released one with one more falling edge. The
activity script fails on a window whose gated branches are not all running
(busy) or not all stopped (idle), and was seen to fail with the idle counts
given for the busy window.

The state-table collision
-------------------------

Release 1.2 listed a predictor read and a loops write of one slot's loop
state meeting on the state table's port as a case that no run covered. From
the RTL, a request registered on div4 edge N is picked on N + 1 and reaches
the macro on N + 2, and the loops win. The predictor waits for a slot's loop
update only when the slot's loop was on at its previous evaluation, so the
two meet only when GAINS turns the loop on after that evaluation and a run
evaluates the slot again before the update is written. After CONTROL run
the predictor's read request of slot S comes 7 + 2S div4 cycles later, and
the loops' write request about 358 div4 cycles after the core's switch into
the slot.

The ``loop_enable`` case (made by the model's case generator) plays this
five times after smoke in the powerup run, one slot at a time, with the
slot's first window blanked so that the old and the new entry predict
alike, and with the planted power-up start numbers, so that an old entry
paired with the new bit predicts differently. The model refuses a read that
may meet the write unless both entries predict alike.

.. list-table::
   :header-rows: 1

   * - slot
     - write request (div4 cycle)
     - read request
     - offset
     - order at the macro
   * - 1
     - 12,849
     - 12,851
     - -2
     - write, read 2 edges later
   * - 2
     - 17,325
     - 17,325
     - 0
     - write, read 1 edge later
   * - 3
     - 21,776
     - 21,775
     - +1
     - read, write 1 edge later
   * - 4
     - 26,236
     - 26,234
     - +2
     - read, write 2 edges later
   * - 5
     - 30,695
     - 30,696
     - -1
     - write, read 1 edge later

At 0.909 ns the samples arrive in time, so the same points in samples miss
the alignment (the write came 59 to 64 div4 cycles before the read). The
model's case generator therefore holds the plays' points for each period,
and the bench plays ``loop_enable`` at 1.0 ns and ``loop_enable_909ps`` at
0.909 ns; at any other period the powerup run fails rather than pass
without meeting the write. The points at 0.909 ns came from a scan of 261
variants of the second run point and slot 0's delay error.

.. list-table::
   :header-rows: 1

   * - slot (0.909 ns)
     - write request (div4 cycle)
     - read request
     - offset
     - order at the macro
   * - 1
     - 14,068
     - 14,067
     - +1
     - read, write 1 edge later
   * - 2
     - 18,992
     - 18,990
     - +2
     - read, write 2 edges later
   * - 3
     - 23,889
     - 23,890
     - -1
     - write, read 1 edge later
   * - 4
     - 28,795
     - 28,795
     - 0
     - write, read 1 edge later
   * - 5
     - 33,710
     - 33,712
     - -2
     - write, read 2 edges later

The cycles were read from probes in temporary copies of release 1.2; no
probe is committed. The round is compared beat by beat and passes on the
three releases at both periods (releases 1.0 and 1.1 have no written bit,
and their table starts at zero, so there the round only checks that the old
and the new entry give the same results). With the written bit taken at the
predictor's capture edge (the fault of the review table's row, in a
temporary copy of the RTL) one play fails at each period (result packet 16
at 1.0 ns, packet 8 at 0.909 ns), where the bench without the round passed.
Release 1.1's rule (``eco/fault_1_1.patch``) fails the powerup and reset_min
runs at both periods. With the round, the twelve runs take 5.4, 6.5 and 9.1
s at 1.0 ns and 6.0, 7.1 and 9.8 s at 0.909 ns on releases 1.0, 1.1 and
1.2.

Idle share at SS
----------------

The own idle check swapped in the typical libraries. It now judges the
share at SS, the specification's corner, in a layout run of its own, and
reports the typical figure from a second run. Each report splits every
window into dynamic and leakage power and lists the idle leakage by unit.
Figures from ``make check-idle-power`` on the three released databases, in
the clean ``make signoff`` of commit f3447d1 (with the windows above):

.. list-table::
   :header-rows: 1

   * - release
     - idle share SS
     - idle share TT
     - busy SS, dynamic and leakage (mW)
     - idle SS, dynamic and leakage (mW)
   * - 1.0
     - 14.2% (3.1945 of 22.4549 mW)
     - 12.5% (3.4762 of 27.7430 mW)
     - 22.118 + 0.337
     - 2.712 + 0.483
   * - 1.1
     - 14.2% (3.1947 of 22.4551 mW)
     - 12.5% (3.4763 of 27.7431 mW)
     - 22.118 + 0.337
     - 2.712 + 0.483
   * - 1.2
     - 14.3% (3.2015 of 22.4658 mW)
     - 12.6% (3.4843 of 27.7561 mW)
     - 22.128 + 0.338
     - 2.718 + 0.483

Every release meets 15% at SS, with about 0.2 mW of headroom in the idle
window. The share rises at SS because the dynamic power falls with the
supply while the idle leakage grows about eight times (62 to 483 uW). The
correlator, the resampler and the derotator carry 59% of the idle leakage,
and SLVT cells 54% of it. The check failed, as it must, with the busy
activity given as the idle window (release 1.0, before the windows moved):

.. code-block:: text

   FAIL idle power: idle 22.4542 mW against busy 22.4542 mW at SS: 100.0 % (at most 15 %)

Constraints by period and the rebuild
-------------------------------------

Both modes' constraints take the core period from ``CORE_PERIOD_PS``
(default 1,000 ps); the divided periods, the setup margins (3%, rounded up
to 0.1 ps) and the reset pins' bound follow from it. The hand-off writer
resolves them to numbers. Two builds of releases 1.0, 1.1 and 1.2 from an
empty build folder, after the constraints change and after the testbench
change, gave routed DEFs equal byte for byte to those of the clean run of
commit faf66ea (MD5 2e127181..., 86e9201b..., da8705d5...), and so did the
clean ``make signoff`` of commit f3447d1, which holds every change of this
record. The hand-off SDC files differ from the earlier ones only in comments
and in numbers written as 500.0 and 30.0 for 500 and 30.

In that run the sign-off command gave the three configurations the verdicts
and figures of the clean run of faf66ea:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS, hold FF (func and shift)
     - mutants (all, control)
     - coverage (lines, branches)
   * - release 1.0
     - OPEN, 27 passed, mutants
     - +33.7, +13.0 ps
     - 25 of 30, 19 of 20
     - 99.2%, 97.9%
   * - release 1.1
     - OPEN, 28 passed, mutants and gatesim
     - +33.7, +13.0 ps
     - 25 of 30, 19 of 20
     - 99.5%, 98.4%
   * - release 1.2
     - OPEN, 29 passed, mutants
     - +33.7, +13.0 ps
     - 25 of 30, 19 of 20
     - 99.5%, 98.6%

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2156 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN doubs_prp (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN doubs_prp_eco (not signed off): 28 passed; open: mutants, gatesim
   SIGNOFF OPEN doubs_prp_eco2 (not signed off): 29 passed; open: mutants

The survivors are the five of the earlier runs, at the same lines, so the
changed bench did not move the score. Release 1.1's gate simulation misses
are those listed before (its synthesized netlist from random start 2). Every
own check passed on the three databases.

Not covered
-----------

* The sequence run (``+test=sequence``, used by ``check-sequence``, not one
  of the twelve) fails at 0.909 ns on the three releases: "result beat 560
  (slot 1): flags 00 lack the bits 20 that the reset must set". A div4 reset
  after CONTROL stop, while the core still processes a slot of the last
  occasion, reports that slot without the reset flag, because
  ``prp_config`` sets the flag only while the schedule runs or a packet is
  open. The specification (section Resets, div4 row) requires the flag. At
  1.0 ns a result packet is still open at that moment, which hides it. The
  RTL stays as it is in this change, so the grade carries the fault; it is
  a row of the review table.
* The model's own timing (its dry runs and event points) is still that of
  1.0 ns; the twelve runs pass at both periods.
* The activity windows were run on a netlist at 1.0 ns only; at 0.909 ns
  they were checked on the RTL.
* The other benches (clock sequence, four-state, scan shift) were not run at
  0.909 ns.
