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

``make views`` writes every file that the top level receives from the routed
database into ``build/doubs_prp/views/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``doubs_prp.odb``, ``doubs_prp.def``
     - Copies of the routed database and its DEF.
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
     - Constraints of the functional and the scan shift mode, for flat
       timing with the netlist. They stand alone (see Constraints).
   * - ``doubs_prp_pins.csv``
     - Pin order (see Pins).
   * - ``crossings.rpt``
     - Crossing report at SS and FF: latency and skew of each domain, skew
       and the worst setup and hold path of each direction between the
       functional clocks, and every timing exception with its reason.
   * - ``netlist_sequence.rpt``
     - Report of the zero-delay netlist simulation through reset, divider
       sync, scan exit and the idle stops and restarts.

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

Constraints
~~~~~~~~~~~

The project's constraints place each port budget at the mean clock arrival
of the block's registers, through a procedure of the sign-off installation.
The hand-off files are generated from them by ``flow/handoff_sdc.tcl``, in a
session on the routed database with both corners and extracted wires, and
say so in their first line. Each budget keeps its number and names its clock
and the rising edge at one register's clock pin, the register nearest the
mean arrival at both corners, for example::

    set_input_delay -clock clk_div2 -reference_pin [get_pins {u_accum.lane_q[24]$_DFFE_PP_/CLK}] -max 800 ...

A comment above each group gives that pin's latency at SS and FF. We keep
the reference pin in place of a single absolute number because the latency
differs by about 100 ps between the corners, and one number would be right
at one corner only. The files source nothing and call no procedure. The
clocks are always propagated, since the block is routed.

The project's constraints take the core period from ``CORE_PERIOD_PS``
(1,000 ps unless set), and the divided periods, the setup uncertainties and
the reset pins' bound follow from it. The hand-off files carry the resolved
numbers, so the 1.0 GHz views say 1,000 ps, and the 1.1 GHz grade's views
will say 909 ps.

``make views`` ends with these checks, and fails if any of them fails:

* ``check-views``: the LEF and both Liberty files load in OpenROAD, each
  Liberty cell has exactly the LEF's 227 signal pins with the same
  directions, the pin order lists them all, and every file above is there.
* ``check-handoff-sdc``: each hand-off SDC is read with the hand-off netlist
  in OpenSTA, in a private mount where the sign-off installation cannot be
  seen. It fails on a read error, an object that matches nothing, or a port
  without a timed path. In each mode 223 ports are timed, the mode's clock
  port is a clock, the other mode's clock port only reaches the root clock
  mux, and ``test_mode`` and ``scan_en`` are constant.
* ``check-top-timing``: the port timing at the top level (see Port timing at
  the top).

Note that OpenSTA takes any constant on a clock gate's enable or test enable
as stopping the gate's clock. In flat timing with these files, ``test_mode``
is constant on every gate's test enable and the free core gate's enable is
tied high, so OpenSTA leaves the free branch unclocked in the functional mode
(2,810 unconstrained endpoints) and every branch in the shift mode. The
hand-off check cuts those pins in its own session, and a top that times the
block flat in OpenSTA must do the same. The router's own timer passes the
clock through the gates.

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
the same phase. The rule is that ``clk_div2`` rises on every second
``clk_core`` edge from the second after the last edge at which ``div_strobe``
is sampled high, and ``clk_div4`` rises with it on every fourth edge from the
fourth (Doubs-PRP specification, section Clocks). The DFE
divider (500 MHz) and the L1 fabric divider (250 MHz) must take their phase
from the same strobe with the same count. A strobe in phase changes nothing,
and one out of phase can only stretch a divided period.

``div_strobe`` is sampled on ``clk_core`` and must arrive within 500 ps of the
core edge (hold 0 ps). No functional reset touches the divider.

The models give the block's clock insertion delay from the ``clk_core`` pin to
its registers as minimum and maximum clock tree path, which the top's tree
balances against. At the smallest input slew they read 205.5 to 269.2 ps at
SS and 123.1 to 163.8 ps at FF (rising edge). The specification's limits inside the block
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

Port timing at the top
~~~~~~~~~~~~~~~~~~~~~~

Every arc of the timing models is on ``clk_core``, while the DFE ports and
the L1 streams are launched and captured by the block's registers on
``clk_div2`` and ``clk_div4``. These registers see only the core edges on
which their divided clock rises, so the top must time the ports as follows:

* A port on ``clk_div2`` is captured on the second ``clk_core`` edge after
  its launch edge, and a port on ``clk_div4`` on the fourth. Hold is checked
  on the launch edge itself.
* The top therefore sets a multicycle between the neighbor's divided clock
  and ``clk_core``. Into the block this is ``-setup -end 2`` and
  ``-hold -end 1`` for the DFE ports, and ``-setup -end 4`` and
  ``-hold -end 3`` for the streams. Out of the block it is ``-start`` with
  the same numbers. Without them the top times a 1 ns path that does not
  exist and checks hold against the wrong edge.
* The multicycles are valid only while the neighbors' dividers keep the
  block's phase, which the strobe rule under Clocks and strobe ensures.
* The port delays are the budgets in the table above, counted from the
  neighbor's divided clock. The top's tree delivers that clock to the
  neighbor's registers at the model's clock insertion delay after the
  block's pin, so that it matches the edge at the block's registers.
* ``clk_core`` must be a propagated clock at the model. On an ideal clock
  OpenSTA takes the block's registers as clocked at the pin and drops the
  model's clock tree path, which moves every port slack by about the
  insertion delay (output hold then misses by up to 138 ps at SS).

``make check-top-timing`` does this in OpenSTA with a small top level
(``tests/cases/top_timing/``) that connects the four port groups of the
block to top ports, with the neighbors' clocks as virtual clocks whose
latency spans the model's minimum and maximum clock tree path. It reports
the worst setup and hold path into and out of each group at SS and FF, and
fails on a negative slack or a port without a timed path. The worst slacks
of the last run were:

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS (ps)
     - hold, SS (ps)
     - hold, FF (ps)
   * - ``smp_*``
     - +773.4 in, +809.9 out
     - +58.4 in, +85.6 out
     - +14.0 in, +30.8 out
   * - ``rep_*``
     - +795.4 in, +804.8 out
     - +72.0 in, +95.7 out
     - +19.4 in, +34.2 out
   * - ``cfg_*``
     - +1,562.5 in, +1,727.8 out
     - +53.4 in, +191.0 out
     - +7.8 in, +96.2 out
   * - ``res_*``
     - +1,461.9 in, +1,703.1 out
     - +36.2 in, +67.3 out
     - +8.6 in, +24.6 out

The hold figures are below the block's own because the neighbors' clocks
take the whole spread between the minimum and the maximum clock tree path.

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

Release 1.1
-----------

Release 1.1 changes the replica port's behavior at a core reset (Doubs-PRP
interface, section Replica packets at a core reset) by a functional ECO on
release 1.0's routed database. ``make eco-views`` writes its hand-off set into
``build/doubs_prp_eco/views/``, with the same file names as release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.0
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte. Outline, pin shapes and order and the
       supply straps are those of release 1.0.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - Unchanged, byte for byte, since the reference registers of the port
       budgets and their latencies did not move.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - Changed inside the replica port only: 16 gates added and 11 removed,
       no other cell moved or resized, and 65 nets routed again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO database.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again. The area grows by 0.58 um2, and no arc moves by more
       than 2.1 ps at SS or 0.9 ps at FF.
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO database. The worst core-to-div2 setup path
       now ends at the replica port's input register, with 127.7 ps of slack
       at SS (301.9 ps in release 1.0).

The top level takes release 1.1 by replacing the netlist, GDS, SPEF and
Liberty of the block. Its floorplan, pin assignment, supply connection and
constraints need no change.

Release 1.2
-----------

Release 1.2 changes the state table's loop-state rule, the combined reset
and the accumulator's handshake at a div2 reset (Doubs-PRP release notes,
release 1.2) by a functional ECO on release 1.1's routed database. ``make
eco2-views`` writes its hand-off set into ``build/doubs_prp_eco2/views/``,
with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.1
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - The port budgets are the same. The reference register of the div2
       and div4 port groups is the domain's median-latency register, and
       the ECO's new sinks and rerouted leaf nets moved that choice: div2
       now refers to ``u_accum.lp_hold[23]`` at 253.0 ps (SS) instead of
       ``u_accum.lane_q[24]`` at 252.6 ps, and div4 to
       ``u_report.store[2][31]`` at 251.0 ps instead of
       ``u_report.res_tdata[63]`` at 250.6 ps. The top level reads the new
       files as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 593 gates, 12 registers and 22 buffers added and 554 gates removed,
       no start cell moved or resized, and 2,130 nets routed again. The
       twelve registers are scan flops on existing leaf nets.
   * - scan order
     - Each chain gained one or two flops: chains 4 and 6 now hold 1,647
       flops and the others 1,646. The ECO's register report
       (``build/doubs_prp_eco2/reports/eco_registers.rpt``) gives each new
       flop's chain, place and neighbours, and the chain report
       (``scan_chains.rpt``) the first and last flop of each chain. A test
       program written for release 1.1 must be generated again for the new
       lengths and order.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO database.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again. The area grows by 11.5 um2. The top-level check of
       one path of each port group passes at both corners with the new
       views.
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO database.

The top level takes release 1.2 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program
by the new chain order. Its floorplan, pin assignment and supply connection
need no change. Firmware follows the interface's new rules after a combined
reset and a div4 reset (Doubs-PRP interface, section Resets).

Release 1.9
-----------

Release 1.9 gives both products the eighth patch (replicas kept after a
stop that meet the restart), by functional ECOs on the databases of
release 1.8 (Doubs-PRP release notes, release 1.9). ``make eco7-views`` and
``make grade-eco5-views`` write the hand-off sets into
``build/doubs_prp_eco7/views/`` and ``build/doubs_prp_1g1_eco5/views/``,
with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.8 (1.0 GHz and 1.1 GHz)
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte, in both products.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - The same periods and port budgets. The new sinks moved the
       median-latency reference registers. At 1.0 GHz div2 refers to
       ``u_accum.lane_i[17]`` at 256.2 ps (SS), div4 to
       ``u_report.entry[78]`` at 256.3 ps, ``clk_core`` to
       ``u_correlator.g_lane[17].u_lane.shadow[32]`` at 249.1 ps and the
       shift mode to ``u_sequencer.token_count[6]`` at 257.2 ps. At
       1.1 GHz div2 refers to ``u_accum.bank_write_data[48]`` at 277.7 ps,
       div4 to ``u_loops.mag_late[8]`` at 280.7 ps, ``clk_core`` to
       ``u_correlator.g_lane[4].u_lane.shadow[12]`` at 268.7 ps and the
       shift mode to ``u_correlator.last_s2[0]`` at 403.5 ps. The top
       level reads the new files as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 369 and 305 cells added (33 registers each, the rest gates and
       buffers), 10 and 8 gates removed, no start cell moved or resized,
       and 1,059 and 591 nets routed again. The new registers are scan
       flops on existing leaf nets.
   * - scan order
     - The 33 new flops join the eight chains, which now hold 1,708 or
       1,709 flops. The ECOs' register reports
       (``reports/eco_registers.rpt`` of each build) give each new flop's
       chain, place and neighbours. A test program written for release 1.8
       must be generated again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO databases.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again, one corner a session, with the same pins. The area
       grows to 19,777.3 um2 at 1.0 GHz (release 1.8: 19,732.7) and
       19,851.6 um2 at 1.1 GHz (release 1.8: 19,811.1). The top-level
       check of one path of each port group passes at both corners with
       the new views (worst hold at FF +5.6 ps on ``cfg_tdata[54]`` at
       1.0 GHz, +4.3 ps on ``cfg_tdata[3]`` at 1.1 GHz).
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO databases (figures in the README's
       targets table).

The views were built by ``make signoff-products`` (1.0 GHz, commit
982353d) and ``make grade-eco5-views`` (1.1 GHz, commit 3a1816d) in our
working build, and compared file by file with those of release 1.8.

Release 1.9 is not signed off. Both levels stand open on the mutation bar
alone, with every other check of the sign-off passing (Doubs-PRP release
notes, release 1.9, sign-off state).

The top level takes release 1.9 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program.
Its floorplan, pin assignment, supply connection and clock need no change.
After a stop firmware starts the new schedule one symbol before its first
replica and sends the new schedule's replicas from its second symbol,
leaving out, where the last report names the last symbol processed, those
that the replicas kept in the block serve (Doubs-PRP interface, sections
Replica packets and Resets).

Release 1.8
-----------

