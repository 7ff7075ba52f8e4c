Back-pressure probe on release 1.4
==================================

The report reads a slot's entries from the accumulation banks after its
period ends, and the next period's first write to those entries comes at
least a symbol later unless the result stream holds the report back. The
Doubs-PRP specification allows that (section Budgets): the packet still
completes, and the slot's packet of the next period carries the overrun flag
(Doubs-PRP interface, sections Flags and Shared resources). It sets no limit
on how long ``res_tready`` may stay low. Every other rule stands under
back-pressure: one packet for each active slot after each report period
(interface, section Result packets), each loop period's report once, and a
report pending at a core or div2 reset sent once (specification, section
Resets).

The design review of release 1.4 left one case reasoned through and never
run: sustained back-pressure can hold the loops at a token for the slot whose
header is being built, so the banks' occasion event waits and a later dump
from the correlator overwrites a shadow that the banks have not drained. This
record runs that case on release 1.4's sources.

How the probe drives and judges
-------------------------------

``tb/backpressure_probe_tb.sv`` is derived from the reset and report probe's
bench and keeps its port drivers, reset sweep and flag judgement (see the
reset and report probe record). We changed what is needed to compare sums:

* Every window starts after the point's first sample (1,100 samples from the
  schedule to the first window), and the DFE samples and the replica content
  restart with each point, so every run of a stop correlates the same data.
* Replicas are sent for every occasion up to one past the stop, each about a
  symbol ahead of its windows. The reset and report probe sent the first
  occasion's only.
* Each stop first runs clean, with ``res_tready`` held high and no reset.
  Then the reference runs with the setting's back-pressure and no reset, and
  then one reset point after the other, each with the same back-pressure.
* Every beat of every result packet is kept.
* Every run starts from a combined reset, with the segments and gains
  written again, so that every run of a stop starts from the same state and
  a hang that a run leaves behind (below) does not pass into the next one.
* A block that does not go idle within 200,000 core cycles is recorded as
  stalled and brought back with a combined reset, so the sweep goes on. The
  stalled run's flags and losses are not judged.
* The gains beat carries the loop enable at bit 40. The reset and report
  probe's bench builds that beat from 72 bits, which puts the enable at bit
  48, so its settings with the loops on ran with the loops off. Our first
  runs had the same error and were run again.

Judgement of each run against the clean run of its stop:

* Each clean report must leave once, equal in every beat except the stamps
  (beat 1), the wait count and the overrun flag. After a reset the reset and
  time-base-lost flags are also free.
* A report that differs is excused when the slot's report of the next period
  carries the overrun flag.
* A clean report that never leaves fails as lost. We count apart the losses
  after which the slot's next report carries the overrun flag.
* At a reset point only periods whose last transfer into the banks had ended
  before the pin fell are compared, and neither a packet that left around
  the reset (open at the fall, header built before the flag) nor a report
  that the reference already delivered changed. After a div4 reset the loop
  state and cut packets are not compared.
* The reset flag, repeats and reports lost after a core or div2 reset are
  judged as in the reset and report probe.

Two counts are taken for the diagnosis and judge nothing: equal reports
whose stamps differ from the clean run, and dumps into the correlator's
shadow while the banks have not taken the one before (watched inside the
RTL).

Sweep
-----

``tests/probe/backpressure_sweep.txt`` holds seventeen settings, all with
the loops on, one report period an occasion (K = 1), and stops right after
the run and at three to five sample counts after the first window (21 in
many_2048). Resets of
each domain at their minimum length are swept over the whole tail after the
stop, which under back-pressure is mostly inside a stretch of ``res_tready``
low. many_2048 has one offset a stop, for more runs without reset.

.. list-table::
   :header-rows: 1

   * - settings
     - satellites, delays (samples)
     - M, P
     - ``res_tready``
   * - free_eight
     - 8, 40 + 100 a slot
     - 1, 1
     - high
   * - hold_512, hold_2048, hold_2240, hold_4000, hold_6000, hold_12000,
       hold_whole, many_2048
     - 8, 40 + 100 a slot
     - 1, 1
     - low 400 of every 512 div4 cycles, up to low 30,000 of every 40,000
   * - random_90, random_95, random_97
     - 8, 40 + 100 a slot
     - 1, 1
     - low at random 90, 95 and 97% of div4 cycles
   * - equal_4000, spread_2048
     - 8, 40 and 40 + 200 a slot
     - 1, 1
     - low 3,600 of 4,000; low 1,900 of 2,048
   * - two_8000, gap_12000
     - 8, 40 + 100 a slot
     - 2, 2; 1, 3
     - low 7,000 of 8,000; low 11,000 of 12,000
   * - five_4000
     - 5, 40 + 100 a slot
     - 1, 1
     - low 3,600 of 4,000

