=====================================
Farsund-WQS Scan and Memory BIST
=====================================

Farsund-WQS has full scan through 16 chains and memory BIST on all of its
SRAM macros through four controllers, one for each floorplan region. This
document is written for the chip's DFT owner. The chain order itself is a
generated view (``views/wqs_scan_chains.txt``, built by ``make views`` from
the final layout). The chain and collar figures below come from run R25 of
release 1.5, and the setup slack into the macros from runs R22 and R23.

Test ports
==========

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Use in test
   * - ``scan_in``
     - in
     - 16
     - chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - chain outputs, one per chain
   * - ``scan_en``
     - in
     - 1
     - 1 shifts every chain, 0 captures; also the test enable of every
       clock gate
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses both reset synchronizers, so ``rst_n`` and ``hresetn``
       reach the flops directly; 1 for the whole scan test
   * - ``bist_en``
     - in
     - 1
     - 1 gives the macros to the BIST collars and holds the functional
       ports off
   * - ``bist_start``
     - in
     - 1
     - a rising edge starts a BIST run
   * - ``bist_done``
     - out
     - 1
     - every group has finished
   * - ``bist_fail``
     - out
     - 1
     - at least one macro failed

All test ports are on the west edge. The scan and BIST data ports are timed
on ``clk``, with an input and output budget of 400 ps in every mode, a
figure of the block's own that the chip's DFT timing must confirm (the
requirements give none). ``scan_en``, ``test_mode`` and ``bist_en`` are
constant in each mode. ``bist_en`` is static and changes only at steps 1
and 5 of the protocol below, and every register that acts on it takes it
through one two-flop synchronizer.

Scan
====

Every flop is a scan flop (``SDFH``), swapped in after the floorplan, and
the chains are stitched by placement. Each chain covers one horizontal band
of about equal cell count, out from the west edge and back. A chain that
holds hclk flops takes them first and passes to its clk flops through a
lockup latch (``DLL``) clocked by hclk, which is open in the low phase of
hclk. No chain ends on the first flop of a synchronizer.

.. list-table:: Chains in run R25
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
   * - Scan cells
     - 21,545, every flop of the block
   * - Length
     - 1,346 or 1,347 cells
   * - Chains with hclk cells
     - 3, 4, 6, 13, 14 and 15, each starting with 2 to 120 hclk cells and
       one lockup latch before its clk cells
   * - Lockup latches
     - 6 (``scan_lockup_N`` on chain N)

The scan flop has only an inverted output, so each chain inverts the shifted
data once per cell and once per inverting buffer. The listing gives each
chain's polarity, that is, whether ``scan_out`` shows the bit shifted in or
its complement after a full shift.

Shift runs at 100 MHz on both clocks, which the tester drives in phase from
one source, so every path between clk and hclk flops is timed as a
synchronous path in shift mode, hold included. The shift constraints
(``views/wqs_shift.sdc``) set ``scan_en`` and ``test_mode`` to 1 and
``bist_en`` to 0.

Clock gates and resets in test
------------------------------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en``. In shift every gate is
therefore open and every gated flop shifts. In capture (``scan_en`` at 0) the
gates follow their functional enables, which the captured state sets, so
gated flops capture only where the logic enables them.

With ``test_mode`` at 1 each reset synchronizer is bypassed and the reset
pin drives the internal reset directly. Every reset in the block is
synchronous and acts through the flops' data inputs, so it does not disturb
shift, where the flops take ``scan_in``. In capture a low reset pin clears
the flops that it reaches, which gives the tester control of the reset
logic. The synchronizer flops themselves are on the chains.

The handshake outputs of the core are ANDed with ``rst_n`` in every mode,
so they read 0 while ``rst_n`` is low.

Memory BIST
===========

Four controllers run a March C- test with solid backgrounds at the core
clock: a write of 0 over all addresses, then up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and a final read of 0, ten operations per address. A controller
drives all macros of its group with one sequence over the group's largest
depth, and a smaller macro ignores the addresses beyond its own. Each collar
compares the read data with the expected value itself and keeps a sticky
error flag, so only one-bit wires run between a collar and its controller.

.. list-table:: BIST groups at four lanes
   :header-rows: 1
   :widths: 10 20 40 30

   * - Group
     - Controller
     - Macros
     - Bits in BIST_PASS and BIST_FAIL
   * - 0
     - ``u_bist_fetch``
     - SQ context banks 0 to 3, doorbell FIFOs (tail, head), function
       state A and B, tracker
     - 0 to 3, 4 and 5, 6 and 7, 8
   * - 1
     - ``u_bist_lanes_low``
     - lanes 0 and 1: entry buffer low, entry buffer high and staging of
       each lane
     - 9 to 14 (lane *l* at 9 + 3 *l* to 11 + 3 *l*)
   * - 2
     - ``g_lanes_high.u_bist_lanes_high``
     - lanes 2 and 3, in the same order
     - 15 to 20
   * - 3
     - ``u_bist_completion``
     - exchange-ID banks 0 and 1, CQ context banks 0 to 3, moderation
       banks 0 to 3
     - 21 and 22, 23 to 26, 27 to 30

At six lanes lanes 4 and 5 join group 2 and the completion group's bits
move up by six, into ``BIST_PASS_HI`` and ``BIST_FAIL_HI`` from bit 32 on.
The Farsund-WQS Interface (BIST results) gives the map for every lane count.

Protocol
--------

1. Hold ``bist_en`` at 1. The collars take the macros and the functional
   ports stay off (no ready or valid is raised).
2. Raise ``bist_start``, at least four clk cycles after ``bist_en``, so that
   the controllers already see ``bist_en`` through its synchronizer. A run
   starts at its rising edge, and both bits of
   every macro in ``BIST_PASS`` and ``BIST_FAIL`` clear.
3. Wait for ``bist_done``. The completion group has the deepest macros
   (2,048 rows), so a run takes 20,480 cycles plus a few for start and
   finish. Runs of the testbench measure 20,486 cycles, 19.5 us at
   1.05 GHz.
4. ``bist_fail`` is the OR of the macros' error flags. Over AHB,
   ``BIST_PASS`` and ``BIST_FAIL`` name each macro that passed or failed,
   and ``STATUS`` carries done and fail, which change together, so a
   ``STATUS`` that shows done shows the run's final fail. They keep their
   values through the initialization sweep and until the next run starts.
5. Lower ``bist_en``. The initialization sweep then rebuilds the state that
   the logic relies on, because BIST leaves its background in every macro.

BIST runs at the functional clock in a mode of its own, and its constraints
(``views/wqs_bist.sdc``) time the collar paths at 1.05 GHz.

Collars
-------

The collar's mux lies on the functional path in front of the macro pins, so
the functional timing closes with it. A collar is every cell that serves its
macro's test: the wrapper's six registers, the compare and fail logic in
front of them, and the driver of each macro input (the mux) with the buffers
between that driver and the pin. No collar cell may lie more than 150 um,
measured Manhattan, from the middle of its controller's cells.

Each collar is fenced into a 2.16 um strip along its macro's pin edge, on the
outer side of the macro's half channel, and the soft blockage covers only the
inner 3.84 um next to the pins. The function-state macros keep their half
channel free of cells, so their strips lie just beyond it. Each controller is
fenced into a 10 x 10 um region where the farthest corner of its group's
strips is nearest, because the limit binds on the farthest cell. The
placement script finds the collar cells by query on the netlist. Buffers that
the repairs add later join no fence, and the check counts them where they
lie.

.. list-table:: Farthest collar cell of each group on the final layout of run R25
   :header-rows: 1
   :widths: 22 22 36 20

   * - Group
     - Cell (final netlist)
     - Macro
     - Distance
   * - 0, fetch control
     - ``_126028_``, mux
     - SQ context bank 2
     - 122.5 um
   * - 1, lanes 0 and 1
     - ``_127776_``, mux
     - lane 1, entry buffer high
     - 117.7 um
   * - 2, lanes 2 and 3
     - ``_096895_``, compare
     - lane 3, entry buffer high
     - 121.6 um
   * - 3, completion
     - ``_143911_``, mux
     - CQ context bank 3
     - 137.4 um

The collar check of ``make signoff-own`` measures every collar cell and
fails any over the limit. On the layout of release 1.1 (run R22), where only
the controllers were fenced, it fails three groups: a compare gate of SQ
context bank 0 at 165.1 um, a staging mux of lane 0 at 153.5 um and an
address mux shared by the four moderation banks at 245.9 um.
``make collars-fault`` moves one collar mux of the fetch group to the far
corner of the core and requires the check to fail.

Fencing the muxes in front of the pins costs functional setup slack into
the macros at SS (``make collar-paths``). Each group's worst path into a
macro input moved from R22 to R23 as follows. The worst hold slack at FF of
each group rose by 1 to 4 ps.

.. list-table:: Worst setup slack at SS into macro inputs, func mode
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - R22
     - R23
   * - 0, fetch control
     - +57.7 ps (function state A)
     - +36.2 ps (function state B)
   * - 1, lanes 0 and 1
     - +82.2 ps (lane 1, entry buffer high)
     - +48.3 ps (lane 1, entry buffer low)
   * - 2, lanes 2 and 3
     - +76.9 ps (lane 3, entry buffer high)
     - +66.2 ps (lane 2, entry buffer low)
   * - 3, completion
     - +98.1 ps (moderation bank 3)
     - +89.8 ps (exchange-ID bank 1)

Verification
============

The testbench's bist run passes BIST on every macro and then repeats it six
times with one faulty cell each (a stuck-at or a coupling fault selected in
the macro simulation models): a macro of each of the six kinds and of each
group. Each time ``bist_fail`` rises and the fail register names exactly the
faulty macro. ``make signoff-own`` shifts a pattern through every chain of
the final netlist.
