Release 1.7: the sixth patch as functional ECOs of both products
================================================================

Release 1.7 takes the sixth patch (``eco/port_faults.patch``, run record
"Sixth RTL patch: ten faults at the ports") into both products: level
``doubs_prp_eco5`` on release 1.6's routed database at 1.0 ns (``make
eco5``) and level ``doubs_prp_1g1_eco3`` on release 1.6's at 909 ps
(``make grade-eco3``). Both use release 1.6's ECO stage and settings as
they stand, with the comparison's witnesses recorded (below).

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - run
     - product
     - patch
     - result
     - cause and fix
   * - 1
     - both
     - ten faults (before the record round and the review's fixes)
     - 1.0 GHz: the patch's difference script saw 591 of the 592 points
       that differ and stopped; 1.1 GHz the same
     - the sweep's names of the differing points came from its diagnosis,
       which lists them in some runs only; they now come from the reason
       that counts them, which lists all
   * - 2
     - both
     - the same
     - 1.1 GHz: setup -546 ps at SS after the edits on a div2 path from
       ``u_accum.job_slot`` through the period count, the new write-or-add
       choice and the 32-bit adder into ``bank_write_data``; the third
       repair step resized 119 start cells and moved 16, which the frozen
       check refuses (16 placement changes)
     - the add takes the registered choice alone (RTL, run record of the
       patch)
   * - 3
     - both
     - the final patch
     - 1.1 GHz: clear; 1.0 GHz: the post-route electrical check stopped on
       the scan-enable net ``net1911`` (30 pins at up to 313 ps against the
       limit less margin of 310 ps), which the new registers join through
       their clock peers
     - one named buffer at its driver (``ECO5_NET_BUFFERS``), as release
       1.6 did for such nets
   * - 4
     - 1.0 GHz
     - the final patch, witnesses recorded
     - clear; DEF 1aa940bf, built again from the final record with the
       same DEF
     -

Each ECO's search listed 441 (1.0 GHz) and 443 (1.1 GHz) of the 635 points
that differ at best in 100 searches, and the proof needed two further
rounds of witnesses. ``make eco5-witnesses`` and ``make
grade-eco3-witnesses`` recorded them; with the records the first round of
the proof passes and both layouts come out byte for byte (1aa940bf and
c1979f3e).

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - gates and registers of the patch
     - 1,044 and 70
     - 1,125 and 70
   * - scan hop, repair, hold and named buffers
     - 15, 115, 0 and 1
     - 17, 93, 3 and 0
   * - cells added (frozen check)
     - 1,245
     - 1,308
   * - gates removed; start cells moved or resized
     - 825; none
     - 841; none
   * - nets routed again
     - 3,852 (3,840 in the first layout)
     - 3,834
   * - worst setup after the edits (global routes, SS), after repair
     - -1,695 ps, -0.23 ps
     - -1,124 ps, -11.3 ps
   * - setup and hold of the start and of the change after routing (stage's
       timer, func, SS and FF)
     - +24.7 ps (change +89.4 ps), hold +8.9 ps at FF
     - +10.1 ps (change +89.8 ps), hold +12.1 ps at FF
   * - post-route electrical check (10 ps and 5% inside the limits)
     - clear, with the buffer on ``net1911``
     - clear

The third repair step opened no start cell at either product, so no start
cell moves or changes size.

Sign-off
--------

The first sign-off run of the 1.0 GHz layout (DEF 1aa940bf) failed one
item and was stopped::

    FAIL  electrical   12 of 13 items passed, 478 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_tvalid

The time-base flag's new gate read ``smp_tvalid``, whose only load in the
start is a hold buffer, straight from the port net: the difference script
takes a port of the new netlist as the start's port net. With
``ECO_DIFF_ARGS=--through-input-buffers`` (1.0 GHz only) a new gate reads
such a port through that buffer. The layout built from it in a fresh clone
with an empty build folder (DEF b17761f5) has the same cells added (1,245)
and removed (825) and 3,852 nets routed again; in that clone releases 1.0
to 1.6 at 1.0 GHz came out byte for byte (2e127181, 86e9201b, da8705d5,
ca6dfbf6, fbc3769e). The 1.1 GHz layout has one new gate on
``smp_tvalid`` as well and passed the same item.

The 1.1 GHz level's record run (``signoff run signoff/doubs_prp_1g1_eco3.toml
--record``, 1 h 40 min at four jobs beside the other level's runs and own
checks)::

    FAIL  mutants      1 of 2 items passed, 5240 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 1 (all): prp_report.v:194: u_report.pick_slot[1] inverted as the condition of 'owed_set[pick_slot]', in the logic of u_report.entry_overrun
    FAIL  faults       10 of 11 items passed, 628 s
            fail fault_1_6_1g1_skip: no item of bench went from pass to fail
    SIGNOFF FAIL doubs_prp_1g1_eco3 (not signed off): 28 passed; failed: mutants, faults; not applicable: antenna, rebuilt, levels, record

