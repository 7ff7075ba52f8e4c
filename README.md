# Doubs-PRP

Doubs-PRP is the NTN positioning reference processor of a satellite-capable NR
modem. It keeps the last 4,096 DFE samples in a ring, resamples and derotates
them along each satellite's predicted delay and phase, correlates them against
a sign replica at `LAGS` lags, adds the lag sums coherently across PRS
occasions, and closes second-order delay and phase loops on the residual. It
is one flat ASAP7 block with nine SRAM macros and a 1.0 GHz core clock, taken
from RTL towards signed-off GDS for chip integration.

![Routed layout, run 3](doc/images/doubs_prp_layout.png)

The design is **not signed off**. It is routed to GDS, and the first full
sign-off run passes 27 checks; the mutation bar (24 of 30 caught, 26 needed)
stays open, and the run record is written by the final run.

## Targets and results

Layout figures come from run 3 and its sign-off run (commit d41ae8c, records
in `runs/`), bench figures from commit 766f589; `LAGS = 32`. SS is 0.63 V and
100 C. The SRAM views are typical only, so figures that rest on them are
estimates.

| target (specification) | result | source | status |
|---|---|---|---|
| core clock 1.0 GHz, 3% uncertainty, 5% OCV, setup at SS | +22.7 ps | sign-off run 1 | met |
| hold, 10 ps uncertainty, SS and FF, both modes | +13.1 ps (FF func), +6.9 ps (FF shift) | sign-off run 1 | met |
| DFE and stream port budgets, strobe 500 ps | all ports constrained, port skew 11.9 ps | sign-off run 1 | met |
| symbol budget 8,928 core cycles | 8,264 | bench, workload run | met |
| satellite switch 24 cycles | 9 | bench, workload run | met |
| insertion delay 350 ps (core), 420 ps (divided) | 272 ps core, 258 ps div2, 253 ps div4 (largest, SS) | run 3 clock report | met |
| skew 80 ps in each domain and across crossings | 33.7 ps in a domain, 32.7 ps across (SS) | run 3 clock report | met |
| idle power at most 15% of full load | not yet measured by the own check | | open |
| SLVT at most 32% of cells | 3.4% | run 3 | met |
| 53% starting utilization, 3:2, long side north | 228.474 x 152.280 um core at 53%, 57% after routing | run 3 | met, not yet frozen |
| pins: DFE west, streams north, clock and test south | as specified | floorplan check | met |
| signals on M1 to M7 | signals on M2 to M7, supplies on M8 and M9 | sign-off routing check | met |
| static IR drop 3% a rail | 1.58% (11.1 mV) | sign-off run 1 | met |
| about 52,000 placed cells | 61,550 at the lowest accepted `LAGS` (32) | run 3, record r01 | planned size corrected |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
bit-accurate reference model (`model/`), the RTL (`rtl/`), the testbench with
twelve runs that pass (`tb/`), constraints for both modes (`constraints/`),
the flow from synthesis to GDS (`flow/`), equivalence of the placed netlist,
and the own scan shift, four-state power-up and clock-sequence simulations.

Open: the mutation bar (survivors and reasons in `signoff/pending`), the run
record of the final sign-off run, the own checks of insertion delay and skew,
idle power and SLVT share as pass/fail scripts under `make signoff`, the
hand-off views (LEF, Liberty, SPEF), and the RTL freeze with the outline
fixed. Flat timing across a hierarchy does not apply: the block is one flat
level.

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
| `make check-scan`, `check-xprop`, `check-clocks` | the own simulations: scan shift through every chain, four-state power-up, clock sequence |
| `make picture` | the picture of the routed layout |

`build/` may be a link to a folder outside the checkout; stages are redone
when the content of their inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | one module a file; top `doubs_prp` |
| `tb/` | testbench and the SRAM models that overwrite |
| `model/` | reference model and test-vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, grid, placement, clock tree, routing and GDS scripts |
| `tools/` | synthesis script and tool calls |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |
