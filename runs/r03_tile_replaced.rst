r03: the smaller tile, synthesized and placed
============================================

The tile of r01 and r02 was four times the planned size, mostly in its operand
buffers (four rotating copies of 76 words) and 159 schedule value registers.
A second implementation of the tile, written against the same interface
specification, keeps one copy of each operand until its last scheduled read
and reuses value registers across the schedule. Its tables are written by hand
in ``esc_sched`` and the schedule check reads them from the RTL. It passes the
tile and cluster testbenches bit for bit, with the same workload figure (20.69
cycles a step against 20.63). A pencil of width 1 now takes 26.4 cycles a
step (19.0 before), and a change of pass costs up to two intervals. Neither
figure has a goal of its own, and the cause of the width-1 rate was not
analysed.

The run was made by ``make tile-place`` at the commit in the run table, on 8
threads.

::

   62216  7.8E+03 cells
   Chip area for module '\esc_tile': 7798.360860
   [INFO FLW-0001] cells 8520.2 um2 with 9902 scan flops, core 148.662 x 99.090 um
   [INFO FLW-0903] scan chain 0: 4951 registers
   [INFO FLW-0903] scan chain 1: 4951 registers
   [INFO RSZ-0098] No setup violations found
   worst slack max 39.4
   tns max 0.0

================================  ==================  ==================
figure                            old tile (r01/r02)  this run
================================  ==================  ==================
cells after synthesis             111,849             62,216
flip-flops                        18,706              9,902
cell area after synthesis (um2)   14,172              7,798
die (um)                          201.6 x 134.7       149.7 x 100.2
area after placement (um2)        15,502              8,441
WNS after placement at SS (ps)    -3.3                +39.4
TNS after placement at SS (ps)    -6.6                0
================================  ==================  ==================

The old tile's placement figures come from the flow of commit 3079e4d, which
repaired setup after detailed placement (-92.6 ps before the repair). This run
needed no repair.

The tile is now within 1.5 times the locked cell count (78,000), and eight
tiles with 12 um channels make a column of 885 um instead of 1,162 um. The
run used the ideal clock. Hold, the clock tree and routing were not part of
this run.

.. image:: r03_tile_placed.png
   :alt: The placed tile, 149.7 by 100.2 um, link pins on the west and east edges
