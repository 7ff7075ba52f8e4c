Doubs-PRP specification
=======================

Doubs-PRP is the NTN positioning reference processor of the modem. It keeps
the last 4,096 DFE samples in a ring, resamples and derotates them along each
satellite's predicted delay and phase, correlates them against a sign replica
at ``LAGS`` lags, and adds the lag sums coherently across PRS occasions.
Second-order delay and phase loops close on the residual and write their state
back beside the polynomial segments. The block is one flat level on ASAP7 with
nine SRAM macros and a 1.0 GHz core clock. A 1.1 GHz speed grade runs the
same function (section Speed grade). It was planned at about 52,000
placed standard cells; at 32 lags, the lowest accepted value, it holds about
60,000 (section Budgets, Lags).

The ports, packets, entries and flags are specified in the Doubs-PRP interface
document.

Function
--------

The L1 controller configures the block with packets on the 64-bit
configuration stream. They carry, for each of up to eight satellite slots, a
delay segment and a phase segment (quadratic polynomials in the symbol number
that firmware derives from ephemeris), loop gains, the PRS schedule and a run
control. Samples arrive from the DFE at 122.88 Msps on the 32-bit sample
stream and are written into the ring. The replica of each PRS symbol arrives on
the 32-bit replica stream, two sign bits a sample for all eight slots.

For every symbol of the schedule and every active slot, in slot order:

#. The predictor evaluates the slot's segments at the symbol and adds the
   slot's loop corrections. This gives the absolute start position of the
   slot's 1,024-sample useful part (12.28 fixed point), the resampler step,
   the start phase, the frequency and the frequency rate.
#. The sequencer waits until the ring holds the slot's window and the
   replica of the symbol is in a ping-pong buffer, then loads the parameters
   into the datapath. This is the satellite switch.
#. For 1,024 consecutive core cycles the ring reader delivers the four samples
   around the current position, the cubic Farrow resampler interpolates, the
   derotator removes the predicted phase, and the correlator adds the product
   with the replica into each of its ``LAGS`` lanes. Lane ``l`` correlates at
   the lag offset ``l - LAGS/2``, so lane ``LAGS/2`` is the prompt.
#. At the last sample the lanes are copied into a shadow and cleared in one
   cycle, and ``prp_accum`` adds the shadow into the slot's entries of the
   accumulation banks while the next slot runs.
#. After the last symbol of an occasion the loops read the early, prompt and
   late sums of each slot, update the delay and phase loops and write the loop
   state back into the state table. After the last occasion of a report period
   the report sends each slot's sums, loop state and flags on the result
   stream.

The arithmetic of every step is exact. The reference model
(``model/prp_model.py``) implements the same definitions.

Arithmetic
----------

Widths are two's complement unless stated. ``>>>`` is an arithmetic right
shift (floor). A value "mod 2^N" wraps to N bits.

Predictor
~~~~~~~~~

For symbol number ``sym`` and a segment with reference symbol ``ref``, the
symbol offset ``dn`` is ``sym - ref`` read as a signed 16-bit value.

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - unit
   * - delay
     - ``(d0 + d1*dn + d2*dn*dn) mod 2^48``, signed
     - 2^-28 sample
   * - start_fx
     - ``((S + 72) * 2^28 + delay + corr_d) mod 2^76``
     - 2^-28 sample
   * - start_int
     - ``start_fx[75:28]``, the absolute index of the first sample
     - sample
   * - position0
     - ``{start_int[11:0], start_fx[27:0]}``
     - 12.28
   * - step
     - ``(2^28 + r0 + r1*dn) mod 2^40``
     - 12.28
   * - phase0
     - ``(p0 + p1*dn + p2*dn*dn + corr_p) mod 2^40``
     - 2^-40 turn
   * - freq0
     - ``(f0 + f1*dn) mod 2^40``, signed
     - 2^-48 turn per sample
   * - frate
     - ``fr`` sign-extended to 40 bits
     - 2^-48 turn per sample squared

``S`` is the absolute sample index of the symbol's cyclic prefix (see
Schedule), and ``S + 72`` the first sample of its useful part. The delay and
phase segments each use their own reference symbol. ``corr_d`` and ``corr_p``
come from the slot's loop state, or are zero when the loop state's start
number differs from the gains entry's or the state has not been written since
the combined reset (section Loops).

Resampler
~~~~~~~~~

The position register ``pos`` (40 bits, unsigned 12.28) is loaded with
``position0`` and advanced by ``step`` after each output sample, mod 2^40.
Output sample ``k`` interpolates at ``pos``, where ``n = pos[39:28]`` is a ring
index and ``mu = pos[27:16]`` an unsigned 12-bit fraction. With ``x_m1``,
``x0``, ``x1``, ``x2`` the samples at ring indices ``n-1`` to ``n+2``
(mod 4,096), each of I and Q is interpolated by the Catmull-Rom cubic in
Farrow form::

    c1 = x1 - x_m1
    c2 = 2*x_m1 - 5*x0 + 4*x1 - x2
    c3 = -x_m1 + 3*x0 - 3*x1 + x2
    t2 = ((c3 * mu) >>> 12) + c2
    t1 = ((t2 * mu) >>> 12) + c1
    t0 = ((t1 * mu) >>> 12) + 2*x0
    y  = clamp(t0 >>> 1, -32768, 32767)

The coefficients carry a factor of two, which the last shift removes. The
products are exact.

Derotator
~~~~~~~~~

The phase (40 bits, unsigned, 2^-40 turn), frequency (40 bits, 2^-48 turn per
sample) and frequency rate (40 bits) are loaded with the first sample of a
slot. Sample ``k`` uses ``m = phase[39:30]``, after which
``phase += freq >>> 8`` and ``freq += frate``, both mod 2^40. The table holds
``C[m] = round(16383 * cos(2*pi*(m + 0.5)/1024))`` and
``S[m] = round(16383 * sin(2*pi*(m + 0.5)/1024))``, rounded half away from
zero. The half-step offset makes the quarter-wave symmetry exact::

    re = yI*C[m] + yQ*S[m]
    im = yQ*C[m] - yI*S[m]
    dI = re >>> 17
    dQ = im >>> 17

``dI`` and ``dQ`` lie within 14 bits and are carried as 15-bit values.

Lanes
~~~~~

The pre-sums are ``A = dI + dQ`` and ``B = dI - dQ`` (16 bits). A replica
sample is two sign bits, bit 0 for ``rI`` and bit 1 for ``rQ`` (0 is +1, 1 is
-1), and the product ``d * conj(r)`` is one of the pre-sums or its negative:

.. list-table::
   :header-rows: 1

   * - rQ bit, rI bit
     - real part
     - imaginary part
   * - 0, 0
     - A
     - -B
   * - 0, 1
     - -B
     - -A
   * - 1, 0
     - B
     - A
   * - 1, 1
     - -A
     - B

For the samples ``k = 0 .. 1023`` of a slot, lane ``l`` adds the product of
``d[k]`` with the replica sample ``r[(k - l + LAGS/2) mod 1024]`` into its I and
Q accumulators (26 bits, mod 2^26). The correlation is cyclic over the useful
part, because the cyclic prefix makes the channel circular. At the end of the
slot the accumulators move to the shadow and restart from zero.

Coherent add
~~~~~~~~~~~~

For each lane the shadow is sign-extended to 32 bits. On the slot's first
correlated symbol of a report period it is written into the slot's entry. On
later symbols it is added, mod 2^32. A slot that was skipped leaves its
entries as they are. A period in which the slot was skipped in every symbol
has a symbol count of zero, and its sums are reported as zero.

Loops
~~~~~

After the last symbol of every occasion, for each slot whose gains entry
enables the loop, with ``E``, ``P`` and ``L`` the sums of lanes ``LAGS/2 - 1``,
``LAGS/2`` and ``LAGS/2 + 1`` and ``mag(z) = |I| + |Q|``::

    e_d = (mag(L) - mag(E)) * 2^15 / (mag(L) + mag(E))
    e_p = sgn(I_P) * Q_P * 2^15 / (|I_P| + |Q_P|)

Both quotients are truncated toward zero and clamped to +/-32,767, a zero
denominator gives zero, and ``sgn(0)`` is +1. The second-order loops then
update, each sum using the new rate or frequency::

    rate_d = (rate_d + (e_d << g_d2)) mod 2^48
    corr_d = (corr_d + (e_d << g_d1) + rate_d) mod 2^48
    freq_p = (freq_p + (e_p << g_p2)) mod 2^40
    corr_p = (corr_p + (e_p << g_p1) + freq_p) mod 2^40

The state is taken as zero when its start number differs from the gains
entry's, or when the loops have not written the slot's state since the last
combined reset, and is written back with the gains entry's start number. A
slot skipped in the occasion's last symbol keeps its state. One bit a slot in
``prp_config`` (``loop_written``, on the free div4 branch) records the write.
The combined reset clears the bits, and the table port sets a slot's bit on
the edge that writes its loop-state entry. On the edge that reads an entry the
port also reads the bit of the entry's slot, and hands it to the reader with
the read data (``tbl_written``). The predictor waits for a slot's loop update
only when the slot's loop was on at its previous evaluation, and it then waits
until every occasion of the slot that it has staged has had its update. A read
and a write of one slot's loop state therefore meet only when GAINS turns the loop
on between the slot's last evaluation of an occasion and the loops' gains
read, and the slot is evaluated again, by a run started while the update is
due, within two div4 cycles of the write request. The loops are served first,
so a read requested in the write request's div4 cycle or later gets the new
entry with the new bit, and one requested earlier gets the old entry with the
old bit.

Schedule
--------

Occasion ``o`` (0, 1, ...) holds ``M`` consecutive symbols and starts every
``P`` symbols (``P >= M``). Symbol ``m`` of occasion ``o`` has the number
``sym = first_sym + o*P + m`` (mod 2^16) and starts at the absolute sample
``S = first_abs + (sym - first_sym) * 1096`` (mod 2^48), its useful part 72
samples later. A report period is ``K`` occasions. Its first symbol writes the
accumulation entries and the later ones add. The loops run after every
occasion, the report after the last occasion of each period.

The predictor iterates the schedule while ``run`` is set. A CONTROL packet with
``run`` clear stops the block at the end of the occasion in progress. Occasion
0 is in progress from CONTROL run on. Occasion ``o + 1`` takes over from
occasion ``o`` once both of these hold:

* the last slot of occasion ``o``'s last symbol has begun to correlate, which
  its report shows as the stamp of its first correlated sample;
* occasion ``o + 1`` is due, that is the ring holds sample ``S`` of its first
  symbol.

A stop taken inside an occasion, before the last slot of its last symbol has
begun, therefore ends the block with that occasion. A stop taken later, or
between occasions, ends it with occasion ``o`` while occasion ``o + 1`` is not
yet due, and with occasion ``o + 1`` once it is. With ``P = M`` the next
occasion is due before the last slot begins, so a stop during that slot lets
the next occasion run. The ring holds a sample about 20 core cycles after the
beat that completes its word of four, and a stop taken within 64 core cycles
after the beat of sample ``S``, or within 16 core cycles of the last slot's
first stamp, can end the block either way.

A new SCHEDULE is accepted only while the block is stopped, and ``run`` then
starts at occasion 0 of it.

Budgets
~~~~~~~

A symbol is 1,096 samples at 122.88 Msps, 8,919 ns, or 8,919 core cycles at
1.0 GHz and 9,812 in the 1.1 GHz grade. The block must keep pace with that,
and the specification's budget is 8,928 cycles a symbol with at most 24
cycles a satellite switch, at either grade:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slot processing
     - 8 slots x 1,024 samples = 8,192 cycles
   * - switches
     - 8 x 24 = 192 cycles
   * - symbol
     - 8,384 of 8,928 cycles (544 to spare)

A symbol is processed while the next one arrives, so slot windows may lag the
symbol start by up to about one symbol plus the spread of satellite delays.

Both figures are counted at the correlator input, from the stamps and wait
counts that each result packet carries. ``symbol_cycles`` is the largest, over
consecutive pairs of symbols, of the core cycles from the first correlated
sample of one symbol's first slot to that of the next symbol, less the cycles
in which the sequencer waited for samples in between. ``switch_cycles`` is the
largest gap between the last sample of one slot and the first of the next,
counted as the cycles between the two stamps, less one, with the switch into
the next symbol included and any such wait taken off. The workload run
also checks that no slot of a run of consecutive symbols is skipped, so the
block keeps pace with the samples.

Ring. The ring holds 4,096 samples, 3.7 symbols, and wraps every 33,333 ns
(33,333 core cycles, 36,670 in the grade). The sequencer starts a slot only when the ring holds
``written >= start_int + 1032`` (the window plus the interpolator's three
neighbors and a margin for a step above one) and skips it when
``written > start_int + 4096 - 256``. About 126 more samples arrive while the
slot is read, and 256 leaves room for them. The spread of satellite delays
must therefore stay under about 1,800 samples.

Ring port. The reader needs a new 128-bit word about every four cycles and
three words to prime a slot. The writer needs one word every 32.6 ns (32.6
core cycles, 35.8 in the grade). The
reader has priority, and the two-word write buffer holds the writer's words
meanwhile.

Replica. A symbol's replica is 8 x 1,024 x 2 = 16,384 bits, one 256 x 64
buffer. The stream delivers it in 513 beats, about 1.03 us at 500 MHz and
0.93 us at 550 MHz.

Dump. ``prp_accum`` reads, adds and writes one entry every two div2 cycles,
so ``LAGS`` entries take ``4 * LAGS`` core cycles, 256 at 64 lags, within the
next slot's 1,048.

Switch guard. The correlator's dump of a finished slot waits while the
shadow still holds an older slot that the banks have not taken, or while an
older slot's skip record waits for the banks, and the
sequencer does not load the next slot while that dump is due, so a shadow is
never overwritten. Because the loops never wait for the result stream, the
banks take each shadow within the next slot (a drain takes 128 of its 1,048
core cycles at 32 lags). The guard therefore does not act in the workload
run, which measures 8,264 symbol cycles and 9 switch cycles. A wait at the
guard would count in ``switch_cycles`` like the rest of the switch, since it
is not a wait for samples.

Report. The samples are a real-time input, so the result stream never holds
back the loops, the banks or the correlation. At the end of a report period
the loops hand the report a token for each slot, with its flags, symbol
count, last symbol number and loop state. The report keeps one store entry a
slot and takes every token as it arrives, so a newer period's token can
replace an entry at any time. A packet is built from a copy of its slot's
entry taken at the packet's start, with the stamps and wait count from the
sequencer's record of the slot and the lane sums read from the banks. A
slot's packet is ``LAGS + 3`` beats, so a period's report of eight slots at
64 lags is 536 beats, 2,144 core cycles at 250 MHz.

The result fabric must take each packet within its share of the gap before
the next period's first symbol (Doubs-PRP interface, section Result
packets). Within that duty every packet's content is of its own period:

* Tokens reach the report about a slot apart, because each slot's occasion
  event follows its last record into the banks.
