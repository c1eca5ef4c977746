Top, sixth full pass
===================

Run full-top-6 builds the top at commit 0d52a2f, at eight threads, on the tile
of this commit. The tile's flow and inputs are those of full-tile-3: its
rebuild gave the same figures, and ``signoff run signoff/sre_tile.toml`` on it
gave SIGNOFF PASS again, with the record check passing against the recorded
row.

Clock tree
----------

In full-top-4 the flat timing put the tiles' flops 103.1 ps apart at SS: 68 ps
inside each tile (the input registers' early clock and the tile's own tree)
and 35 ps between the tile clock pins. On this run's placement the tree of
commit 99318da was built once more and read (``6_cts_ss.odb``, placement
parasitics): four of the eight taps stood where the legalizer had put them,
next to the memories. Tap 1 and tap 6 were 23 to 25 um off their columns, tap 2
and tap 5 had gone up into the logic band, so that their north tile saw the
clock up to 17 ps before the south one. The tile pins arrived at 342.5 to
369.0 ps with edges of 32 to 90 ps.

Commit 0d52a2f changes the tree of the top:

- each tap stands FIRM on the row of the memory pin gap nearest its column,
  on the spine's centre line, so that its wires to the north and south tile are
  equally long;
- each tile clock pin has a BUFx12f of its own next to it;
- the trunk's buffers stand in the logic band above the memory row, midway
  between their two loads, and the trunk's wires run unrepeated up to 120 um,
  which takes one buffer out of the path;
- the spine's balancing counts 20 ps for each delay buffer, what one BUFx2
  added there.

On the same placement the tile pins then arrived at 321.5 to 332.9 ps with
edges of 13 to 14 ps. Two trials on the way did not serve: delay buffers in
front of the early tile pins (one BUFx2 in front of a tile pin added 28 to
38 ps, so the pins spread further), and the same in front of the pin drivers
(28 ps a buffer, 30 ps of spread).

After the tree, hold at FF went from -31.9 to +15.0 ps with 3,726 buffers
(``hold_ff.txt``).

A trial tile without the early clock for its input registers (all clock gates
on one level of BUFx16f under one BUFx24) needed 1,645 hold buffers against
383 at its clock stage, and its global route overflowed (146 against 0, setup
-113.8 ps). It was stopped, and the tile stays as it is.

Placement and global route
--------------------------

The placement's last electrical repair now takes the 20% slew and 10% load
margins of the global-route repair. It found 155 slew violations and added
626 buffers. Setup at placement with ideal clocks was -12.8 ps (-30.7 ps TNS),
and the congestion-only global route after placement overflowed by 429
(365 in full-top-5).

The route stage's first global route left 126 overflows. Its three repair
rounds:

=====  ===============  ===============  ======  ======================
Round  Slew violations  Buffers (nets)   Setup   Overflow after route
=====  ===============  ===============  ======  ======================
1      1,098            1,825 (1,090)    125     179
2      322              459 (320)        41      112
3      213              305 (213)        11      155
=====  ===============  ===============  ======  ======================

Before rounds 2 and 3 setup stood at -92.0 and -54.4 ps, hold at +18.0 and
+26.2 ps. After the last route setup was +0.4 ps and hold +2.9 ps (SS,
global-route parasitics, ``global_route_timing.txt``). The stage took 85
minutes, most of it in the first round's slew repair with global-route
parasitics (about 35 minutes).

A variant of the route stage (the same database at four threads) ran the slew
repair with placement parasitics and the timing repairs with global-route
parasitics. Its first round found 26 slew violations and was quicker, but it
ended at -21.6 ps of setup with 170 overflows, and was stopped in detailed
routing.

Detailed route and ECO
----------------------

Detailed routing went from 24,461 violations to one after ten iterations, and
that one stayed through iteration 64: an M6 spacing violation between net
``kset_east[392]`` and the abstract of ``u_tile_11`` at its east edge, next to
the pin ``kset_taps[392]``. The stage took 36 minutes.

The ECO read before its repair: setup -34.3 ps, hold -26.3 ps with SS and FF
loaded and scan shifting free. It found 121 slew violations (97 buffers), 22
setup endpoints and 98 hold endpoints (168 buffers), and routed all 53,454
nets again. After 20 iterations 4 violations were left, all at the west edge
of ``u_tile_2``'s abstract (M2, M4 and M6 spacing, one M6 end of line). The
ECO therefore kept the routed input database and only swapped threshold
voltages on it: 32 cells to LVT, setup -34.3 to +3.1 ps (``eco_vt.txt``). Its
slew and hold repairs are not in the final database.

Final database, extracted parasitics: SS setup +3.1 ps, hold +8.4 ps; FF setup
+245.0 ps, hold -26.3 ps (TNS -985.5 ps). The worst FF hold path runs between
two coverage-window registers of column 6, where ``clock_c6_level1_1`` takes
70.2 ps at FF against 21.7 ps for its sibling; at the clock stage that level
spread by 13.5 ps at SS, so the delay came with routing, and its cause was not
read in this run.

A second ECO with up to 40 router iterations ran on the same routed database,
outside the Makefile, which keeps 20. It repaired the same cells, and its
reroute ended with 3 violations, on the same two nets at the west edge of
``u_tile_2``'s abstract (M4 spacing, M6 spacing and end of line). More router
iterations therefore do not clear them; it is not part of the build.

Flat timing
-----------

``checks/flat_timing.sh`` on the routed hierarchy at SS (``flat_timing_SS.csv``):

- tile skew 95.0 ps against 100 ps (103.1 ps in full-top-4); each tile spreads
  by 69.8 ps inside, the tiles' earliest late arrivals lie 459.4 to 484.6 ps,
  with ``u_tile_8`` and ``u_tile_10`` the latest. That is 25 ps between tiles
  after routing against 11 ps at placement;
- insertion at most 584.6 ps on ``clk`` (a spine register of the orientation
  window) and 543.0 ps on ``axil_clk``, against 600 and 700 ps;
- top-to-tile setup -65.0 ps (``kset_west[31]`` to ``u_tile_15``; -148.8 ps in
  full-top-4), tile-to-top setup -2.9 ps (``u_tile_4/cls_out[1]``; -57.8 ps);
- every loaded net annotated (32 drivers were not in full-top-4).

At FF (``flat_timing_FF.csv``): tile skew 64.2 ps, insertion at most 388.8 ps
on ``clk``, setup met across the boundary (+351.1 ps top-to-tile, +351.7 ps
tile-to-top), hold +42.7 ps top-to-tile and +8.6 ps tile-to-top, -26.3 ps
inside the top (the same path as sign-off's).

Scan flush and SLVT
-------------------

``checks/scan_flush.py`` shifts a pattern through all sixteen chains of the
final netlist, each through its tile (2,170 flops a tile, no lockups): PASS
(``scan_flush.txt``). ``checks/slvt_share.py``: 0% SLVT at both levels.

Sign-off
--------

``signoff run signoff/sre_top.toml`` (``top/signoff.txt``) ends with SIGNOFF
FAIL. Gate-level runs, equivalence, RTL comparison, structure, power and IR
drop pass; they are listed as failed only because signoff/pending still named
them, and those rows are removed. IR drop is 1.50% on VDD and 1.86% on VSS at
the 108 bump points, power 177.82 mW. DRC passes on the 301 windows that the
deck drew of 1,504, LVS and the clock, crossing, constraint and exception
checks pass, and setup is met at every corner (+3.1 ps). Left:

- routing: the one router violation of detailed routing, which the final
  database keeps (``route_drc.txt``);
- slack: hold -26.3 ps at FF and -13.4 ps at TT, in both modes;
- electrical: 57 pins over the 320 ps slew limit at SS, the worst at the
  ``kset_taps`` pins of the tiles;
- record: no passing run to record.

Both misses of slack and electrical are what the ECO had repaired before its
reroute failed on the abstract's edge. The next pass therefore starts at the
ECO: the violations all lie on tracks next to a tile's abstract, where its
side-edge pins are, so the abstract or the router's access there is the fix to
find, and the 70 ps clock branch of column 6 is to be read.