One source folder at one period takes 13 to 15 minutes at four runs side by
side::

   make probe-backpressure PROBE_RTL=build/eco3/src/rtl PROBE_PERIOD=1.0

Results
-------

We ran the sweep on release 1.4's sources at both periods. Runs without
reset are one a stop (100), and every stop has the same number of core, div2
and div4 reset points.

.. list-table::
   :header-rows: 1

   * - result
     - 1.0 ns
     - 0.909 ns
   * - reset points
     - 1,926
     - 2,166
   * - reports judged (without reset)
     - 24,855 (1,629)
     - 29,356 (1,740)
   * - differ from the clean run, not excused
     - 136
     - 151
   * - lost, no overrun flag after them
     - 430
     - 366
   * - lost, the slot's next report flagged overrun
     - 623
     - 581
   * - lost after a core or div2 reset (points)
     - 58 (25)
     - 52 (22)
   * - runs stalled
     - 11
     - 6
   * - reset flag missing, reports sent twice
     - 0, 0
     - 0, 0
   * - shadow overwrites in runs without reset (runs)
     - 47 (17)
     - 30 (8)
   * - time
     - 750 s
     - 882 s
   * - verdict
     - FAIL
     - FAIL

.. code-block:: text

   Verdict: FAIL: 136 reports differ from the clean run unexcused; 430 reports lost with no overrun flag
     after them; 623 reports lost, the next one flagged overrun; 11 runs stalled; 58 reports lost after a
     core or div2 reset (1.0 ns)
   Verdict: FAIL: 151 reports differ from the clean run unexcused; 366 reports lost with no overrun flag
     after them; 581 reports lost, the next one flagged overrun; 6 runs stalled; 52 reports lost after a
     core or div2 reset (0.909 ns)

Every report equals the clean run's wherever the result stream keeps up:
free_eight passes at both periods, and so do hold_512's runs without a
reset. Every failure above comes from the settings with stretches of 1,900
div4 cycles or more, or random patterns of 90% low and more, except the
reports lost after core resets, which hold_512 shows at 1.0 ns as well. No report that
left before a reset drifted from its reference, and no reset flag was
missing.

First failing lines
-------------------

At 1.0 ns, the first of each kind (from the report and the settings' logs):

.. code-block:: text

   probe: SUMS setting hold_2048 stop 1500 reference lost slot 3 symbol 249: next report flags 04
   probe: SUMS setting hold_2048 stop 2800 reference differs slot 2 symbol 482 flags 00 taken 16351:
     beat 8 fffc95f8ffff5374, clean ffff28070003ec0b, next report none
   probe: SUMS setting hold_2048 stop 2800 reference lost slot 7 symbol 482: next report none
   probe: SUMS setting gap_12000 stop 3000 reference lost slot 4 symbol 419: next report none
   probe: sums setting gap_12000 stop 3000 reference domain none judged 9 equal 8 excused 1 differ 0
     next_lost 0 cut 0 around 0 lost 3 flagged 4 extra 0 overrun 5 stalls 0 stamps 3 overwrites 3
   probe: STALL t=2708400.0 ns setting gap_12000 stop 6000 reference: block not idle after 200000 core cycles
   probe: point stop 4100 domain core offset 374 phase 1 fall 43825 registered 43839 required 1
     conditions 2a judged 11 missing 0 exempt 0 within 0 over 0 dropped 4 repeats 0   (hold_512)

At 0.909 ns the same kinds come first in hold_2048 (stops 1500 and 2800), the
stalls are those of hold_12000 and hold_whole, and the reports lost after a
reset all follow core resets (22 points).

Reading of the cause
--------------------

``prp_report`` keeps one token a slot, and a newer period's token replaces
one that has not been reported, so that the loops are not held up by the
result stream. When the report falls about a period behind, the older
period's packet of that slot never leaves. The loss is marked only where the
next period's first write finds the report still pending, which sets the
overrun flag in that slot's next packet. It is unmarked for the last period
before a stop and wherever the next report is lost as well. A packet still
being read when the next period's first write lands leaves with mixed sums,
which the specification allows, but when the next period's packet is then
replaced no flag ever marks it. The specification's sentence that a report
overtaken this way is flagged could be read to allow a lost packet when the
next one carries the overrun flag. We count those losses apart for that
reason and judge them by the interface's rule of one packet for each active
slot after each report period.

The design review's case happens, and the block then hangs. The replacement
does not apply to the slot whose header is being built. While that header
waits on ``res_tready``, the same slot's token of the next period waits in
the loops, the loops take no further occasion event, and the event that the
banks owe keeps them from draining the next shadow. Each further dump lands
on a shadow not yet drained, and that slot's record is gone: its report never
leaves, without a flag, and its loop update never comes. The predictor waits
for that update before it evaluates the slot again, so the block stalls at
the slot's next occasion, or in the next schedule when the stop came first,
until a div4 or combined reset. We traced one case inside the RTL with a
scratch copy of the bench that prints the loops' token, the shadow and the
predictor's wait bits (gap_12000, stop 3000, no reset, ``res_tready`` low for
the first 44,000 core cycles of the point):

