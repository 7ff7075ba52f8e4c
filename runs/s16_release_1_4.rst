Release 1.4: functional ECO of the 1.0 GHz line for the reset flag and the repeated report
==========================================================================================

The reset-flag probe of release 1.3 left the 1.0 GHz line with two faults: a
slot reported without the sticky reset flag after a div4 reset that follows
CONTROL stop, and the loops' last report sent a second time after a div4
reset. Release 1.4 (level ``doubs_prp_eco3``) fixes both, and five more that
a review of the fix and the reset and report probe found, as a functional
ECO on release 1.2's routed database. ``rtl/``, ``tb/`` and the three earlier patches are unchanged, and
releases 1.1 and 1.2 rebuilt byte for byte (DEFs 86e9201b and da8705d5)
after every change to the ECO scripts.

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

The comparison found 19 endpoints that differ, and the simulation the same
19; 17 nets of the start could be replaced by nets of the new netlist, so
no endpoint needed its own new cone. The proof of the patched start against
the new netlist passed in the first round.

.. list-table::
   :header-rows: 1

   * - change
     - expected
     - patch
   * - reset flag's condition and ``held_q`` (``prp_config``)
     - one register; its enable (four reset terms) and data; five more
       terms in the flag's OR
     - 13 gates, 1 register
   * - shadow status, information and done handshake (``prp_correlator``)
     - the reset term of 11 registers moves from the core reset to the
       combined reset
     - 13 gates
   * - slot in flight (``prp_sequencer``)
     - one register (``shadow_seen``); the in-flight clear and the lost term
     - 7 gates, 1 register
   * - token request and occasion acknowledge (``prp_loops``)
     - two reset terms
     - 3 gates
   * - scan hops over 30 um
     - one or two buffers
     - 2 buffers

That is 37 gates, 2 registers and 2 scan buffers added (41 cells) and 19
gates of the start removed, against 593 gates added and 554 removed by
release 1.2's patch. The new registers are scan flops of the kit on existing
leaf nets of their branches (``reports/eco_registers.rpt``)::

    u_config.held_q$_SDFFE_PP0P_        clknet_leaf_12__0037_  (u_report.store\[7\]\[25\]$_DFFE_PP_)
    u_sequencer.shadow_seen$_SDFF_PP0_  clknet_leaf_177__0033_ (u_correlator.shadow_sym\[4\]$_DFFE_PP_)
    u_config.held_q$_SDFFE_PP0P_        chain 5, place 1458, between u_report.rep_tok_ack / u_report.res_packet_open
    u_sequencer.shadow_seen$_SDFF_PP0_  chain 3, place 241, between u_config.loop_written\[4\] / u_ring.window1\[107\]

The chains hold 1,646 or 1,647 flops. 119 nets lost their wires and were
routed again, the detailed router moved 26 neighbours, and it ended with no
violation.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

From the stage's own sessions (``reports/eco_modes.rpt``; the kit's
extraction, one mode and corner a session), in ps. "Change" is the worst
slack at an endpoint of the change's cells or of the pins that they drive:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before / after
     - hold before / after
     - change setup / hold
   * - func, SS
     - 24.64 / 24.63
     - 31.09 / 31.14
     - 131.59 / 82.43
   * - func, FF
     - 310.99 / 310.86
     - 13.65 / 13.64
     - 525.02 / 28.76
   * - shift, SS
     - 927.61 / 927.40
     - 31.09 / 31.14
     - 8476.86 / 82.43
   * - shift, FF
     - 957.20 / 957.01
     - 13.65 / 13.64
     - 9118.42 / 28.76

The change's worst hold is the new scan hop into ``held_q`` (28.76 ps in
the shift mode at FF), so the repair session added nothing. We ran the same
session once on a copy of the database with a margin of 40 ps to see it
act: it buffered four endpoints (``res_packet_open/SI`` at 31.87 ps and
``held_q/SI`` at 28.76 ps, each once more in a second round), routed them
with no violation, and the change's worst hold rose to 46.57 ps.

Sign-off
--------

SIGNOFF_RESULTS

What was not run or stays open
------------------------------

OPEN_ITEMS
