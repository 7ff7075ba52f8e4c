Release 1.4: functional ECO of the 1.0 GHz line for the reset flag and the repeated report
==========================================================================================

The reset-flag probe of release 1.3 left the 1.0 GHz line with two faults: a
slot reported without the sticky reset flag after a div4 reset that follows
CONTROL stop, and the loops' last report sent a second time after a div4
reset. Release 1.4 (level ``doubs_prp_eco3``) fixes both, and five more that
a review of the fix and the reset and report probe found, as a functional
ECO on release 1.2's routed database. The files of ``rtl/`` and ``tb/`` and
the three earlier patches are unchanged (the new probe is a new file of
``tb/``), and releases 1.1 and 1.2 rebuilt byte for byte (DEFs 86e9201b and
da8705d5) after every change to the ECO scripts.

The rule
--------

The specification's section Resets now says when a slot is held (from its
staging until the report has taken its sums, through the sequencer, the
banks, the loops' update and token, and a header waiting on
``res_tready``), that any reset of one domain alone that comes while a slot
is held sets the flag, that a header takes the flag as it stands when it is
built, and what becomes of a report pending at each domain's reset. A loop
period's report leaves the block at most once after any reset, an idle
block's included. A div4 reset drops what the loops and the report hold; a
core or div2 reset sends it once.

Failing runs on release 1.2
---------------------------

The testbench rounds (run record "Testbench of release 1.4") were written
from the rule before the fix was judged, and fail on release 1.2's sources
at 1.0 ns, for example::

    ERROR run=reset_div4 t=233477.0 ns: div4 reset, slot waiting for its window: report of slot 0, symbol 10 with flags 00 lacks the reset flag 20
    ERROR run=reset_div4 t=193696.5 ns: result beat 1966: slot 0's report of the period ending at symbol 9 sent twice

The first is the probe's fault, the second the repeated report. Releases
1.2 and 1.3 fail the ``reset_core``, ``reset_div2``
and ``reset_div4`` runs at both periods; release 1.3 also on the review's
gaps I1 and I2 (the div2 drain round, the core reset while the loops update
and the header round).

The patch
---------

``eco/report_once.patch`` is applied after the grade's ``eco/reset_flag.patch``.
Its RTL part:

* ``prp_config``: the flag's condition takes the loops' and the report's
  busy (div4, no new crossing) and a register ``held_q`` that keeps the
  sequencer's and the banks' busy from the last div4 edge with no core or
  div2 reset in view, and stands in for them while such a reset lasts (I1:
  the banks' busy is forced high during their own reset; the sequencer may
  hand its slot over on the edges where a reset begins).
* ``prp_loops``: the report token request is cleared by the div4 reset, like
  the report's acknowledge, so both sides agree after any reset and a token
  not yet taken is dropped with the report's store. This is the cause of the
  repeated report. The loops also take no occasion event while their reset
  lasts (review row R3).
* ``prp_sequencer`` and ``prp_correlator``: the shadow, its information and
  the drain's done handshake are kept through a core reset alone, and a slot
  leaves flight when its lanes are dumped into the shadow (the correlator
  gives the sequencer its dump strobe). The next slot is often loaded
  before the last one's dump, so that dump stays due in a register of its
  own, and a core reset sends a rescue skip record for each slot that it
  cut, the due one first. A dumped shadow counts as the sequencer's busy
  until the banks have taken it. Before, the sequencer counted a slot in
  flight until it saw the banks busy and tracked only one slot, so a core
  reset near a drain's start reported the slot twice (R2), a core reset
  during a long div2 reset lost it and stalled the block (R4), a core reset
  during the next slot's load lost the last slot (P2), and a div2 reset at
  the hand-over set no flag (P1).

