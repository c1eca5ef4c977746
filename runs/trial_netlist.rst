Trial netlist
=============

First synthesis of both levels and the tile's first placement, on commit
71cf2e0 (the tile's RTL has been unchanged since da055f0). The tile was
built with ``make tile-place tile-abstract`` at four threads. Timing is from
placement parasitics with ideal clocks, scan flops, clock gates, 5% derates
and 27 ps of setup uncertainty included.

Profile taps
------------

The plan sizes a tile at about 24,000 cells. Synthesis of the tile alone with
Yosys (ASAP7 RVT, SS, before scan) gave:

==============  ======  =====
PROFILE_TAPS    Cells   Flops
==============  ======  =====
5               12,329  2,170
4               12,339  2,090
3               9,098   1,839
==============  ======  =====

Five taps comes nearest to the plan and is kept. At four taps the tile hardly
shrinks, because the number of scatter positions and products stays at 17 and
only the tap registers get smaller. The flow's own synthesis, which maps to RVT
and LVT, gives 13,336 cells at five taps. Nothing was added or removed to move
these counts. The plan's figure is about twice what the datapath needs. We keep
the design as it is and record the difference.

The top's own logic synthesizes to 34,076 cells with 10,932 flops, against
about 14,000 planned. The largest parts are the two 8-beat stream FIFOs
(about 2,600 flops) and the coverage delay line that waits for the tiles'
classification (2,456 flops).

Tile placement
--------------

The outline is set from the synthesized cell area at 58% utilization::

   cells                13336
   cell area            2007.9 um2
   core                 48.060 x 72.090 um (3464.6 um2)
   die                  50.220 x 74.250 um

After scan-flop replacement, taps and placement repair the tile holds 16,414
cells (2,170 scan flops, 8 clock gates, 668 taps aside) on 2,342 um2, 67.6% of
the core. 96.1% of the cells are RVT, 3.9% LVT and none SLVT.

The worst path runs from the last compression-tree register through the final
adder and saturation into ``pix_out``::

   Startpoint: u_render/u_tree/reduce[11].column_cells[10].full_adder[0].in_b$_DFF_P_
   Endpoint: pix_out[5]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
      849.9   data arrival time
      842.0   data required time
       -7.9   slack (VIOLATED)

=======  ===========  ==========
Corner   Setup WNS    Hold WNS
=======  ===========  ==========
SS       -7.9 ps      +20.9 ps
FF       +181.5 ps    +5.2 ps
=======  ===========  ==========

This is within the 45 ps allowed at placement. The first try of the render
pipeline, with four stages and registers after compression stages 6 and 12,
put 1,447 ps into its first stage, so the tree is now registered after stages
3, 7 and 11 (five stages from the ports to ``pix_out``).

Not run: clock tree, routing, hold repair, IR drop, DRC and LVS of the tile.
The tile's abstract views (LEF, and Liberty at SS, TT and FF, one corner per
session) come from this placed, pre-clock-tree database.
