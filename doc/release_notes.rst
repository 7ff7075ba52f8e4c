Doubs-PRP release notes
=======================

Doubs-PRP is the NTN positioning reference processor of the modem. It keeps
the last 4,096 DFE samples in a ring, resamples and derotates them along each
satellite's predicted delay and phase, correlates them against a sign replica
at 32 lags, adds the lag sums coherently across PRS occasions and closes
second-order delay and phase loops on the residual. It is one flat
ASAP7 block of 60,012 placed cells and nine SRAM macros, with a 1.0 GHz core
clock and a die of 231.498 x 155.790 um. Release 1.9 gives both products an
eighth patch for the replicas that a stop leaves in the block, as two
functional ECOs on release 1.8's routed databases: level ``doubs_prp_eco7``
for the 1.0 GHz product and ``doubs_prp_1g1_eco5`` for the 1.1 GHz
product, on the same die and pins. Releases 1.0 to 1.8 are superseded, and
their known faults are listed below.

Release 1.9
-----------

Release 1.9 fixes one fault that release 1.8 shows at its ports, in both
products, at its cause (run record "Release 1.9: replicas kept after a stop
meet the restart"):

* A restart whose first symbols meet the replicas kept after a stop no
  longer loses later symbols. At a schedule's first symbol a buffer of its
  third symbol is freed unless the other holds its second. The packet whose
  header waits in the replica port then is refused, once a buffer is free,
  unless it carries the next symbol that the kept buffer lacks, and a
  packet committed for a symbol already decided is refused too. Both
  buffers of one number free the second at the first slot. Neither refusal
  is made at the last symbol of an occasion with a stop pending.

The same cause, a buffer kept or a packet taken for a number without
regard to whether a later symbol's replica then finds a buffer, was found
in three more places, all fixed by the same rules: a replica sent again for
a symbol already served held a buffer until the symbol after next, two
buffers of one number were both kept, and a stop sent with the run let the
waiting packet take the buffer of a later symbol of the same occasion.

A review of the patch found five faults (design review, release 1.9's
patch). Two are fixed in it, the interface is corrected for two, and one is
a stated consequence of the rule: a schedule started from idle whose
second symbol has no replica loses its third as well when that replica
came first.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``make eco7``)
     - 1.1 GHz (``make grade-eco5``)
   * - cells added, of them gates and registers of the patch
     - 369 (203 and 33)
     - 305 (190 and 33)
   * - gates removed; start cells moved or resized
     - 10; none
     - 8; none
   * - nets routed again
     - 1,059
     - 591
   * - scan chains
     - eight of 1,708 or 1,709 flops
     - eight of 1,708 or 1,709 flops

Ports, pins, pin order, outline and the placement and clock tree cells of
the start are kept. After a stop firmware starts the new schedule one
symbol before its first replica and sends the new schedule's replicas from
its second symbol, leaving out, where the last report names the last
symbol processed, those that the replicas kept in the block serve
(interface, section Resets).

Sign-off state
~~~~~~~~~~~~~~

Release 1.9 is **not signed off**. In the record runs of both levels every
check passes but the mutation bar, 25 of 30 caught against 26, with 20 of
20 in control logic, which stands in ``signoff/pending`` (the runs were
made before that row existed, so they print SIGNOFF FAIL on that bar
alone). The five survivors are release 1.8's, at the same places, and none
lies in the eighth patch's lines; survivor 1 sits in a term of the report's
overrun logic that is zero on every edge that reads it. The frozen check
against release 1.8's DEF, the goals, timing in both modes at SS and FF,
the two planted faults, equivalence, the gate simulations, DRC, LVS, and
power and drop at SS pass.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup at SS
     - +33.6 ps
     - +14.6 ps at 909 ps
   * - hold at FF
     - +8.0 ps, both modes
     - +4.5 ps in the shift mode, +10.2 ps in the functional mode
   * - port skew
     - 14.2 ps
     - 11.3 ps
   * - power and drop at SS
     - 64.69 mW, 1.85%
     - 69.82 mW, 2.03%
   * - placed cells
     - 62,816
     - 63,282

Every own check passes on both databases (idle share 14.7% at SS at both
periods, SLVT 4.9% and 1.3%, worst crossing skew 52.8 and 70.5 ps). The
probes pass on release 1.9's sources at both periods and on both routed
netlists.

Known faults of release 1.9
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A held overtake hit carries one slot. If ``div_strobe`` holds the div4
  clock off across two drains, so that hits of two slots are held at once,
  the first slot's overrun flag is lost.

Release 1.8
-----------

Release 1.8 fixes two faults that release 1.7 shows at its ports, and a
third of the same cause, in both products, at their causes (run record
"Release 1.8: replica buffers after a stop and hand-offs at a strobe"):

* Replicas sent beyond a stop no longer keep their buffers when the next
  schedule's symbol numbers lie below them or far above. At a symbol's
  first slot the sequencer frees every buffer whose number is neither the
  symbol's nor that of one of the next two symbols of the schedule, so
  every symbol of the new schedule after its first finds its replica,
  whatever its numbers. A replica serves the symbol of its number,
  whichever schedule it was sent for, and a replica for a later schedule
  is not sent while one runs.
