Doubs-PRP interface
===================

The block has four AXI4-Stream ports, a clock and strobe input, three reset
inputs and the scan ports. It has no register port. Everything firmware sets
arrives as configuration packets, and everything it reads leaves as result
packets. A beat transfers on a rising edge of the port's clock at which
``tvalid`` and ``tready`` are both high. Every input is registered at the
boundary and every output comes from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz (1.1 GHz in the speed grade)
   * - ``div_strobe``
     - in
     - 1
     - clk_core
     - divider phase strobe from the clock controller
   * - ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - in
     - 1 each
     - asynchronous
     - domain resets, active low
   * - ``smp_tdata``
     - in
     - 32
     - clk_div2
     - one complex sample, I in bits 15:0 and Q in bits 31:16
   * - ``smp_tvalid``
     - in
     - 1
     - clk_div2
     -
   * - ``smp_tready``
     - out
     - 1
     - clk_div2
     -
   * - ``rep_tdata``
     - in
     - 32
     - clk_div2
     - replica packet beats
   * - ``rep_tvalid``, ``rep_tlast``
     - in
     - 1 each
     - clk_div2
     -
   * - ``rep_tready``
     - out
     - 1
     - clk_div2
     -
   * - ``cfg_tdata``
     - in
     - 64
     - clk_div4
     - configuration packet beats
   * - ``cfg_tvalid``, ``cfg_tlast``
     - in
     - 1 each
     - clk_div4
     -
   * - ``cfg_tready``
     - out
     - 1
     - clk_div4
     -
   * - ``res_tdata``
     - out
     - 64
     - clk_div4
     - result packet beats
   * - ``res_tvalid``, ``res_tlast``
     - out
     - 1 each
     - clk_div4
     -
   * - ``res_tready``
     - in
     - 1
     - clk_div4
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at the root and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - the eight scan chains

The divided port clocks are not outputs. ``clk_div2`` rises on every second
``clk_core`` edge from the second after the last edge at which ``div_strobe``
is sampled high, and ``clk_div4`` rises with it on every fourth edge from the
fourth.
The neighbors' dividers must follow the same rule (Doubs-PRP specification,
section Clocks).

The sample stream carries 122.88 Msps, a beat on about one div2 cycle in
four. The DFE cannot wait. A beat offered while ``smp_tready`` is low is lost,
and the block sets the time-base-lost flag. ``smp_tready`` is low only while
the block's sample path or ring writer is in reset.

Configuration packets
---------------------

A packet is a header beat and the beats that its type fixes, with ``tlast``
on the last. Header bits 63:56 give the type and bits 50:48 the slot where one
is used. Other header bits are zero. Data beats carry a 256-bit entry low bits
first.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - beats after the header
     - content
   * - 0x10
     - SEGMENTS
     - 8
     - delay segment entry in beats 1 to 4, phase segment entry in beats 5 to 8
   * - 0x20
     - GAINS
     - 4
     - gains entry
   * - 0x30
     - SCHEDULE
     - 2
     - ``first_abs`` in bits 47:0 of beat 1, and ``first_sym`` in 15:0,
       ``sat_mask`` in 23:16, ``M`` in 27:24, ``P`` in 39:32 and ``K`` in 47:40
       of beat 2
   * - 0x40
     - CONTROL
     - 0
     - header bit 0 ``run``, bit 1 clear the sticky flags

``first_abs`` is the absolute sample index of symbol ``first_sym``'s cyclic
prefix, counted from the combined reset. ``sat_mask`` selects the slots
processed. Above 64 lags the accumulation banks hold slots 0 to 4 only, and a
SCHEDULE whose ``sat_mask`` selects slot 5, 6 or 7 is a bad packet. ``M`` is 1
to 14 symbols an occasion, ``P >= M`` the occasion period in symbols and ``K``
1 to 255 occasions a report period. A
``sat_mask`` of 0 runs without reports.

A bad packet is discarded up to and including its ``tlast``, nothing of it is
written and the bad-packet flag is set. A packet is bad when its type is
unknown, its ``tlast`` comes early or late, its slot is above 7, or it is a
SCHEDULE while the block runs.

CONTROL with ``run`` clear ends the schedule with the occasion in progress
(Doubs-PRP specification, section Schedule). The block runs on until the
predictor has staged the last slot of that occasion. This is at most 1,100
core cycles after the stop or after that slot's first correlated sample (for a
skipped slot, the core cycle of the skip), whichever is later, and before the
occasion's report leaves, so firmware that waits for that report (section
Resets) always finds the block stopped. Until then:

* a SCHEDULE is a bad packet, and the schedule that runs is left as it is;
* CONTROL with ``run`` set cancels the stop, and the schedule goes on as if no
  stop had been sent.

Once the block has stopped, a SCHEDULE is taken, and CONTROL with ``run`` set
starts occasion 0 of the last SCHEDULE taken, again if no new SCHEDULE came.
CONTROL with ``run`` set while the schedule runs, with no stop pending,
changes nothing.

SEGMENTS writes the slot's inactive segment set. The set becomes active once
the packet's ``tlast`` has been taken and both entries are written, at a cycle
in which the predictor is not evaluating that slot. An evaluation therefore
reads either the old pair or the new pair, never one of each.

State table entries
-------------------

The table holds eight 256-bit entries for each slot, at address
``8*slot + kind``. Unused bits are written zero and ignored.

.. list-table::
   :header-rows: 1

   * - kind
     - entry
     - writer
   * - 0, 1
     - delay and phase segment, set A
     - configuration
   * - 2, 3
     - delay and phase segment, set B
     - configuration
   * - 4
     - gains
     - configuration
   * - 5
     - loop state
     - loops
   * - 6, 7
     - unused
     -

.. list-table:: Delay segment
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 47:0
     - ``d0``
     - 2^-28 sample
   * - 87:48
     - ``d1``
     - 2^-28 sample per symbol
   * - 119:88
     - ``d2``
     - 2^-28 sample per symbol squared
   * - 151:120
     - ``r0``
     - 2^-28 sample per sample
   * - 175:152
     - ``r1``
     - 2^-28 sample per sample per symbol
   * - 191:176
     - ``ref``
     - symbol number, unsigned

.. list-table:: Phase segment
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 39:0
     - ``p0``
     - 2^-40 turn, unsigned
   * - 79:40
     - ``p1``
     - 2^-40 turn per symbol
   * - 111:80
     - ``p2``
     - 2^-40 turn per symbol squared
   * - 151:112
     - ``f0``
     - 2^-48 turn per sample
   * - 183:152
     - ``f1``
     - 2^-48 turn per sample per symbol
   * - 207:184
     - ``fr``
     - 2^-48 turn per sample squared
   * - 223:208
     - ``ref``
     - symbol number, unsigned

.. list-table:: Gains
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - start number
   * - 12:8
     - ``g_d1``, delay loop proportional shift
   * - 20:16
     - ``g_d2``, delay loop rate shift
   * - 28:24
     - ``g_p1``, phase loop proportional shift
   * - 36:32
     - ``g_p2``, phase loop frequency shift
   * - 40
     - loop enable

.. list-table:: Loop state
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 47:0
     - ``corr_d``
     - 2^-28 sample
   * - 95:48
     - ``rate_d``
     - 2^-28 sample per occasion
   * - 135:96
     - ``corr_p``
     - 2^-40 turn
   * - 175:136
     - ``freq_p``
     - 2^-40 turn per occasion
   * - 183:176
     - start number
     -

A slot is reused by writing its gains with a new start number. The loop state
written under the old number then reads as zero, so the new satellite starts
from its segments alone.

The loop state of a slot counts only after the loops have written it since
the last combined reset. Until that write it reads as zero, whatever the
entry holds and whatever start number the gains carry. The table's content is
undefined at power-up and no reset clears it, so this rule keeps the table's
earlier content out of every result. The loops write a slot's loop state at
the end of each occasion in which the slot's loop is enabled and the slot was
correlated in the occasion's last symbol. A reset of one domain alone keeps
the loop state, as it keeps the rest of the table. Releases 1.0 and 1.1 lack
the rule and take any loop-state entry whose start number matches the gains as
valid (Doubs-PRP release notes, release 1.2).

Replica packets
---------------

Beat 0 is the header: 0xA5 in bits 31:24 and the symbol number in bits 15:0.
Beats 1 to 512 carry the replica, sixteen samples a beat, slot 0 first. Bits
``2i+1:2i`` of beat ``64*s + j + 1`` are sample ``16*j + i`` of slot ``s``,
with bit 0 the sign of ``rI`` and bit 1 the sign of ``rQ``. ``tlast`` is on
beat 512. A packet with another header or length is discarded and sets the
bad-packet flag.

The replica port writes into a free ping-pong buffer and holds ``rep_tready``
low while neither is free. A header that finds no free buffer waits in the
port's input register, which takes one more beat before ``rep_tready`` goes
low. A buffer becomes full at ``tlast`` and carries the packet's symbol number.
The sequencer uses a buffer only for the symbol of that number, whichever
schedule the replica was sent for. When the first slot of a symbol is due, it
frees every buffer whose number is neither the symbol's nor that of one of
the next two symbols of the schedule. A replica can therefore be sent up to
two symbols of the running schedule ahead of its own, and not for a later
schedule while one runs. At a schedule's first symbol a buffer of its third
symbol is freed too, unless the other buffer holds its second.

When a symbol's first slot is due and both buffers hold its number, the
second is freed. Unless the symbol is the last of its occasion with a stop
pending, two more rules then apply. Until the block stops, a packet of that
symbol or an earlier one is refused at its commit. At a schedule's first
symbol, and at each later first slot while the same header waits, the
packet whose header waits in the input register is also refused once a
buffer is free after the slot's release, unless its number is that of the
next symbol that the kept buffer does not hold (the next symbol, or the one
after it when the kept buffer holds the next). While both buffers stay
kept, that decision waits for a later first slot. A refused packet still
takes the freed buffer, but its commit leaves the buffer empty, and the
refusal sets no flag. The refusal of a waiting packet holds until the next
commit, and only for a packet of its number.

If no buffer matches when the symbol's first slot has its window, every
slot of the symbol is skipped and flagged replica-missing. Each slot is skipped in the cycle in which its own window is
in the ring, where it would have streamed, so its skip record never replaces
the slot's previous record sooner than a streamed symbol would.

Result packets
--------------

After each report period the block sends one packet for each active slot in
slot order, ``LAGS + 3`` beats with ``tlast`` on the last, as long as the
result fabric keeps within its duty (below).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 63:56
     - 0xC0
   * -
     - 50:48
     - slot
   * -
     - 47:40
     - flags
   * -
     - 39:32
     - symbols accumulated in the period, saturating at 255
   * -
     - 31:16
     - number of the period's last symbol
   * -
     - 15:0
     - core cycles spent waiting for this slot's window in the last symbol,
       saturating
   * - 1
     - 63:32
     - core cycle stamp of the slot's first correlated sample in the last
       symbol
   * -
     - 31:0
     - stamp of its last correlated sample. For a slot skipped in the last
       symbol, both stamps hold the core cycle of the skip, and the wait
       count the wait before it.
   * - 2
     - 47:0
     - ``corr_d`` after the period's last loop update
   * -
     - 63:48
     - ``corr_p[39:24]``
   * - 3 to LAGS + 2
     - 31:0, 63:32
     - I and Q sums of lanes 0 to ``LAGS - 1``

The stamps count core cycles from the end of the core reset. After a reset of
the report's domain has cut a packet short, one beat with 0xEE in bits 63:56,
zeros elsewhere and ``tlast`` closes it before the next packet.

Result fabric's duty
~~~~~~~~~~~~~~~~~~~~

The block never waits for the result stream, because the samples cannot
wait (Doubs-PRP specification, section Budgets). The result fabric must
instead take each packet, ``LAGS + 3`` beats, within its share of the gap
that follows a report period, which is G/n div4 cycles from the cycle in
which the packet's first beat is offered. Here n is the number of active
slots and G is P - M + 1 symbol periods, the time from the period's last
symbol to the next period's first, which replaces each slot's stamps and
then its sums.
G equals the report period, K x P symbol periods, when K and M are 1, and is
shorter otherwise. A symbol period is 8,919 ns, 2,229.75 div4 cycles at
1.0 GHz and 2,452.7 in the 1.1 GHz grade.

The report offers the header's beats on consecutive div4 cycles and a lane
beat at most every second cycle, since it keeps one bank read outstanding,
so a packet takes at least about 2 x LAGS + 4 div4 cycles (68 at 32 lags)
with ``res_tready`` held high. The duty counts a packet's time from its
first offered beat to its last transfer, so a fabric that holds
``res_tready`` low in some cycles still keeps within it as long as each
packet completes within its share.

