Testbench of release 1.4
========================

Release 1.4 adds every place where a slot is held, from its staging to the
report, to the reset flag's condition, and clears the loops' report token
request on the div4 reset (Doubs-PRP specification, section Resets). Its
fourth patch (``eco/report_once.patch``) carries the RTL change and the
testbench rounds that check it. The released bench is locked, so the rounds
are added to three of its twelve runs inside the patch, as in the earlier
releases. The design description, the reference model and the vectors are
unchanged, and the bench still has twelve runs.

The rounds
----------

The rounds follow the existing plays of ``reset_core``, ``reset_div2`` and
``reset_div4``, once the block is idle. They need no new vectors. The bench
writes its own packets: CONTROL, a SCHEDULE of one slot (M = P = K = 1) with
``first_abs`` 400 samples ahead, the slot's gains with its loop on, and the
case's first good replica packet under the round's symbol number. The
sample stream goes on with the case's samples again. Every round takes a
new symbol number, so any report of an older period is a repeat. Results
are checked for structure and flags only.

Each round plays one occasion with CONTROL stop right after the run, resets
one domain while the slot is in one place, and then checks the slot's
report. The occasion after it runs without CONTROL clear, so its report
must carry the flag that the reset registered:

.. list-table::
   :header-rows: 1

   * - run
     - reset, slot's place
     - expected report of the slot
     - next occasion
   * - ``reset_div4``
     - div4, staged and waiting for its window (on the mark of
       ``first_abs``)
     - once, with the reset flag
     - flag
   * - ``reset_div4``
     - div4, loops updating after the drain
     - none (dropped)
     - flag
   * - ``reset_div2``
     - div2, record draining into the banks, sequencer already clear
     - once, with the reset flag
     - flag
   * - ``reset_core``
     - core, loops updating after the drain
     - once, with the reset flag (the header is built after the flag is set)
     - flag
   * - ``reset_core``
     - core, header waiting on ``res_tready`` for 16 div4 edges
     - once, without the reset flag (the header was built before the reset)
     - flag

``reset_div4`` also resets the idle block twice, one report apart, and
resets the div4 domain twice right after a report has left in mid-traffic
(a schedule of three symbols), with an occasion without a replica after each
to free the buffers. No report may come after an idle reset, every report
after a mid-traffic reset must carry the flag, and in every round a slot's
report must not repeat the slot's previous report (slot and last symbol).
One report between the two resets of each pair makes the pair independent
of the number of reports sent before it.

The repeat check runs only in these rounds. In the existing ``reset_div4``
play the bench sends the case's whole configuration again after each div4
reset, and the block then reports new periods under symbol numbers it has
already reported (slots 0 and 3 of symbol 65531), which a global check took
for repeats on release 1.4.

Reset points
------------

The window before the slot's last correlated sample is set by samples and
lasts a set time, while the drain and the loops' update take a set number
of cycles. A reference occasion without a reset, played first, gives the
core cycles from the mark of ``first_abs`` (the core edge on which that
sample is sent) to the last sample, from its stamps: 10,388 at 1.0 ns and
11,334 at 0.909 ns after the ``reset_div2`` and ``reset_div4`` plays, 10,096
and 11,012 after ``reset_core``. The drain and loop points then count core
cycles from that sample. We found them with the busy signals of the
sequencer, the banks, the loops and the report visible in a copy of the
bench that is not committed (cycles after the predicted last sample):

.. list-table::
   :header-rows: 1

   * - run, period
     - sequencer clear
     - loops start, banks clear
     - reset asserted
     - flag set
   * - ``reset_div2``, 1.0 ns
     - +40
     - (reset during the drain)
     - +80
     - +99
   * - ``reset_div2``, 0.909 ns
     - +32
     - (reset during the drain)
     - +80
     - +99
   * - ``reset_core``, 1.0 ns
     - +8
     - +143, +149
     - +280
     - +295
   * - ``reset_core``, 0.909 ns
     - -4
     - +131, +137
     - +280
     - +295
   * - ``reset_div4``, 1.0 ns
     - +42
     - +177, +181
     - +280
     - +303
   * - ``reset_div4``, 0.909 ns
     - +34
     - +169, +175
     - +280
     - +305

The loops hand the report its token about +411 cycles after the last
sample, so the loop points lie about 100 cycles inside the update at either
period. The div4 reset on the mark meets the slot staged in the sequencer,
about 10,400 cycles before its last sample, with the schedule stopped and no
packet open. This is the state of the reset-flag probe's simplest failing
point (one satellite, stop right after the run, reset 83 div4 cycles after
the stop).

Results
-------

