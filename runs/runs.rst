Runs
====

One line for each run of the layout flow that decided something. Setup and
hold slack are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainties. Before the clock tree the clocks are ideal and
wires are estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - LAGS
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 87c680c
     - placement
     - 48
     - -121.9
     - -2,356
     - not read
     - not routed
     - not routed
     - 9,412 (synthesis)
     - `First synthesis and the choice of LAGS <r01_first_synthesis.rst>`_
   * - 2
     - 81d40b6
     - placement
     - 32
     - -2.6
     - -2.6
     - +3.5
     - not routed
     - not routed
     - 8,257 (synthesis), 9,507 placed
     - `Placement at LAGS 32 <r02_placement_lags32.rst>`_
   * - 3
     - d41ae8c
     - GDS
     - 32
     - +16.8 (SS), +315.0 (FF)
     - 0
     - +32.3 (SS), +13.1 (FF)
     - 0
     - 0 (router)
     - 9,721 logic, 57.0% utilization
     - `Clock tree, routing and GDS <r03_route.rst>`_
   * - 3 (sign-off)
     - d41ae8c
     - sign-off, all checks
     - 32
     - +22.7 (SS)
     - 0
     - +13.1 (FF func), +6.9 (FF shift)
     - 0
     - 0
     - 9,721 logic
     - `First full sign-off run <s01_signoff.rst>`_
   * - 4
     - 705ea29
     - GDS
     - 32
     - +24.6 (SS), +311.2 (FF)
     - 0
     - +31.1 (SS), +13.7 (FF)
     - 0
     - 0 (router)
     - 9,587 logic, 57.3% utilization
     - `Idle power, the last RTL change and RTL freeze <r04_idle_power_freeze.rst>`_
   * - 4 (sign-off)
     - 459b9f2
     - sign-off, all checks, recorded
     - 32
     - +33.7 (SS)
     - 0
     - +13.0 (FF func and shift)
     - 0
     - 0
     - 9,587 logic
     - `Sign-off run on the frozen RTL <s02_signoff.rst>`_
   * - 5 (clean make signoff)
     - 62e9e94
     - sign-off and own checks, from an empty build folder
     - 32
     - +33.7 (SS)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 9,587 logic
     - `make signoff from a clean checkout <s03_clean_signoff.rst>`_
   * - 6 (release 1.0)
     - 2a1a491
     - sign-off, release run and own checks, from an empty build folder
     - 32
     - +33.7 (SS)
     - 0
     - +13.0 (FF func and shift)
     - 0
     - 0
     - 9,587 logic
     - `Closure of the mutation bar, reset evidence and release 1.0 <s04_release.rst>`_
   * - 7 (release 1.1)
     - d96f6a9
     - ECO on run 6's routed database, sign-off of both configurations and own checks on both, from an empty build folder
     - 32
     - +33.7 (SS)
     - 0
     - +13.0 (FF func and shift)
     - 0
     - 0
     - 9,587 logic (16 cells added, 11 removed)
     - `Release 1.1: functional ECO for a replica packet cut by a core reset <s05_eco_release_1_1.rst>`_
   * - 8 (release 1.2)
     - faf66ea
     - ECO on run 7's routed database, sign-off of the three configurations and own checks on the three, from an empty build folder
     - 32
     - +33.7 (SS)
     - 0
     - +13.0 (FF func and shift)
     - 0
     - 0
     - 9,599 logic (627 cells added, 554 removed)
     - `Release 1.2: functional ECO for the state table's power-up and reset content <s06_eco_release_1_2.rst>`_
   * - 9 (release 1.2 at 909 ps)
     - b1f8d52
     - timing only: run 8's routed database with the 1.1 GHz grade's constraints, no layout
     - 32
     - -54.7 (SS)
     - -3,933
     - +13.0 (FF func and shift)
     - not routed again
     - not routed again
     - 9,599 logic (run 8)
     - `Release 1.2 at the 1.1 GHz grade's period <s07_grade_timing_release_1_2.rst>`_
   * - 10 (releases 1.0 to 1.2, testbench at both periods)
     - f3447d1
     - the three releases rebuilt from an empty build folder (routed DEFs equal to run 8's), sign-off of the three configurations and own checks on the three
     - 32
     - +33.7 (SS)
     - 0
     - +13.0 (FF func and shift)
     - 0
     - 0
     - as run 8
     - `Testbench at the 1.1 GHz grade's period <s08_grade_bench.rst>`_
   * - 11 (1.1 GHz grade, trials)
     - uncommitted flow between 8c558d8 and 5fb3b1a
     - grade from synthesis to route at 909 ps, sign-off slack, electrical and frozen checks only; the first trials ran on a netlist with 204 SLVT flops that the grade's settings did not make, and were discarded
     - 32
     - +29.8 (SS, first trial), +14.5 (SS, with leakage recovery)
     - 0
     - +12.5 (FF)
     - 0
     - not read
     - 9,708 logic
     - `The 1.1 GHz grade from synthesis to the routed database <s12_grade_layout.rst>`_
   * - 12 (release 1.3, 1.1 GHz grade)
     - 5fb3b1a (flow), edcb896 (record)
     - grade from synthesis through timing ECO and leakage recovery, full sign-off with the record row, every own check at 0.909 ns
     - 32
     - +14.5 (SS)
     - 0
     - +5.1 (FF shift), +11.5 (FF func)
     - 0
     - 0
     - 9,652 logic
     - `The 1.1 GHz grade from synthesis to the routed database <s12_grade_layout.rst>`_
   * - 13 (releases 1.0 to 1.3)
     - edcb896
     - the four releases rebuilt from an empty build folder (DEFs equal to runs 10 and 12), sign-off of the four configurations and own checks on the four
     - 32
     - +33.7 (1.0 to 1.2), +14.5 (1.3, SS)
     - 0
     - +13.0 (1.0 to 1.2), +5.1 (1.3, FF shift)
     - 0
     - 0
     - as runs 8 and 12
     - `Sign-off of release 1.3 <s13_grade_signoff.rst>`_
   * - 14 (release 1.4, ECO)
     - 3daddbc, f517f0f, 93924aa (three cuts), f358556 (final)
     - functional ECO on release 1.2's routed database, first two cuts on a trial sign-off, the final one with its mode and corner sessions and a sign-off with the record row
     - 32
     - +33.7
     - 0
     - +13.0 (FF, func and shift)
     - 0
     - 0
     - 9,606.2
     - `Release 1.4: functional ECO of the 1.0 GHz line for the reset flag and the repeated report <s16_release_1_4.rst>`_
   * - 15 (releases 1.0 to 1.4)
     - f358556 (build), 0da277c (sign-off)
     - the five releases rebuilt from an empty build folder (DEFs equal to runs 12, 13 and 14), sign-off of the five configurations and own checks on the five; the second and third phases run again after the disk filled
     - 32
     - +33.7 (1.0 to 1.2, 1.4), +14.5 (1.3, SS)
     - 0
     - +13.0 (1.0 to 1.2, 1.4), +5.1 (1.3, FF shift)
     - 0
     - 0
     - as runs 8, 12 and 14
     - `Release 1.4: functional ECO of the 1.0 GHz line for the reset flag and the repeated report <s16_release_1_4.rst>`_
   * - 16 (release 1.5, ECO)
     - 0aec534 (stage), 3f74bb9 (sign-off configuration)
     - functional ECO on release 1.3's routed database at 909 ps, with its mode and corner sessions, hold repair at FF in both modes, the post-route electrical check, and a sign-off with the record row
     - 32
     - +14.5 (SS, 909 ps)
     - 0
     - +5.4 (FF shift), +11.3 (FF func)
     - 0
     - 0
     - 9,658.7
     - `Release 1.5: functional ECO of the 1.1 GHz grade for the reset flag and the repeated report <s18_release_1_5.rst>`_
   * - 17 (releases 1.0 to 1.5)
     - 5a83ffb
     - the six releases rebuilt from an empty build folder (DEFs equal to runs 12, 13, 14 and 16), sign-off of the six configurations and own checks on the six, in one uninterrupted make signoff
     - 32
     - +33.7 (1.0 to 1.2, 1.4), +14.5 (1.3 and 1.5, SS)
     - 0
     - +13.0 (1.0 to 1.2, 1.4), +5.1 (1.3), +5.4 (1.5, FF shift)
     - 0
     - 0
     - as runs 8, 12, 14 and 16
     - `Release 1.5: functional ECO of the 1.1 GHz grade for the reset flag and the repeated report <s18_release_1_5.rst>`_
   * - 18 (release 1.6, 1.0 GHz ECO)
     - 37d426f
     - functional ECO of the fifth patch on release 1.4's routed database, with the stage's new placement, repair, sink spread and leaf hold rules, named buffers from the post-route check, the resynthesis built as release 1.0's, and a sign-off with the record row
     - 32
     - +33.6 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 9,839.6
     - `Release 1.6: the fifth patch as functional ECOs of both products <s22_release_1_6.rst>`_
   * - 19 (release 1.6, 1.1 GHz ECO)
     - 8b6e73b (configurations; flow of 45d0cac)
     - the same on release 1.5's routed database at 909 ps
     - 32
     - +14.6 (SS, 909 ps)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 9,904.7
     - `Release 1.6: the fifth patch as functional ECOs of both products <s22_release_1_6.rst>`_
   * - 20 (release 1.7, 1.0 GHz ECO)
     - 9fbef9b
     - functional ECO of the sixth patch on release 1.6's routed database, new gates reading input ports through the start's buffer, with a sign-off and the record row
     - 32
     - +33.6 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 9,907.7
     - `Release 1.7: the sixth patch as functional ECOs of both products <s25_release_1_7.rst>`_
   * - 21 (release 1.7, 1.1 GHz ECO)
     - 274cd8e
     - the same on release 1.6's routed database at 909 ps
     - 32
     - +14.6 (SS, 909 ps)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 9,976.1
     - `Release 1.7: the sixth patch as functional ECOs of both products <s25_release_1_7.rst>`_
   * - 22 (release 1.7, 1.0 GHz sign-off)
     - 4875ce5
     - record run on run 20's layout (DEF b17761f5) with the bench's held skip pass and loop wait round
     - 32
     - +33.6 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 9,907.7
     - `Release 1.7 sign-off: a held skip pass and an overrun survivor <s26_release_1_7_signoff.rst>`_
   * - 23 (release 1.7, 1.1 GHz sign-off)
     - 4875ce5
     - the same on run 21's layout (DEF c1979f3e)
     - 32
     - +14.6 (SS, 909 ps)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 9,976.1
     - `Release 1.7 sign-off: a held skip pass and an overrun survivor <s26_release_1_7_signoff.rst>`_
   * - 24 (release 1.8, 1.0 GHz ECO)
     - 1655cca
     - functional ECO of the seventh patch on release 1.7's routed database (run 20's layout), after eight trial layouts
     - 32
     - +24.4 (SS, stage's timer)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 9,959.7
     - `Release 1.8: replica buffers after a stop and hand-offs at a strobe <s27_release_1_8.rst>`_
   * - 25 (release 1.8, 1.1 GHz ECO)
     - 1655cca
     - the same on release 1.7's routed database at 909 ps (run 21's layout)
     - 32
     - +10.1 (SS, 909 ps, stage's timer)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 10,038.1
     - `Release 1.8: replica buffers after a stop and hand-offs at a strobe <s27_release_1_8.rst>`_
   * - 26 (release 1.8, 1.0 GHz sign-off)
     - 1655cca
     - record run on run 24's layout (DEF efcfb8e5)
     - 32
     - +33.6 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 9,959.7
     - `Release 1.8: replica buffers after a stop and hand-offs at a strobe <s27_release_1_8.rst>`_
   * - 27 (release 1.8, 1.1 GHz sign-off)
     - 8462312
     - the same on run 25's layout (DEF ae073c19), after a first run that named release 1.7's design file and was stopped
     - 32
     - +14.6 (SS, 909 ps)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 10,038.1
     - `Release 1.8: replica buffers after a stop and hand-offs at a strobe <s27_release_1_8.rst>`_
   * - 28 (release 1.9, 1.0 GHz ECO)
     - 982353d
     - functional ECO of the eighth patch on release 1.8's routed database (run 24's layout), after five trial layouts of earlier shapes of the patch; DEF e30ed906
     - 32
     - +21.9 (SS, stage's timer)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,004.2
     - `Release 1.9: replicas kept after a stop meet the restart <s28_release_1_9.rst>`_
   * - 29 (release 1.9, 1.1 GHz ECO)
     - 3a1816d
     - the same on run 25's layout with twelve named buffers, after layouts that the post-route electrical check stopped and one whose first sign-off run failed slew at SS; DEF 75184216
     - 32
     - +9.0 (SS, 909 ps, stage's timer)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 10,078.6
     - `Release 1.9: replicas kept after a stop meet the restart <s28_release_1_9.rst>`_
   * - 30 (release 1.9, 1.0 GHz sign-off)
     - 3c3e85a
     - record run on run 28's layout, after a first run that left control mutant 92 alive
     - 32
     - +33.6 (SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 10,004.2
     - `Release 1.9: replicas kept after a stop meet the restart <s28_release_1_9.rst>`_
   * - 31 (release 1.9, 1.1 GHz sign-off)
     - 3c3e85a
     - record run on run 29's layout
     - 32
     - +14.6 (SS, 909 ps)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 10,078.6
     - `Release 1.9: replicas kept after a stop meet the restart <s28_release_1_9.rst>`_
