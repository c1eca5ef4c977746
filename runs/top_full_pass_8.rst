Top, eighth full pass
====================

Run full-top-8 routes the top again from the clock-tree database of
full-top-7 (same placement and tree, same tile as full-tile-3), at eight
threads. The route stage ran at commit 12aad57, the ECO at commit 413d96c (the
route script is the same in both). Three faults of full-top-7 led to it.

- The router's last violations were spacing between top wires and the tiles'
  abstracts at their side edges. Each sat at a via on the last vertical track
  before the edge, whose enclosure on the layer below or above came within
  13 to 61 nm of the abstract's obstruction (``eco_drc.txt`` of full-top-7,
  read against the routed DEF).
- Hold at FF on the ``axil_clk`` paths (-3.8 ps) was left by the route stage's
  setup repair at SS, and the two-corner ECO leaves that clock out.
- In the shift mode the AXI4-Lite ports counted from the core registers' mean
  arrival, about 50 ps ahead of the registers behind the divider's gate, which
  gave -18.1 ps of hold at FF from ``s_axil_arvalid``.

Fixes
-----

The route stage now keeps vertical layers and vias out of a 0.15 um strip
outside every macro's side edges, and horizontal layers and vias out of one
outside its north and south edges (896 obstructions on the 28 macros). The
shift constraints name the divider's output ``axil_clk`` at the period of
``clk``, so the AXI4-Lite ports count from their own registers in both modes.
On the final database of full-top-7, ``signoff run --only
slack,clocks,sdc,constrained,exceptions`` then showed the shift hold miss from
``s_axil_arvalid`` gone; the worst shift hold was the same -3.8 ps as in the
functional mode.

The ECO starts with a session of its own at FF alone, every clock timed, that
repairs hold with an 8 ps margin. Its repairs, and those of the main session,
time the nets that they add with placement estimates. Before, those nets had no
wire at all (EST-0027): in a trial of the ECO on full-top-7's routed database
(outside the build), a path through two new BUFx2 slew buffers on a long net
came back from the reroute at -85.8 ps at SS, and the threshold-voltage swaps
left setup at -49.9 ps.

Route stage
-----------

The first global route left 221 overflows (146 in full-top-7). Its three repair
rounds found 1,082, 347 and 217 slew violations (1,786, 511 and 303 buffers)
and 161, 103 and 29 setup endpoints. After the last route setup was -10.8 ps
(TNS -31.5 ps) and hold +15.7 ps at SS with global-route parasitics
(``top8/global_route_timing.txt``), against -16.3 ps and +19.7 ps in full-top-7.

Detailed routing went from 28,091 violations to 12 in 64 iterations and
1 h 28 min (40 min in full-top-7). Every one of the 12 has a keep-out strip as
its only source besides one net (``top8/route_drc.txt``): M4 spacing at the
lowest pin of eight SRAMs' pin edges, next to the strip along their south edge,
and a pin of ``u_tile_5`` at its south edge. None is against an abstract or
between nets. The strips guide the router only, and the final database and the
GDS go without them, so the ECO does not count these (commit 56d301b).

ECO
---

The first session at FF read hold -4.2 ps (TNS -14.6 ps, scan shifting free)
and added 48 buffers, for +8.1 ps before the reroute (``top8/eco_hold_ff.txt``).

The main session stopped twice in ``repair_timing -setup`` with GRT-0703 (no
route segment reaches a pin position) in the incremental global route, after
repair_design had inserted 416 buffers on 453 nets. The same script had run
through on full-top-7's routed database, and the second attempt, with the
keep-out strips taken off for the global router, stopped the same way, so the
strips are not the cause. Commit 413d96c takes the guides from a full global
route with the route stage's settings instead.

The third attempt, at commit 413d96c, ran through its repairs. Before them it
read setup -38.7 ps (TNS -445.4 ps) and hold -20.9 ps, SS and FF loaded,
``axil_clk`` left out, scan shifting free (``top8/eco.txt``); the nets of the
48 hold buffers had no wires at that point. It repaired 460 slew violations
(416 buffers on 453 nets), 36 setup endpoints and 15 hold endpoints (11
buffers), routed 53,234 nets globally and then in detail again. Its 20
detailed-routing iterations ended with 71 violations: 23 against a keep-out
strip alone, 2 against an abstract and 46 others, most of them shorts of two
nets (``net20301``, ``net20488``) with the abstracts of ``u_tile_10`` and
``u_tile_13`` (``top8/eco_drc.txt``). The route stage had needed 64 iterations
and 1 h 28 min to reach 12 from a similar start, so 20 iterations do not
converge with the strips in place. The ECO therefore fell back to the route
stage's database, with threshold-voltage swaps only, and none of its repairs
are in the final database of this run.

Final database and checks
-------------------------

``flow/eco_write.tcl`` applied the 43 swaps to the route stage's database and
removed the 896 keep-out strips (``top8/eco_write.txt``). Extracted parasitics,
one corner a session (``top8/final_timing.txt``): SS setup -4.5 ps (TNS
-5.8 ps), hold +0.7 ps; FF setup +227.7 ps, hold -2.1 ps.

A sign-off run of the routing, slack and electrical checks alone on this
database (``signoff run --only routing,slack,electrical``) read:

===============================  ====================  =======================
Check                            full-top-7            full-top-8
===============================  ====================  =======================
Router violations                5 (at two abstracts)  none; the routing check passes
Setup at SS                      +2.2 ps               -4.5 ps (2 endpoints)
Hold at FF, func and shift       -3.8 ps (14)          -2.1 ps (1)
Hold in shift, from ports        -18.1 ps              met
Slew pins over 320 ps at SS      18                    43, worst 465.2 ps
===============================  ====================  =======================

The routing check failed only because signoff/pending still listed the router
violations of full-top-7; that row was removed. Setup, hold and slew are the
route stage's own, since the ECO's repairs did not land.

``checks/flat_timing.sh`` (``top8/flat_timing.txt``, CSV tables beside it)
fails at both corners on setup across the boundary and hold at FF:

=========================================  ==============  ==============
Figure                                     full-top-7      full-top-8
=========================================  ==============  ==============
Tile skew at SS, against 100 ps            94.9 ps         83.8 ps
Tile skew at FF                            62.4 ps         54.1 ps
Insertion on ``clk`` at SS, against 600    612.0 ps        581.3 ps
Insertion on ``axil_clk`` at SS, 700       589.5 ps        563.9 ps
Top-to-tile setup at SS                    -51.7 ps        -49.9 ps
Tile-to-top setup at SS                    +22.4 ps        +46.5 ps
Hold inside the top at FF                  -3.8 ps         -2.1 ps
Tile-to-top hold at FF                     +6.6 ps         -0.6 ps
=========================================  ==============  ==============

The insertion is now met on every clock pin. The cause of the 30.7 ps drop on
``kset_east[185]`` was not read. The worst top-to-tile path runs
from ``blur_west[38]`` to ``u_tile_15/rwin_blur_q[38]``.

``checks/scan_flush.py`` passes on all sixteen chains of the final netlist
(``top8/scan_flush.txt``), and ``checks/slvt_share.py`` reads 0% SLVT.

Sign-off
--------

The full ``signoff run signoff/sre_top.toml`` (``top8/signoff.txt``), with the
routing row removed from signoff/pending, ends with SIGNOFF OPEN: 27 checks
pass, among them routing, DRC on the 301 windows that the deck drew of 1,504,
LVS, gate-level runs, equivalence, mutants, coverage, power (177.85 mW at TT)
and IR drop (1.307% on VDD, 1.208% on VSS). Open: slack and electrical, with
the figures above, and the record.

Next
----

The strips end the violations at the abstracts, but they slowed detailed
routing to 64 iterations, and the strips' corners at the SRAMs' lowest pins and
at one tile pin leave violations of their own. The next run should end the
strips short of the macros' corners and give the ECO's reroute the route
stage's iteration count, so that its repairs land. The ECO's first session's
hold buffers were still unrouted when the main session read its parasitics
(hold -20.9 ps there against +8.1 ps before), so that session should route
them first or be judged with their estimates.