Release 1.4 (``build/eco3/src``) and copies of it with release 1.2's RTL
(``build/eco2/src/rtl``) or release 1.3's (``build/1g1/src/rtl``) were run
with ``signoff run ... --only design,bench`` (1.4 also with ``lock``), at 1.0
ns with the release's configuration and at 0.909 ns with a copy naming the
design description at that period. The faults were run with ``--only
faults`` at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - sources
     - 1.0 ns
     - 0.909 ns
   * - release 1.2
     - FAIL, 13 of 16 (``reset_core``, ``reset_div2``, ``reset_div4``)
     - FAIL, 13 of 16 (the same runs)
   * - release 1.3
     - FAIL, 13 of 16 (the same runs)
     - FAIL, 13 of 16 (the same runs)
   * - release 1.4
     - PASS, 16 of 16, 37 s
     - PASS, 16 of 16, 36 s
   * - release 1.4, faults with the new bench
     - PASS, 2 of 2 caught, 96 s
     -
   * - release 1.4, faults with release 1.2's bench
     - FAIL, 0 of 2 caught
     -

.. code-block:: text

   fault_1_2_flag: caught by bench:run/test=reset_core,seed=1: BENCH FAIL, after:
     ERROR run=reset_core t=550261.0 ns: core reset, loops updating: report of slot 0,
     symbol 22797 with flags 08 lacks the reset flag 20
   fault_1_2_token: caught by bench:run/test=reset_div4,seed=3: BENCH FAIL, after:
     ERROR run=reset_div4 t=193696.5 ns: result beat 1966: slot 0's report of the period
     ending at symbol 9 sent twice

Release 1.2 at 1.0 ns:

.. code-block:: text

   ERROR run=reset_core t=550261.0 ns: core reset, loops updating: report of slot 0, symbol 22797 with flags 08 lacks the reset flag 20
   ERROR run=reset_core t=568317.0 ns: core reset, loops updating, next occasion: report of slot 0, symbol 22798 with flags 08 lacks the reset flag 20
   ERROR run=reset_core t=604673.0 ns: core reset, header waiting on res_tready, next occasion: report of slot 0, symbol 22800 with flags 08 lacks the reset flag 20
   ERROR run=reset_div2 t=168309.0 ns: div2 reset, slot draining into the banks: report of slot 0, symbol 9 with flags 08 lacks the reset flag 20
   ERROR run=reset_div2 t=186653.0 ns: div2 reset, slot draining into the banks, next occasion: report of slot 0, symbol 10 with flags 08 lacks the reset flag 20
   ERROR run=reset_div4 t=193696.5 ns: result beat 1966: slot 0's report of the period ending at symbol 9 sent twice
   ERROR run=reset_div4 t=215132.0 ns: idle div4 reset 2: report of slot 0, symbol 9 (flags 00) sent by a div4 reset of the idle block
   ERROR run=reset_div4 t=218732.5 ns: result beat 2001: slot 0's report of the period ending at symbol 9 sent twice
   ERROR run=reset_div4 t=233477.0 ns: div4 reset, slot waiting for its window: report of slot 0, symbol 9 (flags 00) where only slot 0, symbol 10 may be reported
   ERROR run=reset_div4 t=233477.0 ns: div4 reset, slot waiting for its window: report of slot 0, symbol 10 with flags 00 lacks the reset flag 20
   ERROR run=reset_div4 t=251837.0 ns: div4 reset, slot waiting for its window, next occasion: report of slot 0, symbol 11 with flags 00 lacks the reset flag 20
   ERROR run=reset_div4 t=266108.5 ns: result beat 2106: slot 0's report of the period ending at symbol 11 sent twice
   ERROR run=reset_div4 t=293145.0 ns: div4 reset, loops updating: report of slot 0, symbol 11 (flags 00) where only slot 0, symbol 12 may be reported
   ERROR run=reset_div4 t=311505.0 ns: div4 reset, loops updating, next occasion: report of slot 0, symbol 13 with flags 00 lacks the reset flag 20
   ERROR run=reset_div4 t=326216.5 ns: result beat 2211: slot 0's report of the period ending at symbol 14 sent twice
   ERROR run=reset_div4 t=381424.5 ns: result beat 2316: slot 0's report of the period ending at symbol 18 sent twice

Release 1.3 at 1.0 ns gives the same lines, except in the div4 reset while
the slot waits for its window, where its flag is set:

.. code-block:: text

   ERROR run=reset_core t=550261.0 ns: core reset, loops updating: report of slot 0, symbol 22797 with flags 08 lacks the reset flag 20
   ERROR run=reset_core t=568317.0 ns: core reset, loops updating, next occasion: report of slot 0, symbol 22798 with flags 08 lacks the reset flag 20
   ERROR run=reset_core t=604673.0 ns: core reset, header waiting on res_tready, next occasion: report of slot 0, symbol 22800 with flags 08 lacks the reset flag 20
   ERROR run=reset_div2 t=168309.0 ns: div2 reset, slot draining into the banks: report of slot 0, symbol 9 with flags 08 lacks the reset flag 20
   ERROR run=reset_div2 t=186653.0 ns: div2 reset, slot draining into the banks, next occasion: report of slot 0, symbol 10 with flags 08 lacks the reset flag 20
   ERROR run=reset_div4 t=193696.5 ns: result beat 1966: slot 0's report of the period ending at symbol 9 sent twice
   ERROR run=reset_div4 t=215132.0 ns: idle div4 reset 2: report of slot 0, symbol 9 (flags 00) sent by a div4 reset of the idle block
   ERROR run=reset_div4 t=218732.5 ns: result beat 2001: slot 0's report of the period ending at symbol 9 sent twice
   ERROR run=reset_div4 t=233477.0 ns: div4 reset, slot waiting for its window: report of slot 0, symbol 9 (flags 20) where only slot 0, symbol 10 may be reported
   ERROR run=reset_div4 t=266108.5 ns: result beat 2106: slot 0's report of the period ending at symbol 11 sent twice
   ERROR run=reset_div4 t=293145.0 ns: div4 reset, loops updating: report of slot 0, symbol 11 (flags 00) where only slot 0, symbol 12 may be reported
   ERROR run=reset_div4 t=311505.0 ns: div4 reset, loops updating, next occasion: report of slot 0, symbol 13 with flags 00 lacks the reset flag 20
   ERROR run=reset_div4 t=326216.5 ns: result beat 2211: slot 0's report of the period ending at symbol 14 sent twice
   ERROR run=reset_div4 t=381424.5 ns: result beat 2316: slot 0's report of the period ending at symbol 18 sent twice

Release 1.3 at 0.909 ns:

.. code-block:: text

   ERROR run=reset_core t=549845.0 ns: core reset, loops updating: report of slot 0, symbol 22797 with flags 08 lacks the reset flag 20
   ERROR run=reset_core t=567737.8 ns: core reset, loops updating, next occasion: report of slot 0, symbol 22798 with flags 08 lacks the reset flag 20
   ERROR run=reset_core t=603766.9 ns: core reset, header waiting on res_tready, next occasion: report of slot 0, symbol 22800 with flags 08 lacks the reset flag 20
   ERROR run=reset_div2 t=167821.4 ns: div2 reset, slot draining into the banks: report of slot 0, symbol 9 with flags 08 lacks the reset flag 20
   ERROR run=reset_div2 t=185997.8 ns: div2 reset, slot draining into the banks, next occasion: report of slot 0, symbol 10 with flags 08 lacks the reset flag 20
   ERROR run=reset_div4 t=193290.2 ns: result beat 1967: slot 0's report of the period ending at symbol 9 sent twice
   ERROR run=reset_div4 t=214753.1 ns: idle div4 reset 2: report of slot 0, symbol 9 (flags 00) sent by a div4 reset of the idle block
   ERROR run=reset_div4 t=218331.3 ns: result beat 2002: slot 0's report of the period ending at symbol 9 sent twice
   ERROR run=reset_div4 t=232953.1 ns: div4 reset, slot waiting for its window: report of slot 0, symbol 9 (flags 20) where only slot 0, symbol 10 may be reported
   ERROR run=reset_div4 t=265279.4 ns: result beat 2107: slot 0's report of the period ending at symbol 11 sent twice
   ERROR run=reset_div4 t=292343.5 ns: div4 reset, loops updating: report of slot 0, symbol 11 (flags 00) where only slot 0, symbol 12 may be reported
   ERROR run=reset_div4 t=310527.1 ns: div4 reset, loops updating, next occasion: report of slot 0, symbol 13 with flags 00 lacks the reset flag 20
   ERROR run=reset_div4 t=325044.3 ns: result beat 2212: slot 0's report of the period ending at symbol 14 sent twice
   ERROR run=reset_div4 t=380057.0 ns: result beat 2317: slot 0's report of the period ending at symbol 18 sent twice

Release 1.2 at 0.909 ns fails the same three runs with the same first lines
at the 0.909 ns times. On releases 1.2 and 1.3 the first idle reset sends
nothing and the second sends the last report again, as the loops' token
count decides. Both releases also drop the report that the loops update at a
div4 reset, but set no flag for it.

Release 1.4 passes every run at both periods. Run times of the simulator
(simulated time, wall time):

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 ns
     - 0.909 ns
   * - ``workload``
     - 115 us, 0.78 s
     - 115 us, 0.85 s
   * - ``smoke``
     - 29 us, 0.38 s
     - 29 us, 0.31 s
   * - ``segments``
     - 84 us, 0.54 s
     - 84 us, 0.58 s
   * - ``errors``
     - 92 us, 0.58 s
     - 92 us, 0.65 s
   * - ``backpressure``, seed 4
     - 115 us, 0.79 s
     - 115 us, 0.84 s
   * - ``reset_core``, seed 1
     - 605 us, 4.07 s
     - 604 us, 3.92 s
   * - ``reset_div2``, seed 2
     - 187 us, 1.20 s
     - 186 us, 1.23 s
   * - ``reset_div4``, seed 3
     - 422 us, 2.43 s
     - 421 us, 2.74 s
   * - ``reset_min``, seed 5
     - 143 us, 1.06 s
     - 143 us, 1.03 s
   * - ``reset_min``, seed 6, combined reset replay
     - 282 us, 1.79 s
     - 282 us, 2.05 s
   * - ``strobe``
     - 29 us, 0.28 s
     - 29 us, 0.17 s
   * - ``powerup``, seed 7
     - 137 us, 0.92 s
     - 137 us, 0.92 s

The rounds add about 300 us of simulated time to each of the three reset
runs. The watchdog gets 1 ms more for them. The sequence run
(``+test=sequence``), which the rounds do not change, still passes on
release 1.4 at both periods in a direct simulator run.

Not run
-------

* The new bench on netlists (gate simulation), coverage and mutants.
* The lock check, which has no reference in this checkout (N/A).
* The faults at 0.909 ns.
* Resets at other points than those in the table. Each round hits its
  state at one point, and the margins are those of the table.
* Releases 1.0 and 1.1, which the patch does not apply to.

Rounds for the review's three cases
-----------------------------------