* The packets are offered back to back and each is taken within its share.
  At 1.0 GHz and K = P = M = 1 with eight slots the share is 1,115 core
  cycles, and the tokens come at least 1,033 core cycles apart (1,024 samples and the
  workload's 9-cycle switch). The last slot's header is then built at most
  about 570 core cycles after its token.
* A slot's record is replaced when the slot's next symbol starts streaming,
  one symbol (8,919 core cycles) after the slot itself did, which is about
  7,500 core cycles after its token with the loops on. Its bank entries are
  overwritten only after the last sample of the slot's next correlated
  symbol, because a skipped symbol writes nothing into them.

Beyond the duty, a report whose store entry a newer period's token replaces
before its packet starts is dropped, and the slot's next packet says so with
a flag of its own (report dropped). We did not use the overrun flag for it,
because the packet that carries the flag has whole content of its own
period, while overrun tells firmware that a packet's content is mixed.
Overrun is set in the packet itself when its stamps or wait count are of a
later symbol than its sums, and in the slot's next packet when a later
period's write reached one of its lanes before the report had read it
(Doubs-PRP interface, section Flags). A write into the entries of a report
that is then dropped sets neither. So no report is lost, and no content is
mixed, without a flag, and every loop update of every occasion is made.

Waits. No chain of waits in the block closes on itself:

* The report waits only for ``res_tready`` and for its bank reads.
* The accumulation banks serve the loops' and the report's reads, the loops
  first, in every cycle in which their engine is not using the bank. The
  engine waits only between records, for the loops to take the previous
  occasion event and for the correlator to take the end of the last drain,
  so a bank read never waits for a waiting engine.
* The loops wait only for the state table's port, which serves them first,
  and for their bank reads. They never wait for the report.
* The sequencer waits for the staged slot, for the slot's window in the
  ring and for the switch guard, which waits for the banks to take the
  shadow. A skip record waits for the banks to take the record before it and
  for the dump of the slot before it.
* The predictor waits for the state table's port, for the staging register
  to be free and for the loops' update of the slot's previous occasion. At
  an occasion's first symbol it also waits for the occasion to be due.

The staging register holds one slot, so the sequencer waits on it only while
it is empty and the predictor only while it is full.

Accumulation banks. Entry ``e = slot * S + lag`` of the 512 (bank ``e[8]``,
row ``e[7:0]``), where the stride ``S`` is 64 up to 64 lags and ``LAGS``
above. Up to 64 lags all eight slots fit, slots 0 to 3 in bank 0 and 4 to 7
in bank 1, so the report can read one half while the other half is
accumulated. Above 64 lags only slots 0 to 4 are accumulated.

Lags. ``LAGS`` sets the size of the block, at about 480 cells a lane after
synthesis. It is set from the first synthesis's cell count, unit by unit, to
come nearest the planned 52,000 placed cells. Even 32 lags, the lowest
accepted value, gives about 60,000, so ``LAGS`` is 32 and the planned size is
corrected; the run records give the count and the choice. The figures above
are given for any ``LAGS`` and worked at 64.

Crossings. At a switch about 200 bits of staged parameters move from div4
registers into the core, and ring and replica words move from div2 registers
into the core, each on one timed path of one core period (1 ns, 909 ps in the
grade).

Clocks
------

Every functional clock is ``clk_core`` passed through one clock gate at the
root, so the three domains have the same structure from the pin to the leaves
and a crossing sees only tree imbalance as skew.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - period, 1.1 GHz grade
     - branches and logic
   * - clk_core
     - 1 ns
     - 909 ps
     - Free: strobe and phase counter, ring banks and writer, replica buffers,
       reset sequencer. Gated: ring reader, resampler, derotator, correlator,
       replica reader, sequencer.
   * - clk_div2
     - 2 ns
     - 1,818 ps
     - Free: sample and replica ports. Gated: ``prp_accum`` and the
       accumulation banks.
   * - clk_div4
     - 4 ns
     - 3,636 ps
     - Free: configuration, state table, report, staging. Gated: predictor,
       loops.
   * - scan_clk
     - 10 ns
     - 10 ns
     - Every branch, shift mode only.

Divider. A 2-bit phase counter on the free core branch counts every core edge
and is loaded with 1 on the edge after ``div_strobe`` is sampled high. The div2
gate passes the core pulse after a cycle with an odd count, the div4 gate the
pulse after a count of 3, and both are held off while the sampled strobe is
high. ``clk_div2`` therefore rises on every second ``clk_core`` edge from the
second after the last edge at which ``div_strobe`` is sampled high, and
``clk_div4`` rises with it on every fourth edge from the fourth. Each divided
clock is high for one core phase in two or in four periods (500 ps, or
454.5 ps in the grade), and the constraints define it by the core clock's
edges 1, 2 and 5 or 1, 2 and 9 on the gate outputs. An out-of-phase
strobe can only stretch a divided period, and a strobe in phase changes
nothing. No functional reset touches the counter.

Idle gating. Each domain has a free and an idle-gated branch, six root gates
in all. The activity enable, registered on the free core branch, is the OR of
the busy flags of the sequencer, ``prp_accum``, the loops, the predictor, the
report and the state-table arbiter, and of every reset in progress. A unit's
busy flag stays high until the busy flag of the unit it hands work to has been
seen high, so the enable never drops between two units. A gated divided
branch is enabled by its phase and the activity enable together, in the same
gate.

Shift mode. ``test_mode`` selects ``scan_clk`` at the root mux and holds every
gate's test enable, so all six branches run at 100 MHz and the divider is
bypassed. ``scan_en`` selects the shift path of the eight chains.

Crossings. The divided clocks are generated from ``clk_core`` with aligned
edges, so every functional crossing is synchronous and timed at the core edge
spacing (1 ns, or 909 ps in the grade), with the crossing's skew against it.
There is no multicycle path. Control crossing between two frequencies uses a
two-phase toggle handshake, in which the payload is held stable from the
request's toggle until the acknowledge's. A strobe can stretch a divided
period by any number of core cycles, so no crossing counts on a divided edge
within a fixed number of cycles of the faster side:

* The overtake hits that ``prp_accum`` hands to the report can come on
  every div2 edge, too fast for a handshake. Each is held until a div2 edge
  that is also a div4 edge, which ``prp_accum`` reads from the div4 gate's
  enable, so the report takes every hit on exactly one edge.
* ``prp_accum`` drains a shadow again only once the correlator has taken the
  toggle that ended the last drain, a level that lasts, where the gap in
  ``shadow_valid`` before a waiting dump lasts two core cycles. A skip
  record waits while a shadow is valid, and a dump waits while a skip
  record is pending, so records reach the banks in slot order however long
  the hand-over takes.
* The slot of a held overtake hit is registered with the hit, so a job that
  starts while the hit is held does not take it over.
* The sequencer reads the replica port's waiting header, a flag and the
  symbol number, at a symbol's first slot. A header waits only while
  neither buffer is free, and it stays in the input register while it
  waits, so the packet that takes the buffer freed at that slot is the one
  judged. A refusal is held on the core side with the packet's number and
  applied at the packet's commit, so the div2 port keeps no state of it.
* The sequencer reads the configuration unit's run bit and the predictor's
  idle flag as levels. A stop taken just before or after a first slot
  changes only which of the replica rules that slot applies, and the
  refusal of old replicas ends a few cycles after the predictor stops,
  long before firmware sends the next schedule's replicas (Doubs-PRP
  interface, section Replica packets).

