Closure of the mutation bar, reset evidence and release 1.0
===========================================================

The frozen block passed every sign-off check but the mutation bar (23 of 30
caught over all modules, 26 needed). The results after a single-domain reset
were checked only for structure and flags, the routed netlist had no
equivalence proof of its own, and the hand-off lacked the netlist simulation
report. The design did not change in this round: the RTL is still that of
commit 705ea29, and the tests, documents, checks and hand-off views changed.

Mutation bar
------------

We reran each survivor's run with its mutant and read where it acts.

* Survivor 6 inverts bit 1 of the frequency rate at a satellite's first
  sample. The phase then drifts by about 4,000 units of 2^-40 turn over a
  symbol, and the sine table steps every 2^30 units, so a real satellite
  almost never shows it. The smoke case now has a third satellite with no
  Doppler whose phase lies 1,000 units below a table step. The drift moves
  the table index on 453 of its 1,024 samples, and five runs catch it.
* Survivor 7 holds the shadow shift of the first lane quarter high during a
  core reset. It shows only when a core reset falls into the transfer of a
  slot's lane sums. A sweep of 40 seeded reset_min runs met that in three.
  The specification now defines those sums (Doubs-PRP specification,
  section Resets): the lane in transfer is added once more for each lost
  step, and the last lanes are not added. The reset_core run times one core
  reset into slot 3's transfer from its stamps and checks the sums. The
  design gives lane 6 repeated five times; the mutant gives every fourth lane
  and then zeros.
* The other five change no port in any legal run (see ``signoff/pending``).
  A check of stamp lag across the workload's idle restart was tried for the
  idle-gating enable and dropped, because stamps count on the free branch as
  specified, so the check failed on the design itself. A sweep of 150 seeded
  reset and back-pressure runs gave result streams identical to the design's
  for all five.

.. list-table::
   :header-rows: 1

   * - draw
     - before (sign-off run 2)
     - after (this run)
     - bar
   * - all modules
     - 23 of 30
     - 25 of 30
     - 26
   * - control logic
     - 19 of 20
     - 19 of 20
     - 14

Reset evidence
--------------

Each of reset_core, reset_div2 and reset_div4 now ends as firmware restarts
the block after a fault (Doubs-PRP interface, section Resets): a stop, the
flags cleared, new start numbers, a schedule whose ``first_abs`` is moved back
by the refused sample beats (10, 7 and 0 in these runs), and the run. The
results of that schedule are compared beat by beat with the model's (1,120
beats). The two reset_min runs hold 42 minimum-length resets each: every
domain alone, the pairs and all three, asserted at each core offset from a
div4 and a div2 transfer, with an access waiting on every port behind the
reset. They end with a compared restart and the full-reset replay. All twelve
runs together take about 7 s in the sign-off command.

Netlist sequence and equivalence
--------------------------------

``make check-sequence`` runs the testbench's sequence test on the routed
netlist with zero delay, from four random start states, and writes the
second hand-off report. An excerpt::

    Run length: 90771 core cycles (limit 100000), 2048 scan_clk cycles, 111271.0 ns
      branch     after strobe   free phase   shift mode   shortest  stops  restarts
      core free         90761           10         2048          1      -         -
      core idle         70071            9         2048          -     25        24
      div2 free         45380            5         2048          2      -         -
      div2 idle         35035            4         2048          -     25        24
      div4 free         22689            2         2048          4      -         -
      div4 idle         17517            2         2048          -     24        23
    Strobes: 1 in phase, 1 out of phase, 1 first after power-up or scan exit
    Monitor misses: 0
    Verdict: PASS

The scan shift runs with ``clk_core`` stopped, so the 100,000-cycle limit
counts core cycles and the run's simulated time is 111 us.

``make equivalence-route`` proves the routed netlist equal to the synthesized
netlist register by register (13,173 pairs, scan_en held at 0) and equal to
the RTL with registers free. A single proof from the RTL with registers
paired did not finish: the flops hold the complement of their data, and
synthesis drops 131 register bits that no output reads.

make signoff from a clean checkout
----------------------------------

We ran ``make signoff THREADS=4 SIGNOFF_JOBS=4`` in a fresh clone of commit
2a1a491 with an empty build folder. It took 63 minutes. The sign-off command
gave::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN doubs_prp (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The layout figures equal those of sign-off run 2: setup +33.7 ps at SS, hold
+13.0 ps at FF in both modes, IR drop 1.50%, 60,012 placed cells, die
36,065.1 um2 (the outline goal, 36,060 to 36,070). Every own check passed:
scan shift, four-state power-up, clock sequence, the netlist sequence above,
clock trees and crossings (worst crossing 48.5 ps at SS), idle power (12.5%),
SLVT, floorplan, the routed-netlist equivalence and the hand-off views with
the top-level port check. The target ends with ``FAIL signoff`` only because
it counts SIGNOFF OPEN as a miss.

Release run
-----------

Then ``signoff run signoff/doubs_prp.toml --release`` ran once on the same
build (34 minutes). At a release nothing may be open, so the pending row no
longer holds the mutation bar back::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL doubs_prp (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the same figures. Release 1.0 is therefore
handed off from this routed database as not signed off.

Not checked
-----------

* The sign-off command's rtl check rests 419 of 40,667 compare points on
  20,000 random cycles.
* No test shows a reset shorter than the minimum length failing: the design
  has margin, and no check measures reset length.
