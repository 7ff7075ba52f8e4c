Doubs-PRP integration notes
===========================

Doubs-PRP is handed to the modem top level as one hard block on ASAP7. The
die is 231.498 x 155.790 um with its origin at the lower-left corner, it holds
nine SRAM macros and about 60,000 logic cells, and its core clock runs at
1.0 GHz. Signals are routed on M2 to M7 inside the block, and the supply
straps use M8 and M9. The ports and their protocols are specified in the
Doubs-PRP interface document.

Views
-----

``make views`` writes every view from the routed database into
``build/doubs_prp/views/``. The routed database and DEF stay in
``build/doubs_prp/route/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``doubs_prp.lef``
     - Abstract, class BLOCK. Signal pins keep their own shapes on M4 and M5,
       VDD and VSS their straps on M8 and M9. Every layer that the block
       uses, M1 to M9 and the threshold implants, is obstructed over the
       whole die.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Timing model of the functional mode, one cell ``doubs_prp`` in the
       libraries ``doubs_prp_ss`` (0.63 V, 100 C) and ``doubs_prp_ff``
       (0.77 V, 0 C). Setup and hold of every input against ``clk_core``,
       clock-to-output arcs, the clock insertion delay (minimum and maximum
       clock tree path), pin capacitances and the minimum period.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Parasitics of every routed net, for flat timing.
   * - ``doubs_prp.v``
     - Netlist, without tap, decap and filler cells.
   * - ``doubs_prp.gds``
     - Copy of the routed GDS. The SRAM macros are empty cells, as the kit
       has no layout for them.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - Constraints of the functional and the scan shift mode. Both source the
       sign-off command's ``sdc.tcl``, which places the port delays at the
       mean clock arrival of the block's registers.
   * - ``doubs_prp_pins.csv``
     - Pin order (see Pins).

Each corner's model and SPEF are written in a session of their own with only
that corner's libraries loaded, because with both loaded the fast model can
take the slow corner's clock-to-output and so hide hold misses at the top.
The models are written from a copy of the functional constraints without
``set_driving_cell``, because the model would otherwise count the clock
port's driver into every arc. The copy is made in ``build/`` at run time.

Note the following when using the views:

* The clock-to-output arcs and clock tree paths of the models carry no OCV
  derate, and the top applies its own to them. The setup and hold checks at
  the inputs and the minimum period already include the block's derates
  (5%, and 10% on the macros).
* The kit has one set of extraction rules, so both SPEF files hold the same
  wires and differ only in node numbering. Corners differ by their Liberty.
* Scan shift has no timing model. The shift mode is timed flat with the
  netlist, the SPEF and ``doubs_prp_shift.sdc``.
* ``make views`` ends with a check in OpenROAD: the LEF and both Liberty
  files load, each Liberty cell has exactly the LEF's 227 signal pins with
  the same directions, and the pin order lists them all.

Supply
------

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
   * - ``VDD``, ``VSS``
     - M8
     - 7 each, horizontal, 1.6 um wide, 21.6 um pitch, from x = 2.16 to
       229.338 um
   * - ``VDD``, ``VSS``
     - M9
     - 11 each, vertical, 1.6 um wide, 21.6 um pitch, from y = 2.151 to
       153.639 um

The top's grid must land on these straps, since every other metal over the
block is obstructed. There is one supply domain.

For the static IR drop the block assumes 3 mW for each core-clock macro
and 1 mW for each other macro (Doubs-PRP specification, section Memories).
The analysis keys macro power by LEF cell, so all four ``fakeram_256x64`` (two
replica buffers on the core clock, two accumulation banks on clk_div2) are
taken at 3 mW, which overstates the drop. The specification's 3% a rail is
shared between the block and the top, because their drops add. Under these
assumptions the sign-off run read 1.50% (10.5 mV) inside the block, so the
top's grid must keep its own drop at the block's pins within the remaining
1.50%.

Clocks and strobe
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk_core``
     - pin, from the modem clock controller
     - 1 ns
     - every functional clock of the block is derived from it
   * - ``clk_div2``
     - block, divide by 2
     - 2 ns
     - sample and replica ports (the DFE's half-rate bus)
   * - ``clk_div4``
     - block, divide by 4
     - 4 ns
     - configuration and result streams (the L1 fabric rate)
   * - ``scan_clk``
     - pin
     - 10 ns
     - scan shift only, asynchronous to the others

The divided clocks are not outputs. The ports on them are timed against that
clock at the block's registers, so the neighbors must run dividers that keep
the same phase. The rule is that both divided clocks rise together on the
fourth ``clk_core`` edge after the last edge at which ``div_strobe`` is sampled
high, and on every fourth edge after that, and ``clk_div2`` also rises two core
edges after each of those (Doubs-PRP specification, section Clocks). The DFE
divider (500 MHz) and the L1 fabric divider (250 MHz) must take their phase
from the same strobe with the same count. A strobe in phase changes nothing,
and one out of phase can only stretch a divided period.

``div_strobe`` is sampled on ``clk_core`` and must arrive within 500 ps of the
core edge (hold 0 ps). No functional reset touches the divider.

The models give the block's clock insertion delay from the ``clk_core`` pin to
its registers as minimum and maximum clock tree path, which the top's tree
balances against. At the smallest input slew they read 188 to 271 ps at SS and
114 to 166 ps at FF (rising edge). The specification's limits inside the block
are 350 ps on ``clk_core`` and 420 ps on the divided clocks, and 80 ps of skew
within each domain and across every crossing (Doubs-PRP specification, section
Clocks).

Resets and power-up
-------------------

Each clock domain has its own asynchronous reset pin, active low, which goes
only to a two-flop synchronizer in the block. The pins are bounded by a
1,000 ps maximum delay from the pin and have no hold check. Each must stay
asserted for its minimum length with the clocks running:

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - minimum length
   * - ``rst_core_n``
     - clk_core
     - 24 ns
   * - ``rst_div2_n``
     - clk_div2
     - 24 ns
   * - ``rst_div4_n``
     - clk_div4
     - 48 ns

Power-up and scan exit follow one sequence (Doubs-PRP specification,
section Resets):

#. Assert all three resets.
#. Keep the clocks quiet while ``test_mode`` changes.
#. With ``clk_core`` running, pulse ``div_strobe``.
#. Hold every reset for its minimum length, counted from the strobe.

The absolute sample counter and the packet state of the streams are cleared
only while all three domains are in reset at once. A reset of one domain alone
is allowed in operation, and its effect at the ports is given in the Doubs-PRP
specification, section Resets. During any reset the ports that feed the domain
hold their ready low. The DFE cannot wait, so a sample offered then is lost and
flagged.

Port budgets
------------

The budgets below are the specification's targets at SS (0.63 V, 100 C),
and hold is also met at FF. Each delay is counted from the edge of the
port's clock at the block's registers. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see 4 fF in the block's own runs. Clock
uncertainty is 3% of the period for setup and 10 ps for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``smp_*``, ``rep_*`` (DFE, adjacent)
     - clk_div2
     - 800 / 0
     - 900 / 0
   * - ``cfg_*``, ``res_*`` (L1 streams, across the die)
     - clk_div4
     - 2,000 / 0
     - 1,800 / 0
   * - ``div_strobe``
     - clk_core
     - 500 / 0
     -
   * - ``scan_in*``, ``scan_out*``, functional mode
     - clk_core
     - 500 / 0
     - 500 / 0
   * - every functional port and the scan ports, shift mode
     - scan_clk
     - 3,000 / 0
     - 3,000 / 0

``test_mode`` is static and, like ``scan_en``, 0 in the functional mode.
Every input is registered at the boundary and every output comes from a
register.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - span (um)
     - pins
   * - west
     - M4
     - y = 88.284 to 110.364
     - ``smp_*``, ``rep_*`` (69)
   * - north
     - M5
     - x = 150.300 to 203.388
     - ``cfg_*``, ``res_*`` (134)
   * - south
     - M5
     - x = 102.204 to 210.588
     - ``clk_core`` at x = 127.836, ``div_strobe``, the resets, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*`` (24)

``doubs_prp_pins.csv`` lists every signal pin with the columns ``pin``,
``direction``, ``side``, ``layer``, ``x`` and ``y``. The coordinates are the
pin's center in um from the die's lower-left corner, and the lines run side
by side (west, north, south), from south to north on the west side and from
west to east on the others. The file is written from the routed database, so
it always matches the LEF.

Hand-off reports
----------------

``make check-sequence`` writes ``build/doubs_prp/reports/netlist_sequence.rpt``
from a zero-delay simulation of the routed netlist with the kit's cell
models. The testbench runs its sequence test, in which scan shift and scan
exit, the power-up resets at their minimum length, strobes in and out of
phase, occasions that stop and restart, and a reset of each domain alone
follow each other within 100,000 core cycles. The run is repeated from four
random start states of the flops. A monitor watches the outputs of the six root clock
gates all through the run. After a strobe, every divided rise must fall on
the core edge that the divider rule gives, and no divided rise may fall
elsewhere. Before the first strobe after power-up or scan exit the phase is
free, and the divided rises need only keep a steady count. An idle-gated
branch may rise only with its free branch, and in
shift mode every branch must rise on each ``scan_clk`` edge. The report
gives the rises checked on each branch, every idle stop and restart, strobe,
scan exit and reset pulse with its core edge, the test's own events, and the
verdict.

Estimates
---------

The SRAM macros have typical timing views only. They are used at both
corners with a 10% derate in place of the 5% of the standard cells, and their
power is the assumption above. Every figure that rests on them is therefore an
estimate:

* the minimum period in both models, and every internal slack of paths into
  and out of the macros at SS and FF
* the SRAM clock lead and the hold at the macro pins
* the static IR drop of 1.50%

The port arcs of the models start and end at registers in the block and pass
no macro.

Status
------

The block is not signed off, and the README gives its state against each
target. Note that the views come from the flow's own extraction and timing,
not from the sign-off command's, and that they will be written again from
the final routed database.
