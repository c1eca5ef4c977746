Top placement
=============

The top was first placed and globally routed on commit cfc75cd with
``make top-place`` (run trial-top-1). Setup at SS missed by 149 ps after
placement and by 230 ps with global-route parasitics, on 1,842 endpoints::

   worst: segment[49] -> u_orient_window/orient_next[118] -149.3 ps
          m_axis_tready -> u_stream_out/entry[1161]          -89.0 ps
   failing endpoints: 1,087 u_stream_out/entry, 490 u_orient_window/orient_next,
                      191 m_axis_tdata, 74 others

Two causes were in the RTL. The output FIFO shifted every entry towards the
port on a pop, so ``m_axis_tready``, which arrives 364 ps into the cycle, fanned
out to the shift selects of 8 x 194 flops. And one register chose between the
even and odd orientation banks for all sixteen lanes, so its net spanned the
die through a chain of buffers. We replaced the FIFO with a port register and a
seven-entry ring, so tready reaches only the pointers and clock-gate enables,
and kept the bank select and THRESH as west and east copies. The flow also
gained ``repair_timing`` after electrical repair. Its first version spent itself
on scan-enable paths, because placement frees ``scan_en`` from case analysis
for electrical repair. ``scan_en`` is now held again before the repair, with a
20 ps margin, since the repair's estimate read about 8 ps better than the
timing report after detailed placement.

=====================  ================  ================
SS, ideal clocks       trial-top-1       trial-top-2
=====================  ================  ================
placement WNS / TNS    -149.3 / -69,079  +11.5 / 0
global route WNS       -230.0            -118.2
hold WNS (FF)          +5.6              +1.2
global-route overflow  1,304             1,145
tile WNS (placement)   -7.9              +11.1
=====================  ================  ================

Both levels now meet the placement target of -45 ps. After global route the
top still misses by 118 ps, on the east copy of the orientation bank select::

   Startpoint: u_orient_buffer/odd_east$_DFF_P_
   Endpoint: u_orient_window/orient_next[604]$_SDFF_PN0_
     79.2   79.2 ^ u_orient_buffer/odd_east$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...     456.4 ^ place17140/Y (BUFx2_ASAP7_75t_L)   (four buffers)
           958.2   data arrival time
          -118.2   slack (VIOLATED)

Each half-die copy still drives about 350 selects. Copies per lane group, each
behind its own clock gate so that synthesis keeps them apart, are the next
step. Synthesis also merges the sequencer's registered decision copies into one
flop, which the plan wants next to each group of stages.

Congestion
----------

The global route overflows 1,145 times after five rounds, 1,032 of them in the
spine between the tile rows (runs/top/global_route.txt, runs/top/global_route_regions.txt)::

   Layer   Usage    Overflow
   M2      33.0%    253
   M3      27.2%    115
   M4      38.9%    210
   M5      26.7%    130
   M6      35.8%    393
   M7      10.2%     44

The map (runs/top/congestion.png) shows the hot spot in the south logic band
under the kernel memories, where their 512 read-data nets leave through one
10 um gap. The first grid built its M5 to M8 via stacks with M6 landings as
tall as the M8 straps, which blocked M6 over the SRAMs and gave 1,914
overflows on M6 alone; limiting the stacks to two cut rows brought M6 to 370.
Widening the kernel pair's gap, or splitting the pair, is the next step.

Not run: clock tree, detailed routing, hold repair, DRC, LVS and IR drop.
The tiles are timed by Liberty views written from their placed database.
