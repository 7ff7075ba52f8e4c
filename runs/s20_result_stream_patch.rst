Fifth RTL patch: result back-pressure and the held slot
=======================================================

Releases 1.4 and 1.5 share one RTL and two faults that the back-pressure
probe and the held-gap bench found (run records "Back-pressure probe on
release 1.4" and "Surviving mutant of the reset flag's held copy"). Beyond
the result fabric's duty, reports were lost without a flag, packets left
with a later symbol's stamps, and the loops waited at a token for the
header in progress until the block stalled. After CONTROL stop, between the
two symbols of an occasion, a reset of any one domain set no reset flag.
``eco/result_stream.patch`` fixes both at the cause, for both products. It
is applied after the four earlier patches in the same way, and changes the
bench in the same patch. No existing file of ``rtl/``, ``tb/`` or ``eco/``
changes.

The change
----------

* Token copy (``prp_report``). The report copies the slot's store entry
  (91 bits) when a packet starts and builds beats 0 and 2 from the copy.
  The token wait for the header in progress (``tok_held``) is gone, so the
  loops' token is taken on the edge it arrives and the store entry can be
  replaced at any time. The result stream now never holds back the loops,
  the banks or the correlation.
* Dropped flag (``prp_report``). One div4 bit a slot is set when a newer
  period's token replaces an entry whose packet has not started, and
  cleared when the slot's next packet starts. That packet carries it as
  flag bit 6 (beat 0 bit 46). The div4 reset clears the bits. We did not
  reuse bit 2 (overrun), because the packet that carries the mark holds
  whole content of its own period.
* Stamps of one record (``prp_sequencer``, ``prp_report``). The one-deep
  slot records also keep the 16-bit number of their symbol (``rec_sym``):
  the streamed symbol for a streamed slot, the staged symbol for a skip
  record. The report samples the stamps on the edge that builds beat 0,
  which takes the wait count, and builds beat 1 from the sampled values.
  When ``rec_sym`` differs from the period's last symbol in the copy,
  beat 0 carries the overrun flag (bit 2). Sums overtaken after the header
  has left keep the earlier rule (the next period's first write flags the
  slot's next packet).
* Switch guard (``prp_correlator``, ``prp_sequencer``). A dump of a finished
  slot waits while the shadow still holds a slot that the banks have not
  taken, and fires on the first edge after ``shadow_valid`` falls. The
  sequencer does not check, and so does not load, the next slot while that
  dump is due and the shadow is valid, since the next slot's first token
  would clear the lanes. The wait sits ahead of the check (in ``ST_IDLE``),
  so the load and its 192 parameter registers keep their logic; a first cut
  that waited in ``ST_LOAD`` changed the enable of every ``sw_*`` register,
  and the ECO's comparison then replaced all of their input gates.
  A core reset still loses a waiting dump with its slot, which gets its
  skip record. With the loops never held the guard does not act in the
  bench: the workload run gives ``symbol_cycles`` 8264 and
  ``switch_cycles`` 9, as before.
* Held occasions (``prp_config``). For each slot, one bit is set from the
  staging of a symbol of an occasion until the staging of its last symbol,
  and a 2-bit count holds the occasions whose last symbol is staged and
  whose loop update has not ended (up at that staging, down at the loops'
  ``loop_done`` for the slot, stopping at 3 and 0). Staging is seen as the
  change of a copy of ``stage_req``, cleared by the combined reset like the
  toggle. ``loop_done`` is taken on its rising edge, since the loops' clock
  can stop while it is high. Either being non-zero holds the slot in the
  reset flag's condition (``slot_held``) only, never in an activity enable.
  The div4 reset clears both. From the loops' token on, the report's busy
  holds the slot.
* ``doubs_prp`` wires ``rec_sym`` and the staging and loop-done signals to
  the new ports.

The bench's rounds
------------------

The rounds are added to existing runs and judge the ports by the
specification's rules.

* ``backpressure``: after its compared play, the workload case's first
  schedule (eight slots, loops on five, six report periods) is played four
  times. Each pass starts from a combined reset on the same div4 phase, so
  every pass meets the same samples on the same core cycles. The first pass
  has ``res_tready`` high and is the reference, every beat included.

  * Ready in bursts (3 of every 10 div4 cycles, inside the duty; each
    packet took at most 680 core cycles, the bench fails above 1/8 of a
    symbol): every packet equals the clean pass's in every beat.
  * Ready at 5% (random), and each header held 5,000 div4 cycles, both
    until sample 4,000: every report of the clean pass is sent once or
    lost. A lost report is followed by the slot's next packet with bit 6,
    and bit 6 appears only then. A packet whose stamps or wait count
    differ from the clean pass's carries bit 2. A packet whose sums differ
    carries bit 2, or the slot's next packet does. Every other header field
    and beat 2 equal the clean pass's. Each report that the clean pass sent
    two report periods (2,192 samples) after the stream returned is sent,
    equal in every beat.

* ``reset_core``, ``reset_div2``, ``reset_div4``: after the held-slot rounds,
  one slot is scheduled at M = 2, P = 2, with CONTROL stop right after run
  and no replica. Its first symbol is skipped at once, and its zero write
  ends before the predictor stages the second symbol. A reference occasion
  without a replica gives the core cycle of the skip from its stamps. A
  reset of the run's domain is then swept from 110 to 300 core cycles after
  the skip in steps of 19 (11 points, every core phase of div4), one
  occasion each. Every report of the occasion must carry bit 5, and so must
  the next occasion's report, taken without CONTROL clear. The sweep in
  ``reset_div2`` runs before the round with a core reset inside a long div2
  reset. Placed after it, the skip taken from the stamps and the bench's
  record of the core reset's end came out about 3,300 core cycles early,
  and the sweep missed the gap. We did not trace why.

The bench ran with the simulator directly (the five-patch bench over each
folder of sources, ``+period_ns`` set), and through sign-off on our own
copies of the two products' configurations pointed at the patched sources.

Results
-------

Release 1.4 is the four-patch RTL with the five-patch bench. Release 1.6
is the five-patch RTL.

.. list-table::
   :header-rows: 1

   * - round
     - 1.4, 1.0 ns
     - 1.4, 0.909 ns
     - 1.6, 1.0 ns
     - 1.6, 0.909 ns
   * - ready in bursts
     - pass
     - pass
     - pass
     - pass
   * - ready at 5%
     - fail
     - fail
     - pass
     - pass
   * - headers held
     - fail
     - fail
     - pass
     - pass
   * - core reset in the held gap
     - fail
     - fail
     - pass
     - pass
   * - div2 reset in the held gap
     - fail
     - fail
     - pass
     - pass
   * - div4 reset in the held gap
     - fail
     - fail
     - pass
     - pass

First failing lines on release 1.4 at 1.0 ns (0.909 ns in brackets where it
differs):

.. code-block:: text

   ERROR run=backpressure t=341630.0 ns: ready at 5%: packet of slot 5, symbol 65532 (flags 04)
     follows a lost report of its slot without the dropped flag 40      [slot 7, symbol 65532]
   ERROR run=backpressure t=265892.0 ns: headers held: packet of slot 1, symbol 65532 (flags 04)
     follows a lost report of its slot without the dropped flag 40      [the same]
   ERROR run=reset_core t=830293.0 ns: core reset in the held gap at M = 2, 148 cycles after the
     skip: report of slot 0, symbol 22821 with flags 0a lacks the reset flag 20   [129 cycles]
   ERROR run=reset_div2 t=318157.0 ns: div2 reset in the held gap at M = 2, 148 cycles after the
     skip: report of slot 0, symbol 19 with flags 0e lacks the reset flag 20      [129 cycles]
   ERROR run=reset_div4 t=550697.0 ns: div4 reset in the held gap at M = 2, 110 cycles after the
     skip, next occasion: report of slot 0, symbol 30 with flags 00 lacks the reset flag 20
                                                                                   [129 cycles]

Release 1.4 also sends packets with a later symbol's stamps without bit 2
in the 5% pass, after the lines above. The bench stops a run at the first
play after a failure, so the headers-held pass was run on release 1.4 with
a scratch copy of the bench that plays only the clean pass and that pass
(not kept).

Release 1.4 passes the round with ready in bursts at both periods, and has
no fault there to show. Below the duty, its report already keeps up, and
its stamp read and token wait need the report about a symbol behind. To see
the round fail once, we planted a fault that adds one to both stamps when
``res_tready`` is low as beat 0 is built, in a scratch copy of the
five-patch sources. Every other check of the bench passes it, and the
round fails:

.. code-block:: text

   ERROR run=backpressure t=266350.0 ns: ready in bursts: packet 1 (slot 1, symbol 65531) beat 1 is
     0 0000328200003681, the clean pass's 0 0000328100003680

Release 1.6 passes every run at both periods:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 75 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=8264 bench_switch_cycles=9       (1.0 ns)
   PASS  bench        16 of 16 items passed, 76 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_symbol_cycles=8264 bench_switch_cycles=9       (0.909 ns)

The runs take 44 to 46 s in all, against under 40 s before (the release
1.4 configuration gives no note). The four passes add about 6 s to
``backpressure`` and each gap sweep about 10 s to its reset run.

The held-gap bench of the mutant record (``tools/probe_reset_held.sh``, as
``make probe-reset-held`` runs it: 12 div4 offsets at four core phases,
core resets, 0.909 ns) gives on the two folders of sources:

.. code-block:: text

   held: done errors 35, witnesses without the reset flag 35     (release 1.4 and 1.5 sources)
   held: done errors 0, witnesses without the reset flag 0       (fifth patch)

The four-state power-up run and the clock sequence run pass on the patched
RTL (``xprop: PASS`` at 1.0 and 0.909 ns, ``sequence: PASS`` at 1.0 ns).

Planted faults
--------------

Each fault puts release 1.4's logic back for one fix, in two copies:
``eco/fault_1_4_*.patch`` on ``build/eco4/src`` (1.0 GHz) and
``eco/fault_1_5_*.patch`` on ``build/1g1_eco2/src`` (the grade). Sign-off's
fault check on our copies of the configurations caught all eight:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failing line (1.0 ns; 0.909 ns)
   * - token: the token held for the header in progress, the copy unused
     - ``backpressure``
     - headers held: packet of slot 0, symbol 65533 (flags 00) carries stamps
       0000884b00008c4a and wait 0, the period's own are 0000742800007827 and
       656, without the overrun flag 04; slot 1, symbol 65533
   * - dropped: bit 6 never set
     - ``backpressure``
     - ready at 5%: packet of slot 6, symbol 65532 (flags 04) follows a lost
       report of its slot without the dropped flag 40; slot 7, symbol 65532
   * - stamps: the stamps read at beat 1, no compare
     - ``backpressure``
     - ready at 5%: packet of slot 5, symbol 65531 (flags 00) carries stamps
       0000657d0000697c and wait 0, the period's own are 000042a5000046a4 and
       0, without the overrun flag 04; slot 6, symbol 65531
   * - held: ``slot_held`` without the held occasions
     - ``reset_core``
     - core reset in the held gap at M = 2, 148 cycles after the skip: report
       of slot 0, symbol 22821 with flags 0a lacks the reset flag 20; 129
       cycles, symbol 22818

.. code-block:: text

   PASS  faults       4 of 4 items passed, 230 s      (1.0 GHz product)
   PASS  faults       4 of 4 items passed, 236 s      (grade)

The token fault shows only with headers held for long. With the switch
guard in place, the held token delays the banks and the sequencer instead
of overwriting the shadow, so later slots are correlated late and leave
with their own, later stamps and no flag. Holding each header 1,500 or
3,000 div4 cycles did not show it.

Cost
----

New registers, counted from the RTL: 322 (the report's copy 91, stamps
64, dropped bits 9; the records' symbol numbers 128; the held bits and
counts 26 with their two edge registers; the correlator's dump wait 4).
Synthesis with the flow's settings, before and after the patch:

.. list-table::
   :header-rows: 1

   * - sources
     - cells
     - registers
     - area (um2)
   * - release 1.4, 1.0 ns
     - 54,507
     - 13,173
     - 17,880.8
   * - fifth patch, 1.0 ns
     - 56,190
     - 13,495
     - 18,068.7
   * - release 1.5, 0.909 ns
     - 55,074
     - 13,173
     - 17,922.7
   * - fifth patch, 0.909 ns
     - 57,265
     - 13,495
     - 18,155.3

At 1.0 ns the report gains 549 cells, the sequencer 502, the configuration
174 and the correlator 338, of which all but a few gates are a different
synthesis of unchanged logic. The plan expected about 91 registers. The
symbol numbers of the records (128) and the sampled stamps (64) make up
the difference. The stamps could be taken as the first stamp and the
streamed bit (33 registers).

Found on the way
----------------

The one-deep record limits the duty for stamps and wait count to the time
before the slot's next symbol is correlated, not the report period. In a
scratch run of the workload's second schedule (K = 2), with ``res_tready``
held low from just before the first report of symbols 2 and 3 for 1,340
samples, every packet left within its report period, and slots 1 to 4 left
with bit 2 and the stamps of symbol 4. The flag is as the rule requires,
but a bench that expects clean content within a period-long duty would
fail there.

Not run
-------

* The back-pressure probe, the reset and report probe, and the netlist
  benches, on the patched sources. The back-pressure probe judges by the
  rule of release 1.4 and knows no dropped flag.
* Mutants, coverage and gate-level simulation.
* The ECO flows of both products (comparison, repair, routing, sign-off).
  The change is far larger than release 1.4's ECO bounds (121 cells).
* Sign-off's lock check, which found no lock folder next to our clone.
* The idle share. The report's 164 new registers and the configuration's
  26 sit on the free div4 clock, which runs while the block is idle, so
  their clock pins add to idle power. The sequencer's and the correlator's
  registers are on gated clocks. Release 1.4 measured 14.2% against the
  specification's 15% at SS.
