Slew buffers and an output-port margin in the patch
===================================================

Full-top-13 left 5 slew pins over the 320 ps limit at SS and a flat setup miss
of 2.5 ps on an output port. These runs find why the patch's resizer left the
slew pins and add two steps to the patch. Both trial runs start from
full-top-12's ECO database (commit bc101fe), as full-top-13 did, so synthesis,
placement, the clock tree, the route stage and the ECO are that run's. They ran
at six threads, where the Makefile pins eight.

Why the resizer left five nets
------------------------------

Each of the five nets runs from a placement buffer (BUFx5, RVT) in the spine
to two or three tiles, about 120 um half perimeter and 170 to 220 um routed.
With the extracted parasitics they break the limit, while the placement
estimate of the same nets, which the resizer uses for the wires it judges,
reads less than half that (SS, probe on full-top-13's final database):

==========================  ===========  ==========  ===========  ==========
Pin                         Net          Routed um   Extracted    Estimate
==========================  ===========  ==========  ===========  ==========
``u_tile_0/kset_taps[351]`` ``net18947`` 190         357.8 ps     160.5 ps
``u_tile_0/kset_taps[343]`` ``net18914`` 212         356.6 ps     164.9 ps
``u_tile_0/kset_taps[259]`` ``net18575`` 218         346.0 ps     168.7 ps
``u_tile_8/kset_taps[326]`` ``net17259`` 167         334.1 ps     159.9 ps
``u_tile_15/kset_taps[133]`` ``net18104`` 179        328.8 ps     160.9 ps
==========================  ===========  ==========  ===========  ==========

The patch now reads the slew violators that remain after ``repair_design`` and
gives each such net one BUFx12f halfway between its driver and its failing
loads. The buffer takes every load that is nearer to it than to the driver,
and both nets are routed again with the rest of the patch's nets.

Output ports in flat timing
---------------------------

The SDC sets the port budgets against the register nearest the mean clock
arrival. At the top that mean covers the top's own registers. In flat timing
the tiles' 34,720 flops are registers too, and in full-top-13 the chosen
register (``u_coverage_window/render_low[0][1915]``) was 12.4 ps earlier than
the top's, so ``m_axis_tdata[164]`` read +9.9 ps at the top and -2.5 ps flat.
Its path had an RVT scan flop, an INVx1 (176.6 ps) and the port buffer
(BUFx2, 142.1 ps). The patch now swaps RVT cells to LVT on every output-port
path with less than 20 ps of setup slack, under the same hold floor as its
other swaps.

Runs
----

patch-trial-a has the slew buffers only and full-top-14 has both steps
(commit 9f7a841). In both, the first two attempts of the patch stopped on
DRT-1231 at the scan enables of ``u_coverage_window/render_low[0][564]`` and
``segment[11]``, as in full-top-13, and the third routed 38 nets with no
violation (``top14/patch.txt``)::

  net net18947: BUFx12f_ASAP7_75t_R at (107.134, 203.715) takes 2 of its loads
  ...
  after repair: 5 nets split, 0 slew and load misses on the estimate
  output ports, setup margin 20 ps:
  vt round 1: 1 failing endpoints, 3 cells swapped, 0 swapped back, setup wns 0.7
  18 cells added or resized, 7 swapped to LVT, 38 nets routed again
  0 violations left, 0 of them against a block's abstract

The hold patch at FF found +6.3 ps and nothing to repair.

============================  ==============  ==============  ==============
Final database                full-top-13     patch-trial-a   full-top-14
============================  ==============  ==============  ==============
Setup at SS                   +0.8 ps         +2.3 ps         +2.4 ps
Hold at FF                    +6.3 ps         +6.3 ps         +6.3 ps
Slew pins over 320 ps         5 at SS         none            none
Capacitance pins over         0               0               0
Flat top-to-tile setup, SS    +19.9 ps        +19.9 ps        +19.9 ps
Flat tile-to-top setup, SS    +3.4 ps         +3.4 ps         +3.4 ps
Flat worst setup, SS          -2.5 ps         -2.5 ps         +2.4 ps
Flat hold, FF                 +1.9 ps         +1.9 ps         +1.9 ps
============================  ==============  ==============  ==============

The first four rows are sign-off's slack and electrical groups (``signoff run
--only slack,electrical``), the rest ``checks/flat_timing.sh``
(``top14/flat_timing.txt``). With no slew miss left, sign-off failed
electrical on the pending row alone ("nothing fails under the pending row"),
so the row was removed. The 20 ps margin is a choice above the 12.4 ps seen;
the difference between the two references was measured on one run only.

Sign-off of full-top-14
-----------------------

``signoff run signoff/sre_top.toml`` (six jobs) on full-top-14 in the
project's checkout passes 29 checks, electrical and slack among them, with DRC
on 301 of the 1,504 windows, LVS, IR drop (1.41%) and mutants (the same four
survivors). Only the record is open, since the top has no row in
``runs/signoff.csv`` yet (``top14/signoff.txt``)::

  SIGNOFF OPEN sre_top (not signed off): 29 passed; open: record;
  not applicable: frozen, antenna, rebuilt, faults

Full-top-14 is not recorded, because its patch ran at six threads and the
Makefile's build runs at eight.

Release build
-------------

Run release-1 is ``make signoff`` at eight threads from a clean checkout of
commit 883ff43, brought to commit 44790c2 when it reached the patch. There the
build was stopped, the checkout was updated, the built files were stamped anew
in their order (the new commits change ``flow/eco_procs.tcl`` only by an
optional argument that the earlier stages do not pass), and ``make top`` and
``make checks`` went on from the patch. The sign-off runs of both levels then
ran in the project's checkout on this build, the top's with ``--record``.

Every stage up to the patch repeated the earlier runs exactly: the tile's
final netlist equals full-tile-6's, its SPEF differs only in the date line,
and the top's ECO database (``10_eco.spef``) equals full-top-12's. The patch at
eight threads made the same changes as full-top-14's at six, and the final
netlist and SPEF equal full-top-14's (``release1/patch.txt``).

The tile signs off (``release1/tile_signoff.txt``)::

  SIGNOFF PASS sre_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults

The project's checks pass on the release's netlists: the scan flush on the
tile's chain and all 16 top chains, the four-state reset check, flat timing at
SS and FF (worst setup +2.4 ps, top-to-tile +19.9 ps, tile-to-top +3.4 ps, hold
+1.9 ps at FF, insertion up to 552.7 ps and 558.0 ps on ``axil_clk``, skew
83.0 ps), and the SLVT share, 0% at both levels (``release1/``).

The top signs off (``release1/signoff.txt``), with DRC on 301 of the 1,504
windows, IR drop 1.41%, power 179.82 mW at TT and the same four mutant
survivors::

  SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

Its figures are now the top's rows in ``runs/signoff.csv``, and the pending row
of the record is gone. Both levels of one build from the committed files have
SIGNOFF PASS and the project's checks pass. The layout is in
``release1/final.png``.