Release 1.8 gives both products the seventh patch (replica buffers after a
stop, and hand-offs at a strobe), by functional ECOs on the databases of
release 1.7 (Doubs-PRP release notes, release 1.8). ``make eco6-views`` and
``make grade-eco4-views`` write the hand-off sets into
``build/doubs_prp_eco6/views/`` and ``build/doubs_prp_1g1_eco4/views/``,
with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.7 (1.0 GHz and 1.1 GHz)
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte, in both products.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - The same periods and port budgets. The new sinks moved the
       median-latency reference registers. At 1.0 GHz div2 refers to
       ``u_accum.lane_i[22]`` at 254.8 ps (SS), div4 to
       ``u_report.store[4][87]`` at 255.7 ps, ``clk_core`` to
       ``u_ring.window0[126]`` at 248.2 ps and the shift mode to
       ``u_sequencer.record_sym[5][4]`` at 256.1 ps. At 1.1 GHz div2
       refers to ``u_accum.lane_q[30]`` at 277.3 ps, div4 to
       ``u_loops.divisor[7]`` at 280.3 ps, ``clk_core`` to
       ``u_correlator.g_lane[2].u_lane.shadow[45]`` at 268.4 ps and the
       shift mode to ``u_sequencer.dump_info[7]`` at 403.3 ps. The top
       level reads the new files as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 498 and 593 cells added (39 registers each, the rest gates and
       buffers), 109 and 107 gates removed, no start cell moved or resized,
       and 1,520 and 1,173 nets routed again. The new registers are scan
       flops on existing leaf nets.
   * - scan order
     - The 39 new flops join the eight chains, which now hold 1,704 or
       1,705 flops. The ECOs' register reports
       (``reports/eco_registers.rpt`` of each build) give each new flop's
       chain, place and neighbours. A test program written for release 1.7
       must be generated again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO databases.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again, one corner a session, with the same pins. The area
       grows to 19,732.7 um2 at 1.0 GHz (release 1.7: 19,680.8) and
       19,811.1 um2 at 1.1 GHz (release 1.7: 19,749.2). The top-level
       check of one path of each port group passes at both corners with
       the new views (worst hold at FF +5.9 ps on ``cfg_tdata[54]`` at
       1.0 GHz, +4.1 ps on ``cfg_tdata[3]`` at 1.1 GHz).
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO databases (figures in the README's
       targets table).

The views were built by ``make eco6-views`` and ``make grade-eco4-views``
on the layouts of commit 1655cca in our working build, and compared file
by file with those of release 1.7.

Release 1.8 is not signed off. Both levels stand open on the mutation bar
alone, with every other check of the sign-off passing (Doubs-PRP release
notes, release 1.8, sign-off state).

The top level takes release 1.8 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program.
Its floorplan, pin assignment, supply connection and clock need no change.
Firmware starts a new schedule after a stop one symbol before its first
replica, sends no replica again for a number that a replica beyond the
stop carries, and sends no replica for a later schedule while one runs
(Doubs-PRP interface, sections Replica packets and Resets).

Release 1.7
-----------

Release 1.7 gives both products the sixth patch (eleven faults at the
ports), by functional ECOs on the databases of release 1.6 (Doubs-PRP
release notes, release 1.7). ``make eco5-views`` and ``make
grade-eco3-views`` write the hand-off sets into
``build/doubs_prp_eco5/views/`` and ``build/doubs_prp_1g1_eco3/views/``,
with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.6 (1.0 GHz and 1.1 GHz)
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte, in both products.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - The same periods and port budgets. The new sinks moved the
       median-latency reference registers. At 1.1 GHz div2 refers to
       ``u_accum.bank_write_data[22]`` at 276.4 ps (SS), div4 to
       ``u_report.res_tdata[11]`` at 279.3 ps, ``clk_core`` to
       ``u_derotator.ic_low_3[20]`` at 267.7 ps and the shift mode to
       ``u_sequencer.record_wait[1][3]`` at 402.5 ps. At 1.0 GHz div2
       refers to ``u_accum.lane_q[22]`` at 254.4 ps, div4 to
       ``u_report.store[5][55]`` at 255.3 ps, ``clk_core`` to
       ``u_ring.window0[126]`` at 248.3 ps and the shift mode to
       ``u_loops.freq_p[11]`` at 256.0 ps. The top level reads
       the new files as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 1,245 and 1,308 cells added (70 registers each, the rest gates and
       buffers), 825 and 841 gates removed, no start cell moved or
       resized, and 3,852 and 3,834 nets routed again. The new registers
       are scan flops on existing leaf nets.
   * - scan order
     - The 70 new flops join the eight chains, which now hold 1,699 or
       1,700 flops. The ECOs' register reports
       (``reports/eco_registers.rpt`` of each build) give each new flop's
       chain, place and neighbours. A test program written for release 1.6
       must be generated again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO databases.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again, one corner a session, with the same pins. The area
       grows to 19,680.8 um2 at 1.0 GHz (release 1.6: 19,612.7) and
       19,749.2 um2 at 1.1 GHz (release 1.6: 19,677.8).
       The top-level check of one path of each port group passes at both
       corners with the new views (worst hold at FF +4.5 ps on
       ``cfg_tdata[3]`` at 1.1 GHz, +6.0 ps on ``cfg_tdata[54]`` at
       1.0 GHz).
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO databases. The worst crossing skew at SS
       is 52.1 ps at 1.0 GHz and 70.1 ps at 1.1 GHz, and the clock
       insertion delay at SS at most 270.9, 262.3 and 269.9 ps (core, div2,
       div4) and 281.5, 292.7 and 302.5 ps.

The views were built by ``make eco5-views`` on the 1.0 GHz layout of
commit 9fbef9b, in a fresh clone, and by ``make grade-eco3-views`` on the
1.1 GHz layout of commit 274cd8e, and compared file by file with those of release 1.6 built
from the same commit's records (``make eco4-views`` and ``make
grade-eco2-views``).

Release 1.7 is not signed off. Both levels stand open on the mutation bar
alone, with every other check of the sign-off passing (Doubs-PRP release
notes, release 1.7, sign-off state).

The top level takes release 1.7 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program.
Its floorplan, pin assignment, supply connection and clock need no change.
Firmware follows the interface's rules for CONTROL stop (a SCHEDULE before
the stop has taken effect is a bad packet, and a run then cancels the
stop), sends no SCHEDULE that selects slots 5 to 7 above 64 lags, and may
start a new schedule at any symbol number.

Release 1.6
-----------

Release 1.6 gives both products the fifth patch (result back-pressure and
the held slot), by functional ECOs on the databases of releases 1.4 and 1.5
(Doubs-PRP release notes, release 1.6). ``make eco4-views`` and ``make
grade-eco2-views`` write the hand-off sets into
``build/doubs_prp_eco4/views/`` and ``build/doubs_prp_1g1_eco2/views/``,
with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against releases 1.4 (1.0 GHz) and 1.5 (1.1 GHz)
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte, in both products.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - The same periods and port budgets. The new sinks moved the
       median-latency reference registers. At 1.0 GHz div2 refers to
       ``u_accum.lane_q[24]`` at 253.8 ps (SS), div4 to
       ``u_config.entry_q[27]`` at 254.1 ps, ``clk_core`` to
       ``u_ring.window3[97]`` at 248.2 ps and the shift mode to
       ``u_loops.corr_d[39]`` at 255.6 ps. At 1.1 GHz div2 refers to
       ``u_accum.bank_address0[0]`` at 275.7 ps, div4 to
       ``u_report.next_data[1]`` at 278.4 ps, ``clk_core`` to
       ``u_correlator.g_lane[4].u_lane.acc_q[17]`` at 267.4 ps and the
       shift mode to ``u_ring.buffer_data0[68]`` at 401.6 ps. The top
       level reads the new files as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 1,995 and 2,137 cells added (355 registers each, the rest gates
       and buffers), 506 and 515 gates removed, no start cell moved or
       resized, and 4,247 and 4,243 nets routed again. The new registers
       are scan flops on existing leaf nets.
   * - scan order
     - Every chain now holds 1,691 flops. The ECOs' register reports
       (``reports/eco_registers.rpt`` of each build) give each new flop's
       chain, place and neighbours. A test program written for release
       1.4 or 1.5 must be generated again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO databases.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again, one corner a session, with the same pins. The area
       grows to 19,612.7 um2 at 1.0 GHz (release 1.4: 19,379.3) and
       19,677.8 um2 at 1.1 GHz (release 1.5: 19,431.8). The top-level
       check of one path of each port group passes at both corners with
       the new views (worst hold at FF +4.3 ps on ``res_tready`` at
       1.0 GHz, +4.8 ps on ``cfg_tdata[3]`` at 1.1 GHz).
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO databases. The worst crossing skew at SS
       is 51.6 ps at 1.0 GHz and 67.9 ps at 1.1 GHz, and the clock
       insertion delay at SS at most 270.8, 261.8 and 269.4 ps (core,
       div2, div4) and 281.5, 291.4 and 300.0 ps.