* A write that reaches the last unread lane of a held packet at a strobe
  gives the slot's next packet the overrun flag. Each overtake hit is held
  until a div2 edge that is also a div4 edge, with its slot, where release
  1.7 held it for two div2 cycles.
* A strobe held two core cycles or more just after a drain no longer
  stalls the block when a dump waits behind the shadow (after a reset of
  ``prp_accum`` longer than a slot during a run). The accumulation engine
  re-arms once the correlator has taken the drain's end, and records keep
  their slot order meanwhile.

A review of the patch found three faults, which are fixed in it (design
review, release 1.8's patch).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``make eco6``)
     - 1.1 GHz (``make grade-eco4``)
   * - cells added, of them gates and registers of the patch
     - 498 (424 and 39)
     - 593 (430 and 39)
   * - gates removed; start cells moved or resized
     - 109; none
     - 107; none
   * - nets routed again
     - 1,520
     - 1,173
   * - scan chains
     - eight of 1,704 or 1,705 flops
     - eight of 1,704 or 1,705 flops

Ports, pins, pin order, outline and the placement and clock tree cells of
the start are kept. Firmware follows the interface's rules for replicas
after a stop: it starts the new schedule one symbol before its first
replica and sends no replica again for a number that a replica beyond the
stop carries.

Sign-off state
~~~~~~~~~~~~~~

Release 1.8 is **not signed off**. In the record runs of both levels every
check passes but the mutation bar, 25 of 30 caught against 26, which now
stands in ``signoff/pending`` (the runs were made before that row existed,
so they print SIGNOFF FAIL on that bar alone). The five survivors are
release 1.7's, at the
same places, and none lies in the seventh patch's lines; survivor 1 sits in
a term of the report's overrun logic that is zero on every edge that reads
it. The frozen check against release 1.7's DEF, the goals, timing in both
modes at SS and FF, the three planted faults, equivalence, the gate
simulations, DRC, LVS, and power and drop at SS pass.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup at SS
     - +33.6 ps
     - +14.6 ps at 909 ps
   * - hold at FF
     - +8.2 ps, both modes
     - +4.7 ps in the shift mode, +10.4 ps in the functional mode
   * - port skew
     - 13.4 ps
     - 11.1 ps
   * - power and drop at SS
     - 64.63 mW, 1.85%
     - 69.76 mW, 2.03%
   * - placed cells
     - 62,457
     - 62,985

Every own check passes on both databases (idle share 14.6% at SS at both
periods, SLVT 4.9% and 1.3%, worst crossing skew 52.3 and 70.5 ps). The
probes pass on release 1.8's sources at both periods and on both routed
netlists.

Known faults of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A restart after a stop whose first symbols meet the replicas kept in the
  block loses later symbols: from two below the last symbol processed, the
  kept buffer of the third symbol and the replica waiting in the port hold
  both buffers while the second symbol's replica waits, and replicas
  beyond the stop that the interface told firmware not to send again are
  freed. Release 1.9 fixes it.
* A held overtake hit carries one slot. If ``div_strobe`` holds the div4
  clock off across two drains, so that hits of two slots are held at once,
  the first slot's overrun flag is lost.

Release 1.7
-----------

Release 1.7 fixes eleven faults that release 1.6 shows at its ports, in
both products, at their causes, and states each outcome in the
specification and the interface (run record "Sixth RTL patch: ten faults
at the ports"):

* A new schedule whose symbol numbers lie below the stopped one's, or more
  than half the number range above, gets both replica buffers: the buffer
  of the stopped schedule's last symbol is freed when the new schedule's
  first symbol is due.
* CONTROL stop ends the schedule with the occasion in progress, as the
  specification's section Schedule now defines it, and the block stops
  within the interface's bound. Until it has stopped, a SCHEDULE is a bad
  packet and a CONTROL run cancels the stop.
* The overrun flag comes only on a packet whose stamps or wait count are of
  a later symbol, or on the slot's packet after one whose unread lane a
  later write reached; a dropped report flags nothing.
* A div2 reset with no refused sample leaves time-base lost clear.
* After GAINS turns a running slot's loop off and on, the predictor waits
  for every owed loop update of the slot.
* Above 64 lags a SCHEDULE that selects slot 5, 6 or 7 is a bad packet (no
  logic at the products' 32 lags).
* A skipped symbol writes nothing into the banks, so within the result
  fabric's duty a packet is whole; a period with no correlated symbol
  reports zero sums.
* A SEGMENTS or GAINS packet whose ``tlast`` the port took before a div4
  reset closed it is written and in force after the reset.
* A combined reset whose pins overlap only briefly holds every domain in
  reset until the div4 logic has taken it, so no stale packet leaves.
* A slot of a symbol with no replica is skipped when its window is in the
  ring, so its token never replaces a held report within the duty.

A review of the patch found two faults of its new stop logic, which are
fixed in it (the block stops in the occasion gap as well, and the due
compare is full width), and three of low severity. Two stay (below), and
the third is an input that the interface forbids (a reset of one domain
before every port has reopened after a combined reset).

The patch went to both layouts by release 1.6's ECO stage with its
settings (run record "Release 1.7: the sixth patch as functional ECOs of
both products"). Each ECO's comparison witnesses are recorded, so every
build draws the same patch.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``make eco5``)
     - 1.1 GHz (``make grade-eco3``)
   * - cells added, of them gates and registers of the patch
     - 1,245 (1,044 and 70)
     - 1,308 (1,125 and 70)
   * - gates removed; start cells moved or resized
     - 825; none
     - 841; none
   * - nets routed again
     - 3,852
     - 3,834
   * - scan chains
     - eight of 1,699 or 1,700 flops
     - eight of 1,699 or 1,700 flops

Ports, pins, pin order, outline and the placement and clock tree cells of
the start are kept. Firmware follows the interface's rules for CONTROL stop
and SCHEDULE, sends no SCHEDULE that selects slots 5 to 7 above 64 lags, and
may start a new schedule at any symbol number.

Sign-off state
~~~~~~~~~~~~~~

Release 1.7 is **not signed off**. Both levels give SIGNOFF OPEN in their
record runs of commit 4875ce5 on the mutation bar alone, 25 of 30 caught
against 26, which stands in ``signoff/pending``. The draw's one new
survivor inverts a slot index in a term of the report's overrun logic that
is zero on every edge that reads it, so no port can show it, and the other
four are those of earlier releases. Every other check passes at both
levels: the frozen check against release 1.6's DEF, the goals, timing in
both modes at SS and FF, the eleven planted faults, equivalence, the gate
simulations, DRC, LVS, and power and drop at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - setup at SS
     - +33.6 ps
     - +14.6 ps at 909 ps
   * - hold at FF
     - +8.2 ps, both modes
     - +5.3 ps in the shift mode, +10.5 ps in the functional mode
   * - port skew
     - 11.1 ps
     - 11.1 ps
   * - power and drop at SS
     - 64.61 mW, 1.85%
     - 69.73 mW, 2.03%
   * - placed cells
     - 62,068
     - 62,499

Every own check passes on both databases (idle share 14.6% at SS at both
periods, SLVT 4.9% and 1.3%, worst crossing skew 52.1 and 70.1 ps). The
probes pass on release 1.7's sources at both periods and on both routed
netlists, the held-slot probe with release 1.7's sweep, whose stop lies
later because the block ends with the occasion in progress.

Release 1.6
-----------

Release 1.6 fixes the two faults that releases 1.4 and 1.5 share (known
faults of releases 1.4 and 1.5, below), at their cause, in both products.
The specification and the interface first state the rule: the samples are a
real-time input, so the result stream never holds back the loops, the banks
or the correlation. The interface gives the result fabric's duty (each
packet of ``LAGS + 3`` beats taken within its share of the gap before the
next period's first symbol, 35 beats in 278 div4 cycles at 32 lags, eight
slots and M = P = 1). Within the duty every packet is whole and of its own
period. Beyond it nothing is lost or mixed without a flag:

* a report that a newer period's token replaces before its packet starts is
  dropped, and the slot's next packet carries the new report-dropped flag
  (bit 6);
* a packet whose stamps or wait count are of a later symbol than its sums
  carries the overrun flag (bit 2) itself;
* every loop update of every occasion is made, and the block never stalls
  for the stream;
* a reset of any one domain between the symbols of an occasion after
  CONTROL stop sets the reset flag.

The change is a fifth patch (``eco/result_stream.patch``) after release
1.4's four. The report builds each packet from a copy of the slot's token
taken at the packet's start, so every token is taken on arrival; it keeps a
dropped bit a slot; the sequencer's slot records keep their symbol number,
which the report compares after sampling the record on the header's first
edge; the correlator's dump waits while the shadow is still full, with the
sequencer holding the next slot's check meanwhile; and ``prp_config`` holds
each slot from the staging of an occasion to the loops' end of it, for the
reset flag's condition only. The patch's bench rounds and the two probes
fail on release 1.4's sources and pass on the fifth patch's at 1.0 and
0.909 ns (run records "Fifth RTL patch: result back-pressure and the held slot" and "Probes judged by release 1.6's rule").

The patch is larger than the plan's estimate: 355 registers (the token copy
91, the sampled record 97, the records' symbol numbers 128, dropped bits 9,
held state 26, dump wait 4) and about 1,480 gates, since every entry of the
token store takes a new write condition and the copy needs its own slot
select. Both ECOs went through the ECO stage of releases 1.1 to 1.5,
extended where this size showed its gaps (run record "Release 1.6: the
fifth patch as functional ECOs of both products"): the repair sees the new
nets' wire, new gates are placed by their own registers and not by a bank's
enable, new sinks are spread over their tree's leaves, the hold repair also
covers start registers on those leaves, the electrical check sees the
scan-enable nets, and a routing violation stops the stage.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``make eco4``)
     - 1.1 GHz (``make grade-eco2``)
   * - cells added, of them gates and registers of the patch
     - 1,995 (1,477 and 355)
     - 2,137 (1,484 and 355)
   * - gates removed; start cells moved or resized
     - 506; none
     - 515; none
   * - nets routed again
     - 4,247
     - 4,243
   * - scan chains
     - eight of 1,691 flops
     - eight of 1,691 flops

Ports, pins, pin order, outline and the placement and clock tree cells of
the start are kept. Firmware takes bit 6 of the flags as report dropped,
reads the overrun flag of a packet as covering its own stamps too, and keeps
the result fabric within its duty (Doubs-PRP interface, section Result
packets).

Sign-off state
~~~~~~~~~~~~~~

The 1.1 GHz level (``doubs_prp_1g1_eco2``) gives **SIGNOFF PASS** in its
record run: 30 checks pass, among them the frozen check against release
1.5's routed DEF, the goals on cells added (2,137), removed (515), moved
and resized (none) and nets routed again (4,243), timing at 909 ps at SS and
FF in both modes (setup +14.6 ps at SS, hold +4.2 ps at FF in the shift
mode), the gate simulations of both netlists from every start, equivalence,
the mutation bar (26 of 30, 19 of 20 in control logic), the four planted
faults, DRC, LVS, and power and drop at SS (69.69 mW, 2.03%). Every own
check passes: the idle share is 14.5% at SS, SLVT 1.1%, and the worst
crossing skew 67.9 ps at SS.

The 1.0 GHz level (``doubs_prp_eco4``) gives **SIGNOFF PASS** in its record
run: 30 checks pass, with setup +33.6 ps at SS, hold +9.2 ps at FF in both
modes, the frozen check against release 1.4's DEF (1,995 cells added, 506
removed, none moved or resized, 4,247 nets routed again), equivalence of
every register with the resynthesis, the mutation bar (26 of 30, 19 of 20
in control logic), the four planted faults, and power and drop at SS
(64.58 mW, 1.85%). Every own check passes (idle share 14.6% at SS, SLVT
4.9%, worst crossing skew 51.6 ps). An earlier layout of this level left
21 registers of the resampler's Farrow multipliers undecided in the
equivalence check: a free resynthesis of the patched RTL builds those
multipliers, which the patch does not touch, otherwise than the cells of
the start's layout. The level's resynthesis now builds its operators as
release 1.0's synthesis did, and the ECO was made again from it.

