Probes judged by release 1.6's rule
===================================

Release 1.6 gives the result stream a rule of its own (Doubs-PRP interface,
section Result packets, "Result fabric's duty", and section Flags; Doubs-PRP
specification, sections Budgets and Resets). The block never waits for the
stream. The fabric must take each packet, ``LAGS + 3`` beats, within G/n
div4 cycles of the cycle in which its first beat is offered, with G = P - M + 1
symbol periods and n the active slots. At 32 lags, M = P = K = 1 and eight
slots that is 35 beats within 278 div4 cycles at 1.0 ns and 306 at 0.909 ns.

* Within the duty one packet leaves for each active slot after each report
  period, and every beat equals that of a run without back-pressure, stamps,
  wait count and flags included.
* Beyond it a report whose token a newer period's token replaces before its
  packet starts is dropped, and the slot's next packet carries the
  report-dropped flag (bit 6, 0x40). A packet whose stamps or wait count are
  of a later symbol than its sums carries the overrun flag (0x04) itself, and
  a packet whose lanes a later period's first write overtook is flagged by
  overrun in the slot's next packet.
* When the back-pressure ends, every packet of a report period that ends two
  report periods (2 x K x P symbols) or more after that is the clean run's,
  flags included. A stall fails.
* After a div4 reset the interface's restart sequence gives the results of a
  fresh block on the same schedule.
* A reset of any one domain while a slot is held, from its staging to the
  report's read of its last lane, sets the sticky reset flag (0x20).

We brought the back-pressure, held-slot and reset and report probes to this
rule and ran them on release 1.4's sources, which stay the failing reference.

Back-pressure probe
-------------------

``tb/backpressure_probe_tb.sv`` keeps its drivers, its clean run and its
reference run of each stop (run record "Back-pressure probe on release 1.4"),
and now judges by the rule above:

* The bench computes the share G/n from the period, M, P and the active
  slots, and measures each packet from the cycle its first beat is offered
  to its ``tlast``. A run leaves the duty where a packet took longer than
  the share with ``res_tready`` low in between. Its return is then the end
  of the back-pressure, the last div4 cycle with ``res_tready`` low, since a
  fabric that only just keeps its duty afterwards need not clear the
  backlog (interface, section Result packets).
* Every period of a run that kept its duty, and every period that ends two
  report periods or more after the return, is judged strictly: each clean
  report leaves once and equals the clean run's in every beat, with the
  stamps taken from the point's start, the wait count and the flags.
* The other periods are judged as beyond the duty. A missing report passes
  only when the slot's next packet (the witness included) carries 0x40. A
  report whose stamps or wait count differ passes only with 0x04 in its own
  header, and one whose sums differ only with 0x04 in the slot's next
  packet. A 0x40 with no dropped report of the slot before it fails, and so
  does a report that the clean run does not have.
* Every stall fails. A block that does not go idle within 200,000 core
  cycles is recorded, brought back with a combined reset, and its stop gets
  no reset points.
* The witness schedule after each run now covers every active slot, so each
  slot has a next packet to carry its flags.
* Reset points of core, div2 and div4 are swept over the tail as before. A
  reset point is judged as beyond the duty, because the skip records of a
  core reset bring the next period's tokens faster than the duty assumes
  (specification, section Resets). Only the sums of periods whose transfer
  into the banks had ended before the pin fell are compared, with the reset
  and time-base-lost flags free. A report pending at a core or div2 reset
  that never leaves passes only with 0x40 in the slot's next packet. The
  reset flag and repeats are judged as in the reset and report probe.