While it takes a period's packets, the fabric must therefore take a beat in
n (LAGS + 3) / G of the div4 cycles. The share is highest with eight slots
and G of one symbol (M = P). At 32 lags that is 35 beats within 278 div4
cycles (G/n = 278.7), or 280 beats a symbol, 12.6% of the div4 cycles
(11.4% in the grade).

Within the duty, one packet leaves for each active slot after each report
period, and its sums, stamps and wait count all come from that period.
Beyond it, the block still takes every token from the loops and makes every
loop update, and it flags what it cannot send whole:

* A report whose token a newer period's token replaces before its packet
  starts is dropped, and the slot's next packet carries the report-dropped
  flag.
* A packet whose stamps or wait count are of a later symbol than its sums
  carries the overrun flag itself. Its header was built after the slot's
  next symbol began streaming, which the block finds by comparing the symbol
  number of the sequencer's record with the packet's own, mod 2^16. The same
  compare flags a slot that a core reset cut before its first sample, since
  its record still holds an earlier symbol's stamps (the reset flag is set
  as well).
* A packet with a lane that a later period's write reached before the report
  had read it has already sent its header, so the slot's next packet carries
  the overrun flag. This holds also where ``div_strobe`` stretches a divided
  period at the write. A write into the entries of a dropped report flags
  nothing, since no packet reads them.

No report is lost, and no packet carries content of two report periods,
without a flag.

When the back-pressure ends, the report holds at most one packet in progress
and one stored token a slot. If the fabric then takes every beat as it is
offered, these leave within G + G/n, and a report-dropped or overrun flag
owed from before appears in each slot's first packet after that. Every
packet of a report period that ends two report periods or more after the
back-pressure ended is then that of a run without back-pressure, flags
included. A fabric that only just keeps within its duty, taking each packet
in exactly its share, does not clear that backlog, because each slot's next
token arrives while the one before it still waits, and the report stays as
late as it was.

Releases 1.4 and 1.5 break these rules beyond the duty and never set the
report-dropped flag (Doubs-PRP release notes, known faults).

Flags
-----

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set by
     - scope
   * - 0
     - window overwritten
     - a slot skipped because the ring had overwritten its window
     - slot, period
   * - 1
     - replica missing
     - a symbol skipped for want of its replica
     - slot, period
   * - 2
     - report overrun
     - this packet's stamps or wait count of a later symbol than its sums,
       or a lane of the slot's previous packet that a later period's write
       reached before it was read
     - slot, period
   * - 3
     - time-base lost
     - a refused sample beat, or the counter cleared by the combined reset
     - sticky
   * - 4
     - bad packet
     - a discarded configuration or replica packet
     - sticky
   * - 5
     - reset
     - a single-domain reset that cut a packet or a period, or that came
       while a slot was held between its staging and its report
     - sticky
   * - 6
     - report dropped
     - a newer period's token replaced the slot's previous report before its
       packet started
     - slot, next packet

Bit 7 is zero.

Sticky flags are cleared by a CONTROL packet with bit 1 set, and by the
combined reset except for time-base lost, which the combined reset sets.

A result header carries the sticky flags as they stand when it is built. A
reset that the block registers after that is marked in the following
reports, so firmware reads the reset flag of the next report too before it
trusts a report that left around a reset. After a div4 reset a report that
the loops were updating, or that the report held in its store or in a packet
in progress, is dropped, and none is ever sent twice (Doubs-PRP
specification, section Resets).

Resets
------

A reset of one domain alone closes the ports that feed the domain and loses
the work in progress there (Doubs-PRP specification, section Resets). The
block does not restart by itself. After such a reset firmware restarts it in
this order:

#. If the schedule still runs (after a core or div2 reset), send CONTROL with
   ``run`` clear. The stop takes effect at the end of the occasion in
   progress.
#. Wait until that occasion has been reported. An occasion before the last
   of its report period is never reported, and firmware then waits the
   bound below. The occasion began before the stop, so a report of it has
   left at most M + 1 symbol periods, the largest satellite delay and 160
   samples after the stop (eight slots at 32 lags, with the
   result fabric taking every beat as it is offered). After a div4
   reset wait at least one symbol period (8,928 core cycles, at either
   grade) from the end of the reset in any case. The slot that the core was processing is still
   accumulated, and its loop update must be written before the new gains, or
   it would count under the new start number. The loops never wait for the
   result stream, so the update is written within this wait whatever the
   fabric does.