The three resets are the only asynchronous inputs.

Clock budgets. Insertion delay is at most 350 ps on clk_core and 420 ps on the
divided clocks, and skew at most 80 ps within each domain and across every
crossing, at SS and FF. The SRAM clock pins are clocked about 25 ps early, so
the macros' 50 ps input hold is met with at most one buffer a pin.

Speed grade
-----------

A faster product of the modem clocks the core at 1.1 GHz from the same clock
controller, with the dividers as they are. The grade, level
``doubs_prp_1g1`` (release 1.3), is release 1.2's RTL with the reset flag's
condition of section Resets, and release 1.2's testbench, implemented again
from synthesis with ``clk_core`` at 909 ps. Its die, pins and pin order are release
1.2's, so the top level swaps the views without a floorplan change, while
placement and clock trees are its own. Both modes' constraints take the core
period from one variable, and the divided periods, the setup margins and the
reset pins' bound follow from it.

Every target holds at both grades, at the corner given here.

.. list-table::
   :header-rows: 1

   * - target
     - 1.0 GHz
     - 1.1 GHz grade
     - corner
   * - core, div2, div4 periods
     - 1,000, 2,000, 4,000 ps
     - 909, 1,818, 3,636 ps
     -
   * - setup uncertainty (3% of each period, rounded up to 0.1 ps)
     - 30, 60, 120 ps
     - 27.3, 54.6, 109.1 ps
     - SS
   * - hold uncertainty
     - 10 ps
     - 10 ps
     - SS and FF
   * - setup and hold met, both modes
     - yes
     - yes
     - setup at SS (0.63 V, 100 C), hold at SS and FF
   * - port delays (DFE in 800, out 900 ps; streams in 2.0, out 1.8 ns; strobe 500 ps)
     - as listed
     - as listed
     - SS and FF
   * - insertion delay (core, divided) and skew
     - 350, 420 ps; 80 ps
     - 350, 420 ps; 80 ps
     - SS and FF
   * - idle standard-cell power, share of full load
     - at most 15%
     - at most 15%
     - SS, with the typical figure reported beside it
   * - SLVT cells
     - at most 32%
     - at most 32%
     -
   * - static IR drop per rail (macro power 3 and 1 mW, or 3.3 and 1.1 mW)
     - 3%
     - 3%
     - the sign-off command's power corner (typical, 0.7 V)
   * - symbol and switch budgets
     - 8,928 and 24 cycles
     - 8,928 and 24 cycles
     - testbench
   * - signal layers
     - M1 to M7
     - M1 to M7
     -

The reset lengths stay 24 and 48 ns. At 909 ps they span 26 core and 13 div4
periods, against 24 and 12 at 1.0 GHz, so they still cover every edge that
section Resets counts, and the rules for firmware hold as written. Figures that the interface gives in core
cycles (a stamp, a wait count, the wait after a div4 reset) count core cycles
at either grade. The DFE's rate is fixed in time, so at 909 ps a symbol's
samples arrive over 9,812 core cycles, and the block, which needs about 8,400
of them, waits for the next window between symbols.

Leakage counts in the idle share, and at SS an SLVT cell leaks several times
more than at the typical corner. The grade therefore puts SLVT only on the
logic of cones that fail, not on whole units, keeps registers, latches and
clock gates off SLVT, and gives cells with setup margin back a higher
threshold after routing. Its idle share is measured at SS.

Resets
------

Each domain has its own asynchronous reset pin, active low. It passes a
two-flop synchronizer on the domain's free branch and a reset sequencer, and
then resets the domain's logic synchronously.

Sequencer. On assertion the sequencer first closes every port that feeds the
domain (``hold``) and then resets the logic. On release the logic leaves reset
first, and the ports reopen afterwards.

