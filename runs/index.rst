Southport-SRE runs
==================

One row per run that decided something. WNS, TNS and hold are at SS unless
noted, in ps. Overflow and DRC are given once routing exists.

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
     - 2,342 um2 of cells in a 50.2 x 74.3 um die

Records:

- trial_netlist.rst: first synthesis and placement of the tile, and the cell
  counts for each ``PROFILE_TAPS``.
