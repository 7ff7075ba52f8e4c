Release 1.2 at the 1.1 GHz grade's period
=========================================

The 1.1 GHz grade clocks ``clk_core`` at 909 ps, ``clk_div2`` at 1,818 ps
and ``clk_div4`` at 3,636 ps, with setup uncertainties of 27.3, 54.6 and
109.1 ps and 10 ps of hold (``signoff/doubs_prp_1g1.limits.toml``). Port
delays stay in nanoseconds. Before the grade is built again from synthesis,
we timed release 1.2's routed database with its constraints at that period,
to see which paths miss, by how much and why, and to plan the fixes. No
layout was built and no database was changed.

The session
-----------

``make eco2-grade-timing`` runs ``scripts/grade_timing.tcl`` in the layout
tool once for each mode (``func``, ``shift``) and corner (SS, FF), with the
committed constraints and ``CORE_PERIOD_PS`` set to ``GRADE_PERIOD_PS``
(909 by default). Each session reads the three thresholds of one corner,
the macros' views, release 1.2's routed database and the parasitics of
release 1.2's sign-off run (``parasitics/SS.spef`` and ``FF.spef``, which
were extracted from the same DEF). The SPEF is read before the constraints,
whose port budgets take the registers' mean clock arrival, and again after
them. The reports go to ``reports/grade_909/``: slack by capture clock, by
crossing, by port group and by class of unit and function, each failing path
with its figures, the failing cone, and the exceptions as the timer reads
them.

We took the sign-off run's parasitics because the layout tool's own
extraction of the same database, with the via resistances of the sign-off
extraction, read the setup WNS at SS 9.0 ps worse (+24.6 against +33.7 ps at
1,000 ps) and moved most endpoints by 1 to 2 ps. The tool's timer also times
the inputs of a gate that carry one signal as switching together, where the
sign-off timer takes them one by one; that made some paths up to 26 ps
slower, and the tools' timer settings now turn it off.

At 1,000 ps (``make eco2-grade-timing GRADE_PERIOD_PS=1000``) the session
gives the sign-off run's figures:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - sign-off run
     - session
   * - setup, func, SS
     - +33.67
     - +33.63
   * - hold, func, SS
     - +29.63
     - +29.63
   * - setup, func, FF
     - +320.89
     - +310.65 (a port path)
   * - hold, func, FF
     - +13.02
     - +13.04
   * - setup, shift, SS / FF
     - +928.41 / +957.73
     - +928.41 / +957.72
   * - hold, shift, SS / FF
     - +29.63 / +13.02
     - +29.63 / +13.04

We also compared every endpoint (55,083 setup and hold ends in each mode and
corner) with the sign-off run's list. Every register-to-register end agrees
within 1.3 ps, but for 60 setup ends at SS behind ``u_sample_in.count[0]``
and ``u_loops.state[4]``, which read up to 12.8 ps slower and have 990 ps of
slack or more. Paths that start or end at a port read up to 30.2 ps worse
and up to 7.4 ps better than in the sign-off run. The port budgets count
from a reference register that the sign-off command's SDC procedure picks
from the timer's arrivals, and the two timers pick different registers for
some budgets and credit the common clock path differently on them (the hold
check from ``res_tready`` to ``u_report.next_valid`` gets no reconvergence
credit in our session, 30 ps). Every port path of the grade passes by 100
ps or more in setup, so the port figures below are ours, not sign-off's.

Slack at 909 ps
---------------

Only paths that launch and capture on ``clk_core`` fail, all at SS. Hold
does not depend on the period here and stays as released.

.. list-table::
   :header-rows: 1

   * - paths (functional mode)
     - setup SS: WNS, TNS (ps)
     - failing of endpoints
     - hold FF (ps)
     - setup FF (ps)
     - hold SS (ps)
   * - captured by ``clk_core``
     - -54.7, -3,932.8
     - 135 of 18,377
     - +13.0
     - +222.3
     - +29.6
   * - captured by ``clk_div2``
     - +75.6, 0
     - 0 of 2,624
     - +14.2
     - +237.1
     - +47.8
   * - captured by ``clk_div4``
     - +164.0, 0
     - 0 of 6,542
     - +13.4
     - +454.1
     - +49.3
   * - core to core
     - -54.7, -3,932.8
     - 135 of 18,363
     - +13.0
     - +347.1
     - +29.6
   * - div2 to core
     - +129.5, 0
     - 0 of 901
     - +26.9
     - +507.0
     - +58.5
   * - div4 to core
     - +54.1, 0
     - 0 of 787
     - +25.8
     - +418.3
     - +64.1
   * - core to div2
     - +75.6, 0
     - 0 of 2,617
     - +14.2
     - +453.2
     - +47.8
   * - core to div4
     - +164.0, 0
     - 0 of 6,474
     - +13.4
     - +454.1
     - +49.3
   * - div2 to div4
     - +272.9, 0
     - 0 of 1,019
     - +24.2
     - +930.3
     - +78.0
   * - div4 to div2
     - +863.6, 0
     - 0 of 76
     - +28.7
     - +1,331.7
     - +86.8
   * - div2 to div2, div4 to div4
     - +590.4, +1,067.7
     - 0 of 2,608, 0 of 6,461
     - +14.2, +13.4
     - +1,137.0, +2,318.2
     - +47.8, +49.3
   * - from input ports
     - +122.3, 0
     - 0 of 351
     - +16.8
     - +237.1
     - +49.7
   * - to output ports
     - +100.0, 0
     - 0 of 77
     - +42.4
     - +222.3
     - +99.8
   * - macro reads, macro writes
     - +629.3, +368.2
     - 0 of 992, 0 of 1,112
     - +141.6, +14.0
     - +634.5, +610.2
     - +112.1, +86.5

In the shift mode every register is on ``scan_clk`` and nothing fails: setup
+837.4 ps at SS (the reset pins' bound of one core period; +7,240.8 ps among
registers), +866.7 ps at FF, hold +29.6 ps at SS and +13.0 ps at FF.

The failing classes
-------------------

The 135 failing endpoints fall into five classes. The figures are those of
the worst path of each class at SS: cells after the launching register and
their thresholds, the launching flop, the wire delay within the data time
(from the launching clock pin), and the clock, as the late launch latency,
the early capture latency, the credit for the common part of the tree and
the net cost.

.. list-table::
   :header-rows: 1

   * - class
     - failing, WNS, TNS (ps)
     - worst path
     - cells R/L/SL, launch
     - wire of data (ps)
     - clock: launch, capture, credit, cost (ps)
   * - derotator multiplier (``*_3`` partial products, ``dr_i``, ``dr_q``)
     - 42 of 222, -54.7, -1,249.9
     - ``cosine_2[9]`` to ``qc_high_3[22]``
     - 27: 0/18/9, SDFHx1 L
     - 6.9 of 901.6 (0.8%)
     - 266.6, 226.6, 23.7, 16.3
   * - Farrow multiply-add (``farrow[*]`` stages 4 to 10)
     - 84 of 854, -54.3, -2,468.9
     - ``mu_pipe[8][9]`` to ``farrow[0].t1_high_9[26]``
     - 28: 0/8/20, SDFHx4 SL
     - 5.6 of 889.8 (0.6%)
     - 265.6, 226.1, 23.7, 15.8
   * - position accumulator (one-cycle loop)
     - 3 of 32, -45.1, -78.2
     - ``position[8]`` to ``position[31]``
     - 25: 0/16/9, SDFHx1 R
     - 4.1 of 877.2 (0.5%)
     - 268.0, 227.3, 23.7, 17.0
   * - first step of a satellite (``u_sequencer.sw_*`` into ``first_phase``,
       ``first_freq``)
     - 4 of 80, -45.9, -114.7
     - ``u_sequencer.sw_freq[25]`` to ``first_phase[39]``
     - 25: 0/14/11, SDFHx1 R
     - 3.9 of 881.1 (0.4%)
     - 268.4, 229.2, 23.7, 15.5
   * - correlator lanes
     - 2 of 3,520, -14.0, -21.1
     - ``sum_a_s2[15]`` to ``g_lane[6].u_lane.acc_q[25]``
     - 15: 10/4/1, SDFHx1 R
     - 6.7 of 840.7 (0.8%)
     - 269.3, 227.6, 18.2, 23.5

