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
   * - r04
     - esc_tile
     - afc9c0f
     - routed, GDS, full sign-off run
     - +29.1
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 8,932
     - r04_tile_routed.rst
   * - r05
     - esc_cluster
     - 6aaa1d0
     - placement, setup repair stopped
     - -842 (-469 in repair)
     - not measured
     - not measured
     -
     -
     - 152,541 (with macros)
     - r05_cluster_placement.rst
   * - r06
     - esc_tile
     - 00830ee
     - ECO variant (names only), full sign-off run
     - +29.1
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 8,932
     - r06_tile_eco.rst
   * - r07
     - esc_cluster
     - dff5baa
     - placement
     - -2.3
     - -20.4
     - not measured
     -
     -
     - 156,483 (with macros)
     - r07_cluster_placed.rst
   * - r08
     - esc_cluster
     - 7f74eb9
     - placement, with registered tile busy
     - -12.2 (-232 before repair)
     - -92.5
     - not measured
     -
     -
     - not kept
     - r08_cluster_replaced.rst
   * - r09
     - esc_tile
     - cc59d2c
     - ECO with slew repair, three attempts, stopped in detailed routing
     - +29.1 (unchanged)
     - 0
     - +13.0 (FF, unchanged)
     - 0
     - DRT-1231 on one pin
     - 8,932
     - r09_tile_slew_eco.rst
   * - r10
     - esc_cluster
     - cc59d2c
     - clock tree, three runs; global route with overflow, not routed in detail
     - -244.5 (after the tree)
     - not kept
     - -189.2 (FF, after 17,362 hold buffers)
     - see record
     -
     - 157,437 (with macros, after the tree, before repair)
     - r10_cluster_clock_tree.rst
   * - r11
     - both levels
     - 7f74eb9
     - gate-level cluster run and target checks on the routed tile and the placed top (r07, r08)
     -
     -
     -
     -
     -
     -
     - r11_targets.rst
   * - r12
     - both levels
     - cc59d2c
     - flat timing, development run on the third clock tree of r10 with estimated parasitics
     - -253.2
     - -176,049.6
     - -177.6 (SS)
     -
     -
     -
     - r12_flat_timing_tree.rst
   * - r13
     - esc_cluster
     - 1d991df, on the placement of r08
     - global route of the placed top of r08 alone, to locate the overflow
     - not measured
     - not measured
     - not measured
     - 55,202 after 5 iterations
     -
     - as r08
     - r13_cluster_congestion.rst
   * - r14
     - esc_cluster
     - dadd491 to df16506 (RTL d5ae2b2)
     - placement, clock tree and global route of the wider top; detailed route stopped in its second iteration (51,728 violations after the first)
     - -238.2 (tree), -300.5 (global route)
     - -76,748.9 (tree)
     - -138.5 (tree), -144.9 (global route)
     - 0
     - see record
     - see record
     - r14_cluster_wide.rst
   * - r15
     - esc_tile
     - a540dcf
     - rebuilt to GDS as in r04; ECO with the stock slew repair and a full reroute, 0 violations; sign-off electrical passes
     - +27.1
     - 0
     - see record
     - 0
     - 0
     - see record
     - r15_tile_eco_top_tree.rst
   * - r15
     - esc_cluster
     - a540dcf (RTL c3b8f1d)
     - placement, SLVT clock tree and global route; not routed
     - -235.0 (tree), -221.1 (global route)
     - -42,963 (tree, after repair)
     - -71.4 (tree), -84.0 (global route)
     - 9
     -
     - see record
     - r15_tile_eco_top_tree.rst
   * - r16
     - esc_cluster
     - e843f80
     - placement, clock tree, global route, detailed route held to two iterations, GDS; sign-off run without drc
     - -157.3 (tree), -336.5 (global route), -388.6 (sign-off)
     - -643,600 (sign-off, 7,394 endpoints)
     - -86.8 (tree), -127.7 (global route), -78.5 (sign-off, FF)
     - 356
     - 7,649
     - see record
     - r16_cluster_reset_copies.rst
   * - r17
     - esc_cluster
     - c2c85fe (placement and tree of e843f80)
     - global route with repair, detailed route of 20 iterations, GDS; sign-off of every check, flat timing, targets, DFT
     - -156.6 (global route), -269.7 (sign-off)
     - -220,400 (sign-off, 5,016 endpoints)
     - -132.7 (global route), -50.4 (sign-off; -93.1 at FF)
     - 7
     - 25
     - 19,754
     - r17_cluster_full_route.rst
   * - r18
     - esc_tile
     - e9c0b73
     - sign-off under the revised limits
     - +27.6
     - 0
     - +12.9 (FF)
     -
     - 0
     - 8,933
     - r18_tile_revised_limits.rst
   * - r19
     - esc_cluster
     - 9232942
     - clock tree; global route (repair stopped)
     - -116.5
     -
     - -27.9
     - 0
     -
     -
     - r19_cluster_htree.rst
   * - r20
     - esc_tile
     - 3a467cf
     - whole sign-off run of r15's final database: SIGNOFF PASS
     - +27.6
     - 0
     - +12.9 (FF)
     -
     - 0
     - 8,933
     - r20_cluster_route.rst
   * - r20
     - esc_cluster
     - d280b83
     - placement, clock tree, global route; detailed route stopped in iteration 3 (10 threads)
     - -73.8 (global route)
     - -5,691.7 (repair's figure)
     - -26.6 (global route)
     - 0
     - 6,833 after iteration 2
     -
     - r20_cluster_route.rst
   * - r21
     - esc_cluster
     - 007d56a
     - detailed route of r20's global route to the end (10 threads, 5 h 17 min, 47,119 MB); final stage stopped on floating VDD pieces (PSM-0069); SS timing read on its extraction
     - -153.1 (extracted, SS)
     - -185,413 (3,801 endpoints)
     - -5.9 (SS; FF not read)
     - 0
     - 218
     -
     - r21_cluster_routed.rst, r21_cluster_routed_timing.rst
   * - r22
     - esc_cluster
     - e980e62 (placement, tree and guides of r20)
     - r20's global route with the grid's floating pads removed and the H-tree rule at default width (variant ``update``), detailed route (12 threads, 2 h 40 min, 42,373 MB), GDS; layout and timing checks of sign-off
     -
     -
     -
     - 0
     - 0
     -
     - r22_cluster_update_route.rst
   * - r23
     - esc_cluster
     - 72bde31
     - revised feeder RTL: synthesis, placement, clock tree, global route with repair (3 threads)
     - -89.6 (tree), -38.3 (global route)
     - -2,681.7 (global route, 185 endpoints)
     - -4.4 (tree), -25.9 (global route)
     - 0
     -
     -
     - r23_cluster_feeder_revision.rst
   * - r24
     - esc_cluster
     - 97b44a7
     - revised feeder with the field input register: synthesis, placement, clock tree, global route with repair (6 threads)
     - -0.9 (tree), -36.2 (global route)
     - -1,040.8 (global route, 111 endpoints)
     - -36.8 (tree), -50.1 (global route)
     - 0
     -
     -
     - r24_cluster_port_register.rst
   * - r25
     - esc_cluster
     - 97b44a7 (RTL), 68b43c3 (clock script), 1e063c8 (ECO)
     - r24's placement: clock tree, global route, detailed route (12 threads, 2 h 14 min, 41,230 MB), GDS; flavour-swap ECO; sign-off, flat timing, scan shift and four-state run
     - -94.8 (routed), -37.9 (ECO)
     - -26,262 (routed), -256.5 (ECO, 34 endpoints)
     - -33.7 (ECO, FF, 307 endpoints)
     - 0
     - 0
     -
     - r25_cluster_revised_route.rst
   * - r26
     - esc_cluster
     - 50c4216 and an unmerged change of the material lookup
     - two material entries per half, both offered to the half's packet builders: synthesis, placement, clock tree, global route with repair (3 threads); not adopted
     - -107.0 (tree), -123.4 (global route)
     - -8,086.6 (global route)
     - -5.6 (tree), -49.7 (global route)
     - 13
     -
     -
     - r26_cluster_relay_trial.rst
   * - r27
     - esc_cluster
     - cfe76cb
     - buffer ECO on r25's flavour-swapped top (variant eco_buffer): 696 slew and 512 hold buffers and two clock moves; the detailed route of the changed nets stopped in its second iteration; r25's eco variant timed with the false path through res_valid
     - -14.1 (r25 eco, sign-off); -0.7 (ECO session, unrouted)
     - -121.3 (r25 eco, sign-off)
     - -33.7 (r25 eco, FF); +8.0 (ECO session, FF)
     -
     - 78,396 after the first sweep
     -
     - r27_cluster_buffer_eco.rst
   * - r28
     - esc_cluster
     - 7c96bf2
     - r27's buffer ECO placement routed in full (variant eco_buffer: every wire taken up, new global and detailed route); sign-off timing; a last buffer round with FF first (variant eco_final, 97a2bdb), whose route among the kept wires was stopped at the session's end
     - -94.3 (sign-off)
     - -7,087 (sign-off)
     - -15.0 (sign-off, FF)
     - 0
     - 2 after 20 iterations
     -
     - r28_cluster_buffer_reroute.rst
   * - r29
     - esc_tile, esc_cluster
     - fc969fc to 226d844
     - both levels rebuilt from an empty build folder; the tile as in r15, with sign-off; the top with the row slice's echo fix, with the repairs moved to global route (channel leads for every load beyond a tile, hold with a buffer bound, slew with a 20% margin, two clock moves), routed, flavour-swap ECO, whole sign-off run, flat timing, scan, four-state, targets
     - -15.6 (eco, sign-off); -71.6 (before the ECO); -8.8 (global route)
     - -84.7 (eco, sign-off)
     - -26.8 (eco, sign-off, FF); -12.6 (global route, both corners)
     - 0
     - 0 after 8 iterations (53,751 in the first)
     -
     - r29_cluster_echo_fix.rst
