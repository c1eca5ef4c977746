Top, third full pass
====================

The second full pass (full-top-2, ``top_full_pass_2.rst``) was routed, through
its ECO and signed off with SIGNOFF FAIL. This pass (full-top-3, flow at
commit eca17ae, RTL unchanged since 4b1bd4d) fixed the causes of the open items
in the flow only and ran once from the power grid to sign-off at eight
threads. The tile is the signed-off one of full-tile-2. Figures are at SS
unless noted.

Causes and fixes
----------------

LVS and DRC stopped in full-top-2 with "u_tile_10 (sre_tile) is not at its
place in the GDS" for all 16 tiles. klayout reads relative LEF paths from the
DEF's folder, so ``build/tile/sre_tile.lef`` was not found, and the south row of
tiles (orientation FS) was mirrored as if the tile had no height: 93.96 um too
low. ``flow/gds.py`` now passes absolute paths and stops on a missing file. On
the full-top-2 database, sign-off's ``lvs`` then passed.

The equivalence and RTL checks stopped because the top's scan stitch rewired
the tiles' ``scan_in`` pins. Top chain k now enters ``u_tile_k`` straight from
``scan_in[k]`` and runs from the tile's ``scan_out`` through the spine's flops
to ``scan_out[k]``, so every tile pin keeps its synthesized net.

The port register skew was 62.7 ps against 45.5 ps, on the first flop of chain
13 (``orient_next[184]``, 564 ps against a mean of 501 ps). With the new order
the last flop of each chain is the port register. Once the tree is built,
``flow/chain_ends.tcl`` swaps it with the flop of its chain nearest the mean
arrival: 12 of 16 chain ends moved, and all 16 ended within 10.5 ps of the
mean (``chain_ends.txt``).

Hold at FF missed by 11.4 ps on ``kreq_data`` to ``kmem_write_data``, an
``axil_clk`` to ``clk`` path that the two-corner ECO leaves out. A session with
FF alone now repairs hold right after the tree with a 15 ps margin: FF hold
went from -33.4 to +15.0 ps with 3,856 buffers (``hold_ff.txt``).

The 947 slew and 11 capacitance misses came from the ECO's full reroute of long
nets that its repair had just fixed, and setup came back 22 ps worse than
repaired. The top's ECO now repairs with margins of 25% on slew, 15% on
capacitance and 25 ps on setup.

The static drop was 18.4 mV (2.63%) against 14 mV (2%), in the memories' pin
gaps. Sign-off's own drop script, rerun on the full-top-2 database with one
layer's resistance near zero at a time, split the drop over M9 (5.8 mV), M5
(5.3 mV), the M5-to-M8 via stacks (3.9 mV) and M1 to M4 (3.7 mV). M8 now runs
at a 10.8 um pitch instead of 21.6, and M9 straps are 3.2 um wide instead of
1.6. The same grid, regenerated on that database, dropped 11.1 mV (1.59%).
Four rows of cuts in the M5-to-M8 stacks gave 10.1 mV but block twice as many
M6 tracks, so the stacks keep two.

Run
---

==============================  ==========  ==========
Stage                           full-top-2  full-top-3
==============================  ==========  ==========
clock tree: setup WNS           +20.6       +20.7
clock tree: FF hold WNS         not run     +15.0
hold buffers after the tree     71          71 + 3,856
global route overflow, first    153         166
global route overflow, last     174         167
global route: setup, hold       -43.3, -12.8  -27.4, -16.4
detailed route violations       0           0
==============================  ==========  ==========

The first route's overflow was 20 on M2, 8 on M3, 75 on M4, 14 on M5, 44 on M6
and 5 on M7. Detailed routing went from 23,106 violations to none in about 20
minutes at eight threads.

ECO
---

The ECO read the routed database and repaired with the new margins. Its log::

  [INFO RSZ-0034] Found 3381 slew violations.
  [INFO RSZ-0046] Found 643 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1434 hold buffers.

Setup reached +25.1 ps. In all 2,846 cells were resized and 288 buffers and 1,434 hold buffers were
added. The legalization placed them around the locked cells, and the reroute
of every signal net did not converge. Its violation counts after successive
rounds were 42,289, 17,009, 15,920, 8,710, 7,412, 6,143, 5,452 and 5,196,
mostly shorts on M2 and M4, at about 8 minutes a round. The run was stopped
there, so this pass has no final database, GDS, views or sign-off run.

The margins had made the ECO mend most of what the global-route repair had
left, and everything it touched was routed again. The next pass moves the slew
and load margins into the global-route repair, which is followed by a full
detailed route, and keeps small ones in the ECO (``top_full_pass_4.rst``).

Not run in this pass: the ECO to its end, the GDS, the views, the sign-off
command, scan flush and flat timing.