The paths that pass closest, for the record:

.. list-table::
   :header-rows: 1

   * - class
     - setup SS (ps)
     - worst path
     - cells R/L/SL, wire, clock cost (ps)
   * - NCO phase accumulator (one-cycle loop)
     - +17.3
     - ``phase[0]`` to ``phase[39]``
     - 20: 0/12/8, 4.6, 14.3
   * - frequency accumulator
     - +17.0
     - ``freq[0]`` to ``freq[39]``
     - 20: 0/17/3, 4.3, 7.2
   * - div4 staged parameters into the core
     - +54.1
     - ``u_predictor.stage_start[8]`` to ``u_sequencer.over_limit[47]``
     - 24: 0/2/22, 5.3, 34.1
   * - core into the div2 replica writer
     - +75.6
     - ``u_replica.u_reader.run_live`` to ``u_replica.u_writer.main_data[3]``
     - 14: 7/1/6, 16.6, 23.9
   * - div2 sample words into the core
     - +129.5
     - ``u_sample_in.word_req`` to ``u_ring.buffer_data1[1]``
     - 12: 8/3/1, 34.8, 19.9
   * - SRAM writes, reads (10% derate)
     - +368.2, +629.3
     - ``u_replica.write_enable`` to ``u_buffer1.u_mem/addr_in[2]``
     - 3: 3/0/0, 7.6, 55.1 (the macro clocked early on purpose)
   * - ports in: sample, stream, strobe, scan
     - +602.1, +1,121.2, +163.0, +122.3
     - ``scan_in[2]`` to ``u_accum.lane_q[4]/SI``, in the func mode's 500 ps
       budget on ``clk_core``
     - 3: 3/0/0, 20.3, from the port
   * - ports out: sample, stream, scan
     - +666.0, +1,404.1, +100.0
     - ``u_report.rp_addr[6]`` to ``scan_out[5]``, in the same budget
     - 2: 2/0/0, 15.3, 30.3

Hold at FF is the same in both modes, +13.0 ps on a scan hop in the
correlator (``g_lane[8].u_lane.carry_q[0]`` to ``sum_b_neg_s2[30]/SI``). By
class the data pins hold +29.2 (derotator), +15.9 (Farrow), +36.1
(position), +39.2 (phase), +21.4 ps (lanes); the SRAM writes +14.0 ps against
the macros' 50 ps, and the ports +15.6 ps or more.

