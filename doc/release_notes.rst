Doubs-PRP release 1.0
=====================

Doubs-PRP is the NTN positioning reference processor of the modem. It keeps
the last 4,096 DFE samples in a ring, resamples and derotates them along each
satellite's predicted delay and phase, correlates them against a sign replica
at 32 lags, adds the lag sums coherently across PRS occasions and closes
second-order delay and phase loops on the residual. Release 1.0 is one flat
ASAP7 block of 60,012 placed cells and nine SRAM macros, with a 1.0 GHz core
clock and a die of 231.498 x 155.790 um.

The release is built from commit 2a1a491. Its RTL is the one frozen at
commit 705ea29. Everything after the freeze changed the tests, the documents,
the checks and the hand-off views, never the design or its layout scripts'
results. A ``make signoff`` from a clean checkout of that commit rebuilt the
block and its views, and the run records "Closure of the mutation bar, reset
evidence and release 1.0" and "Hand-off reports and views" give its figures.

What is handed off
------------------

``make views`` writes the hand-off set into ``build/doubs_prp/views/``: the
routed database and DEF, GDS, netlist, SPEF and Liberty at SS and FF, the
abstract LEF, standalone constraints of both modes, the pin order, the
crossing report and the report of the zero-delay netlist simulation. The
Doubs-PRP integration notes list each file and say how the top level times
the ports on the divided clocks.

Sign-off state
--------------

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
-----------------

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
  reset as the start of a new packet, although the packet was cut.
* Equivalence of the hand-off netlist is proved in two steps. The routed
  netlist equals the synthesized one register by register, and equals the
  RTL with registers free. Synthesis drops 131 register bits that no output
  reads, and the flops hold the complement of their data, so no single proof
  pairs the RTL's registers one to one.
* The sign-off command's rtl check rests 419 of its 40,667 compare points
  on random simulation.

Listed misses
-------------

* ``doubs_prp:mutants``: 25 of 30 caught over all modules, 26 needed.