.. list-table::
   :header-rows: 1

   * - domain
     - ports closed by its hold
     - hold to logic reset
     - logic release to hold release
   * - core
     - sample, replica
     - 4 core edges
     - 3 core edges
   * - div2
     - sample, replica
     - 2 div2 edges
     - 2 div2 edges
   * - div4
     - configuration, with the result stream's valid forced low
     - 2 div4 edges
     - 2 div4 edges

A port's ready register closes on the first port edge after the hold, before
the logic behind it is reset, so no port accepts a transfer while that logic
is in reset.

Minimum lengths. With the clocks running, each pin must stay asserted for 24 ns
(``rst_core_n`` and ``rst_div2_n``) or 48 ns (``rst_div4_n``). That covers two
synchronizer edges, the close count, the first edge of the gated branch after
the activity enable rises, and one more edge of the logic reset. The
configuration parser takes the div4 reset only after it has obeyed the beats
that the port took before it closed. It ends the last of their table writes
and set switches by the fifth edge of the logic reset and is reset on the
sixth, so ``rst_div4_n`` must be low for eight div4 periods (32 ns, 29.1 ns in
the grade), within its 48 ns. A strobe may
stretch a divided period, so a reset during which ``div_strobe`` is pulsed is
held for its minimum length counted from the last core edge that samples the
strobe high, as at power-up.

Combined reset. The absolute sample counter, the packet-open bits of the
streams, the register of active segment sets and the loop-state bits are
cleared only by the combined reset. It is taken when the logic resets of all
three domains are asserted on one edge of the core's free branch. That overlap
can fall between two divided edges, so ``prp_clocks`` records it on the core
edge and holds it, and each divided domain takes the combined reset on its next
edge and keeps it until it leaves its own reset. The record clears once every
domain has left its reset, so a domain that enters its reset again before then
takes the combined reset again; this holds for the divided domains only, since
the core takes its combined reset from the overlap itself. Each divided domain
keeps the combined reset for one edge after it leaves its own reset. The div4
logic takes it last, one div4 edge after its copy is set, and every domain
stays in its logic reset until then. Both ends of every toggle handshake
between domains are therefore cleared before any domain leaves its reset.
Where the logic resets meet only briefly, this holds a domain in reset for at
most two div4 periods more than its pin asks. With the
minimum lengths above, and no strobe sampled during the resets, the three pins
held low together for 24 ns or more always give a combined reset.

Power-up and scan exit. Both follow one sequence:

#. All three resets are asserted.
#. The clocks stay quiet while ``test_mode`` changes.
#. ``div_strobe`` is pulsed.
#. The resets are held for their minimum length, counted from the last core
   edge that samples the strobe high.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - domain
     - effect
   * - core
     - The ring reader, datapath, correlator, replica reader and sequencer
       clear, both replica buffers are emptied, and the symbol in progress is
       abandoned. The correlator's shadow, which holds the last dumped slot's
       sums until the banks have taken them, is kept. The sample and replica
       ports close, so samples offered meanwhile are refused and the
       time-base-lost flag is set. A reset that falls into the transfer of a
       slot's lane sums to the accumulation banks (about 130 core cycles
       after the slot's last sample) loses the transfer steps inside it. The
       lane in transfer is then added once more for each lost step, the
       following lanes move up by as many places, and the last lanes are not
       added. The loops update from these sums, and the period carries the
       reset flag.
   * - div2
     - The sample and replica ports and ``prp_accum`` clear. The counter is
       kept. The time-base-lost flag is set if a sample was refused, and the
       period in progress is reported with the overrun and reset flags, since
       its sums are incomplete. A record (a satellite's lane sums) that
       ``prp_accum`` had begun to write into the banks is written again
       from its start after the reset, and an occasion event that a
       finished record owes the loops is still sent. The loops therefore
       update every slot of the occasion, and the predictor, which waits
       for that update, does not stall. The sums and symbol counts of every period that the reset cuts are undefined (a
       lane sum written again is added twice, a shadow already partly
       shifted out fills the last lanes, and a newer satellite's sums may be
       written before the record that was cut). Every report that leaves
       before firmware clears the flags carries the sticky reset flag, which
       marks them. The overrun flag is set only where the record that the
       reset cut was not the first of its period.
   * - div4
     - The configuration parser, schedule, predictor, loops, report and
       staging clear. The block stops, and firmware must send SCHEDULE and
       CONTROL again. The state table keeps its contents, and so does the
       register of active segment sets, which only the combined reset clears.
       A result packet cut short is closed by an error beat with ``tlast``.
       The slot that the core is processing when the reset begins is still
       correlated and accumulated, and its result is reported with the reset
       flag.

A slot is held from its staging until the loops have ended its occasion's
update and, when that occasion ends a report period, until the report has
read the last lane of the slot's packet from the banks (a header waiting on
``res_tready`` included) or has dropped the report. The staging registers,
the sequencer, the accumulation banks, the loops and the report hold it in
turn. For the stretches that no unit's busy flag covers, ``prp_config``
keeps two terms a slot on the free div4 branch:

* a bit that is set at the staging of an occasion's first symbol and cleared
  at the staging of its last;
* a two-bit count of the slot's occasions whose last symbol is staged and
  whose loop update has not ended.

From the loops' token on, the report's busy holds the slot until its last
lane is read. The two terms feed the reset flag's condition, and the count
is also the predictor's record of the occasions whose loop update it waits
for (section Loops). Neither feeds the activity enable, so the idle share
is unchanged. The div4 reset clears them,
since it stops the predictor, and the slots then in the core or the banks
are covered by those units' own busy flags. One bit a slot, cleared at the
read of the last lane, would not do. Under back-pressure, or with ``M`` of 2
or more, a slot's next occasion can be staged before its previous report has
been read, and a stop before a period's last occasion leaves a period that
is never reported. Counting occasions up to the end of the loops' update
covers both cases, and the count never stays set once the loops have ended
every staged occasion. The first term closes the gaps between the symbols of
an occasion after CONTROL stop, in which nothing else is busy. With both
symbols skipped for want of a replica they last about 85 div4 cycles
between the symbols and about 70 between the slots of one symbol (two
slots, 1.0 GHz).

A reset of one domain alone sets the sticky reset flag when it comes while the
schedule runs, while a packet is open on a stream or not yet written, or
while a slot is held, at any edge while the reset lasts. The last condition
holds after CONTROL stop too. The conditions are read on each div4 edge from
the one that sets the flag until the domain's logic reset ends, and a result
packet is open until its ``tlast`` transfers. The flag is set on the first div4 edge of a div4 reset, and on the second div4
edge after a core or div2 logic reset begins. A result header takes the flag
as it stands when the header is built, so a reset that the flag registers
after that marks only the following reports.

A loop period's report leaves the block at most once after any reset, an
idle block's included. What happens to a report that is pending when a
domain's reset begins:

.. list-table::
   :header-rows: 1

   * - reset
     - pending report
   * - core
     - Sent once. The loops and the report are not reset. A slot whose lane
       sums have reached the correlator's shadow is still drained into the
       banks after the reset, and a slot cut before that gets a skip record,
       so each slot of the occasion is reported once. The skip records that
       follow the reset reach the banks within about 2,300 core cycles,
       faster than the result fabric's duty assumes. Where they bring the
       slot's next period's token before the pending packet has started,
       the pending report is dropped instead, and the slot's next packet
       carries the report-dropped flag. The reset flag is set either way.
   * - div2
     - Sent once. The sums of the period that the reset cuts are undefined,
       as described above.
   * - div4
     - Dropped where the loops were updating it or where the report held
       it, in its store or in a packet in progress. The loops hold no token
       for the report, so nothing of it is left after the reset. A result
       packet that has begun to leave is cut and closed by an error beat. A slot still staged, in the core or in
       the accumulation banks is reported after the reset, once.
   * - combined
     - Dropped, with every slot held.

In each row a report whose header is built from the edge on which the flag
is set carries the flag, and one built before it leaves without it and the
next report carries it.

Release 1.6 meets these rules. Releases 1.4 and 1.5 hold the loops at a
token for the header in progress, can lose a report without a flag and
overwrite a shadow that the banks have not taken under back-pressure, read
the stamps late, and set no reset flag in the gap between the symbols of an
occasion after CONTROL stop (see the release notes, known faults). Releases
1.0 to 1.2 leave out the held slot from the flag's condition, can send the
loops' last report a second time after a div4 reset, and can report a slot twice, lose it or stall at a core
reset near the hand-over of its sums to the banks. Release 1.3 (the 1.1 GHz
grade) takes only the sequencer and the banks into the flag's condition and
keeps the other faults (see the release notes, known faults).

