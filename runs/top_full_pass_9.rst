Top, ninth full pass
===================

Run full-top-9 runs the ECO again on the routed database of full-top-8 (route
stage at commit 12aad57) with three changes, and with the tile's new timing
views. It ran at eight threads.

Causes and fixes
----------------

The reroute of full-top-8's ECO left 71 violations. We read them against the
databases before and after its repairs.

- 45 were shorts of two nets, ``net20488`` and ``net20301``, through the
  abstracts of ``u_tile_13`` and ``u_tile_10`` on M2 to M6. Both came from the
  setup repair, which removed a placement buffer (``place20487``,
  ``place20300``) in the channel beside a tile. That joined a spine net to a
  net that already crossed the tile at y = 81 um, from the channel on one side
  to the channel on the other. Over a tile only M7 is free, and M7 runs north
  to south, so such a net has to detour through the spine. Commit 0892299
  stops the ECO's setup repair from removing buffers.
- 23 stood between a keep-out strip and one net alone: M4 at the lowest
  read-data pin of each memory, 0.048 um above its south edge, against the
  strip along that edge. The ECO now removes every strip along a macro edge
  to which no signal pin is nearest (416 of the 896 on the 28 macros), and the
  route stage makes only the others (commit 578082e, not yet run).
- 3 others: one spacing to VDD and two at the abstract of ``u_tile_2``.

The reroute also gets the route stage's 64 iterations instead of 20.

Flat timing of full-top-8 missed setup at ``u_tile_15/rwin_blur[38]`` by
49.9 ps, where the top saw +1.2 ps. The edge at that pin was 181 ps, and the
tile's first buffer there took 123.6 ps instead of about 20. The tile's views
had scalar constraints, written at zero input slew. Commit dc10239 writes each
view at input transitions of 5, 50, 100, 200 and 320 ps and makes every setup
and hold constraint of a data input a table over the pin's transition. On
full-top-8's final database the top then read -41.3 ps at that pin and 20
top-to-tile setup misses in all (worst -42.3 ps at ``u_tile_8/kset_taps[185]``).

=============================  ======================  ==========================
``u_tile_15/rwin_blur[38]``    scalar view (0 ps)      table view (181 ps edge)
=============================  ======================  ==========================
setup constraint, rise         -16.6 ps                +25.9 ps
top's slack                    +1.2 ps                 -41.3 ps
flat timing                    -49.9 ps                -49.9 ps
=============================  ======================  ==========================

ECO
---

The FF hold session read -4.2 ps and added 48 buffers, for +8.1 ps before the
reroute, as in full-top-8. The main session repaired 460 slew violations (416
buffers on 453 nets). With the table views it found 57 setup endpoints instead
of 36, worst -45.2 ps at ``u_tile_8/rwin_blur[23]``, and met them all with 25
resized cells (24 threshold-voltage swaps) and one buffer, none removed. Hold
took 11 buffers.

Detailed routing went from 31,515 violations to 62 at iteration 15, 9 at
iteration 22, and stayed at 9 up to iteration 46 (``top9/eco_main.txt``). The
49th raised them to 22, the 50th took 9 minutes and left 12, and the 51st had
run 22 minutes, 30% of its work, when the session was stopped, 2 h 50 min into
detailed routing (iterations took under a minute from the 22nd to the 46th).
The router writes its report only at the end, so the 9 were not classified.

The fallback of the Makefile (threshold-voltage swaps on the routed database
of the route stage) was then run by hand, followed by ``make top``.

Results
-------

The fallback session read setup -45.2 ps and hold -8.5 ps (SS and FF,
``axil_clk`` left out, scan shifting free) and swapped 129 cells to LVT in its
first round, after which two endpoints still missed, the same as in
full-top-8 (``top9/eco_vt.txt``). Sign-off (``top9/signoff.txt``) is
SIGNOFF OPEN with 27 checks passing, as in full-top-8:

=================================  ======================  ======================
Figure                             full-top-8              full-top-9
=================================  ======================  ======================
threshold-voltage swaps            43                      129
setup at SS                        -4.5 ps (2 endpoints)   -4.5 ps (2 endpoints)
hold at FF                         -2.1 ps (1 endpoint)    -2.1 ps (1 endpoint)
slew pins over 320 ps at SS        43, worst 465.2 ps      43, worst 465.2 ps
flat top-to-tile setup at SS       -49.9 ps                -6.8 ps
flat tile-to-top hold at FF        -0.6 ps                 -0.6 ps
insertion on ``clk`` (flat, SS)    581.3 ps                581.4 ps
skew across the tiles (SS, FF)     83.8 ps, 54.1 ps        83.8 ps, 54.1 ps
=================================  ======================  ======================

The flat top-to-tile miss is now at ``blur_west[37]`` into ``u_tile_15``
(``top9/flat_timing.txt``). The scan flush passes on the final netlist
(``top9/scan_flush.txt``) and the SLVT share is 0%.

The tile with its pins moved
----------------------------

A trial outside the build moved the blur coefficients and all 400 kernel taps
to the tile's south edge and 95 bits each of the coverage and orientation
windows to the side edges. The tile routed with no violation, but its
global-route setup was -19.0 ps, and its ECO then stopped with a segmentation
fault in ``repair_timing -setup`` (``SizeUpMove``, in the global router's
callback ``addDirtyNet`` when a cell is swapped). The ECO script of commit
413d96c stopped the same way on that database, so the fault lies in the tool
and shows whenever the tile's ECO has setup to repair, which full-tile-3 and
full-tile-4 did not. The change was not committed.

Run full-top-10: the top from synthesis with the table views
-----------------------------------------------------------

Run full-top-10 built the top from an empty folder at commit 578082e, on the
tile of full-tile-4 with its table views, at eight threads, beside the ECO of
full-top-9. The route stage made 480 keep-out strips (896 before). Its three
global-route repair rounds found 1,085, 345 and 216 slew violations and 181,
66 and 52 setup endpoints, and global-route setup ended at -109.5 ps (TNS
-350.5 ps), against -10.8 ps in full-top-8 with the scalar views. The worst path
runs from ``blur_east[24]`` to ``u_tile_8/rwin_blur[24]``, with 264.9 ps on the
last net and a constraint of 104 ps at the tile pin, which is that of an edge
of about 320 ps::

   129.7  810.2 ^ place20065/Y (BUFx2_ASAP7_75t_R)
   138.9  949.1 ^ place20064/Y (BUFx5_ASAP7_75t_R)
   264.9 1213.9 ^ u_tile_8/rwin_blur[24] (sre_tile)
  -104.0 1104.5   library setup time
          -109.5   slack (VIOLATED)

The blur coefficients and the kernel set go to every tile, and their tile pins
lie on both side edges near the spine. The placer's trees for those nets run
straight across the tiles, and its repairs put buffers in the channels on
either side, so one net serves pins in two channels. The router can only
detour such a net through the spine. The table views now show what those
detours cost, where the scalar views hid it. Detailed routing had reached
4,406 violations in its second iteration when the run was stopped, since its
timing was far from met.

Not done
--------

- The route stage with strips only along pin edges (commit 578082e) was
  stopped in its second detailed-routing iteration (full-top-10).
- The crossing nets of the broadcast buses are not fixed. Putting the tile pins
  of ``rwin_blur`` and ``kset_taps`` on the spine edge, and the pins of each
  tile's own windows on the side edges, would keep every broadcast net off the
  tiles; it changes the tile's pin plan and needs both levels built again.
- The ECO's repairs did not land, for the second run in a row.