The two worst paths share their clock root down to
``clkbuf_2_2_0__0033_`` and then take different leaf buffers::

     74.1  340.7 v u_derotator.cosine_2[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     38.8  716.8 v u_derotator._08535_/Y (MAJx2_ASAP7_75t_L)
     37.8  754.7 v u_derotator._08538_/Y (MAJx2_ASAP7_75t_L)
     ... three more MAJx2, then eleven AOI, OAI, FA and XNOR cells
    -27.3 1108.3   clock uncertainty
     23.7 1132.1   clock reconvergence pessimism
    -18.5 1113.5   library setup time
    -54.7   slack (VIOLATED)

     49.8  315.4 v u_resampler.mu_pipe[8][9]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     26.4  905.8 ^ u_resampler._11035_/Y (MAJx2_ASAP7_75t_SL)
     25.5  931.3 ^ u_resampler._11036_/Y (MAJx2_ASAP7_75t_SL)
     ... three more MAJx2
     26.5 1034.2 ^ u_resampler._11040_/Y (MAJx2_ASAP7_75t_SL)
     ... an AO21, an FA and two MAJx2
     10.8 1155.4 ^ u_resampler._11056_/Y (XNOR2x1_ASAP7_75t_SL)
    -30.5 1101.1   library setup time
    -54.3   slack (VIOLATED)

The position accumulator and the correlator lane are carry chains of full
adders (``u_resampler._10737_`` to ``_11178_``, FAx1 and MAJx2; the lane's
FAx1 cells RVT at 54 to 62 ps each). The worst hold path::

     36.4  172.6 v u_correlator.g_lane[8].u_lane.carry_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.1  172.7 v u_correlator.sum_b_neg_s2[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     10.0  169.6   clock uncertainty
    -17.8  151.8   clock reconvergence pessimism
      7.8  159.6   library hold time
     13.0   slack (MET)

Every failing path is logic. The wires take under 1% of the data time, and
the clock costs 15 to 17 ps of the 45 to 55 ps miss (23.5 ps on the lane):
the launch latency at SS is about 266 ps late and the capture about 227 ps
early, and the common part of the tree gives back about 24 ps. On the
derotator path about 8 ps of the 16 ps are the two leaves' own difference
and the rest the 5% derate on the 80 to 95 ps of tree below the branch
point. The logic is 25 to 28 cells deep, with runs of six ripple carry cells
(MAJx2) in both multipliers, and is already LVT and SLVT in the multipliers
and accumulators. The lane's carry chain is mostly RVT.

The plan
--------

We tried the fixes on the database in the session only (``make
eco2-grade-slvt``): every logic cell with a failing output at SS in the
functional mode (2,304 cells, of which 1,495 are RVT or LVT) takes its SLVT
twin, and all four sessions run again. Registers keep their threshold: with
the cone's 278 registers swapped too, hold at FF fell to +1.8 ps on scan hops
in both modes, because an SLVT flop clocks out sooner.

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - setup SS after the swap (ps)
   * - derotator multiplier
     - SLVT on the cone's logic
     - +13.4
   * - Farrow multiply-add
     - SLVT on the cone's logic, then 15 ps more capture latency on the six
       registers still short, or stronger carry cells
     - -12.1 on 6 ends (``t2_low_7[25,26]``, ``t2_high_7[26]``,
       ``t1_high_9[26]``)
   * - position accumulator
     - SLVT on the cone's logic (a one-cycle loop, so no useful skew)
     - +56.1
   * - first step
     - SLVT on the cone's logic
     - +34.8
   * - correlator lanes
     - SLVT on the two lanes' carry chains; LVT may do (not tried)
     - +30.5
   * - phase and frequency accumulators
     - none; the new synthesis must keep them at +17 ps or better
     - +17.3, +17.0
   * - crossings, SRAM paths, ports
     - none; the div4 staging registers keep their tree balanced against the
       core tree, since that crossing already pays 34 ps of clock
     - +54.1 and up

After the swap the functional mode fails on 6 endpoints at SS (WNS -12.1
ps, TNS -36.0 ps), all in the Farrow multiply stages, and hold stays +13.0
ps at FF in both modes. Each of the six registers has 355 ps or more of setup
slack on the paths it launches and 51 ps or more of hold slack at FF on its
data pin, so 15 ps of extra capture latency on those six leaves fits within
the specification's 80 ps of skew (29.5 ps in the core domain now). The grade
is synthesized again at 909 ps, which rebuilds these adders for the shorter
period; release 1.0's synthesis report already gave -67.5 ps for the same
class (``u_derotator.qs_low_3[22]``) against its own estimate at 1,000 ps
with its 10% late derate, so we keep the physical steps in the plan rather
than count on synthesis alone.

SLVT share and idle share:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with the cone's logic on SLVT
   * - SLVT cells (limit 32%)
     - 3,016 of 60,090 (5.0%)
     - 4,511 (7.5%)
   * - standard-cell leakage at SS (TT)
     - 0.482 mW (0.062 mW)
     - 0.615 mW (+0.134 mW)
   * - idle share at SS, 1.1 GHz (estimate)
     - 14.1%
     - 14.5%

The leakage is the state-independent value of each cell in the Liberty of
its corner, summed over the placed cells. The cone's 2,304 cells leak 0.088
mW at SS and would leak 0.222 mW as SLVT. The idle share of release 1.2 was
then measured at SS by the own check (``make check-idle-power``, run record
"Testbench at the 1.1 GHz grade's period"): 3.2018 of 22.4651 mW, 14.25%,
with 2.7186 and 22.1275 mW dynamic and 0.4832 and 0.3376 mW leakage in the
idle and busy windows. For the grade we scaled the dynamic parts by 1.1 for
the clock and kept the leakage: 3.474 of 24.68 mW, 14.1%. With the swap's
0.134 mW more leakage in both windows, 14.5%. The idle share reaches 15% at
about 0.20 mW of added leakage at 1.0 GHz and 0.27 mW at 1.1 GHz, so the
swap spends half of the headroom. These grade figures rest on a
scaling of measured ones, so they are estimates.

No class needs an RTL change by this measure. After the swap, the logic
alone (data time less wire, from the launching clock pin, with the launching
flop on its own threshold) fits within 909 ps less the setup uncertainty and
the setup time in every class, but the Farrow multiply-add has little left
for the clock:

.. list-table::
   :header-rows: 1

   * - class
     - logic after the swap (ps)
     - 909 - 27.3 - setup time (ps)
     - left for wire and clock (ps)
   * - Farrow multiply-add
     - 835.8
     - 851.2
     - 15.4 (needs 4.9 + 22.6 today)
   * - derotator multiplier
     - 818.5
     - 851.1
     - 32.6
   * - first step
     - 795.4
     - 850.9
     - 55.5
   * - correlator lanes
     - 793.7
     - 842.9
     - 49.2
   * - position accumulator
     - 771.7
     - 849.0
     - 77.3

If the clock and sizing steps do not recover the Farrow's last 12 ps, the
remaining step is another pipeline stage in the Farrow multiplies, and that
is an RTL change, which the grade does not allow.

Exceptions at 909 ps
--------------------

Each session writes what the timer holds of the exceptions
(``reports/grade_909/*.rpt``, lines CLOCK to SETUP). We read every one in
both modes:

* ``set_max_delay`` of one core period (909 ps) with
  ``-ignore_clock_latency`` from ``rst_core_n``, ``rst_div2_n`` and
  ``rst_div4_n``. The reason holds: in both modes each pin's only timed
  endpoint is its own synchronizer's first stage
  (``u_clocks.u_sync_core.stage1``, ``u_sync_div2.stage1``,
  ``u_sync_div4.stage1``), with 837.4 to 841.3 ps of slack at SS and 866.7
  to 871.9 ps at FF.
* ``set_false_path -hold`` from the same pins: no hold path starts at them in
  any session.
* ``set_case_analysis`` on ``test_mode`` and ``scan_en``. In the functional
  mode ``test_mode`` = 0 reaches the root mux (``u_select/A2`` = 0, so
  ``clk_core`` passes) and the test enables of the six root gates and the
  nine macro capture gates, and the 13,179 clock pins of registers and
  macros split 8,835 core, 1,238 div2 and 3,106 div4. ``scan_en`` = 0 turns
  off the registers' check arcs on SI (52,680). In the shift mode
  ``test_mode`` = 1 puts all 13,179 on ``scan_clk`` and ``scan_en`` = 1
  turns off the arcs on D. Neither reason depends on the period.
* The generated clocks: ``clk_div2`` 1,818 ps and ``clk_div4`` 3,636 ps,
  each high for 454.5 ps (one core high phase), as ``-edges {1 2 5}`` and
  ``{1 2 9}`` give.

There are no multicycle paths and no false paths or clock groups between
clocks. Every direction among the three functional clocks has timed paths
(table above), and the timer's own check lists as unconstrained only the
three synchronizer inputs, which the reset bound times, and, as inputs
without a delay, the reset pins and the other mode's clock port. No crossing
is untimed.

What was not run or checked
---------------------------

* No layout was built. The SLVT swap was made in the session only, without
  legalization, extraction or repair, and the extra capture latency on the
  six Farrow registers and the stronger carry cells were not tried. The
  slack around those six registers came from one-off queries in the same
  session; the hold of their scan inputs under a later clock was not read.
* The port figures are our session's, up to 30 ps away from the sign-off
  timer's (see above). The sign-off command was not run at 909 ps.
* The grade's idle share at SS is scaled from release 1.2's measurement at
  1.0 GHz, not measured at 1.1 GHz. The LVT
  option for the correlator lanes and synthesis at 909 ps were not run.
* The macros have typical views only, so the SRAM path figures are
  estimates.
* The leakage at TT came from one run of the same script with the typical
  libraries and the sign-off run's ``TT.spef``, outside the make target.