An input packet cut by a reset that closes its port (the domain's own, or the
core's for the sample and replica streams) is discarded up to and including
its ``tlast`` and sets the reset flag. A reset between packets discards
nothing. At a core reset a replica packet is cut unless the replica port has
finished it before the core's hold reaches the port. A packet that is
written is finished with the commit of its buffer, on the second div2 edge
after its ``tlast``, and a bad packet, which ends without a commit, on the
first. A replica header that still waits for a free buffer
therefore belongs to a cut packet, and so does a bad packet that the port is
already discarding. A div2 reset alone lets the port finish every packet
whose ``tlast`` it has taken, and keeps the buffers. What firmware does after
a reset of one domain, and what the block then delivers, is given in the
Doubs-PRP interface, section Resets, with the replica port's outcome and
flags at each point of a packet.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macros
     - LEF cell
     - clock
     - content
   * - 4 ring banks
     - fakeram_256x128
     - core free
     - 4,096 samples, four to a word. Sample ``a`` is in word ``a[11:2]``,
       bank ``a[11:10]``, row ``a[9:2]``.
   * - 2 replica buffers
     - fakeram_256x64
     - core free
     - one symbol each, with word ``j`` of slot ``s`` at row ``32*s + j``
   * - 2 accumulation banks
     - fakeram_256x64
     - div2 gated
     - 512 entries of 32-bit I and Q sums, slots 0 to 3 in bank 0
   * - 1 state table
     - fakeram7_64x256
     - div4 free
     - eight 256-bit entries a slot

Every macro is single-port and sits behind its wrapper, which registers the
read data on the cycle after a read and holds it. The macro's output is
undefined after a cycle without a read. The macros' timing views are typical
only, so every figure that rests on them is an estimate. The kit's simulation
models OR a write into the old word and its ``fakeram7_64x256`` model is empty,
so the testbench and the sign-off simulations use the project's own models,
which overwrite.

The state table has one write enable and no bit mask, so every entry has
exactly one writer. The configuration writes segments and gains, and the
loops write loop state.

For the static drop analysis each core-clock macro draws 3 mW and each other
macro 1 mW. The analysis keys macro power by LEF cell, and ``fakeram_256x64``
serves both the core-clock replica buffers and the div2 accumulation banks, so
all four carry 3 mW. That overstates the drop, never understates it.

Content before the first write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's content is undefined at power-up and no reset clears it. We call a
word written once the block has written it since the last combined reset, and
keep every read of an unwritten word away from the result beats, the flags,
the stream handshakes and the sequencer's progress. A reset of one domain
alone writes no macro and clears none, so the written words after it are the
same as before it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - macros
     - reads that can come before the first write
     - why their content stays out
   * - ring banks
     - After the combined reset, only the window of a slot that starts before
       sample 1. The ready check compares ``written`` with
       ``start_int + 1032`` mod 2^48, so a start below zero passes it, and the
       reader then fetches ring words that the writer has not reached. A reset
       of one domain alone adds no such read, because ``written`` and the
       writer's buffer are cleared only by the combined reset.
     - The reader fetches from the word of ``x[n-1]`` up to 15 samples beyond
       it, and a slot starts only when ``written >= start_int + 1032``. With a
       step below about 1.12 every fetched word therefore lies below
       ``written``. Firmware must keep ``start_int`` at 1 or more for every
       slot, which the block does not check.
   * - replica buffers
     - None. The reader reads only a buffer marked full, and the port marks a
       buffer full with the commit of a good packet, which it sends after the
       writes of all 256 rows. A core reset clears both marks, a packet cut by
       any reset is never committed, and a div2 or div4 reset alone keeps the
       marks with the rows they cover.
     - A partly written buffer is never read, and the next good packet
       rewrites every row before its commit.
   * - accumulation banks
     - The report's reads for a period in which the slot was skipped in
       every symbol. ``prp_accum`` reads an entry only to add to sums that
       the period has written, and the slot's first correlated symbol of the
       period writes all ``LAGS`` entries of the slot. A div2 reset that
       cuts that write makes ``prp_accum`` write the record again from its
       start (section Resets). The loops read a slot's entries only after
       the write. Up to 64 lags, entries ``LAGS`` to 63 of each slot are
       never written and never read.
     - The report sends zeros in place of the lanes of a period whose
       symbol count is zero, whatever it reads. After a div2 reset the sums
       of the periods in progress are undefined and their reports carry
       the reset flag (section Resets). The loop
       state derived from them is discarded by the new start numbers of the
       restart.
   * - state table, segments and gains
     - After the combined reset, only for a slot that ``sat_mask`` selects
       without a SEGMENTS and a GAINS packet since that reset. The predictor
       then reads set A, since the combined reset clears the register of
       active sets, and the loops read the gains entry. A reset of one domain
       alone keeps the table and that register, so it adds no such read.
       Entries 6 and 7 of a slot are never read.
     - Every slot in ``sat_mask`` must be configured after the combined reset
       (Doubs-PRP interface, section Resets). The block does not check this.
       An unwritten delay segment can place the window up to 2^47 samples
       ahead, and the sequencer then waits for it and holds every later
       slot.
   * - state table, loop state
     - After the combined reset, every slot's first occasion. The predictor
       reads the entry in each evaluation, and the loops read it at the end of
       each occasion before they write it. A reset of one domain alone keeps
       the entries and their ``loop_written`` bits.
     - The entry counts only after the loops have written it since the
       combined reset (section Loops), so until then both readers take zero
       whatever its start number.

The loop-state rule of section Loops covers power-up and a combined reset
without a power cycle alike, since in both cases no write since the reset has
produced the entry. A reset of one domain alone clears neither the bits nor
the table, so a slot's loop state from before it still counts under its start
number, and firmware discards it with new start numbers when it restarts the
block (Doubs-PRP interface, section Resets).

Floorplan
---------

The core is sized so that standard cells, taps and macros fill 53% of it, as
a 3:2 rectangle with the long side north. The outline is fixed at RTL freeze.

* South-west: the four ring banks as two back-to-back pairs (MY, R0, MY, R0),
  each pair facing a shared pin channel that holds its write data and read
  select. The macros' pins are on one vertical M4 edge.
* North-west, over the ring: the replica buffer pair, with the sample and
  replica input logic between the macros and the west pins.
* Middle: the window, resampler and derotator between the ring channels and
  the correlator.
* East and center: the correlator lanes as a compact array. The pre-sum
  registers are replicated once for each quarter of the lanes, so no net fans
  out to all of them.
* North: the accumulation bank pair and the state table under the stream
  pins, with configuration, predictor, loops and report beside them. The div4
  staging registers sit beside the core sequencer.
* South center: the clock unit by the ``clk_core`` pin. The six root gates are
  placed together and each drives its own tree.

Pins. The sample and replica streams are on the west side, the configuration
and result streams on the north side, and the clock, strobe, resets and test
pins on the south side. Signals may use M1 to M7, and the flow routes them on M2 to M7, leaving M1 to
the cells' pins. The grid has M1 and M2
rails, M5 and M6 straps over the macros' M4 rails, and M8 and M9 for the
supply pins.