The review of the patch found three more faults of every release (the
design review's rows R2 to R4), which the second cut fixes. We added one
round for each to the same three runs, after the rounds above:

.. list-table::
   :header-rows: 1

   * - run
     - reset points
     - expected
   * - ``reset_core``
     - core reset 10 to 19 core cycles after the slot's last sample, one
       cycle apart, one occasion each (R2)
     - the slot's report once, with the reset flag, at every point
   * - ``reset_div4``
     - div4 reset of minimum length 112, 122 and 132 cycles after the last
       sample, so that the banks' occasion event reaches the loops during
       their reset (R3)
     - the slot's report once, with the reset flag
   * - ``reset_div2``
     - ``rst_div2_n`` low for 550 core cycles from 10 cycles before the last
       sample, ``rst_core_n`` low for 24 ns from 300 cycles after it falls,
       loops on and the schedule running (R4)
     - the slot's report once, with the flag, every later report with the
       flag, and a report of the symbol two after the slot's (no stall)

The sweeps end with an occasion without CONTROL clear whose report must
carry the flag. The R4 round stops the schedule once the later report has
come.

A slot whose window waits for its samples starts on the ring word that
completes the window. With our probe copy of the bench we saw the drain's
start move by up to 30 cycles from one occasion to the next against the
reference of the earlier rounds, which is too coarse for R2, whose failing
points are one cycle wide. These rounds therefore schedule the slot with
``first_abs`` 1,600 samples back, so that its window is already in the ring,
commit the replica first, and count from the core edge that takes CONTROL
run. A reference occasion of that kind, played first in each run, puts the
slot's last correlated sample 1,363 core cycles after that edge at both
periods. In the probe copy the banks then took the shadow 22 cycles after
that sample and the banks raised their occasion event at 160, on every
occasion and at both periods. A logic reset follows its pin by 8 core
cycles (core), 11 (div2) or 19 to 21 (div4).

On releases 1.2 and 1.3, and with ``eco/fault_1_2_shadow.patch``, the R2
sweep reports the slot twice at 15, and with the fault patch and release 1.3
also at 16, so the sweep of 10 to 19 has at least four points on each side
of the failing ones. The R3 points lie 7 cycles or more inside the range
where the div4 reset covers the event at both periods.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - sources
     - 1.0 ns
     - 0.909 ns
   * - release 1.2
     - FAIL, 13 of 16 (the three reset runs)
     - FAIL, 13 of 16
   * - release 1.3
     - FAIL, 13 of 16
     - FAIL, 13 of 16
   * - release 1.4
     - PASS, 16 of 16, bench 42 s
     - PASS, 16 of 16, bench 46 s
   * - release 1.4, faults
     - PASS, 4 of 4 caught, 162 s
     -

.. code-block:: text

   fault_1_2_shadow: caught by bench:run/test=reset_core,seed=1: BENCH FAIL, after:
     ERROR run=reset_core t=649952.5 ns: result beat 5109: slot 0's report of the
     period ending at symbol 22807 sent twice
   fault_1_2_event: caught by bench:run/test=reset_div4,seed=3: BENCH FAIL, after:
     ERROR run=reset_div4 t=458993.0 ns: div4 reset, banks' event during the loops'
     reset at 112: 0 reports of slot 0, symbol 23, expected exactly one

The shadow fault also fails R4 (``reset_div2``, no report of symbol 12 and
none of symbol 14), and the event fault fails all three R3 points. The flag
and token faults are still caught by the earlier rounds, as before.

The new rounds' lines on release 1.2 at 1.0 ns:

.. code-block:: text

   ERROR run=reset_core t=618749.0 ns: core reset, drain of the shadow at 10: report of slot 0, symbol 22802 with flags 09 lacks the reset flag 20
   ERROR run=reset_core t=646545.0 ns: core reset, drain of the shadow at 14: report of slot 0, symbol 22806 with flags 09 lacks the reset flag 20
   ERROR run=reset_core t=649952.5 ns: result beat 5109: slot 0's report of the period ending at symbol 22807 sent twice
   ERROR run=reset_core t=653953.0 ns: core reset, drain of the shadow at 15: 2 reports of slot 0, symbol 22807, expected exactly one
   ERROR run=reset_div2 t=228081.0 ns: core reset inside a long div2 reset: 0 reports of slot 0, symbol 12, expected exactly one
   ERROR run=reset_div2 t=228081.0 ns: core reset inside a long div2 reset: no report of symbol 14, two symbols after the slot's, so the schedule stalled

Release 1.2 lacks the flag at every point from 10 to 15 (points 11 to 13
give the same line). The bench stops at its twelfth error, so its
``reset_core`` run ends at point 15, and its ``reset_div4`` run ends at 432
us, after the reference occasion's report is sent twice (the token fault)
and before the R3 points. Release 1.2 at 0.909 ns gives the same lines at its own times (R2
twice at 15, R4 at t=226870.9 ns).

Release 1.3 at 1.0 ns:

.. code-block:: text

   ERROR run=reset_core t=649952.5 ns: result beat 5109: slot 0's report of the period ending at symbol 22807 sent twice
   ERROR run=reset_core t=653953.0 ns: core reset, drain of the shadow at 15: 2 reports of slot 0, symbol 22807, expected exactly one
   ERROR run=reset_core t=657360.5 ns: result beat 5179: slot 0's report of the period ending at symbol 22808 sent twice
   ERROR run=reset_core t=661361.0 ns: core reset, drain of the shadow at 16: 2 reports of slot 0, symbol 22808, expected exactly one
   ERROR run=reset_div2 t=228081.0 ns: core reset inside a long div2 reset: 0 reports of slot 0, symbol 12, expected exactly one
   ERROR run=reset_div2 t=228081.0 ns: core reset inside a long div2 reset: no report of symbol 14, two symbols after the slot's, so the schedule stalled
   ERROR run=reset_div4 t=458993.0 ns: div4 reset, banks' event during the loops' reset at 112: report of slot 0, symbol 22 (flags 20) where only slot 0, symbol 23 may be reported
   ERROR run=reset_div4 t=458993.0 ns: div4 reset, banks' event during the loops' reset at 112: 0 reports of slot 0, symbol 23, expected exactly one

Release 1.3 at 0.909 ns gives the same lines (R2 at 15 and 16, R4, R3 at
112) at t=651118.5, 658216.0, 226870.9 and 457094.3 ns. Release 1.3
reaches its twelfth error at the first R3 point, so the points at 122 and
132 ran only on release 1.4 and with the event fault.

The rounds add 96 us of simulated time to ``reset_core`` (605 to 701 us,
4.6 s wall time at 1.0 ns), 31 us to ``reset_div2`` (187 to 218 us, 1.6 s)
and 47 us to ``reset_div4`` (422 to 469 us, 3.9 s). The bench step of the
release's sign-off went from 37 s to 42 s at 1.0 ns.

Not run for these rounds: the faults at 0.909 ns, gate simulation,
coverage and mutants. R2 points 16 to 19 and the R3 points did not run on
release 1.2, nor the R3 points at 122 and 132 on release 1.3, as said above.