The views were built by ``make eco4-views`` on the 1.0 GHz layout of
commit 37d426f and by ``make grade-eco2-views`` on the 1.1 GHz layout of
commit 8b6e73b, and compared file by file with those of releases 1.4 and
1.5 in the same build.

The top level takes release 1.6 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program
(the chains now hold 1,691 flops each). Its floorplan, pin assignment,
supply connection and clock need no change. Firmware reads flag bit 6
(report dropped) and keeps the L1 fabric within the result fabric's duty
(Doubs-PRP interface, section Result packets); within it every packet is
whole, and beyond it no report is lost or mixed without a flag.

Release 1.5
-----------

Release 1.5 gives the 1.1 GHz product the fix of release 1.4 (the reset
flag, the repeated report and the slot hand-over at a core reset), by a
functional ECO on release 1.3's routed database at 909 ps (Doubs-PRP release
notes, release 1.5). Both products now run one RTL. ``make grade-eco-views``
writes its hand-off set into ``build/doubs_prp_1g1_eco/views/``, with the
same file names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.3
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - Still resolved at 909 ps, with the same port budgets. The new sinks
       moved the median-latency reference registers: div2 refers to
       ``u_accum.job_sym[6]`` at 273.1 ps (SS), div4 to
       ``u_loops.freq_p[6]`` at 273.5 ps and ``clk_core`` to
       ``u_correlator.done_s3`` at 264.9 ps; the shift mode keeps
       ``u_loops.divisor[30]`` at 398.2 ps. The top level reads the new
       files as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 106 gates, 3 registers and 2 scan buffers added and 44 gates
       removed, no start cell moved or resized, and 380 nets routed again.
       The three registers are scan flops on existing leaf nets.
   * - scan order
     - Chains 2, 4 and 5 gained one flop each: chains 2, 3, 4, 5 and 7 now
       hold 1,647 flops and the others 1,646. The ECO's register report
       (``build/doubs_prp_1g1_eco/reports/eco_registers.rpt``) gives each
       new flop's chain, place and neighbours. A test program written for
       release 1.3 must be generated again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO database.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again, one corner a session. The area grows by 6.6 um2
       (19,431.8 um2). The top-level check of one path of each port group
       passes at both corners with the new views.
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO database, the sequence report at
       0.909 ns.

The top level takes release 1.5 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program.
Its floorplan, pin assignment, supply connection and clock need no change.
Firmware follows the same rules as for release 1.4 (Doubs-PRP interface,
result flags). Both releases lose reports when the result stream is held
back for about a report period, and may then stop until a div4 or combined
reset, so the L1 fabric must take each period's packets within the period
(Doubs-PRP release notes, known faults of releases 1.4 and 1.5).

Release 1.4
-----------

Release 1.4 fixes the reset flag and the repeated report, and the slot
hand-over at a core reset, by a functional ECO on release 1.2's routed
database (Doubs-PRP release notes, release 1.4). ``make eco3-views`` writes
its hand-off set into ``build/doubs_prp_eco3/views/``, with the same file
names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.2
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - The port budgets are the same. The ECO's new sinks moved the
       median-latency reference registers: div2 refers to
       ``u_accum.lane_q[24]`` at 253.0 ps (SS) and div4 to
       ``u_report.res_tdata[29]`` at 251.2 ps; ``clk_core`` keeps
       ``u_ring.window2[115]`` at 247.3 ps. The top level reads the new files
       as they are.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - 105 gates, 3 registers, 3 scan buffers, the ``test_mode`` port buffer
       and 9 repair buffers added and 52 gates removed, no start cell moved
       or resized, and 455 nets routed again. The three registers are scan
       flops on existing leaf nets.
   * - scan order
     - Chains 0, 2 and 5 gained one flop each: chains 0, 2, 4, 5 and 6 now
       hold 1,647 flops and the others 1,646. The ECO's register report
       (``build/doubs_prp_eco3/reports/eco_registers.rpt``) gives each new
       flop's chain, place and neighbours. A test program written for
       release 1.2 must be generated again.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted again from the ECO database.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written again. The area grows by 6.7 um2. The top-level check of one
       path of each port group passes at both corners with the new views.
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written again from the ECO database. The new inputs of
       ``prp_config`` from the sequencer (core) and the banks (div2) are
       timed crossings, listed with the others by direction.

