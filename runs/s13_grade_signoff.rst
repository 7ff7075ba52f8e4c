Sign-off of release 1.3
=======================

Release 1.3, the 1.1 GHz grade, was signed with its own configuration
(``signoff/doubs_prp_1g1.toml``): the grade's limits, both modes at
``CORE_PERIOD_PS`` = 909, and a frozen start of release 1.2's routed DEF
whose ports, pins, pin order and outline it keeps. Then one ``make
signoff`` in a clean checkout of commit edcb896 built releases 1.0 to 1.3
from an empty build folder and signed the four.

The recording run
-----------------

``signoff run signoff/doubs_prp_1g1.toml --record`` on the grade's build of
commit 5fb3b1a took 36 min at ``-j 4``:

.. code-block:: text

   SIGNOFF OPEN doubs_prp_1g1 (not signed off): 28 passed; open: mutants;
   not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_symbol_cycles=8264 bench_switch_cycles=9 synth_cells=55351
   die_area_um2=36065 core_area_um2=34411 cell_area_um2=9652.1
   wire_length_um=3.497e+05 power_mw=74.249 period_ns=0.909
   setup_slack_ns=0.014548 hold_slack_ns=0.005116 timed_endpoints=55086

.. list-table:: Worst slack by mode and corner (sign-off timer, ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +14.5 (``farrow[0].t1_high_9[25]``)
     - +36.5
   * - func, FF
     - +229.9 (``scan_out[5]``)
     - +11.5 (``u_accum.occ_info[27]``, scan input)
   * - shift, SS
     - +658.4
     - +34.2
   * - shift, FF
     - +792.6
     - +5.1 (``u_accum.occ_info[27]``, scan input)

The flow's own last report read setup +10.1 ps at SS and hold +13.1 ps at
FF in the functional mode, so the flow is 4.4 ps pessimistic in setup here,
with the sign-off timer's settings. The shift mode's hold at FF, +5.1 ps
on a scan hop, is not seen by the flow, which times the functional mode
only; release 1.2 had +13.0 ps there. Electrical checks pass (``test_mode``'s
loads are buffered by unit, after a trial read 355 ps of slew at the replica
buffers' clock gates against 320 ps). The IR drop is 1.65% on VDD and 1.73%
on VSS (12.1 mV), with the limits' macro power of 3.3 mW for every 256x128
and 256x64 macro and 1.1 mW for the state table. The mutation score is 25 of
30; the survivors are those of releases 1.0 to 1.2 under new numbers, none
in the lines of the reset-flag fix (``signoff/pending``).

The clean run
-------------

``make signoff`` in a clean clone of commit edcb896, with an empty build
folder and ``THREADS=4``, took 117.7 min. It built releases 1.0 to 1.3, ran
the three 1.0 GHz configurations side by side, then the grade's beside the
releases' own checks, then the grade's own checks. The routed DEFs are
byte for byte those of the build that was recorded, and the three released
ones those of the earlier clean runs:

.. code-block:: text

   2e127181cbdbcba49753e30401b283be  build/doubs_prp/route/doubs_prp.def
   86e9201b82651b40715a2a1b9c2b017e  build/doubs_prp_eco/route/doubs_prp.def
   da8705d5b056bcd8168fe96163bd8453  build/doubs_prp_eco2/route/doubs_prp.def
   6cba0fb9bb6e9e16dccc90bcc5ce4092  build/doubs_prp_1g1/route/doubs_prp.def

.. code-block:: text

   SIGNOFF OPEN doubs_prp (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN doubs_prp_eco (not signed off): 28 passed; open: mutants, gatesim
   SIGNOFF OPEN doubs_prp_eco2 (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN doubs_prp_1g1 (not signed off): 28 passed; open: mutants

The grade's record check compared its 17 figures with the committed row and
passed. The lock check is not applicable in a clone outside the project's
workspace, where the locked files are not found. ``make signoff`` fails on
the four OPEN verdicts alone: every own check passed on the four databases.
On the grade, at 0.909 ns:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 8 chains (1,646 or 1,647 flops), 96 bits each compared, ``clk_core``
       running at 909 ps through the shift
   * - four-state power-up
     - 4,401 idle core edges, 491 samples offered, none refused
   * - clock sequence
     - divided rises checked: div2 1,309, div4 654
   * - clock and reset sequence, routed netlist
     - 99,850 core cycles from each of four starts, no monitor miss
   * - clock trees, SS
     - insertion 280.8, 287.6, 280.2 ps; skew 49.5, 40.1, 32.2 ps; worst
       crossing 56.4 ps
   * - clock trees, FF
     - insertion 168.9, 171.8, 166.6 ps; worst crossing 34.6 ps
   * - idle share
     - 14.2% at SS (3.32 of 23.42 mW), 13.0% at TT
   * - SLVT share
     - 679 of 60,343 cells, 1.1%
   * - floorplan and scan
     - pass
   * - equivalence of the routed netlist
     - equal to its synthesized netlist register by register and to its RTL

Releases 1.0, 1.1 and 1.2 keep their figures: idle share at SS 14.2, 14.2
and 14.3%, and the rest as in the README.

What was not checked
--------------------

The grade's views were checked at the top level only by one path of each
port group at each corner. The flow was not run with another layout tool.
The IR drop is computed at the sign-off command's typical power corner.
