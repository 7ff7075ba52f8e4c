# Doubs-PRP

Doubs-PRP is the NTN positioning reference processor of a satellite-capable NR
modem. It keeps the last 4,096 DFE samples in a ring, resamples and derotates
them along each satellite's predicted delay and phase, correlates them against
a sign replica at `LAGS` lags, adds the lag sums coherently across PRS
occasions, and closes second-order delay and phase loops on the residual. It
is one flat ASAP7 block with nine SRAM macros and a 1.0 GHz core clock, taken
from RTL towards signed-off GDS for chip integration.

![Placed layout, run 2](doc/images/doubs_prp_place.png)

The design is **not signed off**. It is placed; the clock tree, routing, GDS
and the full sign-off run are the next work.

## Targets and results

Figures come from commit 81d40b6 (runs in `runs/`), the bench figures from
commit 7fd4edc, `LAGS = 32`.

| target (specification) | result | source | status |
|---|---|---|---|
| core clock 1.0 GHz at SS with 3% uncertainty and 5% OCV | WNS -2.6 ps at placement, ideal clocks | run 2 | open (no clock tree yet) |
| divided clocks 500 and 250 MHz, port budgets | constrained; early sign-off passes | run 2, `make early` | open (not timed after the tree) |
| hold, 10 ps uncertainty, SS and FF | +3.5 ps at SS, ideal clocks; FF not run | run 2 | open |
| symbol budget 8,928 core cycles | 8,264 | bench, workload run | met on RTL |
| satellite switch 24 cycles | 9 | bench, workload run | met on RTL |
| insertion delay 350 ps (core), 420 ps (divided) | no tree yet | | open |
| skew 80 ps in each domain and across crossings | no tree yet | | open |
| idle power at most 15% of full load | not measured | | open |
| SLVT at most 32% of cells | 6.1% | run 2 placed netlist | met so far |
| 53% starting utilization, 3:2, long side north | 228.366 x 152.280 um core at 53.0% | run 2 | met, not yet frozen |
| pins: DFE west, streams north, clock and test south | as specified | floorplan check, run 2 | met |
| signals on M1 to M7 | routing layers set to M7 | floorplan check | open (not routed) |
| static IR drop 3% a rail | not run | | open |
| about 52,000 placed cells | 58,032 at the lowest accepted `LAGS` (32) | run 2, record r01 | planned size corrected |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
bit-accurate reference model (`model/`), the RTL of every unit (`rtl/`), the
self-checking testbench with twelve runs that all pass (`tb/`), constraints
for both modes (`constraints/`), and the flow through placement with scan
chains stitched (`flow/`).

Open, in order: mutants (24 of 30 caught at 48 lags, below the bar; better
tests are being written), equivalence of the placed netlist, the clock tree,
routing, GDS and the full sign-off run in both modes, the project's own checks
(scan shift simulation, four-state power-up simulation, skew and insertion
delay by domain, idle power, SLVT share, outline), and coverage in CI.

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
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/` |
| `make picture` | the layout picture of the last stage |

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
| `flow/` | floorplan, grid and placement scripts |
| `tools/` | synthesis script and tool calls |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |
