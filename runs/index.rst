Southport-SRE runs
==================

One row per run that decided something. WNS, TNS and hold are at SS unless
noted, in ps. The trial runs have ideal clocks and placement or global-route
parasitics; the full runs have the built tree, and after routing extracted
parasitics. Overflow is the global router's total. DRC is the detailed
router's violation count, and for a signed-off run also the sign-off deck's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - trial-tile-1
     - 71cf2e0
     - ``sre_tile``
     - placement
     - -7.9
     - -58.4
     - +20.9 (FF +5.2)
     - not routed
     - not run
     - 2,342 um2 of cells, die 50.2 x 74.3 um
   * - trial-top-1
     - cfc75cd
     - ``sre_top``
     - global route
     - -149.3 (GR -230.0)
     - -69,079
     - +36.2 (FF +5.6)
     - 1,304
     - not run
     - 6,935 um2 of cells, die 491.6 x 267.8 um
   * - trial-tile-2
     - 6dfb67d
     - ``sre_tile``
     - placement
     - +11.1
     - 0
     - +20.9 (FF +5.2)
     - not routed
     - not run
     - 2,342 um2 of cells
   * - trial-top-2
     - 6dfb67d
     - ``sre_top``
     - global route
     - +11.5 (GR -118.2)
     - 0 (GR -3,490)
     - +35.4 (FF +1.2)
     - 1,145
     - not run
     - 6,833 um2 of cells

   * - full-tile-1
     - c702a46
     - ``sre_tile``
     - detailed route, old outline 50.2 x 74.3 um
     - -7.6
     - -12.6
     - FF -5.9 (SS +6.5)
     - 174, then 0 on the new outline
     - 0
     - 2,360 um2 after the clock stage and global-route repair
   * - full-tile-2
     - c33f84c
     - ``sre_tile``
     - sign-off, SIGNOFF PASS
     - +15.3 (after ECO; -1.8 before)
     - 0
     - FF +1.3, TT +8.6, SS +18.7
     - 0
     - 0 (router and deck)
     - 2,327.7 um2 of cells, die 46.656 x 93.960 um
   * - full-top-1
     - c6713a5
     - ``sre_top``
     - global route; detailed route started, 23,435 violations after its first round and 3 after its twentieth, not finished
     - -301.0 after the clock stage, -264.8 at global route
     - -105,035 at global route
     - -5.4 at global route (+1.3 after the clock stage's 197 hold buffers)
     - 463
     - not run
     - die 462.672 x 311.040 um
   * - full-top-2
     - 4b1bd4d
     - ``sre_top``
     - sign-off run, SIGNOFF FAIL (open: slack, electrical, clocks, ir, lvs, drc, equiv)
     - -17.3 (SS, after ECO; -43.3 at global route)
     - -113.4
     - SS +11.7, FF -11.4 (3,085 hold buffers)
     - 153 (174 after repair)
     - 0 (router); deck fails on tile placement in the GDS
     - 7,335 um2 of cells, die 462.672 x 311.040 um
   * - full-top-3
     - eca17ae
     - ``sre_top``
     - ECO; its reroute stalled at 5,196 violations and was stopped
     - -27.4 at global route, +25.1 in the ECO before its reroute
     - not reached
     - FF +15.0 after the tree (3,856 hold buffers)
     - 166 (167 after repair)
     - 0 (router, before the ECO)
     - die 462.672 x 311.040 um
   * - full-tile-3
     - 99318da
     - ``sre_tile``
     - sign-off, SIGNOFF PASS
     - +10.2
     - 0
     - FF +1.2 (sign-off), SS +18.8
     - 0
     - 0 (router and deck)
     - 2,327.8 um2 of cells, output ports on BUFx6f
   * - full-top-4
     - 1d735a5
     - ``sre_top``
     - sign-off run, SIGNOFF FAIL (failed: gatesim, structure, power; drc and clocks clean but still listed as pending; open: equiv, rtl, ir, slack, electrical, record)
     - -39.7 (SS, after ECO; -2.8 before it, -87.3 at global route)
     - -140.0
     - SS +25.2, FF +4.2
     - 162 (165 after repair)
     - 0 (router and deck)
     - 7,481.1 um2 of cells, die 462.672 x 311.040 um
   * - full-top-5
     - 99318da
     - ``sre_top``
     - global route, second of three repair rounds (-111.8 setup, -2.6 hold after the first); not finished in its session
     - -10.8 at placement (ideal clocks)
     - -24.8 at placement
     - FF +15.0 after the tree (3,741 hold buffers)
     - 175 (365 in the congestion-only route after placement, 616 in full-top-4)
     - not run
     - 7,237.6 um2 of cells after placement
   * - full-top-6
     - 0d52a2f
     - ``sre_top``
     - sign-off run, SIGNOFF FAIL (open: slack on hold, electrical, record); gatesim, equiv, rtl, structure, power and ir pass
     - +3.1 (SS, after 32 LVT swaps on the routed database; -34.3 before the ECO, +0.4 at global route)
     - 0.0
     - SS +8.4, FF -26.3 (59 endpoints)
     - 126 (155 after repair)
     - 1 (router, kept from detailed routing; the ECO's reroute left 4 and was not used)
     - 7,296.4 um2 of cells after placement, die 462.672 x 311.040 um

   * - full-top-7
     - 6f70b70
     - ``sre_top``
     - sign-off run, SIGNOFF OPEN (open: routing, slack on hold, electrical, record); 26 checks pass
     - +2.2 (SS, after 12 LVT swaps on the ECO's reroute; -38.9 before the ECO, -16.3 at global route)
     - 0.0
     - SS +29.1, FF -3.8 in func (14 endpoints), -18.1 in shift (15 endpoints)
     - 146 (187 after repair)
     - 5 (router, from the ECO's reroute, all spacing to tile abstracts; 3 after detailed routing); deck 0 beyond a stock block's
     - 8,310.1 um2 of cells after the ECO (sign-off), die 462.672 x 311.040 um

   * - full-top-8
     - 12aad57 (route), 413d96c (ECO)
     - ``sre_top``
     - sign-off run, SIGNOFF OPEN (open: slack, electrical, record); 27 checks pass, routing among them; the ECO's reroute left 71 violations and fell back to the routed database with 43 threshold-voltage swaps
     - -4.5 (SS, 2 endpoints; -10.8 at global route)
     - -5.8
     - SS +0.7, FF -2.1 in func and shift (1 endpoint)
     - 221 (269 after repair)
     - 12 (router), each against a keep-out strip alone, which the final database goes without; sign-off's routing check passes; deck 0 beyond a stock block's
     - 8,290.2 um2 of cells (sign-off), die 462.672 x 311.040 um

   * - full-top-9
     - 12aad57 (route, from full-top-8), 578082e (ECO)
     - ``sre_top``
     - sign-off run, SIGNOFF OPEN (open: slack, electrical, record); 27 checks pass; the ECO's reroute was stopped in its 51st detailed-routing iteration (9 violations from the 22nd to the 46th, 12 after the 50th), and the fallback gave 129 threshold-voltage swaps; tile views with constraint tables
     - -4.5 (SS, 2 endpoints; -45.2 before the ECO with the table views)
     - -5.8
     - SS +0.7, FF -2.1 (1 endpoint)
     - 221 (route stage of full-top-8)
     - 12 (router, route stage of full-top-8), each against a keep-out strip alone
     - 8,290 um2 of cells, die 462.672 x 311.040 um

   * - full-top-10
     - 578082e
     - ``sre_top``
     - detailed routing, second iteration (4,406 violations), stopped: global-route setup far from met with the table views, from broadcast nets that cross the tiles
     - -109.5 at global route (-10.8 in full-top-8)
     - -350.5 at global route
     - SS +31.7 at global route
     - 227 (152 after repair)
     - not finished
     - die 462.672 x 311.040 um

   * - full-tile-4
     - 8395419
     - ``sre_tile``
     - sign-off, SIGNOFF PASS; rebuilt from an empty build folder, netlist, DEF, SPEF and LEF equal to full-tile-3's (but the SPEF's date), Liberty views now with constraint tables over the input transition
     - +10.2
     - 0
     - FF +1.2 (sign-off), SS +18.8
     - 0
     - 0 (router and deck)
     - 2,327.8 um2 of cells

   * - trial-tile-3
     - 578082e and the first pin plan
     - ``sre_tile``
     - ECO, stopped by a segmentation fault in OpenROAD's repair_timing; kernel taps and blur coefficients on the south edge, the tile's own windows at the side edges
     - -19.0 at global route (-20.4 after its repair)
     - -244.8 at global route
     - SS +5.5 at global route
     - 0
     - 0 (router)
     - not run
   * - full-tile-5
     - 6ff8be0 (ECO and reports at 5601c20)
     - ``sre_tile``
     - sign-off, SIGNOFF PASS (25 checks; the lock check found no locked limits in the separate checkout); the first pin plan with the grouped enable tree
     - +14.2 (+14.6 at global route; -7.7 before the ECO)
     - 0
     - FF +2.4, SS +16.2
     - 0
     - 0 (router and deck)
     - 2,361.6 um2 of cells
   * - full-tile-6
     - bc101fe
     - ``sre_tile``
     - sign-off, SIGNOFF PASS (26 checks), figures recorded; every signal pin on the south edge
     - +13.1 (+3.6 at global route)
     - 0
     - FF +3.1, SS +22.7
     - 0
     - 0 (router and deck)
     - 2,336.0 um2 of cells
   * - full-top-11
     - 6ff8be0
     - ``sre_top``
     - global route, second repair round, stopped: overflow ten times full-top-8's, at the tiles' side-edge pins
     - -57.8 at global route before the second round (-54.6 before the first)
     - -381.4 before the second round
     - SS +31.4 at global route
     - 2,053 (1,917 after the first repair)
     - not run
     - die 462.672 x 311.040 um
   * - full-top-12
     - bc101fe
     - ``sre_top``
     - sign-off run; slack passes in every mode and corner, electrical open (23 slew pins); both detailed routes end with no violation; built from synthesis on full-tile-6's views
     - +0.7 (SS; +0.6 at global route, -6.3 before the ECO)
     - 0
     - FF +3.1, SS +28.5
     - 611 (643 after repair)
     - 0 (router, route stage and ECO)
     - 7,359.1 um2 of cells at placement, die 462.672 x 311.040 um
   * - eco-trial-a
     - 55c3c52 and a script outside the Makefile
     - ``sre_top``
     - ECO on full-top-12's routed database with a 100 um wire bound; not kept
     - +0.1 (SS)
     - 0
     - FF -43.4 (88 endpoints)
     - not rerun
     - 0 (ECO reroute, 12th iteration)
     - 2,673 ECO buffers; 69 slew pins over
   * - full-top-13
     - e67ae1a
     - ``sre_top``
     - sign-off run; full-top-12's ECO database patched (13 cells, 4 LVT swaps, 28 nets routed again); slew pins over at SS from 23 to 5
     - +0.8 (SS)
     - 0
     - FF +6.3, SS +28.5
     - as full-top-12
     - 0 (patch reroute, third attempt)
     - as full-top-12, 13 cells more
   * - patch-trial-a
     - 9f7a841 without the port margin
     - ``sre_top``
     - patch of full-top-12's ECO database at six threads, with a buffer on each net that the resizer left over the slew limit; slack and electrical groups, flat timing
     - +2.3 (SS)
     - 0
     - FF +6.3
     - as full-top-12
     - 0 (patch reroute, third attempt)
     - as full-top-12, 18 cells more
   * - full-top-14
     - 9f7a841
     - ``sre_top``
     - as patch-trial-a, with VT swaps for a 20 ps margin on output ports; no slew pin over, flat worst setup +2.4
     - +2.4 (SS)
     - 0
     - FF +6.3
     - as full-top-12
     - 0 (patch reroute, third attempt)
     - as full-top-12, 18 cells more
   * - release-1
     - 883ff43 to the ECO, 44790c2 from the patch
     - ``sre_tile``, ``sre_top``
     - ``make signoff`` from a clean checkout; SIGNOFF PASS at both levels, the top recorded; equal to full-tile-6 and full-top-14
     - tile +13.1, top +2.4 (SS)
     - 0
     - tile FF +3.1, top FF +6.3
     - as full-top-12
     - 0 (patch reroute, third attempt); sign-off deck clean on 301 of 1,504 windows
     - as full-top-14
   * - release-2
     - 713d2d1
     - ``sre_tile``, ``sre_top``
     - ``make -j2 signoff`` from a clean checkout with no stop; SIGNOFF PASS at both levels, the top's record passing; databases equal release-1's
     - tile +13.1, top +2.4 (SS)
     - 0
     - tile FF +3.1, top FF +6.3
     - 611, as full-top-12
     - 0 (patch reroute, third attempt); sign-off deck clean on 301 of 1,504 windows
     - as full-top-14
   * - mutants-13
     - 2c9f893
     - ``sre_top``
     - ``signoff run --only lock,design,bench,mutants`` with the framing case's ROWS of 16,385; 28 of 30 mutants, 19 of 20 in control
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL as release-2
   * - patch-trial-c
     - 892f819
     - ``sre_top``
     - release-2's third patch attempt at six threads from its ECO database, with both scan-enable pins given
     - +2.4 (SS)
     - 0
     - FF +6.3
     - as release-2
     - 0 (patch reroute, 38 nets)
     - as release-2
   * - patch-trial-b
     - 9cb545e
     - ``sre_top``
     - patch at six threads from release-2's ECO database, with nets that end on a cell pin at a gcell edge routed again; clean at the first attempt; then the second patch, views, GDS and SIGNOFF PASS at the top (30 checks), the project's checks passing
     - +2.4 (SS)
     - 0
     - FF +6.3
     - as release-2
     - 0 (patch reroute, first attempt, 45 nets)
     - as release-2
   * - trunk-a
     - 892f819 and a trial trunk
     - ``sre_top``
     - detailed route stopped in its 18th iteration with 64 violations, all "Rect Only" on the four double-width trunk nets; two trunk levels and one entry buffer, taps 75 ps earlier at global route
     - +10.5 (GR)
     - 0 (GR)
     - +18.9 (GR)
     - 649
     - 33 at the 16th iteration
     - as release-2
   * - trunk-b
     - 892f819 and a trial trunk
     - ``sre_top``
     - global route; the same trunk without the wide rule, taps 20 ps earlier; stopped before detailed routing
     - -17.1 (GR)
     - -33.3 (GR)
     - +33.0 (GR)
     - 636
     - not run
     - as release-2
   * - trunk-c
     - 892f819 and a trial rule
     - ``sre_top``
     - release-2's final database with the nine trunk and entry nets routed again at the kit's wide widths; clean at the 6th iteration; tile pins 358.4 to 375.0 ps at SS against 341.8 to 365.2
     - -11.7 (extracted)
     - not read
     - not read
     - not run
     - 0 (nine nets)
     - as release-2
   * - ci-1
     - 1213134
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone: ``make ci`` at eight threads with bench, mutants and coverage at both levels, 14:14 wall; lines and branches 100% at both levels, top 27 of 30 mutants and 19 of 20 in control
     - tile +22.0 (placement)
     - 0
     - tile FF +5.7 (placement)
     - not routed
     - not run
     - 14,357 tile cells placed
   * - release-3
     - ab4661f (tile), e6ea725 (top)
     - ``sre_tile``, ``sre_top``
     - tile: ``make signoff-tile`` from an empty folder, SIGNOFF PASS (27 checks), as release-2; top: ``make top`` stopped in the route stage's detailed route, which held 2 violations at a memory's keep-out strip from its 36th iteration to its 43rd
     - tile +13.1; top -28.9 (GR)
     - top -39.0 (GR)
     - tile FF +3.1; top +12.7 (GR)
     - 571 (593 after the third repair round)
     - 2 at the 43rd iteration, stopped
     - top 35,031 cells synthesized
   * - strips-off
     - e6ea725 and a script
     - ``sre_top``
     - release-3's global route detailed-routed again without the 96 keep-out strips at the memories' pin edges; 33 violations from the 11th to the 16th iteration, all in the lowest 4 um of ``ker_lo``'s pin edge, then 505 and 126; stopped in the 19th
     - -28.9 (GR)
     - -39.0 (GR)
     - +12.7 (GR)
     - as release-3
     - 33 at the 16th iteration, stopped
     - as release-3
   * - ci-2
     - b3fd138
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with the port-fault tests: 12:05 wall; lines and branches 100% at both levels, top 28 of 30 mutants and 19 of 20 in control
     - tile +22.0 (placement)
     - 0
     - tile FF +5.7 (placement)
     - not routed
     - not run
     - 14,357 tile cells placed
   * - ci-3
     - 21b70ad
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with an empty HOME, beside release-4's route stage: 11:20 wall; bench, coverage and mutants pass at both levels
     - not read
     - not read
     - not read
     - not routed
     - not run
     - as ci-2
   * - ci-4
     - 062b474
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with an empty HOME, with the upside-down kernel memory in the Makefile and flip-gr's tree stage beside it: 13:17 wall; bench, coverage and mutants pass at both levels
     - not read
     - not read
     - not read
     - not routed
     - not run
     - as ci-2
   * - release-4
     - ab4661f (tile), 21b70ad (top from the tree)
     - ``sre_tile``, ``sre_top``
     - tile: release-3's build, SIGNOFF PASS again (27 checks); top: stages up to placement from fc2fd97 (netlist equal to e6ea725's), then ``make top`` of 21b70ad with the kernel memories' write-data registers clocked 40 ps after the memories; route stage clean; the ECO's full reroute held 2 violations from its 35th iteration and was stopped in its 43rd
     - tile +13.1; top +7.9 (GR)
     - top 0 (GR)
     - tile FF +3.1; top +31.0 (GR)
     - 585 (623 after the third repair round)
     - 0 at the route stage's 29th iteration; ECO reroute 2 at the 42nd, stopped
     - kernel channel 1,378 cells (1,822 in release-3)
   * - flip-gr
     - 21b70ad and ``FLIP_MEMORIES=u_ker_lo``
     - ``sre_top``
     - release-4's netlist placed again with ``ker_lo`` upside down, then global route for congestion only at four threads, against the same global route of release-4's placement (1,316 overflows, 445 at the kernel pair's ends); tree stage after it: setup +21.4, FF hold +11.5 with 3,223 cells; then the route stage's first global route: 332 overflows (release-4: 585), 40 at the kernel pair (203), setup -121.0 before repair
     - -44.3 (GR, ideal clocks; -72.0 before)
     - -987.0 (GR; -453.4 before)
     - +34.6 (GR)
     - 962, 120 at the kernel pair
     - not run
     - as release-4
   * - ci-5
     - b334af6
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with an empty HOME, beside release-5's route stage: 13:42 wall; bench, coverage and mutants pass at both levels, and the early sign-off runs read the new shift constraints
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - release-5
     - b334af6 (started on fa81ca6, see the record)
     - ``sre_tile``, ``sre_top``
     - ``make -j2 signoff THREADS=8`` from an empty build folder to the end of the top's flow; tile SIGNOFF PASS (27 checks); the scan flush of the top failed, which stopped make, and the top's sign-off was then run by hand: SIGNOFF PASS (30 checks); flat timing failed at SS on 5 clock pins over the 600 ps insertion cap (600.8 ps)
     - tile +13.1; top +0.1 (flat +0.1)
     - 0
     - tile FF +3.1; top FF +5.1 (flat +0.2)
     - 332 (382 after the third repair round)
     - 0 at the route stage's 4th iteration; ECO reroute 0 at the 7th; sign-off deck 0 on 301 of 1,504 windows
     - kernel gap 1,391 cells after the tree, 67 hold buffers
   * - stitch-5
     - 2684a16
     - ``sre_top``
     - release-5's power-grid database placed again at four threads with the mended stitch; the scan flush of a netlist written from it passes on all 16 chains
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - as release-5
   * - margin-25
     - d318011
     - ``sre_top``
     - stitch-5's placement through the tree stage at four threads with two delay buffers before the write-data registers' gates (LATE_MARGIN 25): registers at 531.0 ps against the memories' 514.7 ps (550.2 with three), FF hold repair 3,278 cells (3,223)
     - +21.4 (tree)
     - 0 (tree)
     - +3.5 (tree); FF +11.5
     - not run
     - not run
     - kernel gap 1,476 cells, 162 hold buffers
   * - ci-6
     - d318011
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with an empty HOME, beside release-5's top sign-off: 15:04 wall; bench, coverage and mutants pass at both levels, and the tile's placement stage with the changed stitch passes the project's floorplan and scan check
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - ci-7
     - ee67140
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with an empty HOME, beside release-6's tile flow: 13:39 wall; bench, coverage and mutants pass at both levels
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - release-6
     - ee67140
     - ``sre_tile``, ``sre_top``
     - ``make -j2 signoff THREADS=8`` from an empty build folder: tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (30 checks); scan flush of all 16 top chains passes; flat timing at SS fails on one tile-to-top path (-1.3 ps), insertion at most 561.6 ps
     - tile +13.1; top +5.6 (flat -1.3)
     - 0 (flat: one path)
     - tile FF +3.1; top FF +5.7 (flat +0.8)
     - 310 (377 after the third repair round)
     - 0 at the route stage's 6th iteration; ECO reroute 0 at the 7th; sign-off deck 0 on 301 of 1,504 windows
     - as margin-25
   * - margin-tile
     - a094951
     - ``sre_top``
     - the two patches from release-6's ECO database at eight threads, outside the Makefile's targets, with 10 ps more setup and hold uncertainty on the registers that capture from a tile; flat timing of the result passes at SS and FF
     - +9.7 (flat +3.5)
     - 0
     - FF +5.7 (flat +3.9)
     - as release-6
     - 0 after the patch's reroute of 190 nets
     - 98 cells added by the design patch, 2 by the FF hold patch
   * - ci-8
     - 8f0a6e3
     - ``sre_tile``, ``sre_top``
     - ``.ci/run`` from a clean clone with an empty HOME, beside release-7's ``signoff run --release``: 10:36 wall; bench, coverage and mutants pass at both levels
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
   * - release-7
     - 280a5ae
     - ``sre_tile``, ``sre_top``
     - release-6's build folder restarted at the top's patch by ``make -j2 signoff THREADS=8``: tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (30 checks); scan flush, four-state check, flat timing at SS and FF and SLVT share pass
     - tile +13.1; top +9.7 (flat +3.5)
     - 0
     - tile FF +3.1; top FF +5.7 (flat +3.9)
     - as release-6
     - 0 after the patch's reroutes; sign-off deck 0 on 301 of 1,504 windows
     - as release-6, with 100 cells added by the patch

Records:

- tile_full_pass.rst: the tile's clock tree, input hold, outline and pins,
  routing and ECO (full-tile-1, full-tile-2).
- top_full_pass.rst: the top's clock trunk, balancing and routing (full-top-1).
- top_full_pass_2.rst: the top's FIFO, floorplan, scan pin, bump and ECO changes,
  its detailed route and sign-off run (full-top-2).
- top_full_pass_3.rst: the GDS, scan order, chain ends, FF hold and power grid
  fixes, and the ECO that did not converge (full-top-3).
- top_full_pass_4.rst: repair margins at global route, the ECO with its
  fallback, the sign-off run, and the netlist faults that it found (full-top-4,
  full-tile-3).
- top_full_pass_5.rst: the fixed netlist at the clock stage and the slew limit
  into the tiles, up to the first global-route repair (full-top-5).
- top_full_pass_6.rst: the top's clock tree with taps in the memory row's gaps
  and drivers at the tile pins, the route stage, the ECO that fell back, flat
  timing and sign-off (full-top-6).
- top_full_pass_7.rst: one local clock tree per logic band, the probes of a
  violation repair after routing, the ECO that keeps its reroute, flat timing
  and sign-off (full-top-7).
- top_full_pass_8.rst: the keep-out strips beside the macros, the shift
  constraints of the AXI4-Lite ports, the ECO's FF hold session and its
  estimates for new nets (full-top-8).
- top_full_pass_11.rst: the slew misses after the ECO's full reroute, a
  bounded wire length that made them worse, and the patch of the routed
  database that took them from 23 to 5 and flat top-to-tile setup to +19.9 ps
  (eco-trial-a, full-top-13).
- top_full_pass_12.rst: why the resizer left five slew pins, the buffers that
  the patch now puts on such nets, and VT swaps for a margin on output ports
  that flat timing needs (patch-trial-a, full-top-14, release-1).
- release_2.rst: one uninterrupted ``make signoff`` of one commit, its stage
  times, what it repeated of release-1, and the bench change after it
  (release-2, mutants-13).
- top_trunk.rst: the top's clock trunk against the plan's 250 ps, tree-only
  trials, two routed trials with five buffers to a tile pin and one with the
  kit's wide widths (trunk-a, trunk-b, trunk-c).
- patch_access.rst: why the patch's detailed route stopped on two scan enables,
  and the rule that routes such nets at the first attempt (patch-trial-b,
  patch-trial-c).
- top_full_pass_10.rst: the tile's pins on the spine edge, its enable tree,
  the ECO's segmentation fault and the order of constraints and parasitics,
  and the top from synthesis with the new tile (full-tile-5, full-tile-6,
  full-top-11, full-top-12).
- top_full_pass_9.rst: the ECO without buffer removal, the strips along pin
  edges only, the tile's views with constraint tables, and the top from
  synthesis with them (full-top-9, full-top-10).

- trial_netlist.rst: first synthesis and placement of the tile, and the cell
  counts for each ``PROFILE_TAPS`` (trial-tile-1).
- top_placement.rst: the top's first placement and global route, the two RTL
  fixes that followed, and the setup repair in the flow (trial-top-1,
  trial-top-2, trial-tile-2).

- review_faults.rst: the covering bench runs of six review findings, each
  failing on a copy of the RTL with that fix taken out.
- ci_1.rst: coverage in CI, the time of each part, the two lanes of
  ``make ci`` and a copy of the RTL that fails the coverage bar (ci-1).
- port_faults.rst: three faults at the top's ports, their fixes and tests
  (ci-2), release-3, stopped in the top's detailed route at the channel
  between the two kernel memories (strips-off), and release-4, whose
  write-data clock emptied that channel of hold buffers, with the kernel
  memory turned upside down at global route (ci-3, flip-gr).
- release_5.rst: the first build of the mended RTL to the end of the flow,
  with the shift constraints that time every register, its broken scan chains
  and insertion miss, and the two flow changes after it (ci-5, release-5,
  stitch-5, margin-25, ci-6).
- release_6.rst: one build of the mended stitch and write-data clock, whose
  scan chains and insertion delay pass, the trunk branch that global routing
  sent the long way round, and the tile-to-top path that flat timing finds
  1.3 ps short (ci-7, release-6).
- release_7.rst: the margins of the top's patch for paths out of a tile, the
  hold uncertainty that a setup-only setting had zeroed, the tile model's
  clock-to-output arc, and release-6's build restarted at the patch, which
  signs off with every project check passing, and its release bars
  (margin-tile, release-7, ci-8).

Excerpts of the reports of the latest runs are in tile/ and top/ (full-top-7),
in top8/ for full-top-8, in top9/ for full-top-9, in top12/ for full-top-12,
in top13/ for full-top-13, in top14/ for full-top-14, in release1/ for
release-1, in release2/ for release-2, and in patch_access/ for patch-trial-b
and patch-trial-c, in trunk/ for trunk-a, trunk-b and trunk-c, in
release3/ for release-3, in release4/ for release-4, and in release5/ for
release-5, stitch-5 and margin-25, in release6/ for release-6, and in
release7/ for release-7.
