Release 1.8: replica buffers after a stop and hand-offs at a strobe
====================================================================

Release 1.8 takes a seventh patch (``eco/replica_overtake.patch``) into
both products, as functional ECOs on release 1.7's routed databases: level
``doubs_prp_eco6`` at 1.0 ns (``make eco6``) and ``doubs_prp_1g1_eco4`` at
909 ps (``make grade-eco4``), with release 1.7's ECO stage and settings.

The faults
----------

Two faults of release 1.7 were seen at the ports.

* Replicas sent beyond a stop were never freed when the next schedule's
  numbers lay below them. ``prp_sequencer`` freed a buffer at a symbol's
  first slot only if the symbol before used it or if its number lay 1 to
  32,767 below the symbol's. With slots 0, 1, 4 and 7, M = P = 2, a stop in
  symbol 7963's first slot and a new schedule from 63786, replicas 7965 and
  7966 held both buffers for good, and every report of the new schedule
  came out replica missing.
* An overtake hit on the last unread lane was lost at a strobe.
  ``prp_accum`` held each hit for two div2 cycles, which needs a div4 edge
  in every two div2 cycles. A strobe sampled in the phase-2 cycle after a
  hit whose div2 edge falls on a div4 edge stretches the div4 period to
  three div2 periods, and the report never saw the hit: the slot's next
  packet left without the overrun flag.

A reading of release 1.7's RTL for the same two causes (every hand-off from
a faster domain to a slower one that is held for a fixed number of cycles,
and every decision on the half-range rule for symbol numbers) found one
more place of the first kind and none of the second:

* ``prp_accum`` re-armed its engine only on a div2 edge that saw
  ``shadow_valid`` low. Before a waiting dump that gap lasts two core
  cycles, and ``div_strobe`` sampled high on two edges in a row there
  stretches the div2 period past it. The new shadow was then never drained
  and the block stalled for good (only a div2 or combined reset recovers
  it). A dump waits only after ``prp_accum`` has been held longer than a
  slot, for example by a div2 reset of more than about 1,050 core cycles
  during a run.
* The core reset sequencer's close count assumes that the div2 ports see
  the core's hold within two core edges, which three strobe samples in a
  row break. The ports also check the hold on every edge and the ring
  writer keeps its words through a core reset, so nothing is lost or
  written twice; no change.

The fixes
---------

The seventh patch (``eco/replica_overtake.patch``) changes five RTL files
and the bench:

* ``prp_predictor`` stages, with each slot, the numbers of the next two
  symbols of the schedule (``stage_next_sym``, ``stage_after_sym``, 32
  registers). ``prp_sequencer`` frees at a symbol's first slot every
  buffer above the symbol's number that is neither of them
  (``unexpected0/1`` and ``beyond0/1``), beside the half-range rule for
  older buffers. The last symbol's buffer is kept when its number is one of
  them, so a restart that overlaps the replicas beyond the stop uses them.
* ``prp_accum`` holds each overtake hit in ``hit_read_q``/``hit_stored_q``
  until a div2 edge that is also a div4 edge (``div4_tick`` from
  ``prp_clocks``), registers its slot with it (``hit_slot``) and counts a
  held hit as busy, so the gated div2 clock runs until the report has it.
* ``prp_accum`` re-arms the engine once the correlator's ``done_seen``
  equals its own ``shadow_done``, in IDLE. A skip record waits while a
  shadow is valid, and the correlator's dump and the sequencer's next
  check wait while a skip record is pending, so the records reach the
  banks in slot order however long the hand-over takes.

The ECO stage pairs every register of the start with one of the new
netlist by name, and stops on a register that the new netlist lacks (the
first trial stopped on ``u_accum.hit_read_q``, ``hit_stored_q`` and
``overtake_read``, which a first draft with eight held bits a slot had
replaced). The hold therefore sits in the existing registers, and the
sequencer's term for the last symbol's buffer stays, although the older and
beyond flags now cover that buffer too; ``previous_found`` would otherwise
drop out of the netlist.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
     - cause and fix
   * - 1
     - first draft (held bits a slot, buffer rule from distances)
     - both: the comparison stopped, registers of the start missing
     - the hold moved into ``hit_read_q``/``hit_stored_q``; the sequencer's
       ``older0/1`` and ``previous_found`` kept
   * - 2, 3
     - next-symbol distances, ahead = buffer - symbol
     - setup -89.5 ps (1.1 GHz) and -32.1 ps (1.0 GHz) at SS after
       routing, on ``u_predictor.stage_sym`` through a 16-bit subtract and
       an equality compare into ``beyond``
     - the predictor stages the next two symbols' numbers, and the
       sequencer compares for equality
   * - 4
     - staged numbers, beyond from the half-range bit
     - 1.1 GHz: setup -6.8 ps on the half-range subtractor's carry chain
       and two more gates into ``beyond1``; 1.0 GHz: clear, but the
       post-route electrical check stopped on ``u_loops._2922_`` (318 ps
       against 310 ps)
     - ``beyond`` one cycle later from the registered ``older`` and
       ``match`` flags; a named buffer on ``u_loops._2922_``
   * - 5 to 8
     - the review's fixes; a schedule epoch on the replica buffers in one
       trial
     - the epoch broke the ``errors`` and ``powerup`` items (a replica for
       the next schedule sent after CONTROL stop but before the stop took
       effect was freed), so it was dropped; 1.1 GHz: the electrical check
       stopped on the new nets ``eco18_net_190`` (326 ps) and
       ``eco18_net_259`` (315 ps)
     - named buffers on both nets
   * - 9
     - final, with the skip record order
     - clear at both levels; witnesses recorded, and both layouts built
       again from the records byte for byte (DEF efcfb8e5 and ae073c19)
     -

Bench rounds
------------

Three rounds, each in an existing item, read and drive the ports only.
Their first versions timed the strobe from signals inside the block; the
sign-off command's design check refused them (``bench/inside: 9 places
where the bench reaches inside the design``) and a gate netlist cannot
build them, so the strobe trains are now placed by the bench's own model
of the divider.

.. list-table::
   :header-rows: 1

   * - round (item)
     - what it does
     - release 1.7 (1.0 and 0.909 ns)
   * - replicas beyond a stop (``smoke``)
     - slots 0, 1, 4 and 7, M = P = 2, replicas 7961 to 7966, CONTROL
       stop in 7963's first slot, then a schedule from 63786 with no
       replica for its first symbol; every report equals a reference run
       of the same schedule from empty buffers
     - fails: symbols 63787 onward reported replica missing
   * - lane overtaken at a strobe (``strobe``)
     - slot 5 alone beyond the duty, ``res_tready`` held after 31 beats so
       that the next symbol writes lane 31 alone; a train of single-cycle
       strobes over 240 core cycles around the write makes every div4
       period three div2 periods long, in six passes of three alignments
     - fails: passes 0 and 3 lose the overrun flag
   * - shadow hand-over (``reset_div2``)
     - a div2 reset of 1,700 core cycles across two slots' ends, so a dump
       waits, then trains of two-cycle strobes over 512 core cycles after
       the port reopens, in three alignments; the cut occasion must be
       reported once with the reset flag within the interface's bound
     - fails: the block stalls in the second alignment

Each round passes on the patch at both periods, and every item passes on
the patch at both periods. The ``smoke`` item's round on a SCHEDULE after
the report of a stopped occasion sent slot 1's replica of symbol 300
before the first schedule (280, P = 200) ran; the new rule frees it at
280, since 300 is none of 280's next two symbols, so the round now sends it
once the block has stopped. The planted faults of release 1.7's logic for
the three fixes each fail the bench at both periods.

The added rounds cost about 200, 146 and 73 us of simulated time, about
6 s of run time in all; the twelve items now take about 50 s together, over
the command's 40 s guideline, which slows the gate simulations and mutants.

Review of the patch
-------------------