.. code-block:: text

   header of slot 0, symbol 0, presented at core cycle 10,419, taken at 44,003
   slot 0's token of symbol 3 held in the loops from 37,163 to 44,007
   shadow overwritten at 41,935, 42,968 and 44,001 (slots 4, 5 and 6 of symbol 3)
   loop updates of symbol 3 for slots 1, 2, 3 and 7 only; the predictor's wait
   bits stay set for slots 4, 5 and 6

The reports of slots 4 to 6 for symbol 3 never leave. The packets that do
leave for those slots carry symbol 0's header and sums with the stamps of
symbol 3. In a first form of the sweep, without the combined reset before
each run, the run after such a run stalled unless it had a div4 reset, which
clears the predictor's wait (57 stalled runs at 1.0 ns). With the combined
reset before each run, a run stalls only when its own schedule reaches the
slot again.

After a core reset in the tail, and once after a div2 reset, a report that
was pending at the reset never leaves, against the specification's table of
pending reports. At 1.0 ns these come with moderate back-pressure as well
(hold_512, which loses nothing without a reset). We traced hold_512, stop
4100, core reset 374 div4 cycles after the stop, on the bench's first form
(loops off), which loses the same 4 reports there as the final form: the
reset abandons symbol 4, its eight slots get skip records within about 2,300
core cycles, and the tokens of slots 4 to 7 replace symbol 3's, whose packets
the report had not reached at 22% ready. So this is the token replacement
again, brought on by the reset.

The stamps of 171 reports at 1.0 ns (76 at 0.909 ns) that are equal in every
judged beat differ from the clean run's, as in the gap_12000 case where they
belong to a later symbol than the header. The probe counts these and does
not judge them.

We did not change the RTL. These are misses of releases 1.4 and 1.5.

Planted fault
-------------

The judgement of the sums is new, so we planted a fault that it alone can
see. In a copy of release 1.4's sources in a build folder (not committed),
one line of ``prp_report`` was changed so that the lane address steps by two
when ``res_tready`` is low as a lane beat is pushed:

.. code-block:: text

   -            rp_addr <= rp_addr + 9'd1;
   +            rp_addr <= rp_addr + {8'd0, ~res_tready} + 9'd1;

We ran the free_eight and hold_512 lines of the sweep on it at 1.0 ns (114 s):

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.4: judged, differ
     - planted fault: judged, differ
   * - free_eight (no back-pressure)
     - 3,199, 0
     - 3,199, 0
   * - hold_512
     - 3,191, 0
     - 1,552, 74

.. code-block:: text

   probe: SUMS setting hold_512 stop -1 reference differs slot 1 symbol 24 flags 00 taken 12119:
     beat 23 00008ea800000166, clean 00003f8cfffe5014, next report none
   Verdict: FAIL: 74 reports differ from the clean run unexcused; 13 reports lost after a core or div2 reset

The flag, repeat and loss judgements pass on the planted copy as on release
1.4 (the 13 losses after core resets are release 1.4's own), so without the
comparison with the clean run the fault would go unseen. A report that the
reference run already changed is not judged again at the reset points, so
fewer reports are judged on the planted copy.

Not covered
-----------

* The report period is one occasion (K = 1) in every setting, and the loops
  are always on.
* Resets are swept one domain at a time, from the CONTROL stop on, so resets
  during the earlier occasions of a schedule are met only where their
  reports are still held. Overlapping and combined resets are not swept.
* The specification sets no limit on back-pressure. We ran stretches of up
  to 30,000 div4 cycles (about 13 symbols), and random patterns up to 97%
  low.
* Stamps are counted, not judged.
* A stop whose run without reset stalls gets no reset points: 11 stops at
  1.0 ns (hold_2240, hold_12000, hold_whole, two_8000, gap_12000) and 6 at
  0.909 ns (hold_12000, hold_whole).
* The probe ran on RTL only, not on a netlist, and is not part of CI.
