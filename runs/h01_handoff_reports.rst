Hand-off reports and views
==========================

The crossing report gave skew by direction but no paths, and a direction
without a timed path would have printed zero skew. The hand-off constraints
were plain copies of the project's, which source the sign-off installation
for their port budgets, so the top could not read them on its own. The
figures below come from ``make check-clock-tree`` and ``make views`` with
the scripts of commit 57fe7df on the routed database of run 4, without
rerunning any layout stage.

Crossing report
---------------

Each corner's session now also writes the worst register-to-register setup
and hold path of every direction. Paths into output ports are no longer
counted as crossings, which took one clk_div2 > clk_core and four
clk_div4 > clk_core endpoints (all at ``scan_out``) out of the counts. An
excerpt of ``crossings.rpt``::

    corner launch > capture         bound  timed paths  path skew min     max
    SS     clk_core > clk_div2       43.2          327          -17.7    13.8
    SS     clk_core > clk_div4       48.5           79           -6.9     8.3
    SS     clk_div2 > clk_core       43.2          901          -15.5    18.6
    SS     clk_div2 > clk_div4       35.4         1017           -9.5     6.1
    SS     clk_div4 > clk_core       48.5          783           -8.5     6.1
    SS     clk_div4 > clk_div2       35.4           76           -6.1    15.1

    corner launch > capture      check     slack  start point, end point
    SS     clk_div4 > clk_core   setup    +139.1  u_predictor.stage_start[8]$_DFFE_PP_/QN
                                                  u_sequencer.over_limit[47]$_DFF_P_/D
    FF     clk_core > clk_div4   hold      +20.0  u_ring.tag1_entry[0]$_DFF_P_/QN
                                                  u_loops.divisor[20]$_DFFE_PP_/SI

The worst crossing slacks over both corners:

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - direction
     - slack (ps)
   * - setup
     - SS
     - clk_div4 > clk_core
     - +139.1
   * - hold
     - SS
     - clk_div2 > clk_core
     - +63.5
   * - hold
     - FF
     - clk_core > clk_div4
     - +20.0

Every direction has timed paths at both corners. The skew figures did not
change, and the check passes (worst crossing 48.5 ps at SS, limit 80 ps).

Hand-off constraints
--------------------

The generated SDCs name the reference register that the routed database
gives for each clock (``u_accum.lane_q[24]`` for clk_div2,
``u_report.res_tdata[63]`` for clk_div4, ``u_ring.window2[115]`` for
clk_core), 247.3 to 252.6 ps after the clock port at SS. The first check read
them in OpenSTA with the sign-off installation hidden and found every
register on the free core branch unclocked, and in the shift mode every
register. OpenSTA takes the constant test enable of each clock gate, and the
tied enable of the free core gate, as stopping the gate's clock. The check
now cuts those pins in its own session, and the integration notes tell the
top to do the same. After that, 223 ports are timed in each mode and no
object is unmatched.

Top-level port timing
---------------------

The first top-level run used an ideal ``clk_core``. The timer then dropped
the model's clock tree path, and output hold missed on every group at SS
(down to -138.2 ps at ``res_tdata[48]``) while the input setup slacks were
about 205 ps worse than flat. With ``clk_core`` propagated into the model
the slacks come within about 30 ps of the block's own flat figures:

.. list-table::
   :header-rows: 1

   * - path at SS
     - flat, block
     - top, ideal clk_core
     - top, propagated
   * - ``smp_tvalid`` setup
     - +775.8
     - +567.9
     - +773.4
   * - ``smp_tready`` setup
     - +840.5
     - +1,079.1
     - +809.9
   * - ``smp_tready`` hold
     - +101.3
     - -120.0
     - +85.6

The lowest slack of the check is +7.8 ps (``cfg_tdata`` hold at FF), because
the neighbors' clocks take the whole spread of the model's clock tree path.

Not run
-------

``check-sequence`` comes from another branch. To try ``make views`` here it
was given a stand-in rule that wrote a placeholder report, which was deleted
afterwards, so the copy of the real report was not exercised. The views of
the final routed database have not been written yet.