#. Send CONTROL with bit 1 set, which clears the sticky flags.
#. Send GAINS for every slot, with a start number that differs from the one
   in the slot's loop state, so the loop state reads as zero.
#. Send SCHEDULE with ``first_abs`` reduced by the number of sample beats that
   the DFE offered while ``smp_tready`` was low. The block counts only the
   beats it takes, and the time-base-lost flag says that some were refused.
#. Send CONTROL with ``run`` set.

The segments need not be sent again, because the state table and the
register of active segment sets are kept. After CONTROL stop, and after a
div2 or div4 reset, the replica of the last symbol that the stopped schedule
processed and the replicas sent for symbols that it did not reach stay in
the block until the first symbol of the new schedule is due, two in the
buffers and at most one waiting in the port. A div2 reset cuts the one that
waits (section Replica packets at a div2 reset), so it is no longer among
them. The rules of section Replica packets then decide which of them serve
the new schedule, whatever its symbol numbers. Taken in the order sent, one
of these replicas serves the new schedule's symbol S(j) of its number, for
j from 1 on, when those sent before it carry the symbols S(1) to S(j-1).
Every other one is freed or refused.

Firmware starts the new schedule one symbol before its first replica and
sends the new schedule's replicas in order from its second symbol. Where it
knows the last symbol processed, from the last report, it may leave out the
replicas that serve. With K above 1 a stop before a period's last occasion
leaves no report, and firmware then sends them all. A replica sent again for
a symbol that is served is refused at its commit or freed at the next first
slot, and costs only its transfer. Either way every symbol of the new
schedule after its first finds its replica. A core reset empties both
buffers instead, so every replica taken before it is lost.

The results of the new schedule are then exactly those of a block that holds
the same segments and gains and starts from zero loop state on the same
samples and replicas. Nothing of the reset remains in them, and their stamps
count from the end of the last core reset. Resets of the core and div2 domains
that overlap, in either order, are handled the same way, with the steps above
taken once both have ended.

After the combined reset firmware configures the block as at power-up,
segments included, since that reset also clears the register of active
segment sets and the sample counter. All three reset pins held low together
for at least 24 ns give a combined reset (Doubs-PRP specification, section
Resets). Where the three logic resets meet only briefly, every domain is held
in reset until each has taken the combined reset, so a port can reopen later
than its own pin asks (same section).
Firmware sends nothing and starts no reset of one domain until every port has
reopened after the combined reset, since a divided domain that enters its reset
again before every domain has left its reset takes the combined reset once
more. Every slot in
``sat_mask`` must have its segments and gains written after the combined
reset, and every window must start at sample 1 or later,
since the block checks neither and would read undefined table or ring
content. Every slot's loop state reads as zero
after it, so firmware may give the slots the start numbers that they had
before.

Configuration packets at a div4 reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here c1, c2 and so on are the ``clk_div4`` edges after ``rst_div4_n`` falls,
while no ``div_strobe`` is sampled high. A beat can still transfer on c4, and
``cfg_tready`` is low after it. The div4 logic enters its reset on c6, but
the configuration parser first obeys every beat that transferred up to c4,
so a reset between packets discards nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - packet
     - outcome
     - flags
   * - ``tlast`` on c4 or earlier
     - Obeyed whole. SEGMENTS and GAINS are written, and the new segments
       become the slot's active set. The schedule and ``run`` that SCHEDULE
       and CONTROL set are then cleared by the reset, as at every div4 reset.
     - reset, when the parser has not ended the packet before c6
   * - header on c4 or earlier, ``tlast`` later
     - Cut, and discarded up to and including its ``tlast``.
     - reset

A CONTROL packet with bit 1 set that is obeyed on c6 or later clears the
sticky flags except the reset flag.

Replica packets at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here the ``clk_core`` edges after a change of ``rst_core_n`` are counted from
1, the first rising edge after it. The core's hold rises on edge 3 after
``rst_core_n`` falls. The replica port sees it on the next ``clk_div2`` edge,
edge 4 or 5, which we call H. A beat can still transfer on H, and
``rep_tready`` is low after it. H - 2, H - 4 and H - 6 are the ``clk_div2``
edges one, two and three before H. The ``clk_core`` edge numbers in this
section hold only while no ``div_strobe`` is sampled high during the reset. A
strobe can stretch a ``clk_div2`` period, and the rules then still hold when
counted in ``clk_div2`` edges.

A packet is cut when its header has transferred on H or earlier and the port
has not finished it before the hold. A good packet ends with the commit of
its buffer, which the port sends on the second ``clk_div2`` edge after the
``tlast`` and the hold blocks from H on. It is finished when its ``tlast``
transferred on H - 6 or earlier. A bad packet ends without a commit on the
``clk_div2`` edge after its ``tlast``, so it is finished when its ``tlast``
transferred on H - 4 or earlier. A header still waiting in the
input register for a free buffer therefore belongs to a cut packet, and so
does a bad packet that the port is already discarding at H. A cut packet is
discarded up to and including its ``tlast``, nothing of it is written, and
the reset flag is set. The beats that the source still offers after the
reset are taken at one a div2 cycle and dropped. A good packet whose
``tlast`` transferred on H - 6 or earlier was written to its buffer before
the hold, and is lost as the reset empties both buffers, without the flag.

A cut bad packet also sets the bad-packet flag when the port sees its defect
before the hold or in the beat that the hold takes. A header other than 0xA5
and a one-beat packet are always reported, also when the header waits in the
input register at H. A length error (an early ``tlast``, or beat 512 without
``tlast``) is reported only when that beat transferred on H - 4 or earlier. A
length error in a later beat is hidden by the cut and not reported.

.. list-table::
   :header-rows: 1
   :widths: 34 32 20 14

   * - packet on edge H
     - beats transferred
     - outcome
     - flags
   * - between packets
     - last ``tlast`` on H - 6 or earlier, no header since
     - nothing cut
     - none
   * - header in the input register, both buffers full
     - header and beat 1, earlier
     - cut
     - reset
   * - header in the input register, a buffer free
     - header on H - 2 or H
     - cut
     - reset
   * - header in the input register behind the commit of the packet before
     - previous ``tlast`` on H - 6, header on H - 4, beat 1 on H - 2
     - previous packet written and lost, this one cut (a one-beat packet
       there is cut too, with the reset and bad-packet flags)
     - reset
   * - header taken, next beat not offered yet
     - header only, on H - 4 or earlier
     - cut
     - reset
   * - first div2 cycle after the header is taken
     - header on H - 4, beat 1 on H - 2
     - cut
     - reset
   * - mid-packet
     - beats up to H
     - cut
     - reset
   * - last beat in the input register
     - ``tlast`` on H - 2 or H
     - cut
     - reset
   * - last beat taken, buffer not written
     - ``tlast`` on H - 4
     - cut
     - reset
   * - bad packet finished
     - ``tlast`` on H - 4 or earlier
     - nothing cut
     - bad packet
   * - bad packet being discarded
     - bad header, or beat 512 without ``tlast``, on H - 4 or earlier, and
       ``tlast`` later
     - cut
     - reset, bad packet
   * - bad header or one-beat packet in the input register
     - header on H - 2 or H
     - cut
     - reset, bad packet
   * - length error in the input register
     - early ``tlast``, or beat 512 without ``tlast``, on H - 2 or H
     - cut
     - reset

When a ``tlast`` and the next header both transfer between H - 4 and H, both
packets are cut.

The flags column gives the replica port's own flags, as seen with the
schedule stopped, no configuration or result packet open and no slot in the
core or the accumulation banks. While the
schedule runs, such a packet is open or a slot is still in the core or the
accumulation banks, a core reset sets the reset flag whatever the replica
port holds. The sample port is closed for about as long
as the replica port, and the DFE offers beats meanwhile, so the
time-base-lost flag is set as well.

``rep_tready`` is low after H, or already after H - 2 when a header waits
behind a commit. It stays low until the hold drops on edge 6 after
``rst_core_n`` rises. It is high after the next ``clk_div2`` edge, edge 7 or
8, so the first beat after the reset transfers on edge 9 or 10. From there
the rest of a cut packet is dropped. The first packet whose header transfers
after that is written into buffer 0 and the next into buffer 1. The header of
a third waits in the input register, and ``rep_tready`` is low after its
second beat, until the sequencer frees a buffer.

A div2 reset asserted together with the core reset gives the same outcome. The
core's hold closes the port first. The div2 reset then clears the input
register, and the parser discards the rest of a packet that the port has
opened. ``rep_tready`` stays low until after the sixth ``clk_div2`` edge that
follows the rise of ``rst_div2_n`` (``clk_core`` edge 11 or 12 when both pins
rise together), and the first beat transfers on the next ``clk_div2`` edge.

Replica packets at a div2 reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here d1, d2 and so on are the ``clk_div2`` edges after ``rst_div2_n`` falls.
A beat can still transfer on d4, and ``rep_tready`` is low after it. The
replica writer enters its reset on d6. A div2 reset alone keeps the contents
of both buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - packet
     - outcome
     - flags
   * - good packet, ``tlast`` on d3 or earlier
     - written, buffer full
     - none
   * - good packet, ``tlast`` on d4
     - written, buffer full
     - reset
   * - bad packet, ``tlast`` on d4 or earlier
     - discarded
     - bad packet
   * - header on d4 or earlier, ``tlast`` later
     - cut, its buffer does not become full
     - reset, and bad packet for a defect that transferred on d4 or earlier

A good packet whose ``tlast`` transferred on d4 is still in its commit step
when the writer enters its reset. The commit is sent and the packet is
written whole, yet the reset flag is set. We keep this behaviour, which
release 1.0 has as well. The flag only errs on the safe side, since firmware
restarts the block after every reset of one domain (section Resets).
``rep_tready`` stays low until after the sixth ``clk_div2`` edge that follows
the rise of ``rst_div2_n``.

When ``rst_div2_n`` falls first and ``rst_core_n`` falls while the div2
reset is still in progress, the outcome depends on the order in which the
writer's reset and the core's hold reach the port:

* H on d6 or earlier. The rules of the core reset apply, counted from H, and
  no beat transfers after d4.
* H after d6. The writer is already in its reset, so the div2 reset's outcome
  applies. The core reset then empties both buffers, and a packet that the
  div2 reset let finish is lost, with the reset flag when its ``tlast``
  transferred on d4 and without it when it transferred earlier.

``rep_tready`` then stays low until both holds have dropped.

When ``rst_core_n`` falls first and ``rst_div2_n`` falls while the core reset
is still in progress, the rules of the core reset apply, counted from H, and
``rep_tready`` stays low until both holds have dropped.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - ring bank port
     - ring writer, ring reader
     - The reader wins. The writer's two-word buffer waits, and a word reaches
       the ring within a few cycles. The count ``written`` includes only
       committed words.
       A reader never reads a word the writer has not committed, because a
       slot starts only when its window is written.
   * - state table port
     - loops, predictor, configuration
     - Loops first, then the predictor, then configuration. Each entry has one
       writer, so only a read and a write of the same entry can meet. The
       predictor waits for a slot's loop update of the previous occasion
       before evaluating it when the slot's loop was enabled at the previous
       evaluation, so the two meet only when GAINS enables a loop after that
       evaluation and a run evaluates the slot again before the update is
       written. A read requested in the div4 cycle of the write request or
       later returns the new loop state with its written bit set, and one
       requested earlier returns the old loop state with the old bit
       (section State table entries).
   * - segment sets
     - configuration, predictor
     - A new set is written while inactive and switched between evaluations
       of that slot.
   * - accumulation banks
     - ``prp_accum``, loops, report
     - ``prp_accum`` first, then the loops, then the report. The report reads
       a slot's entries after its period ends. If a later period writes one of
       them before the report has read it, the report's packet still
       completes and the slot's next packet carries the overrun flag.
   * - correlator shadow
     - correlator, ``prp_accum``
     - The correlator's dump waits while the shadow holds a slot, or a skip
       record waits, that the banks have not taken, and the sequencer loads
       no slot while that dump is due (Doubs-PRP specification, section Budgets).
   * - report store
     - loops, report
     - The report takes every token as it arrives into its slot's entry, and
       builds a packet from a copy of the entry taken at the packet's start.
       A later token leaves that packet as it is and waits for the slot's
       next packet. A token that replaces an entry whose packet has not
       started drops that report, and the slot's next packet carries the
       report-dropped flag.
   * - slot records (stamps, wait count)
     - sequencer, report
     - The header reads the slot's record when it is built. If the slot's
       next symbol has begun streaming by then, the packet carries the
       overrun flag.
   * - replica buffers
     - replica port, sequencer
     - The port writes only a free buffer. The sequencer frees buffers when
       the first slot of a symbol is due (section Replica packets), so the
       buffers of the last symbol before a stop and of the replicas sent
       beyond it stay full until the first symbol of the next schedule is
       due, and are freed then whatever the new schedule's symbol numbers.
