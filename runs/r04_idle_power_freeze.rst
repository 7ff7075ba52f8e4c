Idle power, the last RTL change and RTL freeze
==============================================

Our own idle-power check (standard cells in an idle window of the workload
against a busy one, from a zero-delay simulation of the routed netlist of
run 3 at the typical corner) failed:

.. list-table::
   :header-rows: 1

   * - window
     - sequential mW
     - combinational mW
     - clock mW
     - cells mW
   * - busy, 40,000 to 48,928 ns
     - 15.97
     - 6.69
     - 5.47
     - 28.14
   * - idle, 65,500 to 66,600 ns
     - 2.85
     - 0.16
     - 1.50
     - 4.51

That is 16.0% against the specification's 15%. Power by unit in the idle
window, macros left out, put 1.29 mW in ``prp_ring`` and 0.52 mW in
``prp_replica``. Within them the SRAM wrappers' read registers drew 0.70 mW
(ring banks), 0.19 mW (replica buffers) and 0.11 mW (state table), about
1.0 mW in all, because they sit on free-running branches and were clocked on
every edge.

Fix (commit 705ea29). Each wrapper now clocks its read register through a
clock gate of its own, enabled by the read-done flag, with ``test_mode`` as
the test enable so that the register still shifts. The testbench, our own
simulations and the flow were run again (run 4):

.. list-table::
   :header-rows: 1

   * - window
     - sequential mW
     - combinational mW
     - clock mW
     - cells mW
   * - busy
     - 14.94
     - 6.99
     - 5.82
     - 27.74
   * - idle
     - 1.99
     - 0.17
     - 1.33
     - 3.48

Idle is now 12.5% of full load, and the check passes. With each wrapper's
read register on a gated sub-branch beside its macro, the SRAM clock pins
now lead their domain's register mean by 20.6 to 29.6 ps at SS after
routing (ring banks 26.4 to 29.6, replica buffers 27.1 and 27.5, state table
25.2, accumulation banks 20.6 and 20.7), where run 3 had 8 to 45 ps and the
accumulation banks -6 ps. Three further runs of this layout at four and two
threads gave identical trees and routing. Setup slack at SS went
from +16.8 to +24.6 ps in the flow's own report after routing.

RTL freeze. No other run calls for an RTL change, so the RTL is frozen at
commit 705ea29. The outline is fixed at the core that this RTL's netlist gave
at 53% starting utilization, 3:2 with the long side north:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 227.178 x 151.470 um (34,411 um2), ratio 1.500
   * - die
     - 231.498 x 155.790 um
   * - utilization at the floorplan / after routing
     - 53.0% / 57.3%

``CORE_WIDTH`` and ``CORE_HEIGHT`` in the flow now hold these figures. A later
RTL change needs a reason from a report, a review or a failing test.
