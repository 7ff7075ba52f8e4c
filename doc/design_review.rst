Doubs-PRP design review
=======================

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults they could show,
and a second review of the plan added six more cases (the six rows before the
last seven). Release 1.1's change to the replica port at a core reset was
reviewed in the same way, and its seven findings are the last seven rows. The
table keeps each fault with its fix and the test or run that covers it.
Release 1.2's change to the state table's loop-state rule had two such
reviews, and an audit of every macro's content before its first write; their
findings are in the second table.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` OR a
       write into the old word. Once the ring wraps, every ring word reads
       old OR new, a replica buffer is corrupted at its second fill, and an
       accumulation entry of 5 plus 3 is stored as 13.
     - high
     - The testbench and the sign-off simulations use our own models of the
       three macro types, which overwrite and give undefined read data after
       a cycle without a read. The kit's models and its empty
       ``fakeram7_64x256`` are not compiled (Doubs-PRP specification,
       section Memories).
     - workload (wraps the ring, refills both replica buffers and adds two
       occasions into one report)
   * - ``rst_core_n`` falls and the ring writer is reset by the third core
       edge, but ``smp_tready`` is a div2 register that still takes a DFE
       beat at the next div2 edge, and the beat is lost. ``cfg_tready`` does
       the same on the div4 edge where the div4 reset first acts.
     - high
     - A reset sequencer in each domain closes the ready of the ports that
       feed the domain before the logic reset, and reopens them after the
       logic has left reset. The minimum reset lengths include both counts
       (Doubs-PRP specification, section Resets).
     - reset_core, reset_div2 and reset_div4 (a beat offered in every cycle,
       no handshake while the logic behind the port is in reset, an access in
       the first cycle after release on the sample, replica and configuration
       ports), reset_min (42 resets at their minimum lengths: alone, in pairs
       and all three, asserted at each core offset from a div4 and a div2
       transfer, with an access waiting on every port behind the reset)
   * - At power-up, or after ``rst_core_n`` alone with no occasion scheduled,
       the activity enable is low and the gated branches give the resampler,
       lanes, ``prp_accum``, predictor and loops no edge during reset. A ring
       reader request flop that powers up at 1 then holds ``smp_tready`` low
       through idle.
     - high
     - Every reset in progress joins the activity enable, so the gated
       branches run through the reset. The minimum lengths include the first
       gated edge (Doubs-PRP specification, sections Clocks and Resets).
     - reset_core, and the four-state power-up simulation with no occasion
       scheduled (``make check-xprop``, RTL and placed netlist)
   * - The phase counter has no reset and is unknown until the strobe, and a
       strobe after the resets leaves the divided domains unknown. At scan
       exit the flops hold pattern data while the root mux changes clocks and
       the gates' test enables release together.
     - medium
     - Power-up and scan exit follow one sequence. All three resets are
       asserted, the clocks stay quiet while ``test_mode`` changes,
       ``div_strobe`` is pulsed, and the resets are then held for their
       minimum length counted from the strobe (Doubs-PRP specification,
       section Resets).
     - powerup, reset_min (power-up at the minimum lengths from the
       simulator's start state), the sequence run of the main testbench
       (``+test=sequence``: scan shift, scan exit, strobes in and out of
       phase, idle stops and restarts, a reset of each domain), the zero-delay
       netlist simulations through scan exit, divider sync, resets and idle
       stops (``make check-clocks``, and ``make check-sequence`` with the
       sequence run on the routed netlist), and the four-state power-up
       simulation (``make check-xprop``)
   * - With the absolute sample counter in the div2 domain, ``rst_div2_n``
       alone after one second clears it from 1.23e8 to 0 and the schedule
       stalls. A core reset alone closes ``smp_tready``, and the beats the DFE
       drops meanwhile are not counted, which shifts later windows with no
       flag.
     - medium
     - The counter is cleared only by the combined reset (Doubs-PRP
       specification, section Resets). A refused sample beat or a cleared
       counter sets the time-base-lost flag, which the result headers carry
       (Doubs-PRP interface, section Flags).
     - reset_core and reset_div2 in mid-traffic, each followed by a restart
       whose ``first_abs`` is moved back by the refused beats and whose
       results are compared with the model's (reset_core also times one core
       reset into a slot's lane-sum transfer and checks that period's sums
       for the lost transfer steps), reset_min (the same after 42
       resets, combined resets among them), and the sequence run of the main
       testbench (``+test=sequence``)
   * - ``symbol_cycles`` as first defined spanned one symbol and
       ``switch_cycles`` only the gaps inside it. A sequencer that staged
       slot 0 only after the previous report took 10,460 cycles a symbol
       against 8,919 of samples, fell 190 samples behind a symbol, and still
       met both goals.
     - medium
     - ``symbol_cycles`` is measured start to start between consecutive symbols
       less the waits for samples, and ``switch_cycles`` includes the switch
       into the next symbol. Both come from the stamps and wait counts of the
       result packets (Doubs-PRP interface, section Result packets), and a run
       in which a satellite is skipped fails.
     - workload (both figures against 8,928 and 24 cycles, no satellite
       skipped)
   * - The plan's own figures (56,000 logic cells at 64 lags, 330 a lane)
       with 1,112 SRAM hold buffers, about 600 tree buffers and 3% repair put
       52,000 placed cells at 33 to 42 lags. The schedule, banks and report
       had been worked only at 64.
     - high
     - ``LAGS`` is set from the first synthesis's cell count, unit by unit, to
       come nearest 52,000 placed cells, and the dump, report and bank figures
       are derived for any ``LAGS`` (Doubs-PRP specification, section Budgets).
       If 32 lags still overshoot, the planned size is corrected and no
       function is cut.
     - the first-synthesis cell count and the LAGS decision (run record
       "First synthesis and the choice of LAGS")
   * - The macros need 50 ps of input hold. A DFFHQNx1 at FF gives about 52
       to 56 ps clock to output into 5 fF. With 10 ps uncertainty and OCV,
       each of the 1,112 macro input pins misses hold by 5 to 15 ps, and the
       plan's five buffers a macro was wrong.
     - medium
     - The macros' clock pins are clocked about 25 ps early, within the 80 ps
       skew limit, and a pin still short gets one buffer, which the cell
       estimate includes (Doubs-PRP specification, section Clocks).
     - the sign-off timing checks (hold met at FF at every macro pin), the
       clock report of the routed run with each SRAM's lead (run record
       "Clock tree, routing and GDS"), and our skew check (``make
       check-clock-tree``)
   * - ``fakeram7_64x256`` has one write enable and no bit mask. If loop
       state shared an entry with segment fields, a configuration write
       landing between a loop's read and its write-back would be lost.
     - medium
     - Each 256-bit entry of the state table has one writer. Configuration
       writes segments and gains, and the loops write loop state (Doubs-PRP
       interface, section State table entries).
     - segments (new segments for a slot while its loop updates)
   * - ``prp_report`` runs on the free div4 branch but reads the accumulation
       banks on the gated div2 branch. With that gate following only whether
       an occasion is scheduled, the last report (about 2,100 core cycles,
       longer under back-pressure) would read a stopped macro.
     - medium
     - The report's busy flag is part of the activity enable (Doubs-PRP
       specification, section Clocks).
     - backpressure (a report held by ``res_tready`` over a stop, then a
       restart)
   * - The specification gives 3 mW to core-clock macros and 1 mW to the
       others, but the drop analysis takes macro power by LEF cell, and
       ``fakeram_256x64`` serves both the core-clock replica buffers and the
       div2 accumulation banks.
     - low
     - No change. Every ``fakeram_256x64`` carries 3 mW, 4 mW above the
       specification's figures in all, which makes the drop check stricter
       than required.
     - the sign-off IR-drop check
   * - ``prp_loops`` runs on the gated div4 branch, but the activity enable
       took only the sequencer, ``prp_accum``, the report and the resets.
       After an occasion followed by a gap, the loops start on the last
       slot's residual once those flags have dropped, their clock stops
       before the loop state is written, and a report waiting on that state
       does not start.
     - high
     - The busy flags of the loops and the predictor and the arbiter's
       pending table requests join the activity enable. Each unit's busy
       stays high until the busy of the unit it hands work to has been seen,
       and the enable cannot drop between units (Doubs-PRP specification,
       section Clocks).
     - errors (one occasion every second symbol, loops on), workload (an
       idle stop after the loop updates), and the clock-sequence simulation
       of idle stops and restarts (``make check-clocks`` and
       ``make check-sequence``)
   * - The plan did not fix the core edge on which the divided clocks rise
       after ``div_strobe``. If the DFE's divider rises on even core edges and
       ours on odd ones, a beat launched at 2 ns arrives at 2.8 ns and is
       captured at 3 ns, with 0.2 ns left of the 1.2 ns the constraints
       allow, and a testbench that takes its port clocks from the block
       passes.
     - high
     - ``clk_div2`` rises on every second core edge from the second after
       the last edge at which the strobe is sampled high, and ``clk_div4``
       with it on every fourth edge from the fourth (Doubs-PRP
       specification, section Clocks). The testbench
       drives its port clocks from its own divider built to that rule.
     - strobe (in and out of phase, port outputs checked against the
       testbench's divided edges), and the zero-delay netlist simulation of
       each divided rise on its core edge (``make check-clocks`` and
       ``make check-sequence``)
   * - Replica packets carried no symbol number. If the replica of symbol 10
       arrives three symbols late, the sequencer either correlates symbol 10
       with the replica of symbol 8 or waits until its window is overwritten,
       and replica 10 is then taken for the next symbol, misaligning every
       later one with no flag.
     - high
     - Each replica packet carries its symbol number in the header. The
       sequencer uses a buffer only for the symbol of that number and frees
       older ones, and a symbol without its replica when its first slot's
       window is ready is skipped and flagged replica missing (Doubs-PRP
       interface, section Replica packets).
     - errors (a symbol without its replica, then a packet with a bad header
       ahead of the good one)
   * - ``rst_div4_n`` alone falls after three beats of a SEGMENTS packet. The
       controller holds beat 4 valid, and after release the parser would take
       that coefficient as a header. The same reset cuts a result packet
       short without ``res_tlast``, and the receiver joins it to the next one.
     - high
     - Each stream keeps a packet-open bit that only the combined reset clears.
       After a single reset the rest of a cut input packet is discarded up to
       its ``tlast``, and a cut result packet is closed by one beat of type
       0xEE with ``res_tlast`` (Doubs-PRP specification, section Resets, and
       Doubs-PRP interface, section Result packets).
     - reset_div4 (a configuration packet and a result packet cut together),
       reset_div2 (a replica packet cut), reset_min (configuration and replica
       packets cut at every offset, whole packets offered across combined
       resets), each followed by a compared restart
   * - Slot 3 tracks satellite A with a loop delay correction of 20 samples
       when firmware gives it to satellite B with new segments and gains.
       Configuration cannot write loop state and the table survives resets,
       so B starts with A's corrections, its peak 20 lags from the prompt,
       and its loops may not pull in.
     - high
     - The gains entry carries a start number that the loops copy into the
       loop state. The predictor and the loops read the loop state as zero
       while the two numbers differ, and a reused slot starts from its
       segments alone (Doubs-PRP interface, section State table entries).
     - segments (slot 3 reused with a new start number)
   * - A SEGMENTS packet replaces a slot's delay and phase entries while the
       predictor is evaluating that slot. The predictor can read the old
       delay entry and the new phase entry, and that symbol is added with an
       arbitrary phase and no flag.
     - medium
     - Each slot has two segment sets. A SEGMENTS packet writes the inactive
       set, which becomes active after the packet's ``tlast`` and only between
       evaluations of that slot (Doubs-PRP interface, section Configuration
       packets).
     - segments (slot 2 refitted while it tracks)
   * - A bad replica packet that the port is already discarding when the
       core's hold reaches it (header 0x00, or an overlong packet past beat
       512) is cut without the reset flag, while a div2 reset at the same time
       sets the flag.
     - medium
     - The writer's cut term covers every state but idle, so a packet being
       discarded at H is cut and flagged. The specification and the interface
       count it as cut (Doubs-PRP interface, section Replica packets at a core
       reset).
     - reset_core, replica_flags rounds 0 and 2 (core reset alone) and 1 and
       3 (with a div2 reset), flags compared with the model's
   * - A one-beat, short or overlong replica packet whose ``tlast`` transfers
       on H - 4 is finished before the hold, although the interface called
       every packet with its ``tlast`` after H - 6 cut.
     - medium
     - No RTL change. A packet that ends without a commit is finished on the
       div2 edge after its ``tlast``, so it is cut only when the ``tlast``
       transfers on H - 2 or H. The specification, the interface and the
       model now say so.
     - reset_core, replica_flags rounds 4, 6 and 8 (``tlast`` on H - 4, not
       cut) and 5, 7 and 9 (``tlast`` on H - 2, cut)
   * - The documents gave no rule for the flags of a cut bad packet. A
       one-beat packet or a header 0x00 waiting at H sets the bad-packet flag,
       and a short packet with its ``tlast`` on H - 2 or an overlong packet
       with beat 512 on H - 2 does not.
     - medium
     - No RTL change. A cut packet sets the reset flag. It sets the bad-packet
       flag for a defect that the port sees before the hold or in the beat
       that the hold takes (a bad header or a one-beat packet, also waiting
       at H), and a length error hidden by the cut is not reported.
     - reset_core, replica_flags rounds 5 and 10 (both flags) and 7 and 11
       (reset flag only)
   * - A div2 reset alone with the ``tlast`` of a good replica packet on d4,
       the last edge at which the port accepts, writes the packet whole and
       still sets the reset flag. Release 1.0 does the same.
     - medium
     - No RTL change. The flag errs on the safe side, since firmware restarts
       after every reset of one domain, and the ECO is kept to the fault at a
       core reset. The interface gives the outcome for the div2 reset alone
       and for a div2 reset before and overlapping a core reset.
     - reset_core, replica_flags rounds 13 (``tlast`` on d3, written, no
       flag) and 15 (``tlast`` on d4, written, reset flag). No round covers a
       div2 reset that a core reset overlaps.
   * - A header taken on H - 4 behind the commit of the packet before, whose
       ``tlast`` came on H - 6, waits in the input register at H but fits no
       row of the interface's table, and ``rep_tready`` falls after H - 2.
     - low
     - A row for a header held behind a commit is added (Doubs-PRP interface,
       section Replica packets at a core reset).
     - reset_core, replica_flags round 12 (the packet before written and
       lost, this one cut, reset flag)
   * - The row between packets, flag not set, holds only while the schedule
       is stopped, so a testbench built from the table fails while the
       schedule runs.
     - low
     - The table's flags column is stated to be the replica port's own flags,
       seen with the schedule stopped and no configuration or result packet
       open.
     - reset_core, every replica_cut and replica_flags round (played that
       way)
   * - A ``div_strobe`` sampled during a reset of one domain stretches a div2
       period, so the ``clk_core`` edge numbers of H and of the reopening no
       longer match the div2 edge counts.
     - low
     - The interface states that its ``clk_core`` edge numbers hold without a
       strobe during the reset, and that its limits hold in div2 edges.
     - none, no run samples a strobe during a reset of one domain

Release 1.2
-----------

The first review read the loop-state rule and its first fix, the second the
fix after the first review with the combined reset and the accumulator's
handshake. The audit read every unit that reads a macro. The testbench rounds
written for the change found the last fault of the table.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Pins at their minimum lengths with ``rst_div4_n`` falling 4 ns after
       the others: the three logic resets overlap for 3 ns between two div4
       edges, so the div4 domain misses the combined reset. Its loop-state
       bits, active segment sets and toggles keep their values, and the
       toggles split from their partners in the other domains.
     - high
     - The overlap is found on the core's free branch and held for each
       divided domain until it leaves its reset (``prp_clocks``, specification
       section Resets).
     - reset_min seed 6: the combined_reset replay with all three pins at
       their minimum lengths, then twice more after combined resets with the
       pins apart (``rst_div4_n`` 4 ns late, and the mirror), each followed by
       the same start numbers and compared with the model
   * - The predictor took the loop-state bit two edges after the macro read.
       A loops write of the same slot in between gave the old entry with the
       new bit, so power-up content with a matching start number counted.
       The two meet only when firmware enables a loop while the block runs.
     - low
     - The table port reads the bit on the macro's read edge and hands it
       over with the read data (``tbl_written``).
     - powerup seed 7: the loop_enable plays after smoke put the loops' write
       request 2 and 1 div4 cycles before the predictor's read request, in
       the same cycle, and 1 and 2 cycles after it, on slots whose planted
       loop state carries the gains' start number, compared with the model,
       at 1 ns and (case loop_enable_909ps) at 909 ps. A predictor that takes
       the bit at its capture edge fails one play at each period.
   * - After a div4 reset alone the slot that the core was processing is
       still accumulated, and its loop update can reach the table after
       firmware's new gains, under the new start number.
     - medium
     - Firmware waits one symbol period after a div4 reset before the new
       gains (interface, section Resets).
     - reset_div4 restarts after the report of the occasion in progress; no
       round checks the wait itself
   * - A core reset overlapping a div2 reset in mid-traffic hangs the block.
       ``prp_accum`` acknowledged a skip record when it started it, so the
       div2 reset lost the record and its occasion event, and the predictor
       waited for that slot's loop update for ever. The same record could
       leave stale bank entries behind a cut zero write.
     - high
     - A record is acknowledged once its bank writes are done and is written
       again after a div2 reset, and an occasion event that is owed is still
       sent (specification, section Resets, div2 row).
     - reset_div2, overlap rounds with ``rst_core_n`` first by 2 and 14 core
       edges (failed on releases 1.1 and 1.2 before the fix)
   * - A window that starts before sample 1, or a slot in ``sat_mask``
       without segments and gains since the combined reset, reads ring words
       or table entries that were never written. The sums then depend on
       power-up content, or the sequencer waits for a window far ahead.
     - medium
     - No logic. Both are firmware errors, and the interface now states the
       rules (section Resets).
     - none; the block does not check either rule
   * - A drain that a div2 reset cuts is not replayed exactly (lanes already
       shifted out, sums added twice), a newer satellite can be written
       before the cut record, and a cut first record loses the overrun flag.
     - medium
     - No logic. The specification states that the sums and counts of every
       period that a div2 reset cuts are undefined, and every such report
       carries the sticky reset flag until firmware clears it.
     - none directly; the reset_div2 rounds restart after the reset and
       compare the restarted schedule only
   * - A divided domain that enters its reset again before every domain has
       left the combined reset takes the combined reset once more, which
       clears the active segment sets.
     - medium
     - The interface forbids configuration and single-domain resets until
       every port has reopened after the combined reset, and the
       specification states the rule for the divided domains and for the
       core.
     - none; the bench follows the rule
   * - A div2 reset re-arms the shadow, so a shadow drained while the core is
       in reset would be drained twice.
     - none
     - Not a fault: the correlator clears ``shadow_valid`` throughout its
       reset, so no drain starts then. The reviewer did not have the
       correlator's source.
     - reset_div2 overlap rounds
   * - Above 64 lags the report reads accumulation rows that are never
       written for slots 5 to 7.
     - low
     - No change: the block is built with 32 lags, and the rows are not read
       at that size. Listed for a later size.
     - none
   * - A four-state simulation cannot show a missed clear of the new bits,
       since an unknown bit takes the zero branch.
     - low
     - Tests start from ones and from planted content instead.
     - powerup (planted content), gate-level runs from all ones

1.1 GHz speed grade
-------------------

One review read the grade's plan and limits against the rest of the plan.
The work on the testbench at the grade's period found the rows after the
first three.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The bench sends samples on 12,288 of every 50,000 div2 edges, which is
       135.2 Msps at 550 MHz, so at 909 ps every event lands on the same core
       cycle as at 1 ns, and the busy power window carries 10% more work per
       second than the product. The power windows, fixed in ns, move 6,557
       core cycles.
     - high
     - Samples are paced in time from the period (at 1 ns on exactly the
       edges as before). The power windows run between two counts of samples
       sent, the workload's own time base.
     - the twelve runs at 909 ps (grade-bench) and at 1 ns on the three
       releases; the activity windows' edge counts at 1 ns
   * - The idle share is measured at TT, while the targets stand at SS, where
       an SLVT cell leaks about six times more. The released 12.5% is a
       typical figure, and the grade's SLVT has no working brake.
     - high
     - The idle share is judged at SS, with the typical figure reported
       beside it and the idle leakage listed by unit.
     - check-idle-power on the three releases (SS 14.2, 14.2 and 14.3%);
       seen to fail with the busy activity given as the idle window
   * - The plan gave the divided clocks' high phase and the crossings'
       timing only for 1 ns.
     - low
     - The specification gives both grades (sections Budgets, Clocks and
       Speed grade), with the corner of every target.
     - release 1.2 timed at 909 ps (the generated clocks' high phase and
       every crossing, read in that session)
   * - At a period under 1 ns the power-up task loops for the reset length in
       ns plus one core edges and releases each reset only when edges times
       the period reach the length, after the loop has ended, so every run
       stops on its watchdog.
     - high
     - The task loops over the reset length in cycles, rounded up in whole
       ps. Every other length in ns that was used as a count of edges, or the
       reverse, was converted as well.
     - the twelve runs at 909 ps
   * - The clock generator rounded each half period to 1 ps, so 0.909 ns ran
       as 0.910 ns.
     - low
     - The half periods are whole ps that add up to the period.
     - the twelve runs at 909 ps (the run times give 909 ps a cycle)
   * - The pins of the skewed combined reset were edge counts labelled as ns,
       so at 909 ps they were held for 21.8 and 43.6 ns, below the minimum
       lengths.
     - medium
     - Each pin is held for its minimum length in ns, rounded up to whole
       cycles.
     - reset_min seed 6 at 909 ps
   * - A div4 reset after CONTROL stop, while the core still processes a slot
       of the last occasion, reports that slot without the reset flag, which
       section Resets requires. ``prp_config`` sets the flag only while the
       schedule runs or a packet is open. At 1 ns a result packet is still
       open at that point of the sequence run, so the flag comes anyway.
     - medium
     - The grade (release 1.3) takes a third patch: the flag is also set
       while a slot is still in the core or the accumulation banks.
       Releases 1.0 to 1.2 keep the fault, which the reset-flag probe reaches
       at 1 ns as well (see the grade's implementation below).
     - the sequence run at 909 ps fails on it (result beat 560, flags 00
       lack 20); it passes at 1 ns
   * - The sign-off command computes the static IR drop at its typical power
       corner, not at SS.
     - low
     - None in this change; the specification gives the corner as it is
       measured.
     - none

1.1 GHz grade's implementation
------------------------------

The plan of the grade's implementation had two reviews. The first read the
grade's section of the plan, its limits, the timing of release 1.2 at 909 ps
and the implementation plan, after the grade's testbench was held fixed
(first five rows). The second was made by a reviewer who had not worked on
the flow, on the written plan (run record "Implementation plan of the 1.1
GHz grade") and the scripts that carry it out, after trial layouts and
before the layout that was signed off (next five rows). The last row was
found by the reset-flag probe.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The estimate of 14.5% idle share after the SLVT swap scaled every
       dynamic part by 1.1, while at a fixed sample rate only the clock and
       free-running logic scale. With half the busy power data-driven, the
       grade would start near 14.7% at SS with 0.07 mW to spare.
     - high
     - Release 1.2's idle share was measured at SS with activity at 909 ps
       (14.5%, 0.117 mW under the limit) before synthesis, giving a budget
       of 0.61 mW of idle leakage. SLVT goes only on failing cones, and a
       leakage recovery ends the flow.
     - check-idle-power on the grade: 14.3% at SS, idle leakage 0.29 mW
   * - Sweeping one schedule's reset time can find nothing and still leave
       the reset-flag fault reachable at 1 ns, since it depends on
       back-pressure, stop point, satellites and delays.
     - high
     - A probe watches the condition itself and sweeps reset time, stop
       point, back-pressure, satellites and delays on each release's
       sources.
     - make probe-reset-flag: releases 1.0 to 1.2 fail at 1 ns (4,149 of
       5,849 points), the fixed sources pass at both periods
   * - A pipeline stage in the Farrow or a one-cycle loop was offered as a
       closure attempt, which changes the architecture.
     - medium
     - No RTL change beyond the reset-flag fix; a miss after three physical
       attempts is listed instead.
     - the grade's layout record: every class closes without one
   * - The functional ECO stage of releases 1.1 and 1.2 holds every start
       cell fixed and so cannot repair timing.
     - medium
     - A timing ECO stage repairs the grade's own routed database on
       extracted parasitics and saves its own database.
     - flow/timing_eco.tcl in every grade build (nothing missed its margins
       in the build signed off)
   * - Placement judged with ideal clocks would pass a layout that fails by
       15 to 24 ps once the tree is built.
     - medium
     - The placement's class report counts 24 ps of clock cost; detailed
       routing starts only from -15 ps or better at global route, with the
       real tree.
     - the grade's layout record, slack by class at each stage
   * - ``make signoff`` built and checked only releases 1.0 to 1.2; the
       grade would never be signed or its own checks run.
     - high
     - The grade is a fourth level of ``make signoff``: its sign-off run and
       every own check on its database.
     - the clean make signoff of the README's commit
   * - The grade's build passed no period to the sequence check, so its
       netlist would have run at 1 ns, where the reset-flag fault hides and
       the run is 9,079 cycles shorter.
     - high
     - The grade's build sets ``SIM_PERIOD_NS`` to 0.909 for every own
       simulation, the checks fail if the bench does not report that period,
       and they take the grade's patched bench and models.
     - check-sequence on the grade: 0.909 ns, 99,850 core cycles from each of
       four starts
   * - The kit's RVT SIMPLE library at FF is a later edition than at SS, and
       its XOR2 and XNOR2 arcs from pin A are grouped otherwise, so a
       session with both corners leaves them untimed at FF (STA-1122 in
       every log). The flow's hold repair at FF did not see paths through
       1,046 such cells.
     - medium
     - The grade bars the four cells, and its layout runs fail on any arc
       passed by at one corner. Releases 1.0 to 1.2 keep them; their
       sign-off, which times FF alone, passed hold at +13.0 ps.
     - the grade's stage logs; its sign-off hold at FF
   * - The layout stages timed gates whose inputs carry one signal as
       switching together, while the sign-off timer takes them one by one,
       so the flow's margins rested on a pessimism of up to 26 ps.
     - medium
     - The grade's stages source the timer settings of the sign-off
       comparisons.
     - the grade's sign-off run against the flow's last report
   * - The timing ECO called the layout tool's own routed repair, and the
       stages its own extraction option, from the flow scripts.
     - medium
     - Both stand as procedures in ``tools/layout_steps.tcl``, which the
       flow and the check scripts source.
     - not run with another layout tool
   * - After a div4 reset the report unit can send the loops' last report a
       second time: it clears its token acknowledge at the div4 reset, while
       the loops clear their token request only at the combined reset.
     - medium
     - None in the grade, whose RTL takes only the reset-flag fix. Release
       1.4 fixes it: the loops' token request is cleared by the div4 reset,
       and the specification says a loop period's report leaves at most
       once.
     - the reset-flag probe counts the copies (1,901 at 1 ns); the reset and
       report probe judges them (release 1.3: 916 at 0.909 ns; release 1.4:
       none)

Release 1.4
-----------

Release 1.4's plan had one review, of the plan's section against the
requirements, the reset-flag run record, the grade's patch and the units'
RTL (first two rows and the lesser points below them). A second reviewer,
who had not written the fix, read the specification's rule and the fourth
patch's first cut and worked concrete cases through them with a bench of
their own (rows R1 to R4). The reset and report probe found the last two
rows on the second cut.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - I1. One satellite, CONTROL stop right after the run, the last slot
       draining into the banks with the sequencer already clear; a div2
       reset masks the banks' busy in ``prp_config`` on exactly the edges
       where it is the only reset seen, so the report leaves with cut sums
       and no reset flag.
     - high
     - ``prp_config`` keeps a copy of the sequencer's and the banks' busy
       from the last div4 edge with no core or div2 reset in view, and uses
       it while such a reset lasts.
     - the reset_div2 run's drain round, which fails on releases 1.2 and 1.3
       at both periods and passes on release 1.4
   * - I2. Loops on, stop after the run; a core reset while the loops read,
       divide and write after the drain leaves the report without the flag,
       and a div4 reset drops it silently. The same gap opens while a result
       header waits on ``res_tready``.
     - high
     - The loops' and the report's busy join the flag's condition. The
       specification states which report a reset then marks (the header
       rule) and that a div4 reset drops what the loops and the report hold.
     - the reset_core and reset_div4 runs' rounds with the loops updating and
       the header waiting, which fail on releases 1.2 and 1.3 and pass on
       release 1.4
   * - Lesser: the release's own goals and a planted fault for each fix; the
       probe adds settings with the loop period longer than the occasion.
     - low
     - In the release's configuration (four planted faults) and the probe's
       sweep.
     - the probe's settings late_one, late_two and late_three (P of 3, 4
       and 2 symbols against M of 1 or 2), which release 1.4's third cut
       passes
   * - R1. The first cut's table of pending reports promised the reset flag
       on a report whose header already waited on ``res_tready``, which the
       header rule and the stream protocol cannot give.
     - medium
     - The table says which reports carry the flag (headers built from the
       edge on which it is set); the next report carries it otherwise.
     - the reviewer's header run; the probe's judgement follows the rule
   * - R2. A core reset on the edge on which the banks start to drain the
       last slot's shadow, or one edge later, reports that slot twice: the
       sequencer still counts it in flight and sends a rescue skip record,
       and the banks finish the drain as well (offsets 14 and 15 of 0 to
       40, at 1.0 and 0.909 ns). Releases 1.2 and 1.3 have it.
     - high
     - A slot leaves flight when its shadow is dumped, and the shadow is
       kept through a core reset alone, so a slot gets either the drain or a
       rescue record.
     - the reviewer's double run on the fixed RTL (one report at every
       offset); the reset_core run's sweep, one core cycle apart, which the
       planted hand-over fault and releases 1.2 and 1.3 fail
   * - R3. An occasion event that reaches the loops during their div4 reset
       is acknowledged and never copied, so a slot in the banks at the reset
       is not reported (div4 resets 100 to 140 div4 cycles after the stop).
     - medium
     - The loops take no event while their reset lasts.
     - the reviewer's div4 sweep on the fixed RTL (one report with the flag
       at 100 to 135); the reset_div4 run's round at three points, which the
       planted event fault and release 1.3 fail
   * - R4. A core reset during a long div2 reset loses the slot in the
       shadow: the div2 reset forces the banks' busy high, the sequencer
       drops the slot, the core reset clears the shadow, and the predictor
       waits for that slot's loop update for ever (only a div4 reset
       recovers). Releases 1.2 and 1.3 have it.
     - high
     - Fixed by the hand-over of R2: the slot is the banks' once dumped, and
       the shadow waits through the core reset for the banks.
     - the reviewer's lost run on the fixed RTL (nine headers, the
       predictor idle after CONTROL stop); the reset_div2 run's round, which
       the planted hand-over fault and releases 1.2 and 1.3 fail with a
       stalled schedule
   * - P1. The second cut handed a slot to the banks at its dump, a few
       cycles before the banks' busy rose, so a div2 reset that began in that
       gap saw neither and set no flag (probe setting late_two, div2 reset 13
       core cycles after the occasion's last sample).
     - high
     - A dumped shadow counts as the sequencer's busy until the banks have
       taken it.
     - make probe-reset-report on release 1.4's third cut at 1.0 and
       0.909 ns
   * - P2. The sequencer tracked one slot, and the next slot's load replaced
       it before the last slot's lanes reached the shadow, so a core reset
       5 to 12 core cycles after a slot's last sample lost that slot's
       report (3 points with eight satellites; releases 1.2 and 1.3 lose
       the same 3, release 1.0 180).
     - high
     - The last slot's dump is due apart from the next slot in flight, and
       a core reset sends a rescue record for each.
     - make probe-reset-report on release 1.4's third cut; the planted
       hand-over fault fails the bench

One more case was only reasoned through at release 1.4: sustained
back-pressure on the result stream can hold the loops at a token for the
slot whose header is being built, so the banks' occasion event waits and a
later dump can overwrite a shadow not yet drained. The back-pressure probe
has since run it and found it (row B1 of release 1.5). Power-up and scan exit
were reasoned through by the reviewer; the own checks then ran them on
release 1.4 (the four-state power-up run and the scan flush through every
chain pass with the three new registers).

Release 1.5
-----------

Release 1.5's plan (the grade's functional ECO) had one review, by a
reviewer who read the requirements, the plan's section and the records of
releases 1.3 and 1.4 and worked the ECO through the grade's database. It
found two faults, and the plan was fixed before the stage was extended.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - J1. The patch was to be computed against the grade's synthesized
       netlist. The grade's routed netlist has 9,464 resized cells, 1,362
       repair and 1,423 hold buffers and 3,474 changed thresholds that the
       synthesized one lacks, so an edit named from it stops on a pin that
       now sits on a buffer's net, or removes a gate as driving nothing that
       after repair also feeds a buffer. The proof of the patch on the
       synthesized netlist would still pass.
     - high
     - The 909 ps synthesis of the patched RTL is compared with release
       1.3's routed netlist, and names, register pairing and the drivers of
       removed gates are taken from it, as for releases 1.1, 1.2 and 1.4.
       A missed name stops the stage.
     - ``make grade-eco``: the comparison (43 endpoints changed) and the
       difference report against release 1.3's routed netlist, the patch's
       proof in two rounds, and the sign-off command's equiv and rtl checks
       of release 1.5 (run record "Release 1.5")
   * - J2. Release 1.4's ``test_mode`` net kept its wires, yet the new
       wires' coupling raised its slew from 0.3153 to 0.3211 ns against
       0.32 ns. The stage repaired slew before detailed routing and only at
       its own cells, so a margin there never sees an existing net pushed
       over by coupling, and the miss shows first at sign-off.
     - medium
     - After detailed routing and extraction the stage holds every pin to
       its slew limit less 10 ps and its capacitance limit less 5%, at SS
       and FF, and stops on a miss. An existing net that misses gets one
       named buffer at its driver (``ECO_NET_BUFFERS``), listed under
       ``except`` and counted in the goals.
     - the check on release 1.5 (clear at both corners, worst 285.5 ps at
       SS against the 310 ps bound), the same check stopping at a 40 ps
       margin on 21 pins of net ``u_sequencer._2091_``, and the sign-off
       command's electrical check of release 1.5

Two faults of release 1.4's RTL, which release 1.5 shares, were found
after both releases were signed off, by runs written for this release. They
are not fixed in release 1.5, whose RTL is release 1.4's by plan.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1. Eight satellites, loops on, ``res_tready`` low for long
       stretches. Once the stream falls about a report period behind, a
       newer period's token replaces an unreported one and the older packet
       never leaves, with the overrun flag on the next packet only
       sometimes. A header waiting on ``res_tready`` holds the loops at a
       token while the shadows of slots 4 to 6 are overwritten (gap_12000,
       stop 3000), so their reports and loop updates are lost and the
       predictor waits until a div4 or combined reset.
     - high
     - None in release 1.5. A later release needs the report's token store
       and the loops' token wait changed so that no token replaces an
       unreported one and no dump overwrites an undrained shadow.
     - ``make probe-backpressure``, which fails on release 1.4's sources at
       1.0 and 0.909 ns (``signoff/pending``, ``backpressure_reports``)
   * - H1. After CONTROL stop, two symbols in an occasion, the first with no
       replica: after its slot's zero write nothing that the flag's
       condition reads is busy for about 45 div4 cycles, while the
       occasion's slots are held in the banks. A reset of any one domain
       there leaves the next report without the reset flag. The same gap lets control mutant
       109 (``core_in_reset`` stuck at 0 in ``resets_quiet``) survive.
     - medium
     - None in release 1.5. A later release can keep the banks busy from a
       period's first record write until the report has read its last lane.
     - ``make probe-reset-held``, which fails on release 1.5's sources at
       0.909 ns (35 of 48 points) and on release 1.4's at 1.0 ns
       (``signoff/pending``, ``reset_held_gap``)

The reviewer also checked, and found sound, the change's setup margin at
909 ps, release 1.3 failing the fourth patch's rounds at 0.909 ns, the
sequence's length against its watchdog, the idle share's leakage headroom
and the three new sinks against the skew budget. The drop at SS had been
estimated at about 1.9% and was then run (run record "Release 1.5").

Release 1.6
-----------

Release 1.6's plan (a fifth RTL patch for both products, against faults B1
and H1 above) had one review, by a reviewer who read the requirements, the
plan's section, the specification's sections Schedule and Resets, the
interface's sections Result packets, Flags and Shared resources, the
back-pressure probe's record and the RTL of the report, loops, banks,
sequencer, correlator and predictor, and worked cases at 32 lags. It found
five faults, and the plan's rule was changed before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - K1. Eight slots, M = P = K = 1, ``res_tready`` high 10% of div4
       cycles. Had the loops been held for the report, the report would
       pace the loops, banks, shadow and sequencer, the sequencer would fall
       0.2 symbol behind each symbol and skip every slot within about ten
       symbols, and a backlog of skip packets would follow the stream's
       recovery.
     - high
     - The result stream never holds back the loops, banks or correlation.
       The report copies the slot's token at the packet's start and takes
       every token on arrival. A replaced report is dropped, and the slot's
       next packet carries the new report-dropped flag (bit 6). The
       interface states the result fabric's duty.
     - the back-pressure run's rounds at 5% ready and with each header held
       5,000 div4 cycles, which fail on release 1.4's sources at both
       periods and pass on the fifth patch's; ``make probe-backpressure``
       (run record "Probes judged by release 1.6's rule")
   * - K2. M = P = K = 1, ``res_tready`` low. A header built after the slot's
       next symbol started streaming takes that symbol's stamps and wait
       count with the period's sums, unflagged (171 reports in release
       1.4's probe).
     - medium
     - The sequencer's slot records keep their symbol number. The report
       samples wait count and stamps on one edge and sets the overrun flag
       in the packet when the record is of another symbol.
     - the same rounds, which compare stamps with the clean pass; the
       ``stamps`` planted fault
   * - K3. (a) A div4 reset drops a held report and one held bit a bank half
       stays set, so later resets of a stopped block set the flag. (b) Under
       back-pressure period n + 1 writes a half before the report reads
       period n, and the read clears the bit while period n + 1 is held.
     - medium
     - Two terms a slot in ``prp_config``, feeding only the flag's
       condition: a bit from the staging of an occasion's first symbol to
       that of its last, and a two-bit count of occasions whose last symbol
       is staged and whose loop update has not ended. From the token on the
       report's busy holds the slot. The div4 reset clears them. The
       specification gives the reason for this form over one bit cleared at
       the last lane's read.
     - the reset runs' held-gap rounds at M = 2 on each domain, which fail
       on release 1.4's sources and pass on the fifth patch's; ``make
       probe-reset-held``; the idle share at SS on both routed netlists;
       the ``held`` planted fault. The count's own last edge is seen only
       by ``make probe-reset-count`` (control mutant 90, run record
       "Surviving mutant of the occasion count")
   * - K4. One slot, ``res_tready`` low, a div4 reset with an occasion event
       owed. Loops that wait at the token for the report would write the
       late update after firmware's restart sequence had sent GAINS, so the
       new schedule would start from a non-zero loop state, unflagged.
     - medium
     - Removed with K1's change, since the loops no longer wait for the
       report. The interface's restart notes that the owed update is
       written within the sequence's one-symbol wait.
     - the back-pressure probe's div4 reset points with the restart
       sequence
   * - K5. Signing only the two shipped levels in ``make signoff`` and
       checking the other six by hashes conflicts with the requirements,
       and releases 1.0 to 1.3 were never signed off.
     - high
     - ``make signoff`` builds and signs all eight releases with every own
       check on each, the sign-off runs side by side, from one release
       table. ``make signoff-products`` signs the two release 1.6 levels
       alone for quick runs.
     - the clean ``make signoff`` of commit 2f98044 (4 h 27 min), which signed
       releases 1.4, 1.5 and 1.6 at 1.0 GHz and failed release 1.6 at
       1.1 GHz on a patch built otherwise under load (run record "Release
       1.6: the fifth patch as functional ECOs of both products", section
       Clean run); since then each ECO release's witnesses are recorded, and
       the six ECO layouts rebuild byte for byte from an empty build folder,
       but no clean run of the ten-release target has been made

The reviewer also checked and found sound the symbol and switch budgets
with the stream steady, the absence of a wait cycle, the shadow taken before
the banks' occasion wait, the new terms as timed paths between the
synchronous domains, and a core reset during a switch wait. The outcome of
pending reports that a core reset's skip records replace was not worked by
the reviewer. The specification states it (dropped with bit 6 and the reset
flag).

Work on the patch added three points that the plan did not have:

* The plan's switch guard, a check in the sequencer alone, cannot prevent
  the overwrite, because a slot's dump is committed once its last token
  has left. The correlator's dump therefore waits while the shadow is
  full, and the sequencer holds the next slot's check meanwhile.
* The duty has to be counted over the gap before the next period's first
  symbol (P - M + 1 symbol periods), not over the report period, since the
  slot's next symbol replaces its stamps. The two agree when K = M = 1.
* The round with back-pressure inside the duty cannot fail on release
  1.4's sources, which keep up there. It was seen to fail on a planted
  fault instead (a stamp offset under back-pressure).

Review of release 1.7's patch
-----------------------------

One reviewer who had no part in the sixth patch read the requirements, the
patch, the changed specification and interface and the patch's run record,
worked cases through the RTL and ran the predictor and the clock unit alone
and the top-level bench. Five faults. The two of medium severity are fixed
in the patch. Of the three of low severity, L4 is fixed in release 1.8,
the interface's restart sequence gives the rule for L5, and the interface
forbids the input of L3.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1. Stop in occasion 0, slots 1 and 2, M = 1, P = 200, no replica.
       The last report (zero count) has left, but the predictor counts the
       P - M + 1 div4 cycles of the occasion gap before it takes the stop,
       so a SCHEDULE sent after that report is refused and the run that
       follows cancels the stop.
     - medium
     - The predictor goes idle in the occasion gap when ``run`` is clear.
       The interface's bound counts a skipped slot from the cycle of its
       skip.
     - the ``smoke`` run's round on a SCHEDULE after the report of a
       stopped occasion; the ``idle`` planted fault
   * - L2. The next occasion lies more than 2^25 samples behind the ring
       (CONTROL run restarting the last SCHEDULE late). The 24-bit due
       compare wraps, and every later occasion runs 2^26 samples late with
       every slot skipped, where release 1.6 caught up.
     - medium
     - The ring count is copied and compared at full width (22 registers).
     - ``make predictor-due-bench`` (the predictor alone at 20,000,
       2^25 + 2^22 and 2^26 + 2^22 samples behind), which fails on the
       24-bit compare
   * - L3. A div2 reset whose pin falls 0 to 3 ns after the last pin of a
       combined reset has risen takes the combined reset again in the div2
       logic while the core runs, so the core takes a ring word that was
       never sent and the sample counter clears a second time.
     - low
     - No logic. The input lies in the few cycles of leaving the combined
       reset, and the interface forbids it: firmware sends nothing and
       starts no reset of one domain until every port has reopened after
       the combined reset.
     - the reviewer's run of the clock unit alone
   * - L4. An overtake hit on the div2 edge that falls on a div4 edge, with
       ``div_strobe`` sampled in the next phase-2 cycle: the two-cycle hold
       ends before the next div4 edge, and mixed sums leave without the
       overrun flag.
     - low
     - Fixed in release 1.8: each hit is held until a div2 edge that is
       also a div4 edge (specification, section Clocks, crossings).
     - the ``strobe`` run's round on a lane overtaken at a strobe, six
       passes of strobe trains in three alignments around the write (the
       ``overtake`` planted fault)
   * - L5. With K > 1, a stop before a period's last occasion leaves that
       period unreported, but the restart sequence tells firmware to wait
       for that occasion's report.
     - low
     - No logic, since the requirements ask for no report of an unfinished
       period. The interface's restart sequence says that such an occasion
       is never reported and that firmware then waits its time bound from
       the stop.
     - reasoning only

The reviewer also checked and found sound the SCHEDULE refusal until the
predictor is idle, the run that cancels a stop, the 1,100-cycle bound with
a correlated last slot (measured), the ring count's copy as a timed path,
the loop wait on the owed count, the combined reset's hold, the parser's
deferred div4 reset, the slot mask above 64 lags, the skip records that
write nothing, the replica buffer freed at a new schedule and the
time-base flag.

Work on the patch found one more fault of release 1.6 by reading the
sequencer: a slot of a symbol with no replica was skipped before its window
was in the ring, so its skip record and token came a few hundred core
cycles after the slot's previous symbol, and within the result fabric's
duty a held header lost its report to the replacing token. The slot now
waits for its window before it is skipped (the ``backpressure`` run's
record round, the ``record`` planted fault).

Review of release 1.8's patch
-----------------------------

One reviewer who had no part in the seventh patch read the requirements,
the patch, the changed specification and interface and the bench rounds,
worked cases through the RTL and ran the top-level bench and a unit bench
of ``prp_accum`` and ``prp_clocks``. Three faults, all fixed in the patch.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1. The stop of the replicas-beyond round (7965 in a buffer, 7966
       waiting in the port), then a schedule from 7963 with M = P = 2. The
       last symbol's buffer (7964) was freed whatever its number, so 7964,
       7967 and 7968 came out replica missing where a block started from
       empty buffers misses only 7963.
     - medium
     - The last symbol's buffer is freed by the same rule as every other,
       so a buffer whose number is one of the next two symbols' is kept. A
       replica serves the symbol of its number whichever schedule it was
       sent for, and firmware sends no replica again for a number that a
       replica beyond the stop carries (interface, sections Replica packets
       and Resets).
     - the reviewer's run of the ``smoke`` item with the restart at 7963;
       no committed round
   * - M2. A hit on the last lane of slot 1's drain with a skip record of
       slot 3 waiting, and single-cycle strobes in four phase-2 cycles in a
       row. The held hit's slot came from the job register, so the report
       took it as slot 3's: slot 1 lost its overrun flag and slot 3 got a
       false one.
     - low
     - The slot is registered with the hit (``hit_slot``).
     - the reviewer's unit bench; no committed round
   * - M3. A drain ends while the next dump waits, and ``div_strobe`` is
       held three core cycles after the correlator takes the done toggle.
       The new shadow and the next skip record both arrive before the
       engine is armed again, so the skip record was accumulated first and
       its occasion event carried the previous period's flags.
     - medium
     - A skip record starts only while no shadow is valid.
     - the reviewer's unit bench; no committed round

The reviewer also checked and found sound the staged numbers of the next
two symbols at M = 1, P = M, P = 255 and M = 14, a replica sent up to two
symbols early, the overtake hold on exactly one div4 edge with a single
strobe of any length, the busy flags while a hit is held, and the engine's
re-arming through resets of each domain and the combined reset.

Review of release 1.9's patch
-----------------------------

One reviewer who had no part in the eighth patch read the requirements,
the patch, the block rule and the changed interface, worked cases through
the RTL, and ran the top-level bench and a unit bench of ``prp_clocks``,
``prp_replica`` and ``prp_sequencer`` on 60 restart cases, beside a
symbol-level model of the rule over 55,440 cases. Five faults. Two are
fixed in the patch, the interface is corrected for two, and one is a stated
consequence of the rule.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1. Stopped schedule 96, 98, 100 (M = 1, P = 2) with 102 in a
       buffer and 104 waiting; restart from 100 with M = P = 4 and CONTROL
       stop sent with the run. With a stop pending no waiting packet was
       refused, so 104 took the buffer freed at 100 and 101 came out
       replica missing.
     - high
     - The waiting packet is judged unless the symbol is the last of its
       occasion with a stop pending, when no later symbol needs the buffer
       (interface, section Replica packets).
     - the model's test of both occasion shapes; the ``smoke`` run's
       restart with the stop sent with the run has no packet to refuse
       and passes on release 1.8 as well
   * - M1. From idle, firmware sends the replicas of 98 and 100 before the
       run and leaves out 99. At 98's first slot the buffer of 100 is freed,
       because the other buffer does not hold 99, so 100 is lost as well as
       99.
     - medium
     - None. At a schedule's first symbol the block cannot tell a second
       symbol that will never come from one that waits behind a replica
       sent beyond a stop, and the restart needs the second. The interface
       states the rule, and firmware sends the second symbol's replica.
     - the reviewer's unit bench
   * - M2. K = 2, M = P = 1, the stop taken in 100, the first symbol of a
       period. No report of 100 leaves, so firmware that takes the last
       report's symbol (99) as the last processed counts 99 to 102 as
       served and sends from 103; 99 to 103 are lost.
     - medium
     - Firmware may send every replica of the new schedule from its second
       symbol, and does so when no report names the last symbol processed.
       A replica of a symbol already decided is refused at its commit and a
       second buffer of one number is freed, so the replicas sent again
       cost only their transfer (interface, section Resets).
     - the ``smoke`` run's restart with every replica sent again
   * - M3. After a stop a div2 reset cuts the waiting packet, but the
       interface still counted it among the replicas kept, so firmware
       left it out and two symbols were lost.
     - medium
     - The interface says that a div2 reset cuts the waiting packet, and
       firmware may send every replica again (M2).
     - the ``smoke`` run's restart after a div2 reset
   * - L1. With 100 and 101 in the buffers and 102 waiting, a restart from
       99 and every replica sent again from 100: the second 101 was taken
       without a judgement and held a buffer, so 103 was lost.
     - low
     - Fixed with M2's rule: the second 101 is refused at its commit.
     - the ``smoke`` run's restart with every replica sent again

The reviewer also checked and found sound the block rule's three parts in
the RTL, the freed-buffer term and the watch that follows one waiting
header, the refused packet's number taken before the port can take the
header, restarts from L - 4 to L + 4 with occasion gaps in either schedule
and at both div2 phases, and normal operation with every replica sent, from
S0 or S1, paced or as fast as the port takes them.

Risks
-----

Two risks were noted that are not faults of the plan:

* The ``clk_core`` pin is on the south side and core sinks lie up to about
  260 um from it. Meeting 350 ps of insertion delay needs strong buffers and
  clock wires on the upper layers.
* Idle power was estimated at about 12 to 13% of full load against the 15%
  limit, with a small free branch. The free-running logic must stay small and
  on RVT cells.
