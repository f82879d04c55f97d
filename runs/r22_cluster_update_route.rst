r22: r20's global route routed again with the grid and tree rule fixed
======================================================================

Run r21 stopped in its final stage on six floating pads of VDD and left 218
router violations on the H-tree's illegal widths. Both causes were fixed in
the scripts (commits a865357 and e980e62), which would have rerun the top
from its floorplan. To save that hour, ``make cluster-update``
(``flow/esc_cluster/grt_update.tcl``) took r20's global-route database,
removed the nine pads that the grid script now removes with their stacks,
set the H-tree's rule ``clock_trunk`` to the default width on every layer
(spacing still doubled from M4 up), and wrote the result as the flow variant
``update``, which was then routed, finished and judged. Placement, trees and
guides are r20's. The guides were made for the wider rule and reserve more
room than the rule now takes. The RTL and netlist are those of commit
e980e62, before the feeder's revision (run r23).

::

   [INFO FLW-0044] removed 9 floating pads; clock_trunk width set to the default on 7 layers

Detailed route
--------------

Twelve threads (``NUM_CORES=12``), with jemalloc. The route converged in six
iterations and stopped with no violation.

=========  ===================  ============  ==========================
iteration  r22 violations       r22 time      r21 (10 threads, glibc)
=========  ===================  ============  ==========================
0          54,574               39 min 20 s   58,151, 51 min 57 s
1          8,227                61 min 31 s   9,084, 76 min 41 s
2          5,855                36 min 31 s   6,833, 45 min 50 s
3          234                  17 min 40 s   860, 23 min 54 s
4          9                    4 min 28 s    479, 6 min 50 s
5          0                    40 s          403; 218 after iteration 19
=========  ===================  ============  ==========================

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 28:57:35, elapsed time = 02:40:17, memory = 5235.70 (MB), peak = 42372.99 (MB)
   Elapsed time: 2:45:12[h:]min:sec. CPU time: user 102529.07 sys 3990.38 (1074%). Peak memory: 43389944KB.

The route took 2 h 40 min (r21: 5 h 17 min) and peaked at 42,373 MB by the
router's count and 43.4 GB resident (r21: 47,119 MB and 48.3 GB). Under
jemalloc the router's resident memory rose and fell with each batch of
clips, between about 8 and 42 GB in iteration 0, where glibc held it near
its peak. The run shared the machine with other work (three to six cores),
so its times are not a clean comparison of thread counts. The lowest free
memory seen in one-minute samples was 3.3 GB.

Final stage
-----------

The report step's connectivity check now passes::

   [INFO PSM-0040] All shapes on net VDD are connected.

The flow's own drop analysis in the report step reads 9.53% on VDD at SS
(0.57 V worst of 0.63 V, 291 mW). That is the flow's analysis at SS with the
flow's layer resistances; sign-off's ``ir`` check feeds the grid at the
block's M9 pins, at its own corner and with the kit's resistances, and its
figure is the one judged (below). No flow figure of r17 was looked up, so
the two runs cannot be compared on it.

.. image:: r22_cluster_routed.png
   :alt: The routed top, run r22

The picture was made from the final database (``6_final.odb``) with
``scripts/layout_picture.tcl``.
