Tile pins on the spine edge
===========================

Run full-top-10 built the top from synthesis with the tile's table views and
missed setup by 109.5 ps at global route, on the blur coefficients and kernel
taps whose tile pins sat at the south ends of the side edges. Those nets go to
every tile, so the placer's trees ran over the tiles from one channel to the
next, and the edges at the far pins were slow. These runs move the pins and
build both levels again. Every run used eight threads, except the sign-off
runs (four).

Pin plans
---------

We tried two plans. In the first (trial-tile-3, then full-tile-5) all 400
kernel taps went to the south edge on M5 and the blur coefficients to the
south edge on M3, and the side edges took 95 bits each of the tile's own
windows instead. In the second (full-tile-6, commit bc101fe) every signal pin
is on the south edge: 401 on M5 (the taps and the clock) and 440 on M3, about
0.1 um apart.

The top from synthesis with the first plan (full-top-11, commit 6ff8be0)
overflowed 2,053 times in its first global route, against 221 in full-top-8.
Most of the overflow sat in the tile cells beside the side-edge pins and at
the tiles' corners, on the window nets (``rwin_orient``, ``rwin_cov``,
``grad_cov``), in cells with no capacity of their own. Setup at global route
was -54.6 ps (115 endpoints) before the first repair and -57.8 ps before the
second (39 endpoints), all of it inside the top (``u_orient_window``). The run
was stopped in its second repair round, with 1,917 overflows after the first.
The second plan's top (full-top-12) overflowed 611 times in its first global
route.

Enable tree
-----------

The first plan's tile (trial-tile-3) routed with no violation, but missed setup
by 19.0 ps at global route, on ``adv`` into the clock gates
(``pix_gate[0].u_gate/u_icg_clone_42/ENA``). The route stage's repair took it
only to -20.4 ps. The resizer had built the fan-out of ``adv`` to the 138
clone gates five buffers deep, where full-tile-4 had three::

  600.00  789.13 v input external delay
   22.62  817.06 v input932/Y (BUFx12f_ASAP7_75t_L)
   29.36  846.42 v load_slew1813/Y (BUFx24_ASAP7_75t_L)
   25.91  872.33 v load_slew1812/Y (BUFx16f_ASAP7_75t_L)
   29.80  902.13 v rebuffer1824/Y (BUFx6f_ASAP7_75t_L)
   37.64  939.77 v clone1818/Y (BUFx16f_ASAP7_75t_L)
  -21.95   slack (VIOLATED)

The placement stage now builds that fan-out itself (commit 6ff8be0): the gates
are grouped by location, 12 at most, with a BUFx12f at the centre of each group
under the port buffer. Global-route setup went to +14.6 ps with the first plan
and +3.6 ps with the second.

ECO fixes
---------

The trial tile's ECO stopped with a segmentation fault in its first resizing
move::

  2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
  3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
  4# odb::dbInst::swapMaster(odb::dbMaster*)
  6# rsz::SizeUpMove::doMove(sta::Path const*, float)

It did the same with the ECO script of commit 413d96c, and with a global route
run ahead of the repairs it failed instead on a net that the repair had
changed (RSZ-0074). Taking every signal wire off before the repairs, which the
ECO did anyway before its reroute, avoids it (commit 6ff8be0): the same ECO
then ran through and routed the tile with no violation.

The full-tile-5 tile then failed sign-off's output check at -7.7 ps
(``pix_out[0]``, 3 endpoints), where the flow's final report read +0.7 ps and
the ECO had found nothing to repair. The port budgets count from the register
nearest the mean clock arrival when the SDC is read, and the flow read the SDC
before the parasitics. The ECO and the timing reports now read the parasitics,
then the SDC, then the parasitics again, as sign-off does (commit 5601c20).
The ECO then saw the -7.7 ps, repaired it with 13 cells and routed with no
violation.

Results
-------

==========================  ===============  ===============  ===============
Tile run                    trial-tile-3     full-tile-5      full-tile-6
==========================  ===============  ===============  ===============
Pins                        first plan       first plan       south edge only
Setup at global route       -19.0 ps         +14.6 ps         +3.6 ps
Setup at SS, final          not finished     +14.2 ps         +13.1 ps
Hold at FF, final           not finished     +2.4 ps          +3.1 ps
Router violations           0                0                0
Cell area (sign-off)        not run          2,361.6 um2      2,336.0 um2
Sign-off                    not run          SIGNOFF PASS     SIGNOFF PASS
==========================  ===============  ===============  ===============

Both sign-off runs first ran in a separate checkout of their commit, where the
lock check found no locked limits to compare with (N/A), so 25 checks passed.
full-tile-6 then signed off again in the project's checkout with its figures
recorded (``--record``): SIGNOFF PASS with 26 checks, the lock among them
(``tile/signoff.txt``).

Top from synthesis
------------------

Run full-top-12 built the top from synthesis on full-tile-6's views (commit
bc101fe), from an empty top folder. Synthesis to the clock tree took 9
minutes and the route stage 1 hour 55 minutes. Global route and its three
repair rounds (``top12/global_route.txt``):

========================  ============  ============  ============
Global route              full-top-10   full-top-11   full-top-12
========================  ============  ============  ============
Overflow, first route     227           2,053         611
Setup before round 2      not kept      -57.8 ps      -32.3 ps
Setup before round 3      not kept      stopped       -2.1 ps
Setup after the last      -109.5 ps     stopped       +0.6 ps
Overflow after the last   152           stopped       643
========================  ============  ============  ============

What missed before each round was inside the top, from the SRAM read data of
``u_orient_buffer`` into ``u_orient_window/orient_next``, and the repairs met
it each time. The tiles' side edges carry no pin, so the route stage made 224
keep-out strips instead of 480. Detailed routing went from 26,969 violations
to 71 at its 12th iteration, 5 at the 15th and none at the 21st, in about 37
minutes, against 12 left after 64 iterations in full-top-8.

The routed and filled database read +4.4 ps of hold and +241.9 ps of setup at
FF with extracted parasitics, before the ECO's hold session, which took hold to
+8.2 ps with 21 cells. The main session, SS and FF together with ``axil_clk``
left out, read -6.3 ps of setup (24 endpoints) and -7.3 ps of hold. It put 469
buffers on 473 slew nets (20% margin), resized 8 cells and added 3 buffers for
setup, and routed all 52,919 nets again: no violation left at the 27th
iteration, in about 40 minutes (``top12/eco_main.txt``). Swaps of 35 cells to
LVT then took setup from the reroute's misses on 13 endpoints to +0.7 ps.

============================  ==============  ==============
Final database, one corner    full-top-9      full-top-12
============================  ==============  ==============
Setup at SS                   -4.5 ps         +0.7 ps
Hold at FF                    -2.1 ps         +3.1 ps
Slew pins over 320 ps at SS   43              23
Capacitance pins over         1               0
Flat top-to-tile setup, SS    -6.8 ps         -4.0 ps
Flat hold, FF                 -2.1 ps         +1.9 ps
Clock insertion, clk at SS    581.4 ps        552.7 ps
Tile skew, SS and FF          83.8, 54.1 ps   83.0, 56.9 ps
============================  ==============  ==============

The first four rows are sign-off's, the rest ``checks/flat_timing.sh``
(``top12/flat_timing.txt``). The scan flush passes on the final netlist, all 16
chains, and the SLVT share is 0%.

Sign-off
--------

``signoff run signoff/sre_top.toml`` (eight jobs) on full-top-12 passes slack
in every mode and corner, setup and hold, for the first time at the top. It
failed the slack check only because ``signoff/pending`` still held the row of
full-top-9's misses ("nothing fails under the pending row sre_top:slack"), and
the row was removed afterwards. The electrical check stays open on 23 slew
pins at SS (11 at TT, 5 at FF), worst 430.3 ps at ``u_tile_15/kset_taps[188]``.
21 of them are kernel-tap pins of the tiles. The ECO repaired slew with a 20%
margin on placement estimates for its new nets and then routed the whole level
again, and these nets came back over the limit. The four worst are nets of
116 to 134 um (half perimeter) that one placement buffer in the spine (BUFx5 or
BUFx6f, RVT) drives to the kernel-tap pins of two or three tiles, for example
``place18308`` at x = 162 um to ``u_tile_15`` and ``u_tile_14`` at x = 32 and
88 um; the others were not traced. The full run's verdict was SIGNOFF FAIL on the stale row alone; a
run of the slack and electrical groups with the row removed passes slack
(``top12/signoff_slack.txt``), and the full run has not been repeated. Flat timing
misses top-to-tile setup by 4.0 ps at ``u_tile_13/rwin_orient_q[143]``, where
the top with the tile's table views meets it.

Not run this session: a second ECO round for the 23 slew pins, and the release
build from a clean checkout.

ECO that keeps wires
--------------------

An ECO that routes only the nets that its repairs change, keeping every other
wire, was tried outside the Makefile on full-top-9's final database (four
threads, FF hold session first as in the flow). Its first main session met
825,502 violations at a fifth of the router's first iteration, nearly all on
one net. ``extract_parasitics`` orders every wire again and drops the detailed
router's patches: a sample of every 25th net held 4,009 patches before the
extraction and none after it. With each wire copied before the extraction and
put back afterwards, and with a 5% slew margin (the flow's 20% buffered about
400 nets whose extracted slew was already legal), the repairs took 40 slew
buffers, 8 resized cells and 26 hold buffers, and 453 nets were routed again:

=========  ==========
Iteration  Violations
=========  ==========
0          2,835
1          155
3, 4       73
7          8
10 to 64   4 to 6
=========  ==========

The six left were shorts and spacing between a new net and a kept broadcast
net next to a tile's pin edge. Every iteration took 10 to 14 minutes over the
whole die, even for these few nets. A second pass that also took the wires off
the kept nets in those violations stood at 130 violations in its second
iteration when the session ended, so no database of this ECO was written or
timed. The same work showed why ``repair_timing`` crashed: it selects
detailed-routing parasitics once every net has a wire and then registers the
global router's callback with no routes loaded. The flow's ECO keeps its full
reroute.