The top level takes release 1.4 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, and the scan test program.
Its floorplan, pin assignment and supply connection need no change.
Firmware reads the reset flag of the next report too after a reset, and
expects no report of what the loops or the report held at a div4 reset
(Doubs-PRP interface, result flags).

Release 1.3 (1.1 GHz grade)
---------------------------

Release 1.3 is the 1.1 GHz grade: release 1.2's RTL with the reset-flag fix,
synthesized, placed, clock-tree built and routed again with ``clk_core`` at
909 ps (Doubs-PRP release notes, release 1.3). ``make grade-views`` writes
its hand-off set into ``build/doubs_prp_1g1/views/``, with the same file
names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - against release 1.2
   * - ``doubs_prp.lef``, ``doubs_prp_pins.csv``
     - Unchanged, byte for byte: the die, the pins and the pin order are
       release 1.2's, and the abstract's obstructions are the same.
   * - ``doubs_prp_func.sdc``, ``doubs_prp_shift.sdc``
     - Resolved at ``CORE_PERIOD_PS`` = 909: ``clk_core`` at 909 ps with a
       high phase of 454.5 ps, the divided clocks at 1,818 and 3,636 ps,
       setup uncertainties of 27.3, 54.6 and 109.1 ps. The port budgets in
       ns are the same. The reference registers are the grade's own:
       ``u_sample_in.word_data[47]`` for the div2 ports at 273.1 ps (SS),
       ``u_loops.corr_p[22]`` for the div4 ports at 273.3 ps and
       ``u_correlator.g_lane[20].u_lane.acc_i[25]`` for ``clk_core`` at
       264.8 ps.
   * - ``doubs_prp.odb``, ``doubs_prp.def``, ``doubs_prp.gds``,
       ``doubs_prp.v``
     - A new layout: 60,343 logic cells (release 1.2: 60,090), new
       placement, clock trees and routing.
   * - scan order
     - Eight chains of 1,646 or 1,647 flops, stitched anew by place. A test
       program must be generated again from ``scan_chains.rpt`` and the
       netlist.
   * - ``doubs_prp_ss.spef``, ``doubs_prp_ff.spef``
     - Extracted from the grade's database.
   * - ``doubs_prp_ss.lib``, ``doubs_prp_ff.lib``
     - Written at SS and at FF, each in a session of its own. The area is
       19,425.2 um2 (release 1.2: 19,371.9). The clock tree path from the
       ``clk_core`` pin reads 218.8 to 287.6 ps at SS and 130.5 to 172.8 ps
       at FF at the smallest input slew (rising edge), 13 to 18 ps more at
       SS than the 1.0 GHz figures in section Clocks and strobe. The
       top-level check of one path of each port
       group passes at both corners with the new views.
   * - ``crossings.rpt``, ``netlist_sequence.rpt``
     - Written from the grade's database; the sequence report runs at
       0.909 ns.

The top level takes release 1.3 by replacing the netlist, GDS, SPEF,
Liberty and both constraint files of the block, with the constraints
resolved at 909 ps, and the scan test program. Its floorplan, pin assignment
and supply connection need no change. The top's own clock must then run the
block's ``clk_core`` at 909 ps, and its tree must balance against the new
clock tree path.

Status
------

Releases 1.4 and 1.5 are signed off, with the known faults that their
release notes list; releases 1.0 to 1.3 are not. The README gives each
release's state against each target. The views of release 1.0 are those that
``make views`` writes from the routed database of commit 2a1a491, those of
release 1.1 come from ``make eco-views``, those of release 1.2 from ``make
eco2-views``, those of release 1.3 from ``make grade-views``, those of
release 1.4 from ``make eco3-views`` and those of release 1.5 from ``make
grade-eco-views``. Note that they come from the flow's own extraction and
timing, not from the sign-off command's.
