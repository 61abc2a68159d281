S3: the first whole sign-off run
================================

S3 is ``signoff run signoff/wqs.toml --record -j 6`` on the final layout of
run R19 (commit 2ed1803 scripts, frozen RTL of commit b2f8d91) with the
testbench of commit 894fe2e. It ran from 18:04 to 20:17 on the development
machine, and wrote the run's main figures to ``runs/signoff.csv`` (written by
the sign-off command with ``--record``). A run started earlier on the same layout with ``-j 4`` was stopped
after 85 minutes, because its DRC windows queued behind the gate-level
builds. DRC alone was also run as D19 (``--only drc -j 6``, 32 minutes),
which passed with the same result as S3.

Summary
-------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        52 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  power        4 of 4 items passed
    FAIL  gatesim      21 of 22 items passed
    FAIL  ir           0 of 2 items passed
    PASS  macros       27 of 27 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wqs (not signed off): 25 passed; failed: gatesim, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (report.json)::

    period_ns=0.952 setup_slack_ns=-0.0012 hold_slack_ns=0.007801
    setup at TT +0.147 ns and at FF +0.220 ns in func and bist; hold +0.0269 ns at SS,
    +0.0179 ns at TT, +0.0098 ns at FF; shift setup +4.506 ns, shift hold +0.0078 ns at SS
    power_mw=252.12 (macros 215.66, internal 137.65, switching 12.41, leakage 4.07)
    ir_drop_pct=5.09 (VSS), 4.73 (VDD)
    lines 98.9% (2,109 of 2,133), branches 98.1% (1,066 of 1,087)
    mutants 26 of 30 over all modules, 17 of 20 in control logic
    clock skew 39.0 ps, port skew 17.1 ps, clock slew 38.8 ps at TT
    synth_cells=85783 cell_area_um2=15626 core_area_um2=69802 wire_length_um=1.329e+06
    bench_entries_per_kcycle=347 bench_db_to_ar_cycles=11 bench_same_function_grant_cycles=2
    bench_bist_macros_passed=31

Misses
------

Setup misses by 1.2 ps at SS in func and bist mode on one of 45,036
endpoints: ``scan_in[12]`` into the scan input of the first flop of
``u_cfg_cdc.u_reset_sync``, an hclk register. The port is timed on clk with
its 400 ps budget from the clock's mean arrival, and the path is held to the
952 ps bound between the two clocks::

    0.4000    0.7628 v input external delay
    0.0092    0.7720 v scan_in[12] (in)
    0.0428    0.8148 v hold32988/Y (BUFx4_ASAP7_75t_R)
    0.0568    0.8716 v input17870/Y (BUFx4_ASAP7_75t_R)
    0.0234    0.8950 ^ rebuffer14454/Y (INVx8_ASAP7_75t_SL)
    0.0176    0.9126 v rebuffer14453/Y (INVx8_ASAP7_75t_SL)
    0.0182    0.9308 v u_cfg_cdc.u_reset_sync.meta$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
    0.9520            max_delay
   -0.0224    0.9296   library setup time
              -0.0012  slack (VIOLATED)

The hold buffer on the path serves shift mode. The flow's own extracted
timing read +8.0 ps on its worst path, so the ECO's last setup repair needs
a margin of about 10 ps against sign-off, or this path an ECO of its own.

Static IR drop is 4.73% on VDD and 5.09% on VSS against 3%, worst at the
doorbell FIFO macro at the north-west corner (60.78, 162.62 um), with the
supplies fed at the 19 M9 pin shapes of each net. The macros' M4 supply pins
reach the mesh only through the macro grid's M5 straps, 0.12 um wide at a
10.8 um pitch, and the M8 straps are now 0.576 um wide. The macro power is
the specification's estimate, so the figure is an estimate too.

The resets run fails on the final netlist from random start seed 1, with two
write responses (IDs 2 and 1, cycles 2068 and 2069) for which the
testbench's record holds no write.
The synthesized netlist passes from the same starts, and the final netlist
from the other two seeds and from all ones. The final netlist is proved
equal to the RTL from a common state, so the difference lies in what the
random start leaves after reset. The same start run again with the
testbench's trace shows its doorbell sender, read slave, engine model and
write slave all putting traffic on their links at cycles 2067 to 2069,
before the testbench has configured anything::

    cycle 2067: db beat 00000278
    cycle 2067: R id cb resp 0 last 1
    cycle 2068: cpl xid 77
    cycle 2068: B id 2 resp 0
    ERROR cycle 2068 port wm_b: write response on ID 2 with no write open

The doorbell, the R beat with ID 0xcb and the completion with exchange ID 77
are the transfers that the resets run leaves waiting on purpose through the
power-on reset, and each is taken at the first ready as the run expects.
The two write responses are not. The run keeps the links live through the
power-on reset (``bus_reset`` stays low), and the write master's
``wm_awvalid`` and ``wm_wvalid`` flops are cleared only through the
synchronized reset and a registered clear, so they hold their random
power-up state for the first three or four cycles. The write slave then takes writes on lanes 2 and 1
that the testbench's monitors, which start once ``rst_n`` is high, never
record, and answers them once ``wm_bready`` rises after the sweep. The
synthesized netlist's random starts happened to power up with both valids
low. AXI asks a master to hold its valid outputs low during reset, so the
fix is an RTL change that holds them low from the reset pin itself. It is
not made, and the miss stays listed.

Not judged
----------

The macros have typical timing views only, so paths through them are
estimates, and their power is the specification's per-macro estimate. The
kit has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. The DRC deck ran on 152 of the die's 756 windows, and
markers in the 14 rules that stock blocks also break were not judged. Shift
mode was not searched for crossings. Activity for power comes from a run
without cell delays, so glitch power is left out.

Verdict and pending list
------------------------

The verdict is FAIL on slack, gatesim and IR drop. The three misses were put
on the pending list while the run went on, after it had started, and S3
judged them as failures. The list now holds each of them with its figure.
A run of the slack check alone on the same layout afterwards
(``--only slack -j 5``, 25 minutes) read both slack misses as covered by
their rows and ended ``SIGNOFF PARTIAL ... open: slack``. The IR drop and
gatesim rows were not run again. Every other check passed, among them DRC on the kit's deck
(M6.W.2 is gone with the 0.576 um M8 straps), LVS, routing, crossings,
structure, equivalence, coverage, mutants and the goals.