* In the restart settings every div4 reset point is followed by the
  interface's restart sequence (section Resets): 8,928 ns after the pin
  rises (at least the interface's 8,928 core cycles at either period),
  CONTROL clear, GAINS for every slot with a
  new start number, SCHEDULE, run. The back-pressure lasts until the run and
  the stream is free after it. The new schedule starts one symbol before its
  first replica, as the interface asks when a replica beyond the stop may
  still hold a buffer, and its samples and replicas restart with it. Its
  reports must equal, beat for beat with stamps from the restart, those of a
  run that starts the same sequence right after a combined reset (the fresh
  run, one a setting).

A sweep line may now end with further plusargs: ``+stall_until`` frees the
stream after that many div4 cycles of a point, and ``+restart=1`` adds the
restart to the div4 points.

.. list-table::
   :header-rows: 1

   * - settings
     - M, P
     - ``res_tready``
     - duty at 1.0 and 0.909 ns
   * - free_eight
     - 1, 1
     - high
     - kept
   * - burst_260, burst_300, burst_random, burst_two
     - 1, 1 (burst_two 2, 2)
     - low 180 of every 260, 240 of every 300, at random 70%, 180 of 260
       (31%, 20%, 30% and 31% ready)
     - measured in each run (below)
   * - hold_512, hold_2048, hold_4000, hold_12000, hold_whole, many_2048,
       random_90, random_95, random_97, equal_4000, spread_2048, two_8000,
       gap_12000, five_4000
     - as release 1.4's sweep
     - as release 1.4's sweep
     - left for the whole run
   * - recover_4000, recover_random, recover_gap
     - 1, 1 (recover_gap 1, 3)
     - low 3,600 of 4,000, at random 95%, 11,000 of 12,000, then high from
       div4 cycle 6,000, 8,000 and 12,000 of the point
     - left, then returned, with stops up to 9,000 and 12,000 samples
   * - restart_one, restart_eight
     - 1, 1
     - low 30,000 of 40,000 (one slot), low 3,600 of 4,000 (eight slots)
     - left, div4 resets with the restart

The sweep keeps release 1.4's seventeen settings, except hold_2240 and
hold_6000, which lie between their neighbours, and adds the within-duty,
recovery and restart settings. Every setting has the loops on and K = 1.
burst_random and recover_gap sweep core resets only, the restart settings
div4 resets only.

Held-slot bench
---------------

``tb/reset_held_tb.sv`` (run record "Surviving mutant of the reset flag's
held copy") runs one stop of an occasion of two symbols (M = 2, P = 4, slots
0 and 1, ``res_tready`` low 400 of every 512 div4 cycles), then a reset of
one domain at its minimum length at each div4 offset of a window and at each
core phase, and requires the reset flag in the witness report that follows.
The window covers the gap between the two symbols of the occasion after the
stop, where the slots are held in the banks and nothing else is busy. We
changed three things:

* ``tests/probe/reset_held_sweep.txt`` gives the settings, with a window for
  each period, and ``tools/probe_reset_held.sh`` runs those of the period
  side by side, one simulation a domain, and ends with one verdict. The
  windows are 4,440 to 4,640 div4 cycles after the stop at 1.0 ns and 4,901
  to 5,101 at 0.909 ns, every second offset at all four phases (404 points
  a domain). They reach past the gap that release 1.4 and 1.5 miss, because
  at 1.0 ns release 1.4 misses the flag again from offset 4,558.
* A setting under sustained back-pressure (pressure: eight slots, M = P = 2,
  ``res_tready`` low 3,600 of every 4,000 div4 cycles, stop 1,100 samples
  after the first window) sweeps the whole tail with core, div2 and div4
  resets, every 97th offset at one phase. There the witness is judged where
  the reference holds a slot from its staging to the ``tlast`` of its
  report, and every report built after the flag's registration must carry
  it.
* The gains beat had the reset and report probe's error (loop enable at
  bit 48), so the bench's runs in the mutant record and in the record
  "Release 1.5" had the loops off. The enable is now at bit 40.

The summary line now gives the witnesses judged (``held: done errors N,
witnesses judged J, without the reset flag M``), and the script takes
``rtl`` or ``netlist`` as its first argument, so the command of the mutant
record becomes ``sh tools/probe_reset_held.sh rtl build/1g1_eco/src/rtl
0.909 build/held/design``.

Reset and report probe
----------------------

The bench built the gains beat from 72 bits, so its loop enable landed at
bit 48 and every setting marked with the loops on ran with the loops off
(correction in the run record "Reset and report probe"). The beat now has
the enable at bit 40. The bench counts the reports whose ``corr_d`` (beat 2,
bits 47:0) is not zero, and the report fails a setting with the loops on
where none is. ``tests/probe/reset_report_loops.txt`` holds the eight
settings with the loops on, unchanged, and ``REPORT_PROBE_SWEEP`` selects it::

   make probe-reset-report PROBE_RTL=build/eco3/src/rtl PROBE_PERIOD=1.0 \
     REPORT_PROBE_SWEEP=tests/probe/reset_report_loops.txt

On release 1.4's sources at 1.0 ns, one_loops with the old beat and with the
fixed one:

.. code-block:: text

   probe: loops enable 1 reports 1217 corr_d moved 0        (loop enable at bit 48)
     one_loops: loops enabled, but no report of 1217 shows a loop update in corr_d
     Verdict: FAIL: 1 run problems
   probe: loops enable 1 reports 1244 corr_d moved 1199     (loop enable at bit 40)

Commands
--------

