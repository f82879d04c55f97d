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

Sign-off checks
---------------

The layout and timing checks of ``signoff run`` were run on the variant
``update`` in two runs beside each other (``--only`` with 4 and 3 jobs), so
the verdict is SIGNOFF PARTIAL; the function checks were not run on this
database, whose feeder RTL has since been revised. The layout run took
2 h 4 min at 25.0 GB resident (the kit's deck over 481 sampled windows was
most of it), the timing run 41 min at 3.9 GB. DRC passes: the markers of
r17's two grid rules are gone, and the 137,529 markers that lie in the 17
rules stock blocks also break are not judged.

==============================  =================================  ===============================
check                           r22                                r17
==============================  =================================  ===============================
routing                         pass (58 min)                      25 violations
lvs                             pass                               1 short at the tiles' west pins
drc (481 of 2,403 windows)      pass                               643 markers in two grid rules
grid                            fail: 82 supply pins on no net     pass
ir (TT)                         VDD 2.55%, VSS 1.84% (see below)   2.03%, 2.30%
placement, macros, power        pass (371.99 mW)                   macros and power pass (370.6 mW)
size, equiv, structure          pass                               size and equiv pass
parasitics, corners, sdc        pass                               parasitics and sdc pass
constrained, exceptions, levels pass                               pass
setup, SS / TT / FF             -147.2 / +38.8 / +137.9 ps         -269.7 / -62.9 / +32.4 ps
hold, SS / TT / FF              -0.5 / -18.0 / -29.0 ps            -50.4 / -64.4 / -93.1 ps
setup endpoints missing (SS)    3,876 of 75,291                    5,016 of 74,941
port skew (SS)                  42.2 ps (limit 50), pass           166.2 ps
clock latency, skew (SS)        527.2 ps, 78.6 ps                  644.7 ps mean
clock slew (TT)                 63.1 ps on 2 pins (limit 60)       204.2 ps on 3 pins
slew over 320 ps, SS/TT/FF      1,314 / 966 / 1,674 pins           1,099 / 816 / 1,257 pins
==============================  =================================  ===============================

::

   FAIL  grid         6 of 7 items passed, 568 s
           fail pins: 82 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_stub_7/VDD, clock_stub_7/VSS, ...
   ERROR ir           0 of 1 items passed, 730 s
           error run: the current of clock_stub_7, clock_stub_6, clock_stub_4 and 38 more cannot be counted, since their supply pins are on no supply net
   OPEN  slack        29 of 36 items passed, 950 s
           fail setup/func/SS: -0.14725 ns (at least 0), u_regfile.address[2]$_DFFE_PP_/QN to u_feeder.u_matlookup.stage_rdata[22]$_SDFF_PP0_/D; 3876 of 75291 endpoints miss, by 184.2 ns in all

The H-tree's 41 buffers have their supply pins on no net in the database.
The clock script makes them dont_touch, and ``global_connect`` leaves such
instances alone, so this has been true since the H-tree was introduced
(r19); the cells still sit on the rails, so the layout is connected, and
LVS passes. The clock script now connects their supplies when it makes them
(commit 68b43c3). To read the drop, a copy of r22's database with those 82
pins connected (variant ``update_supply``; a throwaway odb edit, not part of
the flow) was judged by ``grid`` and ``ir``: ``grid`` passes, and the drop
at the sign-off's typical corner is 2.55% on VDD, over the 2.5% limit, at a
leaf clock buffer of packet builder 3 beside the tile column, and 1.84% on
VSS at tile 7. The grid changes after r17 (stacks kept to eight rows, the
M5 pairs moved clear of the tiles' pins) and the H-tree's buffers are the
candidates for the rise from r17's 2.03%; they were not separated.

The setup misses at SS are the feeder-column paths of r21's record, now
3,876 endpoints at -147.2 ps (r21: 3,801 at -153.1 ps in the flow's own
timing session); hold has no repair after routing, because the ECO stage
was not run on this database. The port skew now passes (42.2 ps), which the
H-tree was built for.

Flat timing
-----------

``scripts/flat_timing.sh`` read both levels' final netlists and extractions
(the tile's ECO variant and r22), one sta session a mode and corner, two at
a time (11 min 27 s):

==============================  ===================  ===================
figure (SS unless named)        r22                  r17
==============================  ===================  ===================
setup, func                     -147.2 ps            -269.7 ps
hold, func, SS / FF             -0.5 / -29.0 ps      -50.4 / -100.7 ps
hold, shift, SS / FF            +20.3 / -6.3 ps      -13.0 / -42.0 ps
clock insertion, latest         602.0 ps (595)       860.3 ps
clock skew, both levels         97.7 ps (100)        264.5 ps
top registers, mean / spread    527.2 / 83.7 ps
tile registers, mean / spread   525.0 / 45.9 ps
SRAM clock pins, mean           496.7 ps
link figures over budget        21 of 57             21 of 57
==============================  ===================  ===================

The H-tree brings both levels' registers within 97.7 ps of each other and
their latest arrival to 7 ps over the 595 ps of the requirements. The link
figures over budget are ``op_ready`` on all eight tiles (446.9 to 542.1 ps
against 400), ``res_out`` on all eight (629.9 to 702.9 ps against 400),
``res_ready`` on three and ``op_in`` on two, the same classes as r19's
flat timing found with placement parasitics; their cause in r22 was not
analysed.

Not run
-------

The function checks (bench, coverage, mutants, gatesim, rtl, crossings)
were not run on r22, whose RTL is the feeder before its revision; the ECO
stage, scan shift, the four-state run, the target checks and the hand-off
views were not run on it either.
