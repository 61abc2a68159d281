=================================================
P2: derived outline with every macro standing
=================================================

P2 is the first floorplan with every macro standing on an outline that the
floorplan stage derives itself. The core height comes from the tallest macro
with its closed halos, the width from the 63% rule, and the region lengths
from the packing and each region's share of the logic. The figures are from
the last full run, on the netlist synthesized at 12:28 (84,335 cells, 20,322
registers). The RTL changed three times during the work, and each netlist got
its own outline. The stage prints its derivation::

    core height: 166.60 um macro + 2 x 1.00 um halo, on 0.27 um rows = 168.75 um
    standard cells 11923.6 um2 + scan swap of 20322 flops 1481.5 um2 = 13405.1 um2 (A)
    31 macros with halos, pin channels included, 47742.9 um2 (M)
    core area M + A / 0.63 = 69020.8 um2, width 69020.8 / 168.75 = 409.32 um on a 0.54 um step

The die is 413.64 x 173.07 um and the core 409.32 x 168.75 um (aspect 2.39).
The floorplan is 62.9% used (of 21,327.7 um2) and the placement 66.8%,
against a 70% ceiling.

============= ================== =========== ========== ============ ===============
Region        x in the core (um) Length (um) Cell share Packing (um) Logic band (um)
============= ================== =========== ========== ============ ===============
West edge     0.00 to 4.32       4.32        3.1%       0.00         4.32
Fetch control 4.32 to 110.16     105.84      36.5%      78.16        27.68
Lanes         110.16 to 264.60   154.44      38.6%      125.60       28.84
Completion    264.60 to 409.32   144.72      21.8%      132.82       11.90
============= ================== =========== ========== ============ ===============

Each lane column stacked two lanes' entry buffers over the full core height,
with the staging macros at the east end of the lanes. The cell shares were
measured on the 12:17 netlist by counting every unnamed gate with the unit of
the registers it connects to. The old shares (8.2, 45.1, 29.3 and 17.4%, from
the unit syntheses of 10:03) had put most of the lane logic into the fetch
band.

Every macro pin has access. The router's pin access on the floorplan DEF,
without the unplaced standard cells, reported::

    #macroGenAp            = 3818
    #macroValidPlanarAp    = 3818
    #macroNoAp             = 0

The 3,818 pins are those of the 23 distinct macro placements, every one
reached by a planar M4 wire. On a copy with one moderation bank turned (DEF
orientation E) the same run stopped with DRT-0073 on ``rd_out[0]`` of that
bank.

The global-route estimate after placement, before the clock tree, showed
horizontal demand as the limit. Over a full-height macro column only M6 is
left for horizontal wires, and at this height every stack of 256x128 banks,
every lane column and the exchange-ID pair is such a column. The crowding sat
at the south edge of the lanes. The packing was changed until the estimate
came down.

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 10 10 12

   * - Packing
     - Netlist
     - Overflow (M6)
     - Die over 100%
     - Tightest
     - Wirelength
   * - first packing, old shares, pins spread over the whole region
     - 11:41
     - 31,138 (26,068)
     - 5.3%
     - 166%
     - 1.93 m
   * - shares from the netlist, a band before each lane column
     - 11:41
     - 9,460 (7,836)
     - 0.7%
     - 136%
     - 1.74 m
   * - staging column in the middle of the lanes, moderation before the CQ
       context banks
     - 11:41
     - 11,509 (9,999)
     - 2.6%
     - 141%
     - 1.63 m
   * - pins over the free stretches of their edge
     - 12:08
     - 12,200 (10,033)
     - 2.4%
     - 138%
     - 1.63 m
   * - same, pins spread over the whole region
     - 12:08
     - 16,262 (13,547)
     - 3.6%
     - 141%
     - 1.75 m
   * - staging at the east end of the lanes, pins over free stretches (P2)
     - 12:28
     - 8,488 (7,312)
     - 0.6%
     - 133%
     - 1.82 m

Setup after placement (slow corner, func mode) was -35.0 ps (TNS -320.1 ps)
before the stage's repair and +26.2 ps (TNS 0) after it, against a goal of
-48 ps. The placement holds 96,648 cells, 5.5% of them SLVT. The farthest
collar of each BIST group lay 103.5 um from its controller in fetch control,
121.2 um for lanes 0 and 1, 46.8 um for lanes 2 and 3 and 66.6 um in
completion, against the specification's 150 um.

The floorplan check passed at both stages (109 items on the floorplan, 115
after placement). With moderation bank 3 moved to (60, 40) and turned E it
failed on four items: the bank outside the completion region, the bank not
standing, 39 rows within 1.0 um of a macro and one pin channel without a soft
blockage. During the work the check also caught a core that came out
391.12 um wide, because the CQ context stack stood on the east core edge and
a DEF gives the core as the extent of its rows. A band of rows now stays at
the east end.

P2 was not routed. The estimate still had 0.6% of the die over capacity, and
R7 later failed global routing on this packing. Two stacked 84 um banks leave
0.72 um between them, and 1.06 um is left below the exchange-ID banks.
Whether these gaps pass DRC was left to detailed routing. The cell shares are numbers measured once
outside the flow and must be measured again at RTL freeze. The collar
distances are measured on the two named cells of each macro wrapper, which
the placer pulls towards the controller.
