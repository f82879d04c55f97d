r17: the top routed in full, and its first complete sign-off run
================================================================

This run takes run r16's placed top and clock tree (commit e843f80; the RTL,
synthesis, placement and clock-tree stages are unchanged, so ``make`` kept
their databases) through a new global-route step (commit c2c85fe) and a
detailed route of up to 20 iterations, to a final database, a GDS and a
sign-off run of every check.

Global route
------------

Two changes went into ``flow/esc_cluster/global_route.tcl``:

- A two-pin net whose driver and load lie in the channels on either side of
  a tile, within its width, gets two buffers in the column beside the tile,
  so that its wire runs down the column and not across the tile. Run r16's
  overflow of 356 was two such nets, between long-wire buffers in the
  channels above and below tile 2, routed across the tile on M3. 66 nets were
  led in all (34 of them by the new rule); 117 crossing nets with several
  loads are left to the router, as before.
- After routing, the step repairs slew and capacitance (``repair_design``)
  and the worst fifth of the setup endpoints in up to five passes, on the
  global route's parasitics, with incremental global routing after each.

Hold repair at this point was tried in a separate variant of the same step
and stopped: 5,712 endpoints missed the flow's 15 ps hold margin and the
repair inserted about 100 buffers a minute (516 buffers and TNS from -38.3 to
-32.5 ns in the first five minutes). Hold is left to the routed database.

Each variant ran from the same clock-tree database on 6 or 8 threads, beside
one other; the one without repair is the reference of the first column.

=====================================  ===============  ===============  ===============
figure (SS, global-route parasitics)   run r16          routed only      with repair
=====================================  ===============  ===============  ===============
nets led beside or under a tile        1                66               66
overflow                               356              7                7
setup WNS (ps)                         -336.5           -202.5           -156.6
setup endpoints below 0                not read         6,334            1,123
setup TNS over endpoints (ns)          not read         -282.2           -18.3
hold WNS (ps)                          -127.7           -132.7           -132.7
step time (minutes)                    12               13               24
=====================================  ===============  ===============  ===============

The setup repair resized 1,338 cells (1,089 of them to a faster threshold
flavour), inserted 79 buffers and 252 slew buffers, cloned 13 gates and
removed 28 buffers. The overflow that is left, 7 in all, lies on M4 to M7;
the report names one gcell on the feeder column (28.5, 283.9 um) with no
capacity.

Clock skew is the cause
-----------------------

The worst setup path at global route before repair runs inside the material
lookup, from ``slot_entry[5]`` to ``slot_entry[226]``: 790 ps of logic,
launched at 843 ps and captured at 618 ps, so that 225 ps of the 1,000 ps
period go to skew. The clock arrivals at the top's 23,455 register clock pins
after the tree (slow corner, parasitics estimated from placement, read with
the stage's own libraries) spread from 625 to 880 ps around a mean of 695 ps:

=============  ===========
arrival (ps)   registers
=============  ===========
625 to 650     990
650 to 675     5,585
675 to 700     5,094
700 to 725     7,499
725 to 750     2,410
750 to 775     1,573
775 and later  115
=============  ===========

The register-port flops (82, on ``reg_clk``, at 175 to 192 ps) are left out
of the table. The latest leaves are the registers that the tile-register
step placed beside the tiles (``busy_seen`` at 770 to 880 ps, ``tile_clk_en``
at 769 to 819 ps), which the tree reaches through long single wires, and the
gated branches of row slice 0 and packer 0 (796 to 804 ps). The path to
``slot_entry[5]`` passes through 9 delay buffers that the tree builder added
to balance the gate sinks against the slowest branch. Sign-off's port-skew
check holds every register on a port path within 50 ps of the mean (5% of
the period), and nearly all of the top's registers are on such a path, so
the spread above is what run r16 failed there (132.4 ps at SS). Closing the
top's timing needs the tree balanced within about 50 ps; neither the global
route nor the repair can do that.

Detailed route
--------------

The detailed route ran with its committed settings (``make cluster-route
NUM_CORES=12``, up to 20 iterations counted from 0) with nothing else on the
machine, and took 2 hours 6 minutes at a peak of 47.6 GB of the machine's 47
(the page cache gave way): pin access 3 minutes, then

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          55,017      30.7
1          7,502       39.1
2          5,241       21.6
3          180         11.7
4          37          short
5 to 20    25 to 28    under 1 each
=========  ==========  =========

The 25 that are left all lie where ``op_data`` wires reach the tiles' west
edges (x = 87.4 to 87.7 um), on every tile:

::

   Viol/Layer          M4     M5     M6
   Metal Spacing       19      1      3
   Short                0      0      2

The final stage (extraction, fill, GDS with the tile's layout) then took 13
minutes.

.. image:: r17_cluster_routed.png
   :alt: The routed top, run r17

Sign-off
--------

Every check ran on the final database, in five runs side by side so that a
slow one could not hold up the others, each with its own output folder:
the main run (every check but routing, drc, rtl, gatesim and mutants, 3
threads, 52 minutes), routing (47 minutes), drc (38 minutes), rtl (14
minutes, started once the routing check had freed its memory) and gatesim
(36 minutes) with mutants (64 minutes; 2 of 2 items pass, the two survivors
of the earlier runs again). The tile's passing run of r15 is the levels check's reference.

=====================================  ============================================
check                                  run r17
=====================================  ============================================
passed                                 lock, design, bench, coverage,
                                       equiv, rtl (2 of 75,584 points rest on
                                       random cycles), structure, crossings,
                                       placement, macros, grid, power (370.6 mW in
                                       the workload at TT), parasitics, corners,
                                       sdc, constrained, exceptions, levels,
                                       gatesim
setup, func, SS / TT / FF              -269.7 / -62.9 / +32.4 ps (5,016 endpoints,
                                       -220.4 ns, at SS)
hold, func and shift, SS / TT / FF     -50.4 / -64.4 / -93.1 ps (231 / 772 / 1,908)
setup, shift, SS / TT / FF             +286.0 / +445.1 / +529.6 ps
clocks                                 port skew 166.2 ps at SS (limit 50),
                                       mean arrival 644.7 ps; clock slew 204.2 ps
                                       at TT on 3 pins (limit 60)
electrical                             1,099 pins over 320 ps at SS (worst 531)
ir                                     2.03% VDD, 2.30% VSS (limit 2%)
routing                                25 violations, 2 shorts to VDD
lvs                                    1 short (the same two nets to VDD)
drc                                    495 M6.W.2 and 148 V7.M7.EN.1 markers on
                                       481 of 2,403 windows, on the SRAM and feeder
                                       column
size                                   97,630 cells against 42,000
goals                                  cell interval 20.57 against 18.0
record                                 no row: the top does not pass
=====================================  ============================================

::

   fail setup/func/SS: -0.26968 ns (at least 0), u_feeder.u_matlookup.out_zero$_DFFE_PP_/QN
        to u_feeder.u_matlookup.north_data[80]$_DFFE_PP_/D; 5016 of 74941 endpoints miss, by 220.4 ns in all
   fail hold/func/FF: -0.09307 ns (at least 0), u_tile1/busy to u_ctrl.busy_seen[1]$_DFF_P_/D;
        1908 of 74935 endpoints miss, by 30.49 ns in all
   fail port_skew/func/SS/clk: 0.1662 ns (at most 0.05), u_ctrl.busy_seen[0]$_DFF_P_/CLK at 0.8109,
        mean 0.6447; 4363 of 23231 port registers over
   fail drop/VDD: 2.0309 % (at most 2), 14.2 mV at u_tile4 (162.567, 499.317)
   fail drop/VSS: 2.3021 % (at most 2), 16.1 mV at u_tile2_clock_buffer_5 (85.212, 275.94)
   fail rule/M6.W.2: 495 of 'Max. vertical width of M6 : 640nm' at (44.04, 644.54) in esc_cluster

Setup at SS came out 113 ps worse than at global route after repair
(-156.6 ps), against run r16's -388.6 on an unfinished route. The DRC
markers lie where the grid's straps cross the SRAM and feeder column and are
not yet traced to the shape that breaks the width rule. The shorts and
spacings are the router's leftovers at the tiles' west pins.

Flat timing and the project's own scripts
-----------------------------------------

``make flat-timing`` (both netlists with each copy's parasitics, four
sessions, 10 minutes) agrees with sign-off on setup (-269.7 ps at SS, 5,015
endpoints) and reads hold at -50.4 ps (SS) and -100.7 ps (FF, 2,301
endpoints) in ``func``, and -13.0 and -42.0 ps in ``shift``. Over every
register of both levels and the SRAM clock pins it reads 860.3 ps of
insertion (limit 595) and 264.5 ps of skew (limit 100), means of 644.7 ps
(top), 633.1 ps (tile registers, spread 76.0 ps) and 623.7 ps (SRAMs, spread
142.1 ps); 21 of 57 tile link figures are over their budget, mostly the
tiles' ``op_ready`` and result outputs (434 to 649 ps against 400).

``make dft`` on the final databases: the tile's two chains of 4,951 and the
top's chains 16 to 20 (88 to 5,808 registers) shift with the resets high and
low, chains 0 to 15 are traced to the tiles, and the four-state runs of the
tile and of the top (with the tile's final netlists) leave no control output
unknown after reset; the selftests fail their planted faults as they should.
``scripts/check_floorplan.tcl`` on the final database finds the floorplan
and the scan plan kept.

``make targets`` on the final netlists of both levels with their extracted
parasitics (44 minutes; gate-level build 18.8 minutes at 7.5 GB):

=====================================  =================  ==============
target                                 limit              run r17
=====================================  =================  ==============
SLVT share, both levels                35% at most        8.09%
flops behind clock gates               90% at least       99.20%
IR drop, tile plus top (VDD / VSS)     3%                 2.30% / 2.57%
wake-up at gate level                  4 cycles           1 cycle
operand isolation (velocity/stress)    under 20%          6.58%
idle power of full load                12% at most        2.44%
two-row pencil power of full load      40% at most        31.85%
=====================================  =================  ==============

Power windows (cells, TT, 99.63% of drivers annotated; the 9,255
unannotated and 3,703 partly annotated drivers are listed by the power
script): full load 8,196.5 to 13,442.5 ns of the workload run, 312.1 mW of
cells and 33.9 mW of SRAMs; idle 2,828.9 to 5,828.0 ns of the two-row run,
7.6 mW; two-row pencil 6,571.5 to 14,115.5 ns, 99.4 mW. The top has 20,386
SLVT cells of 140,238, after the global route's repair swapped 1,089 cells
to a faster threshold.
