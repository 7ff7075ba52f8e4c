Own checks at the 1.1 GHz grade's period
========================================

The own simulation checks (four-state power-up, clock sequence, scan shift,
the sequence run under the root gate monitor, and the activity windows for
idle power) had only run with ``clk_core`` at 1.0 ns. The 1.1 GHz grade
clocks it at 0.909 ns, with ``clk_div2`` at 1.818 ns and ``clk_div4`` at
3.636 ns, while ``scan_clk`` stays at 10 ns. We made every bench take the
core period and ran each check at both periods on the grade's RTL (release
1.2 with the reset-flag patch, ``make grade-src``) and on release 1.2's
routed netlist. No layout was built.

Period in the benches
---------------------

Every bench now reads ``+period_ns`` (default 1.0) and builds ``clk_core``
from half periods of whole ps that add up to the period (455 and 454 ps at
0.909 ns), as the main testbench does. A length that the specification
gives in ns stays in ns and is rounded up to whole core cycles. A count that
the specification or the block gives in edges stays in edges.

.. list-table::
   :header-rows: 1

   * - bench
     - held in ns
     - kept in cycles
   * - clock sequence
     - power-up release from the strobe (24, 24 and 48 ns), each reset of
       one domain (27, 27 and 53 cycles at 0.909 ns, 24, 24 and 48 at 1.0)
     - idle and restart windows (400, 120, 200 cycles), settle waits, strobe
       offsets
   * - four-state
     - power-up release, idle window of 4,000 ns (4,401 cycles at 0.909 ns),
       sample pacing at 122.88 Msps
     - ports' reopening bound (64 core edges), strobe delay (7 edges)
   * - scan shift
     - ``scan_clk`` at 10 ns; ``clk_core`` now runs at the period through
       the shift
     - chain lengths, 96 compared bits
   * - sequence monitor
     - reset lengths (already measured in ns)
     - 100,000 core cycle limit, divided edges
   * - activity windows
     - none of its own (bounds are sample counts of the main testbench)
     - sample counts 4,880 to 5,977 and 8,013 to 8,148

The scan shift bench used to hold ``clk_core`` low. It now keeps it running,
so a root mux that lets ``clk_core`` into the chains fails the run. The
sequence monitor already took the period through the main testbench and
only adds a ``Core period`` line to its report. The activity bench was
right as it stood.

``SIM_PERIOD_NS`` (default 1.0) gives the period to ``check-xprop``,
``check-clocks``, ``check-scan``, ``check-sequence`` and their RTL forms, and
``POWER_PERIOD`` follows it for the activity windows. The check scripts fail
when a bench does not report the period back in ps, when the value is not a
period, and when ``SEQUENCE_PLUSARGS`` carries a second ``+period_ns``.

The failing run
---------------

At 0.909 ns the clock sequence bench failed on the RTL and on the netlist:

.. code-block:: text

   sequence: at core edge 2225: free branch 3 rose 1, due 0 (0 edges after the strobe)
   ERROR: tb/clock_sequence_tb.sv:299: sequence: FAIL, 1 failed checks

Edge 2225 samples the out-of-phase strobe. The bench expected no divided
rise on the sampling edge itself, but ``prp_clocks`` gates that edge with
the phase and the registered strobe from before it, so a divided clock
rises there when the old phase gives a rise. At 1.0 ns the strobe was
sampled 2,213 edges after the first one, where the old phase had no div2
rise. At 0.909 ns the longer resets moved it to 2,218 edges, an even
offset, and div2 rose as the divider of the Doubs-PRP specification
(section Clocks) requires. The bench was wrong, not the block.

The monitor now checks the sampling edge against the previous strobe's
phase, which makes that edge an exact check rather than a fixed "no rise".
The bench also fails if the second strobe turns out to be in phase, since
its offset now depends on the period through the reset lengths.

Results
-------

Both periods, seed 1, four start states for the sequence runs. The RTL is
``build/1g1/src/rtl``, the netlist release 1.2's routed netlist and its scan
report, copied into this build folder. We ran the scripts that the targets
call, with the targets' arguments, because the netlist targets would first
build a layout in a new build folder.

.. list-table::
   :header-rows: 1

   * - check
     - period
     - RTL or netlist
     - verdict
     - key figures
   * - check-xprop-rtl
     - 1.0
     - RTL
     - PASS
     - resets released at edge 56; ``smp_tready`` 57, ``cfg_tready`` 80;
       4,000 idle edges, 491 samples, 0 refused, no unknown output
   * - check-xprop-rtl
     - 0.909
     - RTL
     - PASS
     - released at edge 61; ``smp_tready`` 62, ``cfg_tready`` 84; 4,401 idle
       edges, 491 samples, 0 refused, no unknown output
   * - check-xprop-netlist
     - 1.0 / 0.909
     - netlist
     - PASS / PASS
     - the RTL's figures at each period
   * - check-clocks-rtl
     - 1.0
     - RTL
     - PASS
     - gated edges in the resets 28/14/7, 30/15/7, 60/30/15; second strobe
       2,213 edges after the first; div2 1,306, div4 653 rises checked
   * - check-clocks-rtl
     - 0.909
     - RTL
     - PASS (FAIL before the fix)
     - 31/16/8, 32/16/8, 64/32/16; strobe offset 2,218; div2 1,309, div4 654
   * - check-clocks-netlist
     - 1.0 / 0.909
     - netlist
     - PASS / PASS (FAIL before the fix)
     - the RTL's figures at each period
   * - check-scan
     - 1.0 / 0.909
     - netlist
     - PASS / PASS
     - 8 chains, lengths 1,646 (six) and 1,647 (chains 4 and 6), 96 bits each
   * - check-sequence-rtl
     - 1.0
     - RTL
     - PASS
     - 90,771 core cycles, 0 monitor misses, 24 stops and 23 restarts a
       gated branch
   * - check-sequence-rtl
     - 0.909
     - RTL
     - PASS
     - 99,850 core cycles, 0 monitor misses, 24 stops and 23 restarts
   * - check-sequence
     - 1.0
     - netlist
     - PASS
     - 90,771 core cycles, 0 monitor misses
   * - check-sequence
     - 0.909
     - netlist
     - FAIL
     - 86,089 core cycles, 0 monitor misses, 2 bench errors (below)
   * - activity, busy window
     - 1.0
     - netlist
     - PASS
     - 40,000.0 to 48,928.0 ns, 8,928 core cycles, every gated branch
       running (8,928, 4,464 and 2,232 edges)
   * - activity, idle window
     - 1.0
     - netlist
     - PASS
     - 65,496.0 to 66,596.0 ns, 1,100 core cycles, no gated edge
   * - activity, busy window
     - 0.909
     - netlist
     - PASS
     - 39,992.4 to 48,920.6 ns, 9,822 core cycles, every gated branch
       running (9,822, 4,911 and 2,456 edges)
   * - activity, idle window
     - 0.909
     - netlist
     - PASS
     - 65,489.8 to 66,587.9 ns, 1,208 core cycles, no gated edge

The sequence run on release 1.2's netlist at 0.909 ns fails in every start
state with the reset-flag fault that the grade's third patch fixes:

.. code-block:: text

   ERROR run=sequence t=95750.0 ns: result beat 560 (slot 1): flags 00 lack the bits 20 that the reset must set
   ERROR run=sequence t=96506.3 ns: result beat 595 (slot 2): flags 00 lack the bits 20 that the reset must set

The monitor found no miss in that run. The grade's RTL passes the same run,
and it passes as well with the grade's own copy of the testbench in place of
the checkout's, with the same cycle counts. The grade's netlist does not
exist yet, so the netlist form of this check has not run on the grade.

At 1.0 ns every log and report is that of the unchanged benches, line for
line, except for the added lines (core period, second strobe offset, the
scan bench's clock line, the report's ``Core period``), the simulator's
warning lines and the run time. So every verdict and count of the released
builds' own checks stays.

Idle power from these windows
-----------------------------

We also ran the idle-power script at SS on release 1.2's routed database
with each period's activity files and the constraints at the same period
(``CORE_PERIOD_PS`` 1000 and 909). At 1.0 ns it gives the figure of the
clean ``make signoff`` run for release 1.2.

.. list-table::
   :header-rows: 1

   * - period
     - busy cells (dynamic + leakage, mW)
     - idle cells (dynamic + leakage, mW)
     - idle share at SS
   * - 1.0 ns
     - 22.1282 + 0.3376
     - 2.7182 + 0.4832
     - 14.3% (3.2015 of 22.4658 mW)
   * - 0.909 ns
     - 23.5232 + 0.3394
     - 2.9799 + 0.4832
     - 14.5% (3.4631 of 23.8626 mW)

.. code-block:: text

   PASS idle power: idle 3.4631 mW against busy 23.8626 mW at SS: 14.5 % (at most 15 %)

The clock and sequential groups grow with the clock, while the busy
window's combinational switching stays at 3.17 mW, because the work in the
window is paced by the samples. This is release 1.2's netlist clocked at
909 ps, not the grade's own netlist, which will have its own SLVT cells.

Seen to fail
------------

Each check was run once at 0.909 ns on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - four-state
     - RTL copy, ``main_valid`` of the configuration port left without reset
     - ``unknown root clock (core, div2, div4; free, idle): 1x1x00`` from
       edge 82, ``FAIL, 4381 failed checks``
   * - clock sequence
     - RTL copy, div4 gate enabled on phase 2 instead of 3
     - ``free branch 1 rose 1, due 0 (3 edges after the strobe)``, ``FAIL,
       1359 failed checks``
   * - scan shift
     - scan report copy with chain 3 given as 1,645 flops
     - ``scan: FAIL, 49 of 768 bits differ``
   * - scan shift
     - netlist copy with the root mux passing ``clk_core`` in shift mode
     - ``scan: FAIL, 391 of 768 bits differ``; the bench before this change
       passed the same netlist
   * - sequence
     - ``SEQUENCE_PLUSARGS=+expected_delay=1`` (every divided edge expected
       one core edge late)
     - 149,754 monitor misses in one start state, ``Verdict: FAIL``
   * - activity windows
     - the idle window's sample counts (8,013 to 8,148) given as the busy
       window
     - ``FAIL busy window: the idle-gated branches are not all running``
       (core free 1,208 edges, idle 0)
   * - scripts
     - ``SIM_PERIOD_NS=fast``; ``+period_ns`` in ``SEQUENCE_PLUSARGS``; the
       four-state bench before this change at 0.909 ns
     - each fails; the last with ``xprop_tb: no line with the core period of
       909 ps`` after its own PASS

Not run, and open points
------------------------

* The typical corner's idle-power run was not made at either period.
* The idle-power run takes its constraints' period from ``CORE_PERIOD_PS``,
  which ``SIM_PERIOD_NS`` does not set. The grade's build must set both.
* The sequence run at 0.909 ns takes 99,850 core cycles, 150 under the
  specification's limit of 100,000.
* ``busy.vcd`` and ``idle.vcd`` are make targets that do not depend on the
  period, so a build folder that changes ``SIM_PERIOD_NS`` must remove them.
  The grade has a build folder of its own.
* The scan check and the activity windows have no RTL form. No check was run
  on the grade's own netlist, which is not built yet.
