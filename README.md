# Doubs-PRP

Doubs-PRP is the NTN positioning reference processor of a satellite-capable NR
modem. It keeps the last 4,096 DFE samples in a ring, resamples and derotates
them along each satellite's predicted delay and phase, correlates them against
a sign replica at `LAGS` lags, adds the lag sums coherently across PRS
occasions, and closes second-order delay and phase loops on the residual. It
is one flat ASAP7 block with nine SRAM macros and a 1.0 GHz core clock, taken
from RTL towards signed-off GDS for chip integration.

![Routed layout, run 4](doc/images/doubs_prp_layout.png)

The design is **not signed off**. The RTL is frozen and the block is routed
to GDS. The sign-off run on it passes 27 checks and leaves one open, the
mutation bar (23 of 30 caught, 26 needed), whose survivors and reasons are
listed in `signoff/pending`. All of our own checks pass.

## Targets and results

Figures come from run 4 and its recorded sign-off run (RTL of commit
705ea29, configuration of commit 459b9f2, records in `runs/`), with `LAGS = 32`.
SS is 0.63 V and 100 C. The SRAM views are typical only, so figures that rest
on them are estimates.

| target (specification) | result | source | status |
|---|---|---|---|
| core clock 1.0 GHz, 3% uncertainty, 5% OCV, setup at SS | +33.7 ps | sign-off run 2 | met |
| hold, 10 ps uncertainty, SS and FF, both modes | +13.0 ps (FF, func and shift) | sign-off run 2 | met |
| DFE and stream port budgets, strobe 500 ps | every port constrained, port skew 10.4 ps | sign-off run 2 | met |
| symbol budget 8,928 core cycles | 8,264 | testbench, workload run | met |
| satellite switch 24 cycles | 9 | testbench, workload run | met |
| insertion delay 350 ps (core), 420 ps (divided) | 270.7, 260.7, 266.1 ps (largest at SS) | `make check-clock-tree`, run 4 | met |
| skew 80 ps in each domain and across crossings | 29.5 ps in a domain, 48.5 ps across (SS) | `make check-clock-tree`, run 4 | met |
| idle power at most 15% of full load | 12.5% (3.48 of 27.74 mW) | `make check-idle-power`, run 4 | met |
| SLVT at most 32% of cells | 5.0% | `make check-slvt`, run 4 | met |
| 53% starting utilization, 3:2, long side north | core 227.178 x 151.470 um, 53.0% at the floorplan | run 4, fixed at RTL freeze | met |
| pins: DFE west, streams north, clock and test south | as specified | `make check-floorplan` | met |
| signals on M1 to M7 | signals on M2 to M7, supplies on M8 and M9 | sign-off routing check | met |
| static IR drop 3% a rail | 1.50% (10.5 mV) | sign-off run 2 | met |
| about 52,000 placed cells | 60,012 at the lowest accepted `LAGS` (32) | run 4, record r01 | planned size corrected |

## Closed and open

Closed: the specification, interface, review table and integration notes
(`doc/`), the bit-accurate reference model (`model/`), the RTL (`rtl/`,
frozen at commit 705ea29 with the outline above), the testbench with twelve
runs that pass (`tb/`), constraints for both modes (`constraints/`), the flow
from synthesis to GDS and the hand-off views (`flow/`, `make views`),
equivalence of the placed netlist, and our own checks, which `make signoff`
runs. A `make signoff` from a clean checkout rebuilt the block and gave the same
verdict and figures (run record "make signoff from a clean checkout"). The
block is one flat level, so flat timing across a hierarchy does not apply.

Open: the mutation bar. Of the seven survivors over all modules, three change
nothing that legal inputs bring to a port, two change only the clock-gating
enable or bits far below any output, and two make a wrapper capture in cycles
whose data no reader takes. None could be caught by a test at the ports.
The SRAM clock pins lead their domain's registers by 20.6 to 29.6 ps at SS
in run 4 (about 25 ps, as planned), and hold is met at every macro pin.

## Building and testing

The project needs the sign-off command `signoff` (installed on the machine),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, and Python 3 with
numpy for the model.

| command | does |
|---|---|
| `bash .ci/run` | the landing check: `make ci` |
| `make ci` | model self-checks, `signoff run --only lock,design,bench`, mutants and coverage, synthesis and placement with their checks, the floorplan and scan check, equivalence of the placed netlist, and `signoff run --early` on the placed DEF |
| `make vectors` | writes the test vectors in `tests/cases/` from the model |
| `make place`, `make route`, `make gds` | synthesis to placement, clock tree and routing, GDS, under `build/` |
| `make check-scan`, `check-xprop`, `check-clocks` | our own simulations: scan shift through every chain, four-state power-up, clock sequence |
| `make check-sequence`, `check-sequence-rtl` | the clock and reset sequence test on the routed netlist under a monitor of the root clock gates (a hand-off report), and the same on the RTL |
| `make check-clock-tree`, `check-idle-power`, `check-slvt` | clock trees and crossings at SS and FF, idle against busy power, SLVT share |
| `make views` | hand-off views: LEF, Liberty at SS and FF, SPEF, netlist, GDS, SDC, pin order |
| `make signoff` | the sign-off command on the whole block, then each of our own checks |
| `make picture` | the picture of the routed layout |

`build/` may be a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | one module a file, top module `doubs_prp` |
| `tb/` | testbench and the SRAM models that overwrite |
| `model/` | reference model and test-vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, grid, placement, clock tree, routing and GDS scripts |
| `tools/` | synthesis script and tool calls |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |
