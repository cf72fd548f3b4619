Runs
====

One row for each run that decided something. Runs G0 to G6 take release 1.3's RTL to 800 ps for
release 2.0. Runs L1 to L7 lay out release 1.4 at 1.125 GHz. Runs T1 to T7 are trials of
ECO 1 on run S10's final database; their setup and hold figures are the flow's
own final stage, on its own extraction. Runs U1 to U3 are trials of ECO 2 on
release 1.1's final database, and V1 to V7 of ECO 3 on theirs. Setup timing is at the SS corner
in the ``func`` mode, hold at the worst corner, in ps. Placement figures use
ideal clocks and estimated parasitics; routed figures use extracted
parasitics. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - P1
     - fc36a88
     - global placement
     - +0.5
     - 0
     - -
     - -
     - -
     - 20,130 (cells and SRAMs, die 217.8 x 145.3 um)
     - First placement
   * - P2
     - affd8b6
     - global placement
     - +0.6
     - 0
     - -
     - -
     - -
     - 20,188 (die 218.2 x 145.5 um)
     - First placement, second run
   * - S1
     - affd8b6 (RTL), 318f4eb (stages)
     - GDS and complete sign-off
     - -36.5
     - -1,614
     - +1.0
     - 0
     - 0
     - 9,667 cells and 11,236 SRAMs (die 218.2 x 145.5 um)
     - First routed layout and sign-off run
   * - C1
     - as S1, repair margins of 318f4eb
     - detailed route, extraction
     - -9.9
     - -68
     - +1.6
     - 0
     - not run
     - 
     - First routed layout and sign-off run
   * - S2
     - 7b2e547 (RTL), 318f4eb (stages)
     - global route; detailed route from that database later
     - -1.4 at global route, -24.8 routed (flow extraction)
     - -236.5 routed
     - -0.9 routed
     - 0
     - 0
     - 
     - First routed layout and sign-off run; Clock tree and repair after routing
   * - E1
     - S2 layout, repair stages of e684fd5
     - split and swap stages, partial sign-off
     - +9.7
     - 0
     - +1.8
     - 0
     - 0 (router)
     - 
     - Clock tree and repair after routing
   * - S3
     - 7b2e547 (RTL), e684fd5 (stages)
     - GDS and complete sign-off
     - -2.4
     - -9.7
     - +3.0
     - 0
     - 0
     - 9,678 cells and 11,236 SRAMs (die 218.1 x 145.5 um)
     - Clock tree and repair after routing
   * - S4
     - 0430350 (RTL), 31ee888 (stages)
     - GDS and complete sign-off with ``--record``
     - +10.5
     - 0
     - +4.1
     - 0
     - 0
     - 9,571 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Sign-off at RTL freeze
   * - S5
     - S4 routed database, repair stages of f9eb504
     - GDS and complete sign-off with ``--record``, ``SIGNOFF PASS``
     - +10.4
     - 0
     - +4.0
     - 0
     - 0
     - 9,572 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Sign-off at RTL freeze
   * - S6
     - 64cb867, fresh clone
     - split stage (stopped by hand after DRT-1231, no sign-off)
     - -9.0 (routed, flow's extraction)
     - -12.2
     - -1.5
     - 0
     - -
     - -
     - Clean runs at freeze
   * - S7
     - 1e1ab6e, fresh clone
     - GDS and complete sign-off, failed only ``record``
     - +10.5
     - 0
     - +3.5
     - 0
     - 0
     - 9,644 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Clean runs at freeze
   * - S8
     - a0f9efa, fresh clone
     - GDS and complete sign-off, ``SIGNOFF PASS`` with ``--record``
     - +8.5
     - 0
     - +3.7
     - 0
     - 0
     - 9,678 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Clean runs at freeze
   * - S9
     - 18c6003 (stages), cb05e56 (views and sign-off), fresh clone
     - GDS, views and complete sign-off, ``SIGNOFF PASS`` with ``--record``
     - +8.5
     - 0
     - +3.7
     - 0
     - 0
     - 9,678 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Release 1.0
   * - S10
     - ef1f7e4, fresh clone
     - GDS, views and complete sign-off with ``--release``, SIGNOFF PASS,
       own views check failed on four inputs, not signed off
     - +8.5
     - 0
     - +3.7
     - 0
     - 0
     - 9,678 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Release 1.0
   * - T1
     - in development, S10's database
     - ECO 1 trial to the final stage; pin registers at their pins
     - -53.0
     - -53.0
     - +3.2
     - 0
     - 0
     - 21,089 (flow report, cells and SRAMs)
     - ECO 1 trial runs
   * - T2
     - in development, S10's database
     - ECO 1 trial, and sign-off without the release bars: parasitics and equivalence failed
     - +5.4 (128 nets without parasitics)
     - 0
     - +3.1
     - 0
     - 0
     - 21,084
     - ECO 1 trial runs
   * - T3
     - in development, S10's database
     - ECO 1 trial and sign-off: SE slew and equivalence (300 registers) failed
     - +4.6
     - 0
     - +3.1
     - 0
     - 0
     - 21,084
     - ECO 1 trial runs
   * - T5
     - 46b875b, S10's database
     - ECO 1 trial and sign-off: clock slew, port skew and equivalence (12 counters) failed
     - +5.4
     - 0
     - +3.2
     - 0
     - 0
     - 21,085
     - ECO 1 trial runs
   * - T6
     - d16c2d6, S10's database
     - ECO 1 trial and part of the sign-off: port skew failed (65 ps)
     - +5.2
     - 0
     - +3.2
     - 0
     - 0
     - 21,084
     - ECO 1 trial runs
   * - T7
     - 46ba414, S10's database
     - ECO 1 trial to the final stage: hold at FF failed
     - +4.5
     - 0
     - -16.0
     - 0
     - 0
     - 21,084
     - ECO 1 trial runs
   * - S11
     - b803149 fresh clone, ECO at 410117b and ddbfa93
     - release 1.0 complete sign-off, ECO 1 to GDS with views and complete sign-off, then ``--release`` of ``rmt_eco1``
     - +8.7
     - 0
     - +2.6
     - 0
     - 0
     - 9,698 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Release 1.1
   * - S12
     - 0069911 fresh clone
     - ``make signoff`` in one run: release 1.0 and ECO 1 to GDS, both views, both complete sign-offs, own scripts and proofs; then ``--release`` of ``rmt_eco1``
     - +8.7
     - 0
     - +2.6
     - 0
     - 0
     - 9,698 cells and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Release 1.1
   * - U1
     - development build before 02515cd
     - ECO 2 routed on release 1.1's final database (spares without supplies)
     - -
     - -
     - -
     - 0
     - 0
     - 82 spare groups, 111.2 um2
     - ECO 2 and ECO 3 trial runs
   * - U2
     - development build before 02515cd
     - U1 with supplies, final stage, sign-off of the logic, timing and layout groups
     - +7.8
     - 0
     - +3.5
     - 0
     - 0
     - 9,809 cells and 11,236 SRAMs
     - ECO 2 and ECO 3 trial runs
   * - U3
     - 02515cd development build
     - ECO 2 by its script (DEF equal to U2's), views, complete sign-off of ``rmt_eco2`` with ``--record``
     - +7.8
     - 0
     - +3.5
     - 0
     - 0
     - 9,809 cells and 11,236 SRAMs
     - ECO 2 and ECO 3 trial runs
   * - V1 to V5
     - development builds before 02515cd
     - ECO 3 routed on U2 in five ways, frozen and routing checks
     - +8.3 (flow)
     - 0
     - +3.7 (flow)
     - 0
     - 0 to 7
     - 22 nets rewired
     - ECO 3 trial runs
   * - V6
     - 02515cd development build
     - ECO 3 on U3 to GDS, views, complete sign-off of ``rmt_eco3`` with ``--record``
     - +7.8
     - 0
     - +3.5
     - 0
     - 0
     - 22 nets rewired
     - ECO 2 and ECO 3 trial runs
   * - V7
     - 02515cd development build, script copy
     - ECO 3 with the wires of five nets kept, routed, frozen check only
     - -
     - -
     - -
     - 0
     - 0
     - 22 nets rewired
     - ECO 2 and ECO 3 trial runs
   * - S13
     - 175409c fresh clone
     - ``make signoff SIGNOFF_FLAGS=--release`` in one run: releases 1.0 and 1.1 as S12, then ECO 2 and ECO 3 to GDS with their views, all four sign-offs under the release bars, own scripts and proofs
     - +7.8
     - 0
     - +3.5
     - 0
     - 0
     - 9,809 cells, spares included, and 11,236 SRAMs (die 217.2 x 144.7 um)
     - Release 1.2, Release 1.3
   * - G0
     - 7a592cf
     - ``signoff run signoff/rmt.toml --only lock,design,bench`` on release 1.3's RTL folded into ``rtl/``
     - -
     - -
     - -
     - -
     - -
     - -
     - RTL at 800 ps
   * - G0R
     - 7a592cf
     - ``make releases-1`` as far as commit 175409c's synthesis, in its work tree
     - -
     - -
     - -
     - -
     - -
     - -
     - RTL at 800 ps
   * - G1
     - 7a592cf development build
     - tree stage at 800 ps
     - -90.9 (tree; -47.8 placed)
     - -2,156 (tree)
     - -
     - -
     - -
     - 20,191 placed (die 217.2 x 144.7 um)
     - RTL at 800 ps
   * - G2
     - 7a592cf with the engine and walker changes of 5f9a3bd
     - global route at 800 ps
     - -30.5 (-45.1 placed)
     - -41
     - +12.7 (flow)
     - 0
     - -
     - 21,179 at global route
     - RTL at 800 ps
   * - G3
     - 5f9a3bd development build
     - global route at 800 ps
     - -53.0 (-5.3 placed)
     - -2,324
     - +14.3 (flow)
     - 0
     - -
     - 21,193 at global route
     - RTL at 800 ps
   * - G4
     - 603f5f3 development build (RTL of f2a5d8d)
     - global route at 800 ps, with the tree steps for 800 ps
     - +3.9 (-42.3 tree, -4.4 placed)
     - 0
     - +12.7 (flow)
     - 0
     - -
     - 21,272 at global route
     - RTL at 800 ps
   * - G5
     - 8be6042 with the leaf-balance guard of the next commit
     - global route at 800 ps, frozen RTL, tree steps for 800 ps
     - -57.5 (-38.0 tree, -5.3 placed)
     - -477
     - +5.7 (flow)
     - 0
     - -
     - 21,191 at global route
     - RTL at 800 ps
   * - G6
     - f78cbdd
     - synthesis at 800 ps; ``signoff run signoff/rmt.toml --only lock,design,size``
       with the limits' planned size of 48,000 cells: lock 3 of 3, design 14 of
       14, size PASS at 58,848 cells (bound 72,000)
     - -
     - -
     - -
     - -
     - -
     - -
     - this row
   * - L1
     - d4974e3 with the first form of release 1.4's repairs (uncommitted)
     - final at 1.125 GHz; sign-off of the layout checks alone
     - +13.8 (-3.5 global route, +2.5 tree, +0.3 placed)
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 21,055 at the final stage
     - Release 1.4
   * - L2
     - ba83026
     - final at 1.125 GHz, views
     - +5.8 (-37.2 global route, +9.2 tree, +4.7 placed)
     - 0
     - +3.5 (flow)
     - 0
     - -
     - 21,066 at the final stage
     - Release 1.4
   * - L3
     - 8735fac
     - stopped in the flow: the floorplan check of the same commit failed at
       53.03%
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.4
   * - L4
     - ece5db8
     - final at 1.125 GHz and views, from a fresh clone
     - +12.9 (+40.3 global route, +7.3 tree, +2.2 placed)
     - 0
     - +2.7 (flow)
     - 0
     - -
     - 21,052 at the final stage
     - Release 1.4
   * - L5
     - 00e2bb1
     - final and views from a fresh clone, equal to L4's; the sign-off stopped
       on its flags, then its own run with ``--record`` stopped after a hold
       miss at FF
     - passed at SS (sign-off's timing)
     - 0
     - -4.6 (FF, sign-off's timing; +2.7 in the flow)
     - 0
     - 0
     - 21,052 at the final stage
     - Release 1.4
   * - L6
     - 80626f6
     - final at 1.125 GHz and views, from a fresh clone
     - +11.1 (+30.8 global route, +2.3 tree, +2.2 placed); sign-off's timing
       +11.1
     - 0
     - +3.0 (FF, sign-off's timing and the flow)
     - 0
     - 0
     - 21,048 at the final stage
     - Release 1.4
   * - L7
     - ee7834d
     - release 1.4's ``make signoff`` from a fresh clone: layout and views
       equal to L6's, SIGNOFF PASS, own views and clock-skew checks failed,
       not signed off
     - +11.1 (sign-off)
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0
     - 21,048 at the final stage
     - Release 1.4

The protocol model runs have their own record (Protocol models), and so do
the bench and mutant runs (Testbench and mutants).
