Release-5, the mended top from one build
========================================

Release-5 is ``make -j2 signoff THREADS=8`` from a clean clone with an empty
build folder. It was started on commit fa81ca6 at 02:19 UTC, and the clone was
brought to commit b334af6 at 02:30, while the tile was in its route stage and
before any target that reads the changed files had run. Those two commits change
the documents and the two shift constraint files, which no layout stage reads
(the Makefile gives each stage the functional SDC alone), so the layouts are
those of either commit, and the hand-off shift SDCs and both sign-off runs read
b334af6's constraints. No stage was stopped, restamped or marked up to date by
hand. Make itself stopped at the project's scan flush (below), and the top's
sign-off, flat timing and the SLVT share were then run by hand on the same
build.

It is the first layout of the mended RTL (e6ea725) to reach sign-off. Its top
has the write-data registers of the kernel memories clocked 40 ps late
(21b70ad) and the west kernel memory upside down (f393c92).

Shift constraints
-----------------

The shift constraints of both levels used to hold ``scan_en`` at 1 with case
analysis on the port. That constant reaches the SE pin of every clock gate, and
OpenSTA then stops the clock at GCLK, so every register behind a gate was
unclocked in the shift mode. Commit b334af6 puts the case analysis on the SE
pins of the scan flops instead (2,170 in the tile), and the clock gates pass
the clock. Read before the release on older routed databases
(``release5/shift_probe.txt``):

=====  ===========================  ======  ==============  =============
Level  Shift constraints            Corner  Unconstrained   Hold (ps)
=====  ===========================  ======  ==============  =============
tile   case analysis on the port    FF      3,550           -36.0
tile   case analysis on SE pins     FF      0               +3.1
top    case analysis on the port    SS      34,721          -367.9
top    case analysis on SE pins     SS      0               +21.1
=====  ===========================  ======  ==============  =============

With the SE pins held, each level's shift mode leaves no endpoint
unconstrained, as its functional mode does, and gives the functional mode's
worst hold. The negative figures with the port held come from the stopped
clock. In the tile they are clock-gating checks on enable inputs whose delay
counted from the clock edge with no latency. In the top, ``axil_clk``, which is
defined on the divider's gate output, lost its source latency, so paths from its
registers to core registers were timed as launched about 480 ps early (for
example ``kreq_data[47]`` to ``command_data[47]`` of the kernel port). The tile database was release-3's final one, and the top's was
release-4's after its FF hold repair, with the ECO's extraction.

The top's layout
----------------

Synthesis, placement and the tree give the figures of run flip-gr's tree stage:
setup +21.4 ps and hold +3.5 ps at SS after the tree, and FF hold repair from
-26.6 ps to +11.5 ps with 3,223 cells. The route stage's global route left 332
overflows after its first pass and 382 after the third repair round (release-4:
585 and 623), with setup +2.7 ps and hold +26.5 ps at SS
(``release5/global_route.txt``). Its detailed route went from 26,552
violations to none at the 4th iteration, where release-4's needed 29 and
release-3's did not converge (``release5/detailed_route.txt``). Turning the
west kernel memory upside down, so that each memory's read data leaves the gap
by its own mouth, is what the route needed.

The ECO's FF hold session took hold from -11.0 ps to +8.3 ps with 125 cells.
Its main session found setup at -11.5 ps and 575 slew misses, and added 543
buffers for slew, 6 for setup and 5 for hold. Its full reroute of 52,695 nets
went from 27,467 violations to none at the 7th iteration
(``release5/eco_detailed_route.txt``), and 34 cells swapped to LVT then took
setup to +0.1 ps (``release5/eco.txt``).

The patch at SS and FF found setup at +0.1 ps and 39 slew and load misses on
the extracted wires, split 16 nets with a buffer, routed 81 nets again (11 of
them kept nets that ended on a pin at a gcell edge) and routed clean in its
first attempt. The FF hold patch then found hold at +5.1 ps and had nothing
to repair (``release5/patch.txt``).

Stage times
-----------

============================  ==============  ===========
Stage                         Finished (UTC)  Time
============================  ==============  ===========
tile, synthesis to views      02:39           20 min
tile sign-off                 02:46           7 min
top, synthesis to the tree    02:52           13 min after the tile
top, global route             04:15           83 min
top, detailed route and fill  05:03           48 min
top, ECO                      06:13           70 min
top, patch (one attempt)      06:41           28 min
top, views, GDS and SDC       06:47           6 min
============================  ==============  ===========

Scan chains
-----------

The scan flush of the tile passed, and that of the top failed on its
structure, so make stopped there, before the top's sign-off
(``release5/checks.txt``)::

  chain  3: length 2349, lockups 0, parity 0 through u_tile_3: FAIL
      dead end after \u_axil_rst_sync/meta$_DFF_P_ (element 180): net _11848_ reaches no SI, lockup, block or scan_out[3]
  chain  4: length 2194, lockups 0, parity 0 through u_tile_4: FAIL
      fork after axil_rst_n_sync$_DFF_P_ (element 25): net _11863_ reaches latch chain_3_lockup_180, flop \s_axil_rdata[26]$_SDFFCE_PN0P_

The placement stage's stitch (``flow/stitch.tcl``) groups the top's flops by
the nearest tile and then puts each synchronizer's second stage right after
its first, so that no chain ends on a first stage. The AXI4-Lite reset
synchronizer's first stage (``u_axil_rst_sync/meta``) fell to chain 3 and its
second stage (``axil_rst_n_sync``), a flop of its own since the port fixes, to
chain 4. The rule inserted the second stage into chain 3 without taking it out
of chain 4, so it was stitched twice: chain 4's stitch, which came later, took
its SI, and chain 3 went on from its QN into the lockup latch. The break is in
the placement database already (the same check on a netlist written from
``5_place.odb``).

Commit 2684a16 moves each second stage to its first stage's group before the
chains are ordered, and the stitch now stops on a flop that is already on a
chain. The top's placement stage run again with it from release-5's power-grid
database gave 16 chains that pass the scan flush (zeros, ones and a random
pattern through every chain). No layout with it has been routed.

Insertion delay
---------------

Flat timing at SS failed on the insertion cap (``release5/checks.txt``)::

  FAIL: insertion on clk: 5 of 46058 clock pins over 600 ps, worst 600.8 ps at kmem_write_data[122]$_DFF_P_/CLK

The 200 write-data registers of the kernel memories, which the tree clocks
late, stand at 593.5 ps on average and at most 600.8 ps, while every other
clock pin of the hierarchy is at most 568.7 ps. Everything else in flat timing
passed at both corners: setup +0.1 ps at SS (top to tile +9.1 ps, tile to top
+19.0 ps), hold +0.2 ps at FF, skew across the tiles 77.5 ps at SS and
51.8 ps at FF, and ``axil_clk`` up to 568.7 ps against its 700 ps cap.

Commit d318011 lowers the margin from 40 to 25 ps, which gives two delay
buffers in front of each copy of the registers' gate instead of three, about
20 ps less. On the placement of release-5's netlist with the mended stitch, the
tree stage puts the registers at 531.0 ps against the memories' 514.7 ps (550.2
with three buffers), FF hold repair adds 3,278 cells (3,223), and the kernel
gap holds 1,476 cells with 162 hold buffers (1,391 with 67,
``release5/late_margin_tree.txt``). Release-5's route-stage detailed route,
clean at its 4th iteration, suggests that the gap can take them; that has not
been routed.

Sign-off
--------

The tile signs off in the build (``release5/tile_signoff.txt``), with the
figures of release-2 and release-3 apart from 9,142 timed endpoints (9,004),
since the shift mode now times the registers behind the clock gates::

  SIGNOFF PASS sre_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults

Make stopped at the scan flush before the top's sign-off, which was then run
by hand on the same build, ``signoff run signoff/sre_top.toml -j 8`` at 06:51
(``release5/top_signoff.txt``, 54 minutes)::

  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults
  setup_slack_ns=0.000137 hold_slack_ns=0.005127 synth_cells=35003
  power_mw=179.96 timed_endpoints=83308

Setup is +0.1 ps at SS and hold +5.1 ps at FF in both modes, IR drop 1.33%,
and the deck found no violation beyond a stock block's on 301 of the 1,504
windows. The record check passed against release-2's rows of
``runs/signoff.csv`` without ``--record``. The bench, gate-level, coverage
(100% of lines and branches) and mutant groups pass; the top catches 28 of 30
mutants and 19 of 20 in control, with the same three survivors as before.

So both levels sign off, while two of the project's own checks, the scan
flush and flat timing of the hierarchy, fail on the same build. The four-state
check and the SLVT share (0% at both levels) pass.

What was not run
----------------

``signoff run --release`` was not run on release-5. No layout with commits
2684a16 and d318011 has been built; the next release build from an empty
folder is the test of both.