Its other figures: setup +14.6 ps at SS (func), hold +5.3 ps at FF (shift)
and +10.5 ps at FF (func), port skew 11.1 ps, 62,499 placed cells, power
69.73 mW and drop 2.03% (12.8 mV) at SS, no router or DRC violation,
control mutants 19 of 20 (control 90 survives as in release 1.6). The
other survivors are 2, 11, 13 and 19, those of earlier releases. Survivor
1 differs from the design only when a bank write's overtake hit reaches
the report on the edge that starts a packet; no round times a hit there.
The skip planted fault passes the bench at 0.909 ns: the skip round was
timed before the sequencer's fix that makes a dropped symbol's slot wait
for its window, and with that fix the late replica's skips no longer
overtake slot 4's report at that period (read from the round's timing,
not traced). Both misses stand in ``signoff/pending``.

Own checks on the 1.1 GHz database (``make grade-eco3-check``): all pass.
Idle share 14.6% at SS (3.48 of 23.84 mW; typical 13.4%), SLVT 1.3% (801
of 62,499), scan shift through eight chains of 1,699 or 1,700 flops, the
four-state power-up, the clock sequence on the RTL and the routed netlist,
the clock trees (insertion at SS at most 281.5, 292.7 and 302.5 ps, worst
crossing skew 70.1 ps), the floorplan and the equivalence of the routed
netlist. The hand-off views build, the LEF and pin order are release 1.6's
byte for byte, and the top-level check of one path of each port group
passes at SS and FF (worst hold +4.5 ps at FF on ``cfg_tdata[3]``).

The 1.0 GHz level's record run, on the layout of commit 9fbef9b in a
fresh clone, had not ended at this writing. These checks had passed: lock,
placement, grid, size, structure, frozen, design, equiv, LVS, crossings,
parasitics, electrical (the port check among them), slack (worst setup
+33.6 ps at SS, hold +8.2 ps at FF in both modes, read from its timing
stage), corners, power, constraints, exceptions, clocks, SDC, bench, macros,
RTL, IR drop (1.85%, 11.6 mV at SS), coverage and routing; the gate
simulations, mutants, planted faults and DRC had not reported. Its own
checks pass: idle share
14.6% at SS (3.33 of 22.81 mW; typical 12.9%), SLVT 4.9% (3,043 of 62,068),
scan shift, four-state power-up, clock sequence, clock trees (insertion at
SS at most 270.9, 262.3 and 269.9 ps, worst crossing skew 52.1 ps) and
the floorplan and the equivalence of the routed netlist. Its hand-off
views build, the LEF and pin order are release 1.6's byte for byte, and the
top-level check of one path of each port group passes at SS and FF (worst
hold +6.0 ps at FF on ``cfg_tdata[54]``).

What was not done
-----------------

* No clean ``make signoff`` of the ten releases has been run. On this
  machine the day's first build started from an empty build folder, and the
  ECO stages of releases 1.1 to 1.6 were then run again with their records
  and gave the signed DEFs byte for byte; release 1.7's two came out byte
  for byte from theirs.
* The stage's first repair step leaves the patch at -1.7 ns after the edits
  at minimum size; it closes with sizing and buffers on the new nets alone,
  but the path was not read further.