The sources of release 1.4 come from ``make eco3-src``. We made the fifth
patch's sources by the same recipe with ``eco/result_stream.patch`` applied
after the four patches, in a folder of our own, which holds what
``make eco4-src`` now makes in ``build/eco4/src``. The probe targets make
both folders first. One source folder at one period::

   make probe-backpressure PROBE_RTL=build/eco4/src/rtl PROBE_PERIOD=0.909
   make probe-reset-held HELD_RTL=build/eco4/src/rtl HELD_PERIOD=1.0
   make probe-reset-report PROBE_RTL=build/eco4/src/rtl PROBE_PERIOD=1.0 \
     REPORT_PROBE_SWEEP=tests/probe/reset_report_loops.txt

The routed netlists of release 1.6 do not exist yet. Each probe has a
netlist target that takes ``PROBE_NETLIST`` and ``PROBE_NETLIST_PERIOD``,
runs with zero delay, the kit's cell models and random start values of the
flops without a reset, and names its folder after the netlist's level:

.. code-block:: text

   make probe-backpressure-netlist PROBE_NETLIST=build/doubs_prp_eco4/route/doubs_prp.v PROBE_NETLIST_PERIOD=1.0
   make probe-backpressure-netlist PROBE_NETLIST=build/doubs_prp_1g1_eco2/route/doubs_prp.v PROBE_NETLIST_PERIOD=0.909
   make probe-reset-held-netlist PROBE_NETLIST=build/doubs_prp_eco4/route/doubs_prp.v PROBE_NETLIST_PERIOD=1.0
   make probe-reset-held-netlist PROBE_NETLIST=build/doubs_prp_1g1_eco2/route/doubs_prp.v PROBE_NETLIST_PERIOD=0.909
   make probe-reset-report-netlist PROBE_NETLIST=build/doubs_prp_eco4/route/doubs_prp.v PROBE_NETLIST_PERIOD=1.0
   make probe-reset-report-netlist PROBE_NETLIST=build/doubs_prp_1g1_eco2/route/doubs_prp.v PROBE_NETLIST_PERIOD=0.909

The back-pressure subset (``tests/probe/backpressure_netlist.txt``:
burst_260, hold_4000, recover_4000 and restart_one, one stop each with
coarse strides) and the held-slot subset
(``tests/probe/reset_held_netlist.txt``: the same settings, every eighth
offset of the windows and every 389th of the tail) run on a netlist. The
reset and report subset is that of its own record.

Results
-------

The fifth patch's runs below used ``eco/result_stream.patch`` as of commit
91067d0. Its later revision (commit 81a7ff5) changes only ``prp_report``:
the header samples the slot's record on its first edge and builds beat 0
one edge later. On that revision we ran the back-pressure probe at 1.0 ns
again (at the end of this section).

.. list-table::
   :header-rows: 1

   * - probe
     - sources, period
     - runs or points
     - failures
     - verdict
   * - back-pressure
     - release 1.4, 1.0 ns
     - 2,316 runs, 24,152 reports judged (544 within the duty)
     - 109 reports differ without their flag, 1,041 lost without 0x40,
       93 runs stalled, 53 lost at a core or div2 reset
     - FAIL
   * - back-pressure
     - fifth patch, 1.0 ns
     - 2,638 runs, 25,374 reports judged (552 within the duty), 1,348
       restart reports
     - none (1,033 reports dropped with 0x40, 870 excused by 0x04)
     - PASS
   * - back-pressure
     - fifth patch, 0.909 ns
     - 2,689 runs, 27,470 reports judged (528 within the duty), 1,280
       restart reports
     - none (948 dropped with 0x40, 883 excused by 0x04)
     - PASS
   * - held slot
     - release 1.4, 1.0 ns
     - 1,125 witnesses (window 4,400 to 4,560)
     - 263 without 0x20 (core 83, div2 84, div4 96 of 324 each; pressure 0
       of 153)
     - FAIL
   * - held slot
     - fifth patch, 1.0 ns
     - 1,365 witnesses (404 a domain in the gap, 153 under pressure)
     - none
     - PASS
   * - held slot
     - fifth patch, 0.909 ns
     - 1,470 witnesses (404 a domain in the gap, 258 under pressure)
     - none
     - PASS
   * - reset and report, loops on
     - release 1.4, 1.0 ns
     - 4,272 points, 1,349/1,349/1,347 required (core, div2, div4), corr_d
       moved in 12,566 of 13,384 reports
     - none
     - PASS
   * - reset and report, loops on
     - fifth patch, 1.0 ns
     - 4,272 points, 1,349/1,349/1,347 required, corr_d moved in 12,566 of
       13,384 reports (the figures of release 1.4)
     - none
     - PASS
   * - reset and report, loops on
     - fifth patch, 0.909 ns
     - 4,458 points, 1,406/1,405/1,405 required, corr_d moved in 12,710 of
       13,564 reports
     - none
     - PASS

On the revised patch (commit 81a7ff5) the back-pressure probe passes at
1.0 ns as well:

.. code-block:: text

   Verdict: PASS: 2660 runs, 25403 reports judged (552 within the duty), 1372 restarts' reports equal
     to a fresh block's, no stall

First failing lines on release 1.4 at 1.0 ns (from the reports and logs):

.. code-block:: text

   setting burst_300 stop 5400 reference differs slot 4 symbol 462 flags 00 taken 49047:
     beat 23 00002e6e0000e398, clean 00012556fffdbce6, next report flags 04
   probe: SUMS setting hold_2048 stop 1500 reference lost slot 3 symbol 249: next report flags 04
   probe: SUMS setting hold_512 stop 5400 reference differs slot 7 symbol 886 flags 00 taken 61087:
     stamps 60798 61821, clean 51878 52901, next report flags 00
   probe: STALL t=10792740.0 ns setting hold_4000 stop 5400 reference: no witness report for symbol 1174
     after 200000 core cycles
   probe: point stop 4100 domain core offset 192 phase 1 fall 43097 registered 43111 required 1
     conditions 2e judged 18 missing 0 exempt 0 within 0 over 0 dropped 3 repeats 0   (burst_256)
   held: offset 4478 phase 1 witness flags 0a FAIL
   ERROR t=6344375.0 ns: setting gap_div4 stop 2200 div4 reset 4476 phase 0: witness of slot 0 symbol
     1710 without the reset flag (flags 02)

The burst_300 packet has the sums of its own period overtaken and its stamps
or wait count of a later symbol, with no overrun flag in its own header.
Release 1.4 never sets 0x40, so every report that a newer token replaced is
lost without it. The stalls are those of the back-pressure record: the loops
wait at a token for the header in progress and the predictor then waits for
a loop update that never comes. The point line is from the first form of
the sweep (burst_256, low 200 of every 256 div4 cycles), where three reports
pending at a core reset never left and no packet carried 0x40.

The fifth patch gives none of these at either period: no report lost
without 0x40, none with mixed content without 0x04, no stall, every period
after the back-pressure ended equal to the clean run (recover_4000,
recover_random and recover_gap, 208 strict reports at 1.0 ns), every
restart equal to the fresh block, and the reset flag in every held-slot
witness.

Checks seen to fail
-------------------

* Back-pressure judgement: release 1.4, above.
* Restart judgement: release 1.4 passes it (1,223 restart reports, none
  different), because our div4 resets come after the stop, where the loops
  no longer wait for an occasion event owed by the banks. We planted a
  fault in a copy of the bench (not committed) whose restart writes GAINS
  with the start number that the loop state already holds, so the new
  schedule starts from the old loop state. restart_one on release 1.4 at
  1.0 ns then fails at every point::

     Verdict: FAIL: ... 455 reports of a restart differ from the fresh block's; ...
     probe: SUMS setting restart_one stop -1 div4 reset 1147 phase 0 restart slot 0 symbol 43:
       beat 2 000000000000242a, fresh 0000000000000000

* Held-slot judgement: release 1.4, above.
* Loop-enable check of the reset and report probe: the old beat, above.

Findings
--------

* The report offers a lane beat only every second div4 cycle, one bank read
  each (35 beats in 68 div4 cycles with ``res_tready`` high, releases 1.4
  and 1.6), and more slowly while the banks serve the loops' reads: a packet
  of burst_260 at 1.0 ns took 260 div4 cycles from its header to its
  ``tlast``. The duty counts from the first offered beat, so a fabric with
  ready stretches shorter than a packet's own time misses it although its
  average is far above 12.6%. With ``res_tready`` low 240 of every 300 div4
  cycles (20% ready) each packet took 306 div4 cycles against a share of
  278, and the first form of the probe, which counted ready cycles in every
  278-cycle window (38 at least), judged those runs as within the duty and
  failed the fifth patch there at 1.0 ns (21 lines of lost or differing
  reports in burst_300, as on release 1.4):

  .. code-block:: text

     probe: SUMS setting burst_300 stop 5400 reference differs within the duty slot 3 symbol 462 flags 00
       taken 46799: beat 28 ffff9e73fffdca3b, clean ffff497800020336, next report flags 44

  The packet carries the flags that the rule asks beyond the duty, so we
  took it as a fault of that first form, and the probe now measures each
  packet. Whether the interface should state the report's own beat rate
  next to the duty is left to the specification.
* With the loops on, release 1.4 at 1.0 ns also misses the reset flag from
  div4 offset 4,558 after the stop, past the gap that the mutant record
  found (4,478 to 4,516). The windows now reach 4,640, and the fifth patch
  passes there.
* In burst_two's first form (low 200 of every 256, M = P = 2) a div2 reset
  at offset 2,698 after stop 6,500 changed ``corr_d`` of a period whose
  transfer into the banks had ended before the pin fell, on release 1.4 and
  on the fifth patch alike (flags 0x28 in the packet, 0x2a in the next):

  .. code-block:: text

     probe: SUMS setting burst_two stop 6500 div2 reset 2698 phase 3 differs slot 0 symbol 801 flags 28
       taken 73507: beat 2 0000ffffffff51d0, clean 0000ffffffff21c4, next report flags 2a

  The reset flag is set, and the specification's table of pending reports
  does not say what a div2 reset during the loops' update does to the loop
  state. The final sweep's burst_two (low 180 of every 260) does not reach
  it.

Run times
---------

At four runs side by side the back-pressure sweep took 1,085 s on the fifth
patch at 1.0 ns and 1,119 s at 0.909 ns (run as two halves of twelve
settings, two side by side each, with one report over both). Release 1.4
took 1,138 s for its first run of all 24 settings. The held-slot sweep
takes about eight minutes a period at three or four side by side.

Runs on the final patch
-----------------------

The fifth patch changed once more after the runs above (commit 81a7ff5:
the report samples the slot's record one edge ahead of beat 0, for the
grade's timing). We ran every probe again on its sources (``build/eco4/src``,
the same RTL as ``build/1g1_eco2/src``), four runs side by side:

.. list-table::
   :header-rows: 1

   * - probe
     - period
     - result
   * - back-pressure
     - 1.0 ns
     - PASS: 2,660 runs, 25,403 reports judged, 1,372 restart reports equal
       to a fresh block's, no stall
   * - back-pressure
     - 0.909 ns
     - PASS: 2,695 runs, 27,545 reports judged (528 within the duty), 1,280
       restart reports equal to a fresh block's, no stall
   * - held slot
     - 1.0 ns
     - PASS: 4 settings, 1,365 witnesses judged, every one with the reset
       flag
   * - held slot
     - 0.909 ns
     - PASS: 4 settings, 1,470 witnesses judged, every one with the reset
       flag
   * - reset and report, loops-on settings
     - 1.0 ns
     - PASS: 4,323 points, every judged report carries the flag, none sent
       twice or lost
   * - reset and report, loops-on settings
     - 0.909 ns
     - PASS: 4,491 points, every judged report carries the flag, none sent
       twice or lost

Not run or not covered
----------------------

* The routed netlists of release 1.6 do not exist yet, so no netlist target
  ran on them. To see the targets take a netlist we ran the back-pressure
  subset once on release 1.4's routed netlist with the first form of the
  bench (four settings, 40 points; it fails as release 1.4 does), and the
  held-slot bench on the same netlist with one setting, core resets at
  every 40th offset of the 1.0 ns window (24 points, 12 witnesses without
  the flag, as on its RTL). The reset and report netlist target was not
  run.
* Release 1.4's back-pressure figures come from two runs: 21 settings with
  the first form of the duty test (windows of ready cycles) and the three
  burst settings with the final form. The two forms differ only for runs
  whose packets were slowed by short ready stretches, which only the burst
  settings have. Release 1.4 was not run at 0.909 ns.
* Release 1.4's held-slot run used the first windows (4,400 to 4,560 div4
  cycles after the stop at 1.0 ns). The fifth patch ran with the final
  windows.
* Div4 resets while the schedule runs are not swept, so the restart after a
  div4 reset is met only in a stopped block's tail. The review's case of an
  occasion event owed at the reset needs a reset before the stop.
* Resets are swept one domain at a time. The report period is one occasion
  (K = 1) everywhere, and the loops are always on.
* The stamps and wait count are judged in the runs without reset only.
* The figures in the sections above come from the patch as of commit
  91067d0, except the back-pressure run at 1.0 ns; the final patch's runs
  are in the section "Runs on the final patch".
* The reset and report probe ran its eight loops-on settings, not its whole
  sweep, on release 1.4 and the fifth patch. At 1.0 ns the fifth patch's
  run was split in two (six settings with one run at a time, two with two
  side by side) and reported together.
* None of the probes is part of CI.