One clean ``make signoff`` of commit 2f98044 built and signed the eight
releases in 4 h 27 min. It gave SIGNOFF PASS for releases 1.4, 1.5 and the
1.0 GHz level of release 1.6, on the signed layouts byte for byte. Its
1.1 GHz layout of release 1.6 came out with another valid patch (507 gates
removed against 515), which the frozen check of that level fails. The ECO
comparison of release 1.6 now searches on one thread, with which both
signed layouts rebuild byte for byte; a clean run of that commit is still
to be made.

On both levels control mutant 90 survives in the fifth patch's lines (slot
7's occasion count falls back one edge after each increment). The count
feeds only the reset flag's condition, and it is the only term of that
condition for one div4 edge, at the end of the loops' update of an
occasion that ends no report period. No port marks that edge, so the
mutant is seen only by a probe that plants it beside the design (``make
probe-reset-count``, 12 reset points apart at each period), and it stays
listed among the open points of the project's README.


Release 1.5
-----------

Release 1.5 (level ``doubs_prp_1g1_eco``) is the 1.1 GHz grade with release
1.4's fix, as a functional ECO on release 1.3's routed database at 909 ps.
Its RTL is release 1.4's, with no new change, so it meets the rule of the
specification's section Resets that release 1.4 brought (the held slot, the
reset flag's condition, the header rule, the outcome of a pending report),
and it fixes for the 1.1 GHz product every fault that release 1.4 fixed:

* a slot reported without the reset flag after a div2 reset that cuts a
  drain after CONTROL stop, or after a core or div4 reset while the loops
  update or a header waits;
* the loops' last report sent a second time after a div4 reset;
* an occasion event lost during the loops' div4 reset;
* a slot reported twice, lost, or the block stalled, at a core reset near
  the hand-over of a slot's sums to the banks.

It went to the layout by ``make grade-eco``: 106 gates, 3 registers and 2
scan buffers added, 44 gates removed, no cell of release 1.3 moved or
resized, and 380 nets routed again. Ports, pins, pin order, outline,
placement and the clock tree's cells are release 1.3's; the three new
registers are scan flops on existing leaf nets. The timing ECO stage had
nothing to repair (the change's worst setup slack is +117.8 ps at SS), and
the post-route electrical check passed with its margins. The run record
"Release 1.5" gives the runs and figures.

Sign-off state
~~~~~~~~~~~~~~

Release 1.5 gives **SIGNOFF PASS** in its record run: 30 checks pass, among
them the frozen check against release 1.3's routed DEF, the goals on cells
added (111), removed (44), moved and resized (none) and nets routed again
(380), timing at 909 ps at SS and FF in both modes (setup +14.5 ps at SS,
hold +5.4 ps at FF in the shift mode), the gate simulations of both
netlists from every start, equivalence, the mutation bar (26 of 30, 19 of
20 in control logic), the four planted faults of release 1.3's logic, DRC,
LVS, and power and IR drop at SS (69.42 mW, 2.03%). Every own check passes
on its database.

Known faults of releases 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two probes run after the sign-off of both releases fail on their RTL, which
is the same. Neither is fixed in release 1.5, whose RTL is release 1.4's;
release 1.6 fixes both.

* Sustained back-pressure. When the result stream falls about a report
  period behind, a newer period's token replaces a slot's token that was not
  yet reported, so the older packet never leaves, and the overrun flag marks
  the next packet only sometimes. A header that waits on ``res_tready`` can
  hold the loops at a token while later dumps overwrite shadows that the
  banks have not drained; those reports and loop updates are lost, and the
  predictor then waits until a div4 or combined reset. Where the result
  stream keeps up, every report matches (run record "Back-pressure probe on
  release 1.4"). The L1 fabric must take each report period's packets
  within the period.
* Reset flag in the gap between symbols. After CONTROL stop, between the
  two symbols of an occasion whose first symbol had no replica, nothing
  that the flag's condition reads is busy for about 45 div4 cycles although
  the occasion's slots are held in the banks, so a reset of any one domain
  there leaves the next report without the reset flag (run record "Surviving mutant of
  the reset flag's held copy"). Firmware that resets a domain after CONTROL
  stop should treat the next report as cut.


Release 1.4
-----------

Release 1.4 (level ``doubs_prp_eco3``) fixes the faults that the reset-flag
probe and the work on this release found in the 1.0 GHz line, as a
functional ECO on release 1.2's routed database. The specification's
section Resets now says when a slot is held (from its staging until the
report has taken its sums), that a reset of one domain alone sets the
sticky reset flag while a slot is held, which report carries it (a header
takes the flag as it stands when it is built), and what becomes of a report
pending at each domain's reset. A loop period's report leaves the block at
most once after any reset. Release 1.4 fixes:

* a slot reported without the reset flag after a div4 reset that follows
  CONTROL stop, and after a div2 or core reset while the slot drains into
  the banks, while the loops update or while its header waits;
* the loops' last report sent a second time after a div4 reset, also of an
  idle block (the loops' token request is now cleared by the div4 reset,
  like the report's acknowledge);
* an occasion event acknowledged and lost during the loops' div4 reset;
* a slot reported twice, lost, or the block stalled, at a core reset near
  the hand-over of a slot's sums to the banks, alone or inside a div2 reset
  (the shadow is now kept through a core reset and the sequencer tracks the
  last slot's dump apart from the next slot).

The change is a fourth patch (``eco/report_once.patch``) after release 1.2's
two and the grade's reset-flag patch, so ``make`` still rebuilds releases 1.0
to 1.3 exactly. It went to the layout by ``make eco3``: 105 gates, 3
registers, 3 scan buffers, the ``test_mode`` port buffer and 9 repair
buffers added, 52 gates removed, no cell of release 1.2 moved or resized,
and 455 nets routed again. Ports,
pins, pin order, outline and the clock tree's cells are release 1.2's. The
run records "Testbench of release 1.4", "Reset and report probe" and
"Release 1.4: functional ECO of the 1.0 GHz line for the reset flag and the
repeated report" give the runs and figures.

Firmware reads the reset flag of the report after a reset as well, since a
header built before the flag registers leaves without it, and expects no
report of what the loops or the report held at a div4 reset.

Sign-off state
~~~~~~~~~~~~~~

Release 1.4 gives **SIGNOFF PASS**: 30 checks pass, among them the frozen
check against release 1.2's routed DEF (ports, pins, pin order, outline,
placement and clock tree, with the 52 removed gates and the 3 new sinks
listed), the goals on cells added (121), removed (52), moved and resized
(none) and nets routed again (455), timing at SS and FF in both modes (setup
+33.7 ps at SS, hold +13.0 ps at FF in both modes), the gate simulations of
both netlists from every start, equivalence, the mutation bar (26 of 30, 20
of 20 in control logic), the four planted faults of release 1.2's logic,
DRC, LVS and the IR drop (1.50%). Every own check passes on its database:
the idle share is 14.3% at SS (12.6% typical), SLVT 5.0% of cells, insertion
delay at most 270.7 ps and skew at most 49.7 ps across a crossing at SS.

Known faults of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3, the 1.1 GHz grade, keeps every fault above except the first
case of the first item (its probe and bench runs in the run records
"Reset and report probe" and "Testbench of release 1.4"). Release 1.5
fixes them for the 1.1 GHz product.

Release 1.3 (1.1 GHz grade)
---------------------------

Release 1.3 is the block's 1.1 GHz speed grade, level ``doubs_prp_1g1``:
``clk_core`` at 909 ps, ``clk_div2`` at 1,818 ps and ``clk_div4`` at
3,636 ps, with the same modes, port budgets and limits as the 1.0 GHz
block. It has release 1.2's RTL with one fix, and it was implemented again
from synthesis on release 1.2's die, pins and pin order, so the top level
swaps the views without a floorplan change. Placement, clock trees and
routing are its own (``make grade``).

The fix concerns the sticky reset flag. A div4 reset after CONTROL stop,
while the core still processed a slot of the last occasion, reported that
slot without the flag that the specification's section Resets gives it,
because ``prp_config`` set the flag only while the schedule ran or a packet
was open. The flag is now set also while a slot is still in the core or the
accumulation banks (third patch, ``eco/reset_flag.patch``, after release
1.2's two). The sequence run found it at 909 ps, and a probe that sweeps the
reset's time, the stop point, back-pressure, satellites and delays found it
at 1.0 GHz as well (run record "Reset flag after a div4 reset that follows
CONTROL stop").

Known fault of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset-flag fault is reachable at 1.0 GHz on releases 1.0, 1.1 and 1.2,
with identical results on the three. The probe reached the condition at
4,446 of 5,849 points and found reports without the flag at 4,149 of them,
in every setting of the sweep. The simplest case: one satellite (delay
40), CONTROL stop right after the run, no back-pressure, and a div4 reset
83 div4 cycles after the stop; slot 0's report of symbol 51 leaves with
flags 00. Firmware that resets the div4 domain after a stop should discard
the reports of the stopped occasion that follow the reset, or clear the
flags only after them, until the 1.0 GHz line takes the fix.

Implementation
~~~~~~~~~~~~~~

Synthesis at 909 ps keeps registers, latches and clock gates off SLVT and
bars four RVT XOR2 and XNOR2 cells, whose fast-corner arcs the kit's
library groups otherwise. The repair after the clock tree closes every
class that missed on release 1.2's database at 909 ps; no useful skew and
no RTL pipeline change were needed. A timing ECO on extracted parasitics
found nothing under its margins, and a leakage recovery moved 3,474 logic
cells one threshold up where they had setup slack at SS. The run records
"Implementation plan of the 1.1 GHz grade" and "The 1.1 GHz grade from
synthesis to the routed database" give the settings and the slack by class
at every stage.

Sign-off state
~~~~~~~~~~~~~~

Release 1.3 is **not signed off**: the sign-off command gives OPEN, with
only the mutation bar open (25 of 30, the survivors of releases 1.0 to 1.2,
none in the fix's lines). It passes 28 checks, among them the frozen check
against release 1.2's ports, pins, pin order and outline, timing at SS and
FF in both modes (setup +14.5 ps at SS, hold +5.1 ps at FF in the shift mode
and +11.5 ps in the functional mode), the gate simulations of both netlists,
equivalence, DRC, LVS and the IR drop (1.73%, with 3.3 mW for every 256x128
and 256x64 macro and 1.1 mW for the state table). Every own check passes on
its database at 909 ps: the idle share is 14.2% at SS (13.0% typical), SLVT
1.1% of cells, insertion delay at most 287.6 ps and skew at most 56.4 ps
across a crossing at SS.

What stays open
~~~~~~~~~~~~~~~

* The mutation bar (``doubs_prp_1g1:mutants``).
* After a div4 reset the report unit can send the loops' last report a
  second time, since it clears its token acknowledge at the div4 reset while
  the loops clear their request only at the combined reset. Every release
  has it, the grade too; the specification does not cover it yet. The
  reset-flag probe counts the copies (1,901 at 1.0 ns, 3,025 at 0.909 ns).
* The sequence run at 909 ps takes 99,850 core cycles, 150 under the
  100,000 of the check.
* The static IR drop is computed at the sign-off command's typical power
  corner, not at SS.

Release 1.2
-----------

Release 1.2 fixes three faults that releases 1.0 and 1.1 share. The first is
the power-up hazard that release 1.1 listed. The state table's content is
undefined at power-up, and a loop-state entry whose content happened to hold
the slot's start number was taken as that slot's loop state, so the slot's
results were wrong or the block stopped. A combined reset without a power
cycle left the same kind of entry, from the slot's last loop update, for
firmware that configured the same start numbers again. A slot's loop state
now counts only after the loops have written it since the last combined
reset (Doubs-PRP interface, section State table entries). One bit a slot
records the write, the combined reset clears the bits, and the table port
hands the bit of the entry it reads to the reader together with the data.

The second fault was found by review of the first fix: with the reset pins
at their minimum lengths and a few nanoseconds apart, the div4 domain could
miss the combined reset altogether. The overlap of the three resets is now
found on a core edge and held for each divided domain until it leaves its
reset (Doubs-PRP specification, section Resets). The third was found by the
new testbench rounds: a core reset overlapping a div2 reset in mid-traffic
stopped the block, because the accumulator acknowledged a skipped satellite's
record before writing it and a div2 reset then lost it, with the occasion
event that the predictor waits for. A record is now acknowledged once its
bank writes are done, and an owed occasion event is still sent after a div2
reset.

The change is a second patch (``eco/loop_state.patch``), applied by make
after release 1.1's to a copy of the frozen RTL and testbench, so ``make``
still rebuilds releases 1.0 and 1.1 exactly. It went to the layout as a
functional ECO on release 1.1's routed database (``make eco2``), with twelve
new registers: the eight loop-state bits, the two flops that carry the bit
with the read data, the combined-reset record and the accumulator's owed
event. They are scan flops of the kit, clocked from existing leaf nets of
their branches, and stitched into the existing chains, which now hold 1,646
or 1,647 flops each. No cell of release 1.1 moved or changed size, and the
ports, pins, outline and clock tree cells are those of release 1.1. The edits
are proved equal to the patched synthesis before any layout edit, and the
routed netlist is proved equal to it register by register and to the patched
RTL. The run record "Release 1.2: functional ECO for the state table's
power-up and reset content" gives the figures.

The specification now says, for each macro, which reads can come before the
first write after each reset and why their content cannot reach an output.
Two rules for firmware came out of that audit and are stated in the
interface: every slot in the schedule's mask has its segments and gains
written after the combined reset, and every window starts at sample 1 or
later. Firmware also waits one symbol period after a div4 reset before new
gains, and starts nothing until every pin of a combined reset has risen.

The top level takes the new netlist, GDS, SPEF, Liberty and constraint
files (``make eco2-views``), and the new scan order. The Doubs-PRP
integration notes list the changes file by file.

Sign-off state
~~~~~~~~~~~~~~

Release 1.2 is **not signed off**. In the clean ``make signoff`` of commit
faf66ea the sign-off command passed 28 checks of its configuration, among
them the frozen check against release 1.1's routed database, the bounds on
cells added (627), removed (554), moved and resized (none) and nets rerouted
(2,130), the gate simulations of both netlists from every start, the
planted release 1.1 rule (the bench fails on it), equivalence, timing at SS
and FF in both modes (setup +33.7 ps, hold +13.0 ps, as in release 1.1), DRC
and the IR drop (1.50%). Its record check failed there because the record
row was written after that commit; the row is committed, and the recording
run on the same database gave 29 passed with the mutation bar open. Every
own check passes on the release 1.2 database.

The own idle-power check was later moved from the typical corner to SS, the
specification's corner, where the cells leak about eight times more. On the
same databases it gives 14.2% for releases 1.0 and 1.1 and 14.3% for
release 1.2, against 15% (the typical figures, 12.5% and 12.6%, are reported
beside them). The testbench was then made to run at any core period, and
every run's log at 1.0 ns stayed as it was.

What stays open
~~~~~~~~~~~~~~~

* The mutation bar, 25 of 30, with the survivors of the earlier releases
  (``doubs_prp_eco2:mutants``).
* The netlist patch is larger than the change: every changed register takes
  its whole new input cone. Nets replaced on the strength of simulation
  failed the proof behind the start-number compare.
* The audit's two rules for firmware (every scheduled slot configured after
  the combined reset, every window at sample 1 or later) are not checked by
  the block.
* The accumulator's handshake at a div2 reset is tested by the overlap
  rounds only, not by rounds timed into each of its steps. (A loop-state
  read and write of one slot meeting on the table port is now a round of the
  powerup run.)
* A div4 reset after CONTROL stop, while the core still processes a slot of
  the last occasion, reports that slot without the reset flag that the
  specification gives it (section Resets). All three releases have it at
  1.0 GHz too (see release 1.3, known fault of releases 1.0 to 1.2).
* The known limitations of release 1.0 below, except those that releases 1.1
  and 1.2 fix.

Release 1.1
-----------

Release 1.1 fixes one fault of release 1.0. When a core reset began while a
replica header waited in the port's input register, for example with both
buffers full, release 1.0 took the header after the reset as the start of a
new packet and wrote the rest of the cut packet into a buffer. Release 1.1
drops such a packet up to its ``tlast`` and sets the reset flag, as for a
packet cut anywhere else. The Doubs-PRP interface, section Replica packets at
a core reset, gives the outcome at every point of a packet.

The change is three lines of the replica writer, kept as a patch
(``eco/replica_cut.patch``) that make applies to a copy of the frozen RTL and
testbench, so that ``make`` still rebuilds release 1.0 exactly. It went to the
layout as a functional ECO on release 1.0's routed database
(``flow/eco.tcl``, ``make eco``). Five nets of the replica writer take new
functions, built from 16 new gates, and 11 gates that drive nothing after the
change are removed. No other cell of release 1.0 moved, changed size or was
removed, and the ports, pins, outline, clock trees and supply grid are those
of release 1.0. The ECO netlist is proved equal to the patched RTL's
synthesized netlist register by register and to the patched RTL.

An independent review of the change led to one more term in the flag logic
(a bad packet already being dropped when the hold begins is also reported as
cut) and to a fuller interface: packets that end without a commit, the flags
of a cut bad packet, a header held behind a commit and a div2 reset alone.
The review table gives each finding with its test. The interface's row on
the replica buffers was also corrected to what the sequencer of both
releases does: a used buffer is freed when the first slot of a newer symbol
is due, not after its own symbol's last slot.

The top level takes the new netlist, GDS, SPEF and Liberty (``make
eco-views``). The LEF, the pin order and both constraint files are unchanged,
byte for byte. The Doubs-PRP integration notes list the changes file by file.

Sign-off state
~~~~~~~~~~~~~~

Release 1.1 is **not signed off**.
The sign-off command passes 29 checks of the ECO configuration in the clean
``make signoff`` of commit d96f6a9, among them the frozen check against
release 1.0's routed database, the ECO's bounds on cells added, removed,
moved and resized and on nets rerouted, timing at SS and FF in both modes
(setup +33.7 ps, hold +13.0 ps, as in release 1.0), DRC and the IR drop
(1.50%). Two checks stay open:

* the mutation bar, 25 of 30 caught as in release 1.0, with the same five
  survivors, none of them in the changed lines
* the gate simulation of the synthesized netlist from one random start,
  which showed the power-up hazard below. Every gate simulation of the
  routed netlist that is handed off passes.

Every own check of ``make signoff`` passes on both databases. Two of them,
the scan flush and the floorplan check of the ECO database, needed a fix of
their scripts after the clean run and were run again on the same build (run
record "Release 1.1: functional ECO for a replica packet cut by a core
reset").

What stays open
~~~~~~~~~~~~~~~

* The mutation bar, in both configurations (``doubs_prp:mutants`` and
  ``doubs_prp_eco:mutants`` in ``signoff/pending``).
* A power-up hazard of the state table, found by the sign-off command's gate
  simulation of release 1.1's synthesized netlist from one random start
  (``doubs_prp_eco:gatesim``). The SRAM's content is undefined at power-up.
  If a slot's loop-state entry happens to hold the start number that
  firmware gives the slot in its first GAINS packet, the predictor takes
  that content as the slot's loop state. The slot's results are then wrong,
  and a prediction far from the ring's window stops the block. The chance is
  about 1 in 256 for each slot at each power-up, and release 1.0 has the
  same hazard. A restart with new start numbers, as the interface's section
  Resets gives it after a core reset, should clear it, since the content
  then no longer matches, but this was reasoned and not tested. Release 1.2
  fixes it.
* The other known limitations of release 1.0 below, except the one that this
  release fixes.

Release 1.0
-----------

The release is built from commit 2a1a491. Its RTL is the one frozen at
commit 705ea29. Everything after the freeze changed the tests, the documents,
the checks and the hand-off views, never the design or its layout scripts'
results. A ``make signoff`` from a clean checkout of that commit rebuilt the
block and its views, and the run records "Closure of the mutation bar, reset
evidence and release 1.0" and "Hand-off reports and views" give its figures.

What is handed off
~~~~~~~~~~~~~~~~~~

``make views`` writes the hand-off set into ``build/doubs_prp/views/``: the
routed database and DEF, GDS, netlist, SPEF and Liberty at SS and FF, the
abstract LEF, standalone constraints of both modes, the pin order, the
crossing report and the report of the zero-delay netlist simulation. The
Doubs-PRP integration notes list each file and say how the top level times
the ports on the divided clocks.

Sign-off state
~~~~~~~~~~~~~~

The block is **not signed off**. The sign-off command passes every check but
one on the release build. The open check is the mutation bar.

* 25 of 30 mutants drawn over all modules are caught, and 26 are needed. The
  control-logic draw passes with 19 of 20.
* The five survivors change no port in any legal run. One only raises the
  idle-gating enable (as does the one survivor of the control-logic draw),
  two let an SRAM wrapper's read register capture in cycles whose data no
  client takes, one sets a replica fetch during a core reset whose data is
  replaced before use, and one drops an enable term that is always 1 when
  read. The causes and the attempts on them are listed in
  ``signoff/pending``.
* ``signoff run --release`` was run once on the release build and fails on
  that check alone.

Every target of the specification is met on the release build (see the
README's table), and every check of our own passes in ``make signoff``.

Known limitations
~~~~~~~~~~~~~~~~~

* The planned size of about 52,000 placed cells is exceeded. At the lowest
  accepted ``LAGS`` of 32 the block has 60,012 placed cells. No function was
  cut to reach the planned figure.
* The SRAM macros have typical views only, so the timing into and out of the
  macros, the SRAM clock lead and the IR drop are estimates.
* A core reset that falls into the transfer of a slot's lane sums loses the
  transfer steps inside it, and the loops update from those sums. The period
  carries the reset flag, and firmware restarts the schedule with new start
  numbers as the interface describes.
* If a replica header waits in the port's input register while both buffers
  are full and a core reset begins, the block takes that header after the
  reset as the start of a new packet, although the packet was cut. Release
  1.1 fixes this.
* Equivalence of the hand-off netlist is proved in two steps. The routed
  netlist equals the synthesized one register by register, and equals the
  RTL with registers free. Synthesis drops 131 register bits that no output
  reads, and the flops hold the complement of their data, so no single proof
  pairs the RTL's registers one to one.
* The sign-off command's rtl check rests 419 of its 40,667 compare points
  on random simulation.

Listed misses
~~~~~~~~~~~~~

* ``doubs_prp:mutants``: 25 of 30 caught over all modules, 26 needed.
