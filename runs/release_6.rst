Release-6, one build of the mended flow
=======================================

Release-6 is ``make -j2 signoff THREADS=8`` from a clean clone of commit
ee67140 with an empty build folder, started at 08:01 UTC. No stage was
stopped, restamped or marked up to date by hand. It is the first build with the
stitch that keeps each synchronizer's two stages on one chain (2684a16) and
with two delay buffers in front of the kernel memories' write-data registers
(LATE_MARGIN 25, d318011). The RTL, the constraints and the rest of the flow
are those of release-5.

The top's layout
----------------

Synthesis, placement and the tree give the figures of run margin-25: setup
+21.4 ps and hold +3.5 ps at SS after the tree, and FF hold repair from
-26.6 ps to +11.5 ps with 3,278 cells. The scan flush of a netlist written
from the placement database passes on all 16 chains.

The global route went worse than release-5's (``release6/global_route.txt``).
It left 310 overflows after its first pass and 377 after the third repair
round (release-5: 332 and 382), but setup stood at -12.9 ps after the first
round and -27.1 ps after the second, so a third round ran, and the stage ended
at -33.2 ps setup and -23.6 ps hold at SS on global-route parasitics
(release-5: +2.7 and +26.5 after two rounds). The worst paths show why::

  157.3  284.3 ^ clock_trunk1_0/Y (BUFx24_ASAP7_75t_L)
   87.5 1107.5 ^ clock_trunk1_1/Y (BUFx24_ASAP7_75t_L)

The trunk's middle net, from ``clock_trunk2_0`` at the centre to the west and
east halves, reaches the west half about 70 ps later than the east half. Its
global-route guides leave the trunk's band and step down over the spine on M5
and M6 to about y = 127 um before they come back, where release-5's went down
to y = 145 um (107.0 against 77.5 ps). The router treats the clock nets as
ordinary nets, so a trunk branch takes whatever detour the congestion leaves
it. Every path from the east half to the west half then loses that much hold,
and every path the other way that much setup.

The detailed route went from 26,457 violations to none at the 6th iteration
(``release6/detailed_route.txt``). On the extracted wires, the trunk's middle
net carried 64.0 fF against release-5's 48.9 fF, and the west branch took
128.3 ps at FF against 65.0 ps for the east one. The ECO's FF hold session
found hold at -50.3 ps with 510 endpoints, nearly all of them the write data
of the class memory ``u_cls_even``, which is clocked from the west half and
written from the tiles of the east half, and it left -22.7 ps (release-5:
-11.0 to +8.3).

The ECO's main session removes every signal wire, clock nets included, before
its repairs, so the trunk was routed again. It found setup at -44.2 ps and
hold at -82.6 ps, added 466 buffers for slew, 6 for setup and 19 for hold,
and its full reroute of 52,242 nets went from 27,462 violations to none at the
7th iteration (``release6/eco_detailed_route.txt``). 22 cells swapped to LVT
then took setup to +5.6 ps (``release6/eco.txt``). Hold was left at -21.0 ps
on the rerouted wires. The reroute also mended the trunk: the middle net
carries 46.4 fF in the final database, and its west and east branches take
90.5 and 87.4 ps at SS on the launch side.

The patch at SS and FF found setup at +5.6 ps, hold at -21.0 ps and 24 slew and
load misses on the extracted wires. It split 8 nets with a buffer, added 59 hold
buffers, swapped 3 cells on output-port paths to LVT for the 20 ps margin, and
routed 157 nets again (4 of them kept nets that ended on a pin at a gcell edge),
clean in its first attempt. The FF hold patch then found hold at +5.7 ps and had
nothing to repair (``release6/patch.txt``). The final database has setup
+5.6 ps at SS and hold +5.7 ps at FF in the top's own timing.

Stage times
-----------

============================  ==============  ===========
Stage                         Finished (UTC)  Time
============================  ==============  ===========
tile, synthesis to views      08:20           19 min
tile sign-off                 08:26           6 min
top, synthesis to the tree    08:32           12 min after the tile
top, global route             10:24           112 min (three repair rounds)
top, detailed route and fill  11:15           51 min
top, ECO                      12:28           73 min
top, patch                    12:59           31 min
top, views, GDS and SDC       13:06           7 min
============================  ==============  ===========

Scan chains and insertion delay
-------------------------------

Both misses of release-5 are gone (``release6/checks.txt``). The scan flush
passes on the tile's chain and on all 16 of the top's chains, and flat timing
puts every clock pin of the hierarchy at most 561.6 ps after ``clk`` at SS,
the kernel memories' write-data registers being the latest, against the
600 ps cap (release-5: 600.8 ps). ``axil_clk`` reaches 548.9 ps against its
700 ps cap.

Flat timing
-----------

Flat timing at SS fails on one path from a tile to the top::

  FAIL: setup slack of tile_to_top -1.3 ps from u_tile_4/cls_out[1]$_DFF_P_/QN
        to u_orient_window/orient_next[758]$_SDFF_PN0_/D

The top's own timing, with the tile's Liberty model, gives the same path
+5.6 ps (``final_SS.txt`` of the build). The clock reaches the tile pin and
the capturing register at the same times in both, within 0.4 ps, so the 7 ps
are on the data side. The tile pin's data arrives 1.9 ps later in the flat
netlist than in the model (683.6 against 681.7 ps), and the top's first buffer
on the long wire from that pin takes 132.7 ps against the model's 127.7 ps,
since the edge that reaches it is slower than the model's 69.0 ps at the pin.
The patch repairs against the model, so it left this path 7 ps short. Top to tile stands at +3.6 ps, the skew across the
tiles at 86.4 ps (release-5: 77.5 ps, with the west trunk branch slower), and
hold at FF at +0.8 ps. Every check at FF passes.

Output ports already get a 20 ps setup margin in the patch, for a similar
difference between the top and flat timing, and paths captured in a tile get
10 ps more uncertainty. Paths from a tile output to a top register get none; a margin there, or a trunk whose two halves are routed
alike, are the candidates for the next build, and neither has been tried.

Sign-off
--------

The tile signs off in the build with the figures of release-5
(``release6/tile_signoff.txt``)::

  SIGNOFF PASS sre_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults

The top's sign-off ran in the build, ``signoff run signoff/sre_top.toml -j 8``
from 13:12 to 14:01 (``release6/top_signoff.txt``)::

  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults
  setup_slack_ns=0.005621 hold_slack_ns=0.005724 synth_cells=35003
  power_mw=180 timed_endpoints=83308

Setup is +5.6 ps at SS and hold +5.7 ps at FF in both modes, IR drop 1.28%,
power 180.00 mW at TT, and the deck found no violation beyond a stock block's
on 301 of the 1,504 windows. The record check passed against the rows of
``runs/signoff.csv`` without ``--record``. The bench, gate-level, coverage
(100% of lines and branches) and mutant groups pass; the top catches 28 of 30
mutants and 19 of 20 in control, with the same three survivors as before.

So both levels sign off and the scan flush, the four-state check and the SLVT
share (0% at both levels) pass, while flat timing at SS misses by 1.3 ps on
one path. Make stopped at that failure after the top's sign-off had ended, so
the SLVT share was run by hand on the same netlists.

What was not run
----------------

``signoff run --release`` was not run on release-6. No fix of the flat-timing
miss or of the trunk's routing is in the flow yet.
