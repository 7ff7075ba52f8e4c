Reset flag after a div4 reset that follows CONTROL stop
=======================================================

The sticky reset flag (bit 5 of the result flags) marks every report that
leaves after a reset of one domain that cut a packet or a period, until
firmware clears the flags. This record covers the fault that the sequence
run found at the 1.1 GHz grade's period, its fix in the grade's third patch,
and a probe testbench that sweeps div4 resets over the tail of the last
occasion on every release.

The failing run
---------------

At 0.909 ns the sequence run (``+test=sequence``, the testbench of the clock
and reset sequence check) failed on releases 1.0, 1.1 and 1.2. On release
1.2's copy the div4 reset of the last restart is asserted 5,368 core cycles
after CONTROL stop was taken, and the two slots that the core finishes after
it are reported without the flag:

.. code-block:: text

   sequence: CONTROL stop taken at core edge 76684
   sequence: reset of the div4 domain asserted after core edge 82052, released after core edge 82105
   ERROR run=sequence t=95750.0 ns: result beat 560 (slot 1): flags 00 lack the bits 20 that the reset must set
   ERROR run=sequence t=96506.3 ns: result beat 595 (slot 2): flags 00 lack the bits 20 that the reset must set

Cause
-----

``prp_config`` sets the flag when a reset of any domain comes while the
schedule runs, a packet is open on one of the streams or a configuration
packet is not yet written. CONTROL stop clears ``run`` at once, but the
occasion in progress is still processed to its end, and the slot that the
core holds when a div4 reset begins is still correlated, accumulated and
reported (Doubs-PRP specification, section Resets, div4 row). When no packet
is open at that moment, nothing sets the flag, and those reports leave with
flags 00. At 1.0 ns the sequence run's reset falls while a result packet is
open (as the record of the testbench at the grade's period found; not rerun
here), so ``res_packet_open`` sets the flag there and hides the fault.

Fix
---

The grade's third patch (``eco/reset_flag.patch``, after release 1.2's two)
adds a slot still in the core or the accumulation banks to the condition.
The banks' busy is forced high during their own reset and on the edge after
it, so it is masked there:

.. code-block:: verilog

   wire slot_held = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q);
   wire work_open = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;

``core_busy`` is the sequencer's ``seq_busy`` (a slot staged, checked,
streamed or in flight to the shadow), ``accum_busy`` that of ``prp_accum``.
Releases 1.0 to 1.2 keep the fault.

On the fixed RTL the sequence run passes at 0.909 ns in 99,850 core cycles,
150 under the 100,000 limit of the clock and reset sequence check, and in
90,771 at 1.0 ns. The testbench's own watchdog does not bind here. For the
sequence case (10,646 samples) it allows twice 8.2 ns a sample plus 200 us,
374,594 ns, which is 412,095 core cycles at 0.909 ns and 374,594 at 1.0 ns.
The sequence check's limit is the one that binds.

The probe
---------

``tb/reset_flag_probe_tb.sv`` drives the block only through its ports, with
drivers of its own. It reads internal signals to watch the condition, to
time the stop on a slot load, to see whether both replica buffers are held
and to know when the block is idle. After power-up it writes SEGMENTS and
GAINS for every slot in ``sat_mask`` (delay only, loop off, start number 1)
and streams DFE samples at 122.88 Msps in time. Each point of the sweep then
runs as firmware would:

#. CONTROL with bit 1 (flags cleared), SCHEDULE from a fresh symbol with
   M = P, K = 1 and the first window due 200 samples later, the occasion's
   replica packets, CONTROL run.
#. CONTROL stop, taken right after the run or right after the core loads a
   chosen slot of the occasion (the stop point). The next occasion's
   replicas are sent once the first slot is loaded, if the stop has not been
   sent by then.
#. ``rst_div4_n`` asserted a chosen number of div4 cycles after the stop was
   taken, for the minimum 48 ns.
#. A wait until every busy flag of the block has been low for 64 core
   cycles.

For each stop point a first point without a reset measures the tail, in div4
cycles from the stop to the idle block. The reset offsets then cover 0 to the
tail plus two strides, one offset in each stride, drawn from the setting's
seed. When both replica buffers are still held, or a replica waits at the
port, a schedule of one symbol without a replica frees them first, as the
interface prescribes (Doubs-PRP interface, section Resets).

A monitor samples, on every div4 edge of the domain's logic reset, what
``prp_config`` sees. The condition is reached when on some edge the
sequencer or the banks are busy, on none of them the schedule runs or a
configuration or result packet is open or unparsed, and the flag was clear
before the reset. After such a reset, and after any reset that met an open
packet or a running schedule, every result header until the next CONTROL
clear must carry 0x20. Each header without it is a failure line with the
time, the slot and the sweep point.

The sweep file ``tests/probe/reset_flag_sweep.txt`` holds twelve settings,
one simulation each, four side by side:

.. list-table::
   :header-rows: 1

   * - settings
     - satellites (mask)
     - delays (samples)
     - M
     - back-pressure on ``res_tready``
     - stride (div4)
   * - one_equal, one_hold
     - 1 (01, 10)
     - 40, 300
     - 1
     - none; low 400 of every 512 cycles
     - 7, 11
   * - three_equal, three_rising, three_falling
     - 3 (07)
     - 40 each; 40 + 160 a slot; 600 - 250 a slot
     - 1
     - none; random 30%; low 24 of every 32
     - 13
   * - sparse_wide
     - 3 (a4)
     - 540, 1,290, 1,790
     - 1
     - random 70%
     - 17
   * - eight_equal, eight_rising, eight_falling
     - 8 (ff)
     - 40 each; 40 + 200 a slot; 1,440 - 200 a slot
     - 1
     - none; random 30%; low 400 of every 512
     - 31, 37, 37
   * - two_one, two_three, two_eight
     - 1 (02), 3 (07), 8 (ff)
     - 100; 40 + 160 a slot; 40 each
     - 2
     - low 48 of every 64; random 30%; none
     - 11, 29, 61

The stop points are right after the run and every slot load of the occasion,
except in eight_rising and eight_falling (every second load) and two_eight
(every fifth). The tails run from 639 div4 cycles (stop on the second-last
slot of three or eight) to 6,322 at 1.0 ns and 6,649 at 0.909 ns (eight
falling delays, stop right after the run).
Make runs one source folder at one period::

   make probe-reset-flag PROBE_RTL=build/eco2/src/rtl PROBE_PERIOD=0.909

Results
-------

Each run took 7 to 8 minutes, four simulations side by side:

.. list-table::
   :header-rows: 1

   * - sources
     - period (ns)
     - points
     - condition reached
     - failing points
     - reports without the flag
     - reports sent twice
     - time (s)
     - verdict
   * - release 1.0 (``rtl/``)
     - 1.0
     - 5,849
     - 4,446
     - 4,149
     - 6,498
     - 1,901
     - 419
     - FAIL
   * - release 1.1 (``build/eco/src/rtl``)
     - 1.0
     - 5,849
     - 4,446
     - 4,149
     - 6,498
     - 1,901
     - 428
     - FAIL
   * - release 1.2 (``build/eco2/src/rtl``)
     - 1.0
     - 5,849
     - 4,446
     - 4,149
     - 6,498
     - 1,901
     - 421
     - FAIL
   * - 1.1 GHz grade, fixed (``build/1g1/src/rtl``)
     - 1.0
     - 5,849
     - 4,446
     - 0
     - 0
     - 1,901
     - 415
     - PASS
   * - release 1.2 (``build/eco2/src/rtl``)
     - 0.909
     - 6,220
     - 4,828
     - 4,525
     - 7,899
     - 3,025
     - 464
     - FAIL
   * - 1.1 GHz grade, fixed (``build/1g1/src/rtl``)
     - 0.909
     - 6,220
     - 4,828
     - 0
     - 0
     - 3,025
     - 475
     - PASS

.. code-block:: text

   Verdict: FAIL: 7899 reports lack the reset flag in 4525 points    (release 1.2, 0.909 ns)
   Verdict: PASS: condition reached 4828 times, every report after it carries the flag    (fixed, 0.909 ns)
   Verdict: PASS: condition reached 4446 times, every report after it carries the flag    (fixed, 1.0 ns)

The three releases give the same logs line for line at 1.0 ns, since their
patches do not touch this path. On the fixed sources every point meets the
condition at the same offsets and sends the same reports as on the
unfixed ones, so the fix changes no timing, only the flag. On the unfixed
sources every reached point that sent a report failed. About 300 reached
points at each period sent no report before the block went idle, so there
was nothing to check. Of the other resets, about 1,120 met an open packet or
a running schedule (the flag was set and every report carried it on every
release), and 275 came while nothing was held (before the predictor had
staged a slot, or after the block went idle).

Releases 1.0 to 1.2 reach the fault at 1.0 GHz as well. The sequence run
does not show it there because its reset meets an open result packet. Every
setting fails, at every stop point except two of eight_falling, where no
reset of the sweep met the condition.
Some of the first cases at 1.0 ns (release 1.0, the same on 1.1 and 1.2):

.. code-block:: text

   t=49533.5 ns, one_equal: stop right after the run, reset 83 div4 cycles after the stop,
     back-pressure none, satellites 1 (mask 01), delays 40 + 0 a slot; report of slot 0, symbol 51, flags 00
   t=60965.5 ns, one_hold: stop right after the run, reset 91 div4 cycles after the stop,
     back-pressure 400 low of every 512, satellites 1 (mask 10), delays 300 + 0 a slot; report of slot 4, symbol 42, flags 00
   t=48037.5 ns, eight_equal: stop right after the run, reset 76 div4 cycles after the stop,
     back-pressure none, satellites 8 (mask ff), delays 40 + 0 a slot; report of slot 0, symbol 24, flags 00
   t=54977.5 ns, sparse_wide: stop right after the run, reset 80 div4 cycles after the stop,
     back-pressure random, 70% low, satellites 3 (mask a4), delays 40 + 250 a slot; report of slot 2, symbol 30, flags 00

The simplest is one satellite without back-pressure: a reset 83 div4 cycles
after the stop meets slot 0 staged and waiting for its window, and the core
then processes and reports it without the flag. By stop point, the failing
offsets at 1.0 ns span, for example:

.. list-table::
   :header-rows: 1

   * - setting
     - stop
     - failing, reached, points
     - failing offsets (div4 cycles)
   * - one_equal
     - right after the run
     - 88, 88, 114
     - 83 to 691
   * - one_equal
     - load of slot 0
     - 349, 351, 375
     - 3 to 2,507
   * - eight_equal
     - right after the run
     - 62, 62, 86
     - 76 to 2,490
   * - eight_equal
     - load of slot 4
     - 26, 26, 40
     - 24 to 1,043
   * - two_eight
     - load of symbol 1, slot 7
     - 37, 70, 82
     - 22 to 4,672

A stop on the occasion's last slot comes after the predictor has entered the
next occasion, which then runs too, so its tail is about one symbol longer.

Reports sent twice
------------------

The probe also counts a result packet whose slot and last symbol repeat the
slot's previous report. Every release, fixed or not, sends such a packet
after a div4 reset when the loops have sent an odd number of report tokens
since the combined reset. ``prp_report`` clears ``rep_tok_ack`` on the div4
reset, while ``prp_loops`` clears ``rep_tok_req`` only on the combined reset,
so the report takes the loops' last token again and sends that period's
report a second time. This also happens after a reset of an idle block, and
then the copy carries no reset flag. The specification does not describe
this behaviour. It is outside the fix above and is left for the next change
of the RTL.

.. code-block:: text

   probe: repeat t=30812.8 ns setting one_equal stop -1 reset 1 slot 0 symbol 16 flags 00 reported again
   probe: repeat t=47247.5 ns setting eight_equal stop -1 reset 97 slot 0 symbol 24 flags 20 reported again

Both lines are from the fixed sources at 0.909 ns. The first copy follows a
reset one div4 cycle after the stop, before the predictor had staged a slot,
so no flag is required and the copy carries none. The probe counts these
copies (1,901 at 1.0 ns and 3,025 at 0.909 ns) but does not judge them, and
a copy that leaves after a reached condition is checked for the flag like
any other report.

Not covered
-----------

* Only div4 resets are swept. Core and div2 resets, and resets during which
  ``div_strobe`` is sampled, are not.
* Loops are off in every setting, so no loop update and no GAINS of a
  restart meet the reset. The probe waits for the block to go idle rather
  than for the symbol period that firmware waits after a div4 reset.
* The stop is taken at slot loads only, and the reset offsets are sampled
  with strides of 7 to 61 div4 cycles, not at every cycle.
* The probe runs on the RTL only, not on a netlist, and is not part of CI.
* Reports sent twice are counted but not judged.
* The fix is in the grade's sources only. Releases 1.0 to 1.2 keep the
  fault, and their runs of the probe fail.