We kept the change to these terms because each is the cause of one fault:
the flag's condition lacked places where a slot is held, the two sides of
the token handshake were reset by different resets, and the slot's owner
across the core/banks boundary was decided by a busy signal that a div2
reset forces. The rescue record's information for the due slot comes from
the sequencer's dump information, which already holds it, so no copy of the
slot's fields was added. Its testbench part holds the rounds of both testbench records.
Four planted faults, one for each fix (``eco/fault_1_2_flag.patch``,
``fault_1_2_token.patch``, ``fault_1_2_event.patch``,
``fault_1_2_shadow.patch``), each make the bench fail.

The ECO stage
-------------

``make eco3`` runs the stage of releases 1.1 and 1.2 on release 1.2's routed
database. Two additions came with it:

* The synthesis names a register after its kind, so a register whose reset
  changed (the correlator's shadow status and information) came out under a
  new name and would have counted as removed and added.
  ``scripts/eco_pair_names.py`` gives such registers the start's name again
  in a copy of the synthesized netlist (11 registers), so they keep their
  flop, clock leaf and scan place, and only their input cones change. The
  comparison, the patch, its proof and the sign-off's netlist read that copy;
  the check of the routed netlist against the RTL reads it with the
  synthesis names given back.
* With ``ECO_MODE_TIMING`` the stage times the ECO's database and its start
  in each mode at each corner, one session each, after a session that
  buffers the change's endpoints that miss the hold margin (5 ps) in the
  shift mode at FF (``flow/eco_modes.tcl``).

The comparison found 43 endpoints that differ, and the simulation the same
43; nets of the start that carry the same values could replace the rest of
each cone, so no endpoint needed its own new cone. The first proof of the
patched start against the new netlist failed with a witness, and the second
patch, with 9 more gates of the start replaced, passed.

.. list-table::
   :header-rows: 1

   * - change
     - expected
     - patch
   * - reset flag's condition and ``held_q`` (``prp_config``)
     - one register; its enable (four reset terms) and data; four more terms
       in the flag's OR
     - 13 gates, 1 register
   * - shadow status, information and done handshake (``prp_correlator``)
     - the reset term of 12 registers moves from the core reset to the
       combined reset
     - 13 gates
   * - slot in flight, dump due and rescue records (``prp_sequencer``)
     - two registers; the in-flight clear at the dump strobe, the lost term,
       and a second source (the due slot's 6 information bits and 16 symbol
       bits) for the 25 bits of the rescue record
     - 72 gates, 2 registers
   * - token request and occasion acknowledge (``prp_loops``)
     - two reset terms
     - 3 gates
   * - the sequencer's busy in the core branch's activity (``prp_clocks``
       input, at the top)
     - one more term
     - 4 gates
   * - scan hops over 30 um, the test_mode port, repair
     - one buffer a long hop, one at the port
     - 3 scan buffers, 1 port buffer, 9 repair buffers

That is 121 cells added (105 gates, 3 registers, 13 buffers) and 52 gates of
the start removed, against 593 gates added and 554 removed by release 1.2's
patch. The patch is over 100 cells because a core reset must now be able to
send two rescue records, the due slot's first, and the record's 25 bits then
have two sources; about 50 of the sequencer's 72 gates are that selection
and the buffers of its wide nets. The new registers are scan flops of the
kit on existing leaf nets of their branches
(``reports/eco_registers.rpt``)::

    u_config.held_q$_SDFFE_PP0P_        clknet_leaf_12__0037_  (u_report.store\[7\]\[25\]$_DFFE_PP_)
    u_sequencer.dump_due$_SDFFE_PP0P_   clknet_leaf_143__0033_ (u_sequencer.dropped$_SDFF_PP0_)
    u_sequencer.lost_dump$_SDFFE_PP0P_  clknet_leaf_147__0033_ (u_correlator.shadow_info\[2\]$_SDFFE_PP0P_)
    u_config.held_q$_SDFFE_PP0P_        chain 5, place 1458, between u_report.rep_tok_ack / u_report.res_packet_open
    u_sequencer.dump_due$_SDFFE_PP0P_   chain 2, place 1361, between u_sequencer.match0 / u_sequencer.match1
    u_sequencer.lost_dump$_SDFFE_PP0P_  chain 0, place 406, between u_clocks.all_met / u_ring.u_bank0.read_done

Chains 0, 2 and 5 gained one flop each and the chains hold 1,646 or 1,647
flops. 373 nets lost their wires and were routed again, the detailed router
moved 82 neighbours, and it ended with no violation and no antenna
violation.

Two changes to the stage came from the sign-off runs of the first layouts:

* The sign-off extraction read 0.3211 ns of slew at two clock-gate test
  enables on the ``test_mode`` net (limit 0.32 ns), against 0.3153 ns on
  release 1.2, although that net's wires were unchanged: the change's new
  wires run beside it. ``ECO_PORT_BUFFERS`` now gives the port one
  BUFx12f at the pin, which drives the 17 loads; the slew check then passed.
* With more repair buffers, the repair moved four start cells of the
  correlator by 0.2 to 0.3 um (the frozen check failed on them), although
  start cells were do-not-touch. Start cells are now also locked in place
  during the repair, and none moves.

Releases 1.1 and 1.2 rebuild byte for byte with both changes, which are
off for them.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

From the stage's own sessions (``reports/eco_modes.rpt``; the kit's
extraction, one mode and corner a session), in ps. "Change" is the worst
slack at an endpoint of the change's named cells (gates, registers, scan and
port buffers) or of the pins that they drive; the 9 repair buffers carry the
tool's names and are counted only through those pins:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before / after
     - hold before / after
     - change setup / hold
   * - func, SS
     - 24.64 / 24.64
     - 31.09 / 31.11
     - 161.96 / 78.59
   * - func, FF
     - 310.99 / 314.54
     - 13.65 / 13.64
     - 545.41 / 27.79
   * - shift, SS
     - 927.61 / 927.37
     - 31.09 / 31.11
     - 8516.56 / 78.59
   * - shift, FF
     - 957.20 / 956.95
     - 13.65 / 13.64
     - 9135.84 / 27.79

The change's worst hold is 27.79 ps in the shift mode at FF, so the repair
session added nothing. We ran the same session once, on the second cut's
database, with a margin of 40 ps to see it act: it buffered four endpoints
(``res_packet_open/SI`` at 31.87 ps and ``held_q/SI`` at 28.76 ps, each once
more in a second round), routed them with no violation, and the change's
worst hold rose to 46.57 ps.

Sign-off
--------

``signoff run signoff/doubs_prp_eco3.toml --record`` on the final layout of
commit f358556 (51 min at four jobs, beside the clean ``make signoff``)
gave::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS doubs_prp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote the 15 figures of the release's row in ``runs/signoff.csv``
(commit 0da277c). The mutation score is 26 of 30 over all modules (26
needed) and 20 of 20 in control logic. Survivor 3 of the earlier releases
(the report's idle-gating enable) is caught by the new rounds; the four left
are those of releases 1.0 to 1.3 at the same places and with the same
causes (``signoff/pending``, ``doubs_prp:mutants``), none in the lines that
the fourth patch changed. The planted faults are caught by these lines::

    fault_1_2_flag:   ERROR run=reset_core t=550261.0 ns: core reset, loops updating: report of slot 0, symbol 22797 with flags 08 lacks the reset flag 20
    fault_1_2_token:  ERROR run=reset_div4 t=193696.5 ns: result beat 1966: slot 0's report of the period ending at symbol 9 sent twice
    fault_1_2_event:  ERROR run=reset_div4 t=458993.0 ns: div4 reset, banks' event during the loops' reset at 112: 0 reports of slot 0, symbol 23, expected exactly one
    fault_1_2_shadow: ERROR run=reset_core t=662440.0 ns: core reset, drain of the shadow at 13: 0 reports of slot 0, symbol 22805, expected exactly one

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4 (ECO)
   * - setup, func, SS / FF (ps)
     - +33.7 / +320.9
     - +33.7 / +322.3
   * - hold, func, SS / FF (ps)
     - +29.6 / +13.0
     - +29.7 / +13.0
   * - setup, shift, SS / FF (ps)
     - +928.4 / +957.7
     - +928.3 / +957.6
   * - hold, shift, SS / FF (ps)
     - +29.6 / +13.0
     - +29.7 / +13.0
   * - placed cells, cell area
     - 60,090, 9,598.8 um2
     - 60,159, 9,606.2 um2
   * - registers
     - 13,170
     - 13,173
   * - wire length
     - 352,002 um
     - 355,264 um
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 1.50% (10.5 mV)
     - 1.50% (10.5 mV)
   * - power on the workload
     - 68.74 mW
     - 68.75 mW
   * - port skew
     - 9.8 ps
     - 10.2 ps

Clean run
~~~~~~~~~

``make signoff`` in a clean checkout of commit f358556, with
``THREADS=4``, built the five releases from an empty build folder in about
30 minutes; the routed DEFs are byte for byte those built step by step
(1.0 2e127181, 1.1 86e9201b, 1.2 da8705d5, 1.3 6cba0fb9, 1.4 ca6dfbf6). The
checkout was moved on to commit 0da277c, which adds release 1.4's record row
and nothing else that a build reads, before the second phase. The first
phase gave::

    SIGNOFF OPEN doubs_prp (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN doubs_prp_eco (not signed off): 28 passed; open: mutants, gatesim
    SIGNOFF OPEN doubs_prp_eco2 (not signed off): 29 passed; open: mutants

In the second phase the disk filled with folders of our earlier runs; the
grade's sign-off stopped on a routing check with no output, a busy-window
VCD of release 1.1 was cut short, and the make was killed. We freed the
disk and ran the second and third phases again on the same build with the
commands of the ``signoff`` target, the third beginning while release 1.4's
sign-off run was still in its mutants. Release 1.1's idle-power check read
the cut VCD and failed; with that VCD removed and written again it passed
(14.2% at SS, as before). The second run gave (lock is not applicable in
a checkout outside the project's own folder; the record check compared the
17 figures of release 1.4's row and passed)::

    SIGNOFF OPEN doubs_prp_1g1 (not signed off): 28 passed; open: mutants
    SIGNOFF PASS doubs_prp_eco3: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every own check passed on the five databases, release 1.1's idle-power
check on its second run as above. Release 1.4's, with its patched bench and
models at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.4
   * - idle share at SS (typical)
     - 14.3% (12.6%)
     - 14.3%, 3.20 of 22.47 mW (12.6%)
   * - SLVT share
     - 5.0%
     - 5.0% (3,018 of 60,159)
   * - insertion delay at SS, core / div2 / div4
     - 270.7 / 260.8 / 267.2 ps
     - 270.7 / 261.1 / 267.4 ps
   * - register skew in a domain, widest crossing bound at SS
     - 29.5 ps, 49.6 ps
     - 29.4 ps, 49.7 ps
   * - scan flush, four-state power-up, clock sequence, floorplan, routed
       equivalence
     - pass
     - pass

The scan flush shifts through the eight chains with the three new flops,
and the four-state power-up run leaves no control output unknown, so the
new registers leave reset cleanly; the clock and reset sequence passes from
four starts in 90,771 core cycles.

What was not run or stays open
------------------------------

* The flow's own extraction did not see the slew at the test_mode clock-gate
  enables (it read them under the limit), so the port buffer was chosen from
  the sign-off report and the stage does not find such a case by itself.
* The hold repair of the change's shift-mode endpoints ran only with a
  raised margin, on the second cut's database; on the final layout it had
  nothing to do.
* The mode and corner sessions judge the change by its named cells; the 9
  repair buffers are counted only through the pins that those cells drive.
* The probe sweeps one reset domain at a time, at strides; overlapping and
  combined resets and the full sweep on the routed netlist were not run.
* One case was only reasoned through (design review, release 1.4):
  sustained back-pressure on the result stream can hold the loops at a token
  and let a later dump overwrite a shadow not yet drained.
* The patch is 105 gates, over the 100 that we aimed at, for the reason
  given above.
