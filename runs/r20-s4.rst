R20, T20 and S4: the handshake outputs, the register-file grid and a clean sign-off
===================================================================================

R20: the reset gating and the register-file grid
------------------------------------------------

Sign-off run S3 left three misses. The gate-level resets run failed from a
random start, because the handshake outputs came straight from registers
that the synchronized reset reaches only after two to four cycles. The
static IR drop was 4.73% on VDD and 5.09% on VSS at the doorbell FIFO macro,
and one path from ``scan_in[12]`` missed setup at SS by 1.2 ps.

R20 is the flow on three changes. The RTL (commit b3e0033) ANDs the nine
handshake outputs with ``rst_n``, which gives 85,943 cells after synthesis
(85,814 before). The register files get a macro grid of their own, with a
pair of M5 straps every 1.92 um. The register files are 6.08 um or 8.36 um
wide, so the core's straps at 10.8 um crossed each with one pair at most,
and a macro's whole current ran along its 0.096 um M4 supply pins to that
pair. The ECO repairs setup to a margin of 12 ps instead of 0, because S3's
extraction read 9.2 ps less than the flow's on its worst path. In R20 that
margin found nothing to repair, since the routed design already had
+35.5 ps before the ECO.

.. list-table:: R20 by stage (commit 7ee9f6a content)
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Markers
     - Cell area, utilization
   * - place
     - -293.3 / -39,326 before repair, +13.9 / 0 after
     - \-
     - \-
     - 14,636.4 um2, 67.2%
   * - cts
     - +8.3 / 0
     - +9.9
     - \-
     - 15,336.0 um2, 70.4%
   * - route
     - -51.7 / -626.4 (global route)
     - +10.1
     - 1, routed again in the ECO
     - 15,737.9 um2, 72.3%
   * - eco (extracted)
     - +33.1 / 0 (bist +26.7)
     - +10.1 (shift at SS +7.8)
     - 0
     - 15,778.9 um2, 72.5%

The floorplan utilization is 62.8%, as in R19. The final layout has 110,224
cells, 3.8% of them SLVT. The 16 chains hold 1,304 or 1,305 cells each and
all shift in the final netlist, the farthest collar lies 124.3 um from its
controller, and ``make signoff-own`` passed 7 of 7. The equivalence of the
final netlist with the RTL closed (``make equiv``, exit 0). The whole flow
took 6 minutes 37 seconds at 8 threads.

T20: slack and IR drop alone
----------------------------

T20 is ``signoff run --only ir,slack,crossings,electrical -j 6`` on R20,
run to learn before the whole run which pending rows still cover a miss. It
took 45 minutes and ended SIGNOFF FAIL only because the four rows of slack and IR drop covered
nothing::

    PASS  crossings    9 of 9 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 1964 s
    FAIL  slack        54 of 56 items passed, 1968 s
          fail pending/setup/func/SS: nothing fails under the pending row wqs:slack:setup/func/SS: remove the row
    FAIL  ir           2 of 4 items passed, 2668 s
          fail pending/drop/VDD: nothing fails under the pending row wqs:ir:drop/VDD: remove the row

.. list-table:: Sign-off figures before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S3 on R19
     - T20 on R20
   * - setup at SS, func and bist
     - -1.2 ps (``scan_in[12]`` to an hclk synchronizer)
     - +33.4 ps (the same kind of path)
   * - hold at FF, every mode
     - +9.8 ps
     - +9.8 ps
   * - static IR drop, VDD
     - 4.73% (33.1 mV)
     - 2.36% (16.5 mV)
   * - static IR drop, VSS
     - 5.09% (35.6 mV)
     - 2.50% (17.5 mV)

The worst drop is still at the doorbell FIFO macro in the north-west
corner. The rows were taken off the pending list before S4 started, with
the gatesim row, whose cause the RTL change removes.

S4: the whole sign-off run
--------------------------

S4 is ``signoff run signoff/wqs.toml --record -j 6`` on the final layout of
R20 (scripts of commit 7ee9f6a, RTL of commit b3e0033) with the testbench of
commit 677a0aa and an empty pending list (commit a486249). It ran from 22:27
to 00:40 on the development machine (132 minutes) and wrote its figures to
``runs/signoff.csv``. A run of the gatesim check alone on the same layout
(``--only gatesim -j 3``, 49 minutes, alongside S4) had passed 22 of 22
items before S4 reached that check::

    PASS  crossings    9 of 9 items passed, 367 s
    PASS  equiv        6 of 6 items passed, 1465 s
    PASS  coverage     3 of 3 items passed, 3170 s
    PASS  bench        15 of 15 items passed, 3874 s
    PASS  slack        54 of 54 items passed, 4447 s
    PASS  gatesim      22 of 22 items passed, 5631 s
    PASS  ir           2 of 2 items passed, 6382 s
    PASS  drc          3 of 3 items passed, 7393 s
    PASS  mutants      2 of 2 items passed, 7727 s
    SIGNOFF PASS wqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (report.json)::

    period_ns=0.952 setup_slack_ns=0.033397 hold_slack_ns=0.009841
    setup at TT +0.159 ns and at FF +0.228 ns in func and bist; hold +0.0247 ns at SS,
    +0.0168 ns at TT, +0.0098 ns at FF; shift setup +4.526 ns, shift hold +0.0102 ns at SS
    power_mw=252.35 (macros 215.67, internal 137.71, switching 12.57, leakage 4.07)
    ir_drop_pct=2.50 (VSS), 2.36 (VDD); coverage lines 98.9%, branches 98.1%
    mutants 26 of 30 (all), 17 of 20 (control); gatesim 22 of 22, seeds 1 to 3 and all ones

The notes of the run say what it left out or estimated. The macros have
typical timing views only, so paths through them are estimates, and their
power is what their views and the specification's estimates give. The DRC
deck ran on 152 of the die's 756 windows and did not judge 68,239 markers in
14 rules that stock blocks break too. Activity for power comes from a run
without cell delays, so glitch power is left out. The seven surviving
mutants are the same as in S3.

D20: other DRC windows
----------------------

The deck reads 152 of the die's 756 windows in a run, drawn by the seed. Two
more runs of the DRC check alone on R20 drew other windows
(``signoff run --only drc --seed 2`` and ``--seed 3``, ``-j 6``, 29 and 25
minutes). Both passed, with 68,363 and 68,471 markers in the 14 rules that
stock blocks break too. How far the three draws overlap was not worked out,
so at least 152 and at most 456 windows have been read.

F21: the function checks on the sharpened testbench
---------------------------------------------------

After S4 the testbench gained a check of every active function's
outstanding count against the reference model after each drain, and the
blocked-window messages now name the sweep window and BIST (commit
2ea052e). F21 is ``signoff run --only lock,design,bench,coverage,mutants,gatesim
-j 14`` with that testbench on R20 (37 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  bench        15 of 15 items passed, 1093 s
    PASS  coverage     3 of 3 items passed, 1215 s
    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  gatesim      22 of 22 items passed, 2206 s

The bench figures, coverage (lines 98.9%, branches 98.1%) and mutant counts
(26 of 30, 17 of 20) equal S4's, and the same seven mutants survive. Two of
the three control-logic survivors were judged equivalent at the ports by
reading ``sq_ctx_bank``, where ``s1_kind`` and ``s1_value`` are read only
through paths qualified by ``s1_valid``. The third inverts the void-queue
insert condition of entry 2 (the constant 2 in the mutated netlist's
compare), and needs three voids queued at once, which no run reaches. The
layout checks were not run again, because the testbench does not enter the
layout.