The review (design review, release 1.8's patch) found three faults, all
fixed before the final layouts: a restart overlapping the replicas beyond
the stop lost symbols because the last symbol's buffer was freed whatever
its number (M1), a held hit took the slot of a job that started meanwhile
(M2), and a skip record passed a shadow that waited to be armed (M3). A
second review of the fixes, made on the trial with the schedule epoch,
found the epoch's fault above and two more cases. A later shadow could
pass an earlier skip record; the correlator's dump now waits while a skip
record is pending. Hits of two slots held at once, when the div4 clock is
held off across two drains, lose the first slot's overrun flag; that case
stays (release notes, known faults).

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - gates and registers of the patch
     - 424 and 39
     - 430 and 39
   * - scan hop, repair, hold and named buffers
     - 17, 17, 0 and 1
     - 21, 101, 0 and 2
   * - cells added (frozen check)
     - 498
     - 593
   * - gates removed; start cells moved or resized
     - 109; none
     - 107; none
   * - nets routed again (frozen check; stage)
     - 1,520; 842
     - 1,173; 844
   * - worst setup after the edits (global routes, SS), after repair
     - -7.0 ps, -7.0 ps (start paths, no start cell opened)
     - -30.1 ps, -19.9 ps
   * - setup and hold after routing (stage's timer, func, SS and FF)
     - +24.4 ps (change +140.1 ps), hold +8.9 ps at FF
     - +10.1 ps (change +84.7 ps), hold +12.0 ps at FF
   * - post-route electrical check (10 ps and 5% inside the limits)
     - clear, with the buffer on ``u_loops._2922_``
     - clear, with the buffers on ``eco18_net_190`` and ``eco18_net_259``
   * - scan chains
     - eight of 1,704 or 1,705 flops
     - eight of 1,704 or 1,705 flops

Sign-off
--------

Both levels were run with ``--record``, four jobs at 1.0 GHz and five at
1.1 GHz, beside the own checks and probes. The 1.0 GHz level's run of
commit 1655cca on DEF efcfb8e5::

    FAIL  mutants      1 of 2 items passed, 4847 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 1 (all): prp_report.v:194: u_report.pick_slot[1] inverted as the condition of 'owed_set[pick_slot]', in the logic of u_report.entry_overrun
    PASS  faults       3 of 3 items passed, 305 s
    SIGNOFF FAIL doubs_prp_eco6 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, record

Its other figures: setup +33.6 ps at SS (func), hold +8.2 ps at FF in both
modes (``u_sequencer.record_sym[2][14]``, as in release 1.7), port skew
13.4 ps, 62,457 placed cells, power 64.63 mW and drop 1.85% (11.6 mV) at
SS, control mutants 20 of 20. The survivors are release 1.7's (1, 2, 11,
13 and 19), and the mutation bar now stands in ``signoff/pending``; the run
was made before that row existed, hence FAIL and not OPEN.

The 1.1 GHz level's first record run named release 1.7's design file in its
configuration (``build/1g1_eco3/design.json``), so its bench, mutants and
RTL item read release 1.7's sources; its rtl item failed with the 39 new
registers of the netlist unpaired, and the run was stopped. The run of
commit 8462312, with the design file named right::

    FAIL  mutants      1 of 2 items passed, 4012 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 1 (all): prp_report.v:194: u_report.pick_slot[1] inverted as the condition of 'owed_set[pick_slot]', in the logic of u_report.entry_overrun
    PASS  faults       3 of 3 items passed, 304 s
    SIGNOFF FAIL doubs_prp_1g1_eco4 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, record

Its other figures: setup +14.6 ps at SS (func), hold +4.7 ps at FF in the
shift mode (a scan hop into ``u_accum.occ_info[27]``, as in releases 1.5
to 1.7) and +10.4 ps in the functional mode, port skew 11.1 ps, 62,985
placed cells, power 69.76 mW and drop 2.03% (12.8 mV) at SS, control
mutants 20 of 20, the same five survivors.

Own checks and probes
---------------------

Every own check passes on both databases (``make eco6-check`` and ``make
grade-eco4-check`` with each check): scan shift through eight chains of
1,704 or 1,705 flops, the four-state power-up, the clock sequence on the
RTL and the routed netlist, the clock trees (insertion at SS at most 270.9,
264.2 and 270.1 ps at 1.0 GHz and 281.8, 293.5 and 303.1 ps at 1.1 GHz,
worst crossing bound 52.3 and 70.5 ps), the idle share at SS (14.6% at
both periods, 3.34 of 22.84 mW and 3.48 of 23.88 mW; typical 12.9% and
13.4%), SLVT (4.9%, 3,058 of 62,457; 1.3%, 805 of 62,985), the floorplan,
and the equivalence of each routed netlist. The hand-off views build, the
LEF and pin order are release 1.7's byte for byte, and the top-level check
of one path of each port group passes at SS and FF (worst hold +5.9 ps at
FF on ``cfg_tdata[54]`` at 1.0 GHz, +4.1 ps on ``cfg_tdata[3]`` at
1.1 GHz).

The probes on release 1.8's sources, at 1.0 and 0.909 ns:

.. list-table::
   :header-rows: 1

   * - probe
     - 1.0 ns
     - 0.909 ns
   * - back-pressure
     - PASS, 2,547 runs, 23,175 reports judged
     - PASS, 2,676 runs, 27,265 reports judged
   * - reset and report
     - PASS, 5,736 points
     - PASS, 6,063 points
   * - reset flag
     - PASS, condition reached 4,433 times
     - PASS, 4,817 times
   * - held slot (release 1.7's sweep)
     - PASS, 1,437 witnesses
     - PASS, 1,542 witnesses
   * - occasion count (control mutant 90 of release 1.6)
     - 117 points apart
     - 117 points apart

The netlist subsets pass on both routed netlists: back-pressure (51 and 50
runs), reset and report (363 and 372 points) and held slot (363 and 390
witnesses).

What was not done
-----------------

* No clean ``make signoff`` of the twelve releases has been run.
* The review's case M1 (a restart that overlaps the replicas beyond the
  stop) was run by the review only; no bench round covers it.
* The monitor that shows survivor 1's term zero on every start edge was
  run on release 1.7's sources only.
* The shadow hand-over round reaches its case by construction; the ports do
  not show that a dump waited.
* The own checks and the views ran in the same build folders while the
  sign-off runs read them, which ``make signoff`` avoids by its phases; they
  write no file that the sign-off runs read.
