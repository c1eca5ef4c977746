Southport-SRE runs
==================

One row per run that decided something. WNS, TNS and hold are at SS unless
noted, in ps, with ideal clocks. Overflow is the global router's total after
five rip-up rounds. No run has reached detailed routing, so DRC is not run.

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

Records:

- trial_netlist.rst: first synthesis and placement of the tile, and the cell
  counts for each ``PROFILE_TAPS`` (trial-tile-1).
- top_placement.rst: the top's first placement and global route, the two RTL
  fixes that followed, and the setup repair in the flow (trial-top-1,
  trial-top-2, trial-tile-2).

- review_faults.rst: the covering bench runs of six review findings, each
  failing on a copy of the RTL with that fix taken out.

Excerpts of the reports of the latest runs are in tile/ and top/.
