====
Runs
====

Every run that decided something about the netlist or the layout is listed
below, with the figures of the last stage it reached. Where that stage gives
no figure, the stage that gave it is named in the cell. Setup is at the slow
corner and hold at the fast corner. For runs that reached the final stage
the timing is taken on extracted parasitics in every mode, and the hold shown
is the worst over the modes and both corners. The overflow is that of global
routing after the layer capacities are adjusted. P runs give the placement
stage's own figures in func mode after its setup repair.

.. list-table::
   :header-rows: 1
   :widths: 5 10 11 11 11 9 9 9 7 9 9

   * - Run
     - Netlist
     - Outline (um)
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - 10:43, 83,135 cells
     - \-
     - synthesis
     - -337 (ideal clocks)
     - \-
     - \-
     - \-
     - \-
     - 11,614
     - `S1 <s1.rst>`__
   * - P1
     - 10:35, 82,880 cells
     - die 540 x 135
     - placement
     - +36.0
     - 0
     - \-
     - \-
     - \-
     - \-
     - `P1 <p1.rst>`__
   * - P2
     - 12:28, 84,335 cells
     - core 409.32 x 168.75
     - placement
     - +26.2
     - 0
     - \-
     - 0.6% of the die (estimate)
     - \-
     - 13,405 (floorplan)
     - `P2 <p2.rst>`__
   * - R1
     - 10:55, 82,654 cells
     - die 540 x 135
     - detailed route, stopped at pin access
     - -51.1 (clock tree)
     - -218.4 (clock tree)
     - +6.6 (clock tree)
     - 0
     - stopped (DRT-0073)
     - 15,513 (clock tree)
     - `R1 <r1.rst>`__
   * - R2
     - 11:12, 82,654 cells
     - trial, die 540 x 172.8
     - route, stopped at the fillers
     - +12.2 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 330
     - 14,857 (clock tree)
     - `R3 to R8 <r3-r8.rst>`__
   * - R3
     - 11:40, 82,643 cells
     - trial
     - final
     - func +53.1, bist -77.8
     - 0, bist -77.8
     - shift -131.3
     - 0
     - 0
     - 15,068
     - `R3 to R8 <r3-r8.rst>`__
   * - R4
     - 11:40, 82,643 cells
     - trial
     - route
     - -13.3 (global route)
     - -13.3
     - +10.1 (global route)
     - 0
     - 0
     - 15,049
     - `R3 to R8 <r3-r8.rst>`__
   * - R5
     - 11:40, 82,643 cells
     - trial
     - final
     - func +13.6, bist -86.4
     - 0, bist -86.4
     - shift +4.0
     - 0
     - 0
     - 14,782
     - `R3 to R8 <r3-r8.rst>`__
   * - R6
     - 11:40, 82,643 cells
     - trial
     - final
     - func +0.7, bist +17.5
     - 0
     - shift +8.7
     - 0
     - 0
     - 14,858
     - `R3 to R8 <r3-r8.rst>`__
   * - R7
     - 12:11, 83,082 cells
     - core 407.7 x 168.75
     - global route, failed (GRT-0116)
     - -86.3 (clock tree)
     - -2,432 (clock tree)
     - +10.0 (clock tree)
     - 4% of the die
     - \-
     - 15,022 (clock tree)
     - `R7 <r7.rst>`__
   * - R8
     - 11:40, 82,643 cells
     - trial
     - final
     - func +6.2, bist +6.2
     - 0
     - shift +8.8
     - 0
     - 0
     - 14,874
     - `R3 to R8 <r3-r8.rst>`__
   * - R10
     - 12:49, 85,397 cells
     - core 413.10 x 168.75
     - route (ECO stopped on RCX-0577)
     - +33.9 (global route)
     - 0
     - +10.1
     - passed, not recorded
     - 850
     - 16,057
     - `R10 to R13 <r10-r13.rst>`__
   * - R11
     - 12:57, cells not recorded
     - core 168.75 high, width from the 63% rule
     - final
     - func +50.3, bist -120.6
     - 0, bist -400.9
     - +10.0
     - 0
     - 0
     - 16,017
     - `R10 to R13 <r10-r13.rst>`__
   * - R12
     - 12:57, R11's routed database
     - as R11
     - final, after the ECO
     - bist -120.6
     - bist -400.9
     - +10.0
     - \-
     - 0
     - 16,017
     - `R10 to R13 <r10-r13.rst>`__
   * - R13
     - 12:57, R11's routed database
     - as R11
     - final, after the ECO
     - func +14.7, bist +14.7
     - 0
     - +10.0
     - \-
     - 0
     - 16,018
     - `R10 to R13 <r10-r13.rst>`__
   * - R14
     - 12:57, 83,000 to 85,000 cells (R11's clock tree)
     - as R11
     - final, after the ECO
     - func +25.2, bist +25.2
     - 0
     - +10.0
     - 0
     - 0
     - 16,013
     - `R14 and R15 <r14-r15.rst>`__
   * - R15
     - commit 8a339f0, 85,459 cells
     - core 413.10 x 168.75
     - final, after the ECO
     - func +10.9, bist -9.0
     - bist -9.0
     - shift -2.1, others +11.3
     - 0
     - 0
     - 16,054
     - `R14 and R15 <r14-r15.rst>`__
   * - R16
     - as R15, M8 straps 0.576 um
     - core 413.10 x 168.75
     - final, after the ECO
     - func +5.5, bist +5.5
     - 0
     - shift -13.8, others +10.7
     - 0
     - 0
     - 15,677
     - `R14 and R15 <r14-r15.rst>`__
   * - R17
     - commit 98affc3, 85,459 cells
     - core 413.10 x 168.75
     - final, after the ECO
     - func +45.5, bist +45.5
     - 0
     - +11.5
     - 0
     - 0
     - 15,679
     - `R17 to R19 <r17-r19.rst>`__
   * - R18
     - commit b2f8d91, 85,814 cells
     - core 413.64 x 168.75
     - route, stopped in the ECO
     - \-
     - \-
     - \-
     - 0
     - 43
     - \-
     - `R17 to R19 <r17-r19.rst>`__
   * - R19
     - commit 2ed1803, 85,814 cells (R18b the same)
     - core 413.64 x 168.75, frozen
     - final, after the ECO
     - func +8.0, bist +8.0
     - 0
     - +10.3 (shift at SS +2.1)
     - 0
     - 0
     - 15,626
     - `R17 to R19 <r17-r19.rst>`__
   * - S3
     - R19 (frozen RTL b2f8d91), testbench 894fe2e
     - core 413.64 x 168.75
     - whole sign-off run
     - func and bist -1.2 at SS, +147 at TT
     - -1.2
     - +9.8 (shift at SS +7.8)
     - \-
     - deck: pass
     - 15,626
     - `S3 <s3.rst>`__
   * - D19
     - R19
     - core 413.64 x 168.75
     - DRC alone
     - \-
     - \-
     - \-
     - \-
     - deck: pass
     - \-
     - `S3 <s3.rst>`__
   * - R20
     - commit 7ee9f6a, 85,943 cells
     - core 413.64 x 168.75, frozen
     - final, after the ECO
     - func +33.1, bist +26.7
     - 0
     - +10.1 (shift at SS +7.8)
     - 0
     - 0
     - 15,779
     - `R20, T20 and S4 <r20-s4.rst>`__
   * - T20
     - R20
     - core 413.64 x 168.75
     - slack, IR drop, crossings and electrical alone
     - func and bist +33.4 at SS
     - 0
     - +9.8
     - \-
     - \-
     - 15,779
     - `R20, T20 and S4 <r20-s4.rst>`__
   * - S4
     - R20 (RTL b3e0033), testbench 677a0aa
     - core 413.64 x 168.75
     - whole sign-off run, SIGNOFF PASS
     - func and bist +33.4 at SS, +159 at TT
     - 0
     - +9.8 (shift at SS +10.2)
     - \-
     - deck: pass
     - 15,779
     - `R20, T20 and S4 <r20-s4.rst>`__
   * - D20
     - R20
     - core 413.64 x 168.75
     - DRC alone, seeds 2 and 3
     - \-
     - \-
     - \-
     - \-
     - deck: pass
     - \-
     - `R20, T20 and S4 <r20-s4.rst>`__
   * - F21
     - R20, testbench 2ea052e
     - core 413.64 x 168.75
     - function checks and gatesim alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `R20, T20 and S4 <r20-s4.rst>`__
   * - V1
     - R20
     - core 413.64 x 168.75
     - hand-off views and model comparison
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `V1 <v1.rst>`__
   * - R21a
     - commit 6b21b73, 85,822 cells
     - core 413.64 x 168.75
     - final, after the ECO
     - func +12.5
     - 0
     - +10.8 (shift at SS -13.3)
     - 0
     - 0
     - 15,614
     - `R21 <r21.rst>`__
   * - R21b
     - R21a netlist
     - core 413.64 x 168.75
     - ECO, stopped
     - func -569.3
     - -4,498.4
     - +12.4
     - \-
     - \-
     - \-
     - `R21 <r21.rst>`__
   * - R21c
     - R21a netlist
     - core 413.64 x 168.75
     - final, after the ECO
     - func +35.8
     - 0
     - +12.4 (shift at SS +24.6)
     - 0
     - 0
     - 15,854
     - `R21 <r21.rst>`__
   * - R21
     - R21a netlist, commit e605338
     - core 413.64 x 168.75
     - final, after the ECO
     - func +35.4, bist +35.4
     - 0
     - +12.4 (shift at SS +22.2)
     - 0
     - 0
     - 15,854
     - `R21 <r21.rst>`__
   * - V2
     - R21
     - core 413.64 x 168.75
     - hand-off views and model comparison
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `V2 <v2.rst>`__
   * - F22
     - RTL of R21
     - \-
     - function checks, proofs and lane sizes alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `F22 <f22.rst>`__
   * - S5
     - R21 rebuilt from commit eba3cc2
     - core 413.64 x 168.75
     - release run, whole sign-off, SIGNOFF FAIL on mutants
     - func and bist +29.7 at SS, +162.1 at TT
     - 0
     - +12.3 (SS +29.0)
     - \-
     - deck: pass
     - 15,854
     - `S5 <s5.rst>`__
   * - S5R
     - R21
     - core 413.64 x 168.75
     - release bars, stopped before a verdict
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `S5 <s5.rst>`__
   * - S6
     - R21 rebuilt from commit ebf534b
     - core 413.64 x 168.75
     - release run, whole sign-off, SIGNOFF PASS
     - func and bist +29.7 at SS, +162.1 at TT
     - 0
     - +12.3 (SS +29.0)
     - \-
     - deck: pass
     - 15,854
     - `S6 <s6.rst>`__
   * - S6R
     - R21 as rebuilt by S6
     - core 413.64 x 168.75
     - release bars, SIGNOFF PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `S6 <s6.rst>`__
   * - F23
     - release 1.0 and designs A to K, four-state simulator
     - \-
     - frame counts of the lanes run at 2, 4 and 6 lanes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `F23 <f23.rst>`__
   * - R22a
     - commit 9715c6d's RTL, 87,365 cells
     - core 413.64 x 168.75
     - final, after the ECO; sign-off timing only
     - func +13.3, bist +13.1 (sign-off +15.0)
     - 0
     - +10.3 (sign-off +9.8)
     - 0
     - 0
     - 16,094
     - `R22 <r22.rst>`__
   * - R22
     - commit 9715c6d, 87,365 cells
     - core 413.64 x 168.75
     - final, after the ECO
     - func +36.0, bist +36.0
     - 0
     - +12.4 (shift at SS +32.7)
     - 0
     - 0
     - 16,090
     - `R22 <r22.rst>`__
   * - S7
     - R22 rebuilt from commit abbb182
     - core 413.64 x 168.75
     - release run, whole sign-off, SIGNOFF PASS
     - func and bist +36.2 at SS, +171.4 at TT
     - 0
     - +11.9 (SS +32.9)
     - \-
     - deck: pass
     - 16,090
     - `S7 <s7.rst>`__
   * - S7R
     - R22 as rebuilt by S7
     - core 413.64 x 168.75
     - release bars, SIGNOFF PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `S7 <s7.rst>`__
   * - R23b
     - commit 7d168fb with the collar registers left out of the fences
     - core 413.64 x 168.75
     - final, after the ECO
     - func -99.3
     - -472.5
     - +8.5 (shift at SS +27.4)
     - 0
     - 0
     - 16,356
     - `R23 <r23.rst>`__
   * - R23
     - commit 7d168fb, 87,365 cells
     - core 413.64 x 168.75
     - final, after the ECO
     - func +13.2, bist +13.2 (sign-off +2.0)
     - 0
     - +12.3 (shift at SS +0.9, sign-off +3.8)
     - 0
     - 0
     - 16,457
     - `R23 <r23.rst>`__
   * - S8
     - R23 rebuilt from commit e0b13ae
     - core 413.64 x 168.75
     - release run, whole sign-off, SIGNOFF PASS
     - func and bist +2.0 at SS, +144.4 at TT
     - 0
     - +9.6 (SS +30.1, shift at SS +3.8)
     - \-
     - deck: pass
     - 16,456
     - `S8 <s8.rst>`__
   * - S8R
     - R23 as rebuilt by S8
     - core 413.64 x 168.75
     - release bars, SIGNOFF PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `S8 <s8.rst>`__
   * - P3
     - release 1.2, 87,365 cells
     - core 535.68 x 130.41 (trial, 4:1)
     - detailed route, stopped at pin access of the lying macros
     - \-
     - \-
     - \-
     - 1,024 gcell edges over the adjusted capacity (by 1,096 tracks), each with free tracks
     - stopped (DRT-0073 on 184 pins); deck M4.W.5 at every drawn access
     - 12,486 (placed, no scan swap)
     - `P3 <p3.rst>`__
   * - S9
     - R23 rebuilt from commit 57c2ea0
     - core 413.64 x 168.75
     - whole sign-off of main after release 1.2, SIGNOFF PASS
     - func and bist +2.0 at SS, +144.4 at TT
     - 0
     - +9.6 (SS +30.1, shift at SS +3.8)
     - \-
     - deck: pass
     - 16,456
     - `S9 <s9.rst>`__
   * - R24
     - commit c9a9867, 88,955 cells
     - core 413.64 x 168.75
     - final, after the ECO
     - func +34.0
     - 0
     - +10.6 (shift at SS +19.2)
     - 2,072 gcell edges over the adjusted capacity, each with free tracks
     - 0
     - 16,680
     - `R24 <r24.rst>`__
   * - R24b
     - commit 41ac778
     - core 413.64 x 168.75
     - final, after the ECO
     - func +17.5
     - 0
     - +3.3 (shift at SS -22.1)
     - 2,900 gcell edges, each with free tracks
     - 0
     - 16,587
     - `R24 <r24.rst>`__
   * - R24c
     - commit b9f8c86
     - core 413.64 x 168.75
     - final, after the ECO
     - func -59.6
     - -160.7
     - +12.6
     - 3,257 gcell edges, each with free tracks
     - 0
     - 16,567
     - `R24 <r24.rst>`__
   * - R24d
     - commit 94645ec
     - core 413.64 x 168.75
     - final, after two ECO rounds
     - func +8.1
     - 0
     - +12.6 (shift at SS -14.9)
     - as R24c
     - 0
     - 16,578
     - `R24 <r24.rst>`__
   * - R24e
     - commit c8ad04b
     - core 413.64 x 168.75
     - final, after two ECO rounds
     - func -17.1
     - -17.1
     - +10.9 (shift at SS +33.1)
     - 3,062 gcell edges, each with free tracks
     - 0
     - 16,774
     - `R24 <r24.rst>`__
   * - R24f
     - commit 5c411de
     - core 413.64 x 168.75
     - final, after three ECO rounds
     - func +15.4
     - 0
     - +10.9
     - as R24e
     - 0
     - 16,784
     - `R24 <r24.rst>`__
   * - R24g
     - commit 9318a02
     - core 413.64 x 168.75
     - ECO, after three rounds
     - func -21.3
     - -21.3
     - +10.9
     - as R24e
     - 0
     - \-
     - `R24 <r24.rst>`__
   * - R24h
     - commit e4bd0d1
     - core 413.64 x 168.75
     - ECO, after three rounds
     - func -12.2
     - -21.4
     - +10.8
     - 3,403 gcell edges, each with free tracks
     - 0
     - \-
     - `R24 <r24.rst>`__
   * - R24i
     - commit 456a34e, R24's route
     - core 413.64 x 168.75
     - final, after one ECO round
     - func +23.1
     - 0
     - +10.6 (shift at SS +22.6)
     - as R24
     - 0
     - 16,711
     - `R24 <r24.rst>`__
   * - R24j
     - commit 66d25b4
     - core 413.64 x 168.75
     - ECO, after three rounds
     - func +23.3
     - 0
     - +10.3
     - 1,939 gcell edges, each with free tracks
     - 0
     - \-
     - `R24 <r24.rst>`__
   * - R24k
     - commit 67391ef, 88,955 cells
     - core 413.64 x 168.75
     - final, after two ECO rounds
     - func +23.3, bist +23.3
     - 0
     - +10.3 (shift at SS +30.6)
     - as R24j
     - 0
     - 16,670
     - `R24 <r24.rst>`__
   * - S10
     - R24k rebuilt from commit 05fb6ef
     - core 413.64 x 168.75
     - release run of release 1.3, SIGNOFF PASS
     - func and bist +16.4 at SS, +155.3 at TT
     - 0
     - +4.4 (SS +30.6)
     - \-
     - deck: pass
     - 16,670
     - `S10 <s10.rst>`__
   * - S11
     - R24k rebuilt from commit a2c40b2
     - core 413.64 x 168.75
     - release run of release 1.4, SIGNOFF PASS
     - func and bist +16.4 at SS, +155.3 at TT
     - 0
     - +4.4 (SS +30.6)
     - \-
     - deck: pass
     - 16,670
     - `S11 <s11.rst>`__
   * - R25
     - commit 7c9671d, 88,813 cells
     - core 413.64 x 168.75
     - final, after one ECO round
     - func +3.2, bist +3.2
     - 0
     - +12.1 (shift at SS +30.8)
     - 2,210 gcell edges over the adjusted capacity, each with free tracks
     - 0
     - 16,501
     - `R25 <r25.rst>`__
   * - S12
     - R25 rebuilt from commit 888c4f7
     - core 413.64 x 168.75
     - release run of the mended round end, SIGNOFF FAIL (mutants 25 of 30)
     - func and bist +6.9 at SS, +153.0 at TT
     - 0
     - +10.5 (SS +30.9)
     - \-
     - deck: pass
     - 16,501
     - `S12 <s12.rst>`__
   * - S14
     - R25 rebuilt from commit 97dcea3
     - core 413.64 x 168.75
     - release run of release 1.5, SIGNOFF PASS
     - func and bist +6.9 at SS, +138.2 at TT
     - 0
     - +10.5 (SS +30.9)
     - \-
     - deck: pass
     - 16,501
     - `S14 <s14.rst>`__
   * - S15
     - R25 rebuilt from commit 8e6363a
     - core 413.64 x 168.75
     - release run of release 1.6, SIGNOFF PASS
     - func and bist +6.9 at SS, +138.2 at TT
     - 0
     - +10.5 (SS +30.9)
     - \-
     - deck: pass
     - 16,501
     - `S15 <s15.rst>`__
   * - V3
     - R22
     - core 413.64 x 168.75
     - hand-off views, model comparison and constraints readback
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `V3 <v3.rst>`__
   * - S2
     - commit 4cb65cc
     - \-
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,135
     - `R14 and R15 <r14-r15.rst>`__
   * - B1
     - commit 4cb65cc
     - \-
     - testbench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `B1 and E1 <b1-e1.rst>`__
   * - E1
     - commit 4cb65cc and 5a94cb4
     - \-
     - equivalence
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `B1 and E1 <b1-e1.rst>`__

R2 to R6 and R8 ran on a trial outline of 540 x 172.8 um, which is not the
specification's outline.
