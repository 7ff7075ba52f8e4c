Reset and report probe for release 1.4
======================================

Release 1.4 states which slot a reset of one domain must flag and what
becomes of a pending report (Doubs-PRP specification, section Resets). A slot
is held from its staging until the report has taken its sums, and a reset
that comes while a slot is held sets the sticky reset flag. The flag
registers on the first div4 edge of a div4 reset and on the second div4 edge
after a core or div2 logic reset begins, and a result header takes the flag
as it stands when it is built. A loop period's report leaves at most once
after any reset. The reset-flag probe of the earlier record watched the
sequencer's and the banks' busy signals and swept div4 resets only. This
record covers a new probe that takes the condition from the ports, sweeps
the three domains, and runs on releases 1.0, 1.2, 1.3 and 1.4.

How the probe takes the condition
---------------------------------

``tb/reset_report_probe_tb.sv`` drives the block through its ports with
drivers of its own. It takes the divided port clocks from the free root
gates and watches the idle root gates only to know when the block has gone
quiet, since those gate outputs have the same names in the RTL and in the
routed netlist. Nothing inside the block enters the judgement.

Each stop point first runs once without a reset (the reference). Every
point then starts from the same state at the same phase: a div4 edge after a
sample beat that closes a ring word, the DFE pacing and the back-pressure
pattern restarted, the flags cleared, and GAINS with a new start number, so
the loop state reads as zero. The delay segments start half a sample after
the integer delay and the loop gain shifts are zero, so a loop update never
moves a window. A reset point therefore goes exactly as its reference up to
the reset. The probe checks this on every report that leaves before the
pin falls (the drift count, zero in every run below).

From the reference's result packets we take, for each slot's report:

* staged, at the latest, at the stamp of the first correlated sample less
  the header's wait count, since the sequencer waits for the window only
  after it has taken the slot from the staging registers;
* held until the ``tlast`` of its packet is taken, which covers the
  sequencer, the core, the transfer to the banks, the loops, the token, a
  header waiting on ``res_tready`` and the open packet.

A reset is required when some slot is held, by this reckoning, from the
pin's fall to one div4 cycle after the registration edge, with 8 core cycles
kept off each end of the interval. It is idle when every report of the
reference had left before the pin fell, and undecided otherwise (mostly the
few hundred core cycles between CONTROL run and the first slot's wait, where
the port cannot tell whether the predictor has staged the slot yet).

The registration edge follows from the specification's reset sequencer:
two synchronizer edges, the hold, and the close count give the first edge of
the logic reset on the seventh core edge, the fifth div2 edge or the fifth
div4 edge after the pin falls. The flag then registers on the sixth div4
edge of a div4 reset, and on the second div4 edge after the logic reset of
the core or the div2 domain begins. The probe allows one div4 cycle either
way.

A header is taken as built between three div4 cycles before it is
presented (or, when it followed a stalled beat, the presentation of that
beat) and one div4 cycle before it is presented. After a required reset,
every header whose window starts more than one div4 cycle after the
registration edge must carry 0x20, until the flags are cleared. A header
whose window ends more than one div4 cycle before the edge is exempt, and
one in between is within the tolerance and not judged.

After each point, and before the flags are cleared, a witness schedule of
one symbol and one slot without a replica runs. Its slot is skipped for want
of the replica and reported, so its header shows the flag also where a div4
reset dropped every pending report. It also releases the replica buffers for
the next point.

A report whose slot and last symbol number have been seen before fails as
sent twice. Symbol numbers are never reused within a run. A report of the
reference that had not left when the pin fell and never leaves after it is
lost. That fails after a core or div2 reset, which sends every pending report
once, and is only counted after a div4 reset, which may drop them.
Over-flagging (0x20 after an idle reset) is counted but not judged.

What is swept
-------------

Each point asserts one reset pin at its minimum length (24 ns for
``rst_core_n`` and ``rst_div2_n``, 48 ns for ``rst_div4_n``) at a chosen
number of div4 cycles after CONTROL stop was taken, and a random core phase
(0 to 3) within the div4 cycle. The offsets run over the whole tail of the
reference plus 32 div4 cycles, one offset drawn in each coarse stride, and
again with a fine stride from 8 div4 cycles before the occasion's last
sample to 8 after its first header, which covers the transfer to the banks
and the loops' update. Every offset is run for the core, div2 and div4 resets
in turn. The stop points are right after the run and at fixed sample counts
after the first window.

The sweep file ``tests/probe/reset_report_sweep.txt`` holds thirteen
settings, one simulation each, four side by side:

.. list-table::
   :header-rows: 1

   * - settings
     - satellites (mask)
     - delays (samples)
     - M, P
     - loops
     - back-pressure on ``res_tready``
   * - one_equal, one_loops, one_hold
     - 1 (01, 10)
     - 40, 300
     - 1, 1
     - off, on, on
     - none, none, low 400 of every 512
   * - three_rising, three_falling, sparse_wide
     - 3 (07, a4)
     - 40 + 160 a slot; 600 - 250 a slot; 40 + 250 a slot
     - 1, 1
     - on, off, on
     - random 30%; low 24 of every 32; random 70%
   * - eight_equal, eight_rising
     - 8 (ff)
     - 40; 40 + 200 a slot
     - 1, 1
     - on, off
     - none; random 30%
   * - two_one, two_eight
     - 1 (02), 8 (ff)
     - 100; 40
     - 2, 2
     - on, off
     - low 48 of every 64; none
   * - late_one, late_three, late_two
     - 1 (01), 3 (07), 2 (03)
     - 40; 40 + 160 a slot; 100
     - 1, 3; 1, 2; 2, 4
     - on, off, on
     - none; random 30%; low 400 of every 512

The late settings have the loop period longer than the occasion. A stop
after the first window lets the next occasion stage a slot that waits up to
P symbols for its window, so their tails reach 12,279 div4 cycles
(late_one). One source folder at one period takes about nine minutes::

   make probe-reset-report PROBE_RTL=build/eco3/src/rtl PROBE_PERIOD=1.0

Results
-------

.. list-table::
   :header-rows: 1

   * - sources
     - period (ns)
     - points
     - required (core, div2, div4)
     - reports without the flag (failing points)
     - reports sent twice
     - reports lost (core, div2)
     - time (s)
     - verdict
   * - release 1.0 (``rtl/``)
     - 1.0
     - 6,084
     - 1,901, 1,901, 1,900
     - 10,966 (4,298)
     - 820
     - 3, 177
     - 507
     - FAIL
   * - release 1.1 (``build/eco/src/rtl``)
     - 1.0
     - 6,084
     - 1,901, 1,901, 1,900
     - 10,966 (4,298)
     - 820
     - 3, 177
     - 511
     - FAIL
   * - release 1.2 (``build/eco2/src/rtl``)
     - 1.0
     - 6,084
     - 1,901, 1,901, 1,900
     - 11,015 (4,298)
     - 779
     - 3, 0
     - 501
     - FAIL
   * - release 1.3 (``build/1g1/src/rtl``)
     - 0.909
     - 6,429
     - 2,010, 2,010, 2,009
     - 1,514 (858)
     - 916
     - 3, 0
     - 570
     - FAIL
   * - release 1.4, first cut (the fourth patch of commit 3daddbc)
     - 1.0
     - 6,084
     - 1,901, 1,901, 1,900
     - 0
     - 2
     - 3, 0
     - 537
     - FAIL
   * - release 1.4, second cut (commit 48ec13a)
     - 1.0
     - 6,084
     - 1,901, 1,901, 1,900
     - 2 (1)
     - 0
     - 3, 0
     - 506
     - FAIL
   * - release 1.4 (``build/eco3/src/rtl``, commit 93924aa)
     - 1.0
     - 6,084
     - 1,901, 1,901, 1,900
     - 0
     - 0
     - 0, 0
     - 528
     - PASS
   * - release 1.4 (``build/eco3/src/rtl``, commit 93924aa)
     - 0.909
     - 6,432
     - 2,011, 2,011, 2,010
     - 0
     - 0
     - 0, 0
     - 614
     - PASS

.. code-block:: text

   Verdict: FAIL: 2 reports lack the reset flag in 1 points; 3 reports lost after a core or div2 reset
     (release 1.4, 1.0 ns)
   Verdict: FAIL: 1514 reports lack the reset flag in 858 points; 916 reports sent twice; 3 reports lost
     after a core or div2 reset (release 1.3, 0.909 ns)
   Verdict: FAIL: 11015 reports lack the reset flag in 4298 points; 779 reports sent twice; 3 reports lost
     after a core or div2 reset (release 1.2, 1.0 ns)
   Verdict: FAIL: 10966 reports lack the reset flag in 4298 points; 820 reports sent twice; 180 reports lost
     after a core or div2 reset (release 1.0, 1.0 ns)

Release 1.1 gives exactly the figures of release 1.0 (run at the end of
the work on release 1.4, on the same probe). No over-flagged report was seen
on any release, and no report left before
a reset drifted from its reference. The required counts are the same on
every release at 1.0 ns, since the releases go alike up to the reset.
Releases 1.0 and 1.2 miss the flag wherever the slot is held with the
schedule stopped and no packet open, from the sequencer's wait for the
window to the header. Release 1.0 also loses 177 reports after div2 resets,
most of them where the reset cut a slot's transfer to the banks.

Release 1.3 takes only the sequencer's and the banks' busy into the
condition, with the banks' busy masked during a div2 reset. The failing
points by the condition that the reset met (a point can meet several):

.. list-table::
   :header-rows: 1

   * - domain
     - failing points
     - in the drain, nothing in the sequencer or core
     - in the loops, before the first header
     - header waiting on ``res_tready``
     - reports sent twice
   * - core
     - 192
     - 49
     - 119
     - 68
     - 2
   * - div2
     - 429
     - 272
     - 127
     - 90
     - 0
   * - div4
     - 237
     - 77
     - 136
     - 74
     - 914

The div2 column's drain cases are the first gap that the plan's review
found: one satellite, stop right after the run, a div2 reset 1,141 to 1,177
div4 cycles after the stop, when the last slot's sums move into the banks and
the sequencer is already clear. The loops and header columns are the second
gap, a core or div4 reset while the loops update after the drain or while a
header waits. After a div4 reset there the report is dropped, as allowed, and
the witness shows the missing flag:

.. code-block:: text

   t=146617.2 ns, late_one: stop right after the run, div2 reset 1141 div4 cycles after the stop (phase 2);
     report of slot 0, symbol 197, flags 08, built after core edge 4863 of the point, flag due at 4651
   t=639389.7 ns, one_loops: stop right after the run, core reset 1177 div4 cycles after the stop (phase 1);
     report of slot 0, symbol 577, flags 08, built after core edge 4839 of the point, flag due at 4791
   t=633761.2 ns, one_loops: stop right after the run, div4 reset 1174 div4 cycles after the stop (phase 0);
     witness of slot 0, symbol 576, flags 02, built after core edge 5463 of the point, flag due at 4787

Release 1.3's 914 repeats after div4 resets are the token fault that the
earlier record described: the report clears its acknowledge on the div4
reset and the loops keep their request, so the loops' last token is taken
again.

Release 1.4
-----------

The first cut of release 1.4 passed every flag check and failed on two
reports sent twice after a core reset that falls just after a slot's last
sample (releases 1.0 to 1.3 do the same at the same points):

.. code-block:: text

   probe: REPEAT t=414821.5 ns setting one_loops stop -1 core reset 1060 phase 2 slot 0 symbol 367 flags 29 reported again
   probe: REPEAT t=3359573.5 ns setting two_one stop 0 core reset 2491 phase 3 slot 1 symbol 1523 flags 29 reported again

The slot's report left with flags 28 and again 280 core cycles later with
flags 29 (window overwritten), since the shadow's record and the
sequencer's skip record for the slot cut in flight both reached the loops.
The second cut keeps a dumped shadow through a core reset and takes the slot
out of flight at its dump, and the probe sees no report sent twice on it. It
fails at four points of the 6,084:

.. code-block:: text

   probe: FAIL t=2332663.0 ns setting late_two stop 0 div2 reset 2749 phase 2 slot 1 symbol 1437 flags 0c report,
     built after 14487, flag due at 14279
   probe: FAIL t=2332663.0 ns setting late_two stop 0 div2 reset 2749 phase 2 slot 0 symbol 1446 flags 0a witness,
     built after 16823, flag due at 14279
   probe: point stop 0 domain core offset 1292 phase 1 fall 8433 registered 8447 required 1 conditions 02 judged 4
     missing 0 exempt 0 within 0 over 0 dropped 1 repeats 0

* A div2 reset whose pin falls 13 core cycles after the last sample of the
  occasion's last slot (late_two, stop on the first window, the slot before
  it already reported), with nothing left in the sequencer. Neither the
  slot's report nor the witness carries 0x20, so the flag was never set.
  The offsets 4 div4 cycles either side pass. Our reading: the slot leaves
  the sequencer at its dump, a few cycles before the banks' busy rises, and a
  div2 reset that begins there finds neither, while the copy of the held
  state is taken only on div4 edges with no reset in view.
* Three core resets (eight_equal twice, two_eight once) whose pin falls 5
  to 12 core cycles after a slot's last sample, while the next slot is
  loaded. That slot's report never leaves, and the rest of the symbol is
  reported skipped with flags 29. In the traced case slot 4 is lost and
  slots 5 to 7 are skipped. Our reading: the in-flight record holds one
  slot, and the next slot's load overwrites it while the previous slot's
  lanes are still in the pipeline before the dump, so the reset neither
  drains nor skips the previous slot. The specification's core row requires
  each slot of the occasion to be reported once.

Both are windows of a few core cycles. The third cut mends both. A dumped
shadow counts as the sequencer's busy until the banks have taken it, so the
flag's condition has no gap at the hand-over. The sequencer keeps the slot in
flight as release 1.2 did, and when the next slot is loaded before the last
one's dump, that dump stays due in a register of its own; a core reset then
sends a rescue skip record for each slot that it cut, the due one first,
with that slot's fields from the sequencer's dump information. The full
sweep passes on the third cut at both periods:

.. code-block:: text

   Verdict: PASS: 6084 points, 1901/1901/1900 required, every judged report carries the flag, none sent twice or lost
     (release 1.4, 1.0 ns)
   Verdict: PASS: 6432 points, 2011/2011/2010 required, every judged report carries the flag, none sent twice or lost
     (release 1.4, 0.909 ns)

Routed netlist
--------------

The short subset (``tests/probe/reset_report_netlist.txt``: one_loops,
one_hold, three_rising and late_one, two stop points each, coarse strides)
runs on release 1.4's routed netlist with zero delay, the kit's cell models
and random start values of the flops without a reset, as the gate-level
checks do::

   make probe-reset-report-netlist PROBE_NETLIST=build/doubs_prp_eco3/route/doubs_prp.v

On the final routed netlist (commit f358556) it took 79 s and passes, with the same
tails and held intervals as the RTL:

.. code-block:: text

   Verdict: PASS: 312 points, 101/101/101 required, every judged report carries the flag, none sent twice or lost

The subset did not reach the four failing points of the second cut's RTL
sweep either, whose windows are a few core cycles wide, so it is a check of
the netlist against the RTL's behavior, not a search for those windows.

Not covered
-----------

* The resets are swept one domain at a time. Overlapping resets, the
  combined reset, and resets during which ``div_strobe`` is sampled are not
  swept.
* The time between CONTROL run and the first slot's wait (about 330 core
  cycles) is undecided from the ports, and about 5% of the points are not
  judged for it. Resets before the stop, while the schedule runs, are not
  swept.
* The report period is one occasion (K = 1) in every setting, and every
  symbol has its replica, apart from the witness.
* Reports dropped by a div4 reset are counted, not judged, since the port
  cannot tell a slot still in the banks from one in the loops' update to
  within a few cycles.
* The offsets are sampled with strides of 61 to 401 div4 cycles over the
  tails and 3 to 6 in the fine window, not at every cycle.
* The probe is not part of CI, and the reset-flag probe of the earlier
  record is kept as it is.

Correction
----------

The bench builds the gains beat from a 72-bit concatenation, which puts the
loop enable at bit 48 instead of bit 40 where the interface's gains entry
has it. The settings of this record marked with the loops on therefore ran
with the loop enable clear, on every release and on the routed netlists.
This was found later, when the back-pressure probe was built from this bench
(run record "Back-pressure probe on release 1.4"); that bench has the bit
right and found no missing or repeated reset flag with the loops on. The
figures above stand as they were run, and the bench is left as released.

