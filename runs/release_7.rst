Release-7, the tile-to-top margins in the patch
===============================================

Release-7 is release-6's build restarted at the top's patch, with the margins
for paths out of a tile that flat timing of release-6 asked for. It is not a
build from an empty folder.

Why the patch changed
---------------------

Flat timing of release-6 read the paths launched in a tile worse than the top
did through the tile's Liberty model: by 6.9 ps on setup at SS (-1.3 against
+5.6 ps from ``u_tile_4/cls_out[1]`` to ``u_orient_window/orient_next[758]``)
and by 4.9 ps on hold at FF (+0.8 against +5.7 ps). The patch already gave
the tiles' clock pins 10 ps more setup uncertainty for paths captured in a
tile, and output ports a 20 ps setup margin, but paths launched in a tile
none.

Part of the hold difference sits in the model itself. The tile's FF Liberty
model has one arc from ``clk`` to each output. For ``cls_out[7]`` at the
28.4 fF that the top hangs on it, the falling arc reads 170.8 ps. The tile's
final database alone, at FF with its own constraints and extracted wires and
the same load, gives 155.5 ps (early) and 181.4 ps (late) for the same falling
output, read in an OpenROAD session outside the flow. The top applies
its 0.95 early derate to the model's arc and so times hold from a pin about
7 ps later than the tile's own early arrival. Writing the models without that
difference has not been tried; it changes the tile's views and so the top
from synthesis.

Commit a094951 puts the margin in the patch. ``block_uncertainty``
(``flow/eco_procs.tcl``) finds every register and memory that captures from a
tile, through ``find_timing_paths`` through the tiles' output pins, and gives
its clock pin 37 ps setup and 18 ps hold uncertainty, the level's 27 and 8 ps
plus 10 ps. The tiles' clock pins keep 37 ps setup and get the level's 8 ps
hold. That also mends a fault: ``set_clock_uncertainty -setup`` alone on a pin
replaced the clock's hold uncertainty there with zero, so the patch of
release-6 and earlier repaired hold into the tiles without the level's 8 ps.
A first trial that set only the setup margin showed it: its FF patch read
hold at +5.7 ps on a database whose hold with the level's constraints was
-1.9 ps, and added nothing.

Run margin-tile, outside the Makefile's targets, ran the two patches with
a094951's scripts from release-6's ECO database at eight threads, and flat
timing of its result passed at SS and FF with the figures below. Release-7
repeats it through make.

How the build ran
-----------------

The build folder is a copy of release-6's, which ``make -j2 signoff
THREADS=8`` built from an empty folder at commit ee67140. In a clean clone of
a094951 the dates of every file were set back before the copy's products,
and only ``flow/eco_patch.tcl`` and the Makefile were dated after them. Between ee67140 and
a094951 the flow changed in ``flow/eco_patch.tcl``, the Makefile's
``patch_env`` and ``flow/eco_procs.tcl``. The last is a prerequisite of the
tile's and the top's ECO too, but changed only in the procedure that the patch
alone calls, so those stages were not run again; everything before the top's
patch is release-6's. ``make -j2 signoff THREADS=8`` then ran the tile's
sign-off, the top's two patches, its views and SDCs, the project's checks,
and started the top's sign-off at 17:02.

The top's GDS was not among the remade files: the rule for the files written
with the final database had no recipe, so make kept the date of release-6's
``final.def`` that it had read first, and ``sre_top.gds`` stayed release-6's.
The top's sign-off was stopped at that point. Commit 280a5ae gives those rules
a recipe (``test -e``), after which make reads the dates again. With it,
``make -j2 signoff THREADS=8`` in the same clone, from 17:11, remade the GDS
from the patched layout and ran both levels' sign-off and the project's checks
again.

The patch
---------

The design patch at SS and FF (``release7/patch.txt``) found setup at -4.4 ps
and hold at -21.0 ps with the new uncertainties, and 24 slew and load misses.
It split 8 nets, inserted 14 slew buffers and 76 hold buffers (91 endpoints,
release-6: 59 buffers), swapped 5 cells to LVT for the setup margin and 3 on
output-port paths, and routed 190 nets again, clean at the first attempt. The
FF hold patch found -1.0 ps with every clock, added 2 hold buffers and routed
4 nets again, clean. The top's own timing of the final database, with the
level's constraints: setup +9.7 ps at SS and hold +5.7 ps at FF
(``final_SS.txt`` and ``final_FF.txt`` of the build; release-6: +5.6 and
+5.7 ps).

Stage times
-----------

============================  ==============  ===========
Stage                         Finished (UTC)  Time
============================  ==============  ===========
tile sign-off (first run)     16:14           6 min
top, design patch             16:31           23 min
top, FF hold patch            16:52           21 min
top, views and SDC            16:59           7 min
project's checks (first run)  17:06
top sign-off (second run)     17:56           44 min
============================  ==============  ===========

The project's checks
--------------------

All pass (``release7/checks.txt``). Flat timing at SS: setup +3.5 ps
(top-to-tile), tile-to-top +41.7 ps, insertion at most 561.6 ps on ``clk`` and
548.9 ps on ``axil_clk``, skew across the tiles 86.4 ps. At FF: hold +3.9 ps
(all paths), tile-to-top +8.6 ps, top-to-tile +50.0 ps. The scan flush passes
on the tile's chain and on all 16 of the top's chains, the four-state check
passes (and fails on its bad copy, as it must), and the SLVT share is 0% at
both levels.

Sign-off
--------

The second make run gave both levels' sign-off (``release7/tile_signoff.txt``,
``release7/top_signoff.txt``)::

  SIGNOFF PASS sre_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults
  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults
  setup_slack_ns=0.009686 hold_slack_ns=0.005723 synth_cells=35003
  power_mw=180.01 timed_endpoints=83308

The top's setup is +9.7 ps at SS and hold +5.7 ps at FF in both modes
(release-6: +5.6 and +5.7 ps), IR drop 1.28%, power 180.01 mW at TT, and the
deck found no violation beyond a stock block's on 301 of the 1,504 windows.
The bench, gate-level, coverage (614 of 614 lines, 267 of 267 branches) and
mutant groups pass; the top catches 28 of 30 mutants and 19 of 20 in control,
with the same three survivors as release-6. The tile's figures equal
release-6's, since its layout is release-6's.

So both levels sign off and every project check passes on one build, for the
first time since release-2.

Release bars and CI
-------------------

After the records were committed (8f0a6e3, which changes only records after
280a5ae), ``signoff run --release`` ran in the release-7 checkout on its build
at both levels, each with its own ``--out``, and both pass with nothing open
(``release7/signoff_release.txt``)::

  SIGNOFF PASS sre_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults
  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

Their figures equal the plain runs'. ``.ci/run`` on a clean clone of 8f0a6e3
with an empty HOME passed in 10:36 wall beside the top's release run (ci-8).

What was not run
----------------

A build of 280a5ae from an empty folder has not been run; the route stage
and the ECO of release-7 are release-6's, with the trunk branch that global
routing sent the long way round.
