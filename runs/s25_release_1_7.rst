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

Record runs of both levels were started; they had not ended at this
writing.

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
