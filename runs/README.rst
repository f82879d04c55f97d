Runs
====

Each row is one run of the flow. A run that decided something has a record
beside this file. Slack figures are at the SS corner in ``func`` mode, in ps.
Overflow is the global router's, and DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - esc_tile
     - fbadcfb
     - synthesis
     -
     -
     -
     -
     -
     - 14,172
     - r01_first_synthesis.rst
   * - r02
     - esc_tile
     - c4fd37a
     - global placement with scan chains; detailed placement not finished
     - not measured
     - not measured
     - not measured
     -
     -
     - 14,130 (before scan)
     - r02_tile_placement.rst
   * - r03
     - esc_tile
     - 385ec06
     - placement, the smaller tile
     - +39.4
     - 0
     - not measured
     -
     -
     - 8,441
     - r03_tile_replaced.rst
