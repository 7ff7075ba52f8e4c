Release 1.1: functional ECO for a replica packet cut by a core reset
=====================================================================

Release 1.0 listed one known fault of the replica port. When a core reset
began while a replica header waited in the port's input register, for
example with both buffers full, the block took the header after the reset as
the start of a new packet and wrote the rest of the cut packet. Release 1.1
fixes it as a functional ECO on release 1.0's routed database. The RTL and
testbench of release 1.0 stay as they are, so make still rebuilds that
database, and the change is a patch that make applies to a copy.

The fault on release 1.0
------------------------

The interface now gives the outcome at every point of a packet (Doubs-PRP
interface, section Replica packets at a core reset). The reset_core run plays
rounds of a core reset at each of those points after its recovery play, and
compares the packets that the port then takes and the flags with the model.
With the patched testbench against release 1.0's RTL, ``+test=reset_core
+seed=1`` fails in round 1, the header waiting with both buffers full::

    ERROR run=reset_core t=140737.0 ns: replica cut round 1: the port stalls after the reset with 2 beats of packet 6 taken, where the model writes packets 5 and 6 and holds the header of packet 7
    ERROR run=reset_core t=144749.5 ns: result beat 70 (packet 58, beat 0): expected tlast=0 data=c0002a0060020000, got tlast=0 data=c000080160020217 (compared bits ffffffffffff0000)

Those are the first of its 12 errors with the final testbench, in our own
Verilator run of the twelve runs against release 1.0's RTL. The other eleven
runs pass there. The ECO configuration plants release 1.0's writer in the
patched copy as a fault (``eco/fault_1_0.patch``), and the sign-off
command's faults check in the clean run saw the same first line::

    PASS  faults       1 of 1 items passed, 40 s
            pass fault_1_0: caught by bench:run/test=reset_core,seed=1: BENCH FAIL, after: ERROR run=reset_core t=140737.0 ns: replica cut round 1: ...

The patch
---------

The patch changes three lines of ``prp_replica_writer.v``. While the core's
reset hold is high, the parser takes a header from the input register even
with no buffer free and goes to discard, which drops the packet up to its
``tlast``. The reset-cut flag is set whenever the hold finds the parser inside
a packet or a beat in the input register. Release 1.0 already discarded a
packet cut after its header was taken, so the smallest change was to let the
hold take the waiting header into the same path. A counter or a second state
was not needed.

The first draft set the flag only in the idle, data and commit states. An
independent review of the change found that a bad packet already being
dropped when the hold began then got no reset flag, although a div2 reset at
the same time set it. The flag term was widened to every state but idle,
which is also the simpler expression. The review's other findings changed the
interface and added rounds to the bench, and each is a row of the design
review table with its test.

The ECO stage
-------------

``make eco`` runs the stage in ``build/doubs_prp_eco`` from release 1.0's
routed database:

#. The patched copy is synthesized with the same script and settings as
   release 1.0.
#. A paired comparison of that netlist with release 1.0's routed netlist
   decides every compare point. 88 register inputs of the replica writer
   differ: the input and skid registers, the state, the symbol and buffer
   choice and the reset-cut flag, since all of them depend on the writer's
   consume term.
#. ``scripts/eco_diff.py`` simulates both netlists bit-parallel from the same
   register states, with the comparison's witnesses among the patterns, and
   finds the 88 endpoints again. It then looks for nets of release 1.0 whose
   loads can take a new value so that every endpoint behind them agrees. Five
   nets qualify: a term of the input register's enable, the skid register's
   enable, both next-state bits and the reset-cut flag's term. Their new
   values come from 16 gates of the new netlist, and 11 gates of release 1.0
   are left driving nothing. A
   simulation of release 1.0's netlist with the edits made agrees with the
   new netlist at all 13,257 endpoints.
#. ``flow/eco.tcl`` reads the edit file, finds every object by name, makes
   the edits and puts each new gate at the mean place of the cells it
   connects to. The fill beside the new gates is taken out, the new gates are
   legalized with every start cell locked, and only the nets that gained or
   lost a pin lose their wires. Global route runs in incremental mode,
   detailed route finishes with no violation, and the fill and supply
   connection are redone. Repair would run only on a negative slack after the
   edits, and none was needed.

A first version of the difference copied each changed register's whole input
cone from the new netlist. It was correct in simulation but added 112 gates
and removed 161 (every data bit of the input and skid registers got its own
new multiplexer), so it was replaced by the search for nets to replace. An
early version also took the list of differing points from one search alone,
which listed 43 of the 88 points in one clean run, and the ECO stage stopped
there. The comparison now gives the count from a sweep that decides every
point, and the simulation has to reach that count exactly. Fed a count of 89,
or a listed point that does not differ (``command_req``), the script stops::

    eco_diff: 88 endpoints differ in simulation, 89 in the comparison
    eco_diff: the simulation does not see listed differences such as ['register u_replica.u_writer.command_req$_SDFFE_PP0P_']

Results
-------

Figures of the sign-off command from the clean ``make signoff`` of commit
d96f6a9, which built both databases from an empty build folder. Slack is
the worst of each mode and corner with 5% OCV and the specification's
uncertainties.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup, func, SS / FF (ps)
     - +33.7 / +321.0
     - +33.7 / +320.9
   * - hold, func, SS / FF (ps)
     - +29.6 / +13.0
     - +29.6 / +13.0
   * - setup, shift, SS / FF (ps)
     - +928.9 / +958.1
     - +928.9 / +958.1
   * - hold, shift, SS / FF (ps)
     - +29.6 / +13.0
     - +29.6 / +13.0
   * - placed cells, cell area
     - 60,012, 9,586.6 um2
     - 60,017, 9,587.2 um2
   * - wire length
     - 342,587 um
     - 342,790 um
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 1.50% (10.5 mV)
     - 1.50% (10.5 mV)
   * - power on the workload
     - 68.73 mW
     - 68.73 mW
   * - worst core-to-div2 setup path (crossing report, SS)
     - +301.9 ps
     - +127.7 ps, into the replica port's input register

The ECO stage's own timing (flow extraction, both corners in one session)
was +24.6 ps setup at SS and +13.7 ps hold at FF on release 1.0, +23.5 and
+13.5 ps after the edits with estimated wires, and +24.6 and +13.7 ps after
detailed routing, so no repair ran.

The sign-off command's frozen check against release 1.0's routed DEF::

    PASS  frozen       7 of 7 items passed, 166 s
            note: placement: frozen.except allows 11 changes
    PASS  goals        9 of 9 items passed, 0 s
    figures (report.json): cells_added 16, cells_removed 11, cells_resized 0, cells_moved 0, nets_rerouted 65

The summary lines of both configurations::

    SIGNOFF OPEN doubs_prp (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN doubs_prp_eco (not signed off): 29 passed; open: mutants, gatesim; not applicable: antenna, rebuilt, levels
    OPEN  gatesim      19 of 24 items passed, 2478 s
            fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR run=workload t=423875.5 ns: watchdog: run not finished after 423876 core cycles (samples sent 13651 of 13651, result beats 245, expected 2240)

Own checks
----------

``make signoff`` ran every own check on both databases. On release 1.0 all
passed. On release 1.1 all passed but two, whose scripts still assumed a
placement stage of the same build:

* ``check-scan`` read the chain report that placement writes, and the ECO
  build has none. Since the ECO adds no flop, its netlist is now flushed
  against the start's report.
* ``check-floorplan`` counted the fill and decap cells of the routed
  database in the utilization and reported 94.5%. They are now left out, and
  the check gives 57.3% (56.1% on release 1.0's placed database, unchanged).

After the fix (commit fc65351) both checks were run again on the same clean
build, without rebuilding anything, and passed. The whole ``make signoff``
was not run again for them. Idle power was 12.5% on both databases (3.48 of
27.74 mW), SLVT 5.0% (3,013 of 60,017 cells on release 1.1), and the clock
trees and crossings gave the same figures as release 1.0, since the ECO
keeps the trees.

A power-up hazard found by the gate simulation
----------------------------------------------

The sign-off command simulates the bench on the synthesized and the final
netlist from three random starts and from all ones. On release 1.1's
synthesized netlist, the five runs that play the workload case fail from
start 2. The workload run stops sending results after 245 beats, and the
others fail on the same stall. Release 1.1's routed netlist passes from all
four starts, as do release 1.0's netlists. In the workload run of the
synthesized netlist from starts 1 to 10 and from all ones, only start 2
fails. We traced it with a build of the
command's own simulation model with monitors bound into the bench (bound
modules keep the random start of the unmonitored run). Up to core cycle
19,308 both starts run the same sequence of states. Then the sequencer waits
in its window check for slot 7 of the second occasion, whose predicted start
is sample 479,985 against 418 from start 4, and the window never comes. The
predictor had read a nonzero delay correction for that slot. At power-up the
state table's loop-state entry of slot 7 held 0x01 in its start-number field,
the start number that the workload's GAINS give the slot, so the content was
taken for the slot's loop state.

The start-number check was planned to tell a new satellite from an earlier
user of the slot. It cannot tell one from the SRAM's power-up content, which
is undefined. Planting that start number in the entry at power-up makes the
RTL workload run fail at result beat 245, slot 7's first result::

    ERROR run=workload t=19813.5 ns: result beat 245 (packet 7, beat 0): expected tlast=0 data=c0070001fffb0000, got tlast=0 data=c0070100fffb0000 (compared bits ffffffffffff0000)

The predictor and loops are the same in both releases, so release 1.0 has
the same hazard, with a chance of about 1 in 256 for each slot at each
power-up. The fix is a per-slot bit that the combined reset clears and a
loop-state write sets, taken into the check. It changes the function and
needs its own specification, tests and review, so it is left to a later
release, and the miss stands in ``signoff/pending`` as
``doubs_prp_eco:gatesim``.

What was not done
-----------------

* The edits rest on simulation. The proof is the equivalence of the ECO
  netlist with the patched synthesis (register by register) and with the
  patched RTL, both in ``make signoff``.
* The mutation bar of the ECO configuration is one short, as for release 1.0
  (see ``signoff/pending``).
* The power-up hazard above is not fixed, and no run of the bench plants
  state-table content at power-up.
* No run covers a div2 reset overlapped by a core reset, or a strobe during
  a reset of one domain (see the review table).
