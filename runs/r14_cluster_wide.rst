r14: the top on wider columns, with the tiles on clock chains of their own
=========================================================================

The top was synthesized and placed again from the RTL of commit d5ae2b2 (the
RTL of this record's commit), on the wider floorplan that run r13 called
for (``make cluster-place`` and ``make cluster-cts`` on 8 threads with the
flow of commit dadd491, ``make cluster-grt`` on 8 threads with that of
commit df16506, ``make cluster-route`` on 14 threads). The tile views are
those of run r04.

Placement
---------

=====================================  ===========  ===========
figure                                 run r08      this run
=====================================  ===========  ===========
die (um)                               240.5 x 886.4  268.0 x 886.4
feeder / write-back column (um)        36.2 / 18.0  51.7 / 30.0
cells after synthesis                  107,269      108,044
WNS before setup repair (ps)           -232         -160.1
WNS after setup repair (ps)            -12.2        -23.7
TNS after setup repair (ps)            -92.5        -1,710.9
=====================================  ===========  ===========

A global route of this placement alone (as in run r13, 4 threads, 5 minutes)
left an overflow of 1,053 against 55,202, all of it on M2 and all of it on
four nets, each the 150 um crossing over a tile (tiles 2 to 5) from a
repair buffer beside the tile's ``busy`` pin on its east edge to its
``u_ctrl.busy_seen`` register, which the placer put on the tile's west side:

::

   M2             2597382        496873           19.13%             1 /  0 / 1052
   M3             3511271       1599403           45.55%             0 /  0 /  0
   M5             2797770       1192583           42.63%             0 /  1 /  1
   Total         15828716       4408683           27.85%             1 /  1 / 1053

Clock tree
----------

The tile clock pins were taken off the clock net before the tree, like the
SRAMs', and each tile got a chain from the clock port (``clock.tcl``). The
first padding stage beside a pin also drives the wire into the tile and adds
about 45 ps, the later ones about 33 ps, so a second pass adds what the first
left short:

::

   [INFO FLW-0976] top flops at 737.4 ps on average, tile latency 244.9 ps, tile pins aimed at 492.5 ps
   [INFO FLW-0975] u_tile0: 5 column stages to 326.3 ps, 4 padding stages of 46.6 ps
   [INFO FLW-0975] u_tile3: 1 column stages to 118.6 ps, 9 padding stages of 43.9 ps
   [INFO FLW-0973] u_tile3: 4 more padding stages of 33.2 ps
   [INFO FLW-0974] u_tile0 clock pin 469.4 ps, its registers about 714.3 ps against 737.4 ps
   [INFO FLW-0974] u_tile3 clock pin 452.1 ps, its registers about 697.0 ps against 737.4 ps
   [INFO FLW-0974] u_tile7 clock pin 469.3 ps, its registers about 714.1 ps against 737.4 ps

The tiles' registers now land 15 to 40 ps ahead of the top's mean, against
run r10's tiles, about 150 ps ahead of registers at 875 to 1,025 ps. The
register tree itself, with no tile to balance to, still reaches the top's
flops at 737 ps on average: the tree builder treats 128 of the clock gates
and clones as macro sinks and builds a seven-level tree to them, with 545 um
of wire from the root to a sink on average, ahead of each gate's own tree. The 595 ps insertion limit is missed
by about 140 ps at the top's flops and by about 120 ps at the tiles'.

=====================================  ==============  ==============
figure at SS, estimated parasitics     run r10 tree 3  this run
=====================================  ==============  ==============
clock gate clones                      81              64
top flops, clock arrival (ps)          875 to 1,025    737.4 mean
tile registers (pin + 244.9 ps)        805 to 886      697 to 722
SRAM clock pins (ps)                   not kept        667 to 768
setup WNS after setup repair (ps)      -244.5          -238.2
setup TNS after setup repair (ps)      not kept        -76,748.9
hold endpoints before hold repair      14,421          13,220
hold buffers                           17,362          14,635
hold WNS after repair (ps)             -189.2 (FF)     -138.5 (SS), -92.0 (FF)
=====================================  ==============  ==============

The worst setup paths end at the write-back queue of tile 0, the southern
end of the column: its control and entry gates' enables come from the
output selector at mid-height, about 400 um away, and miss by 150 to 238 ps.
The worst hold paths left are scan inputs of the free-running control
registers (``u_ctrl.tile_rst_n``, ``tile_clk_en``, ``busy_seen``,
``u_feeder.u_activity``), which the repair could not mend (RSZ-0064). They
are clocked about 300 ps earlier than the gated registers that feed their
scan inputs.

.. image:: r14_cluster_cts.png
   :alt: The top after its clock tree: SRAM column (west), feeder column, tile column and write-back column

Global route
------------

The flow's global-route step routed once with ``-allow_congestion`` and then
again incrementally, which stopped on the overflow left (34 minutes):

::

   M2             2597273        544372           20.96%             1 /  0 / 789
   M4             2633845        424672           16.12%             1 /  0 / 264
   M5             2797770       1206747           43.13%             0 /  3 /  6
   M7             2158801        609784           28.25%             0 /  1 /  1
   Total         15828607       4577953           28.92%             2 /  4 / 1060
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

1,052 of it was the four ``busy_seen`` nets of the placement's probe, still
over the tiles after ten iterations. The top's own global-route step
(``flow/esc_cluster/global_route.tcl``) now leads every two-pin net whose
ends lie on opposite sides of a tile through the nearer channel, with a
BUFx4 at each end of the channel, and then routes once:

::

   [INFO FLW-0962] net52962: led through the channel at 331.2 um
   [INFO FLW-0962] net52807: led through the channel at 443.3 um
   [INFO FLW-0962] net52713: led through the channel at 667.6 um
   [INFO FLW-0962] net52784: led through the channel at 443.3 um
   [INFO FLW-0963] 4 nets led through channels, 1 crossing nets with several loads left
   Total         15828607       4532616           28.64%             0 /  0 /  0
   worst slack max -300.5
   worst slack min -144.9

The global route has no overflow (21 minutes on 8 threads). The slack figures
are on global-route parasitics with both corners loaded. Detailed routing was
started from here although setup is 300 ps short, to find every class of
violation of a routed top.

Detailed route
--------------

``make cluster-route`` on 14 threads, at most 20 iterations. Pin access took
about 7 minutes, and the first iteration 62 minutes, at a peak of 46 GB of
the machine's 47:

::

   [INFO DRT-0199]   Number of violations = 51728.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    378      0   1553      0     29      0     52      0
   EOL                  0      0   2713      0    751      0    276      0     67      0     13      0      6
   Metal Spacing      138      0   1135      0   2358      0    407      0    602      0     64      0     39
   Recheck             15      0   6283      0   4122      0   1793      0    550      0     65      0      6
   Short                0      1   4052    185   1948     35    277    203   1470      4     27      1     19
   eolKeepOut           0      0  15873      0   2474      0   1191      0    480      0     33      0     36
   Total wire length = 2607113 um.

Most of the violations are on M2 and M3, among the standard cells' pins. The
second iteration had started when the run was stopped with the session, so
the top has no routed database, DRC count or GDS from this run. The next run
starts from this global route (``5_1_grt.odb``); on this machine a detailed
route of the top needs more than the hour and a half that was left, and
about 46 GB, so nothing else can run beside it.

The tile's slew ECO, a fourth attempt
-------------------------------------

Beside the top's placement, the tile's ECO stage (``make tile-eco``, 4
threads) was run with a split of the two nets that sign-off reports instead
of the stock repair: the 115 loads of ``place3885`` among four BUFx6f and the
79 of ``place3282`` among three, each placed at the centre of its loads by
k-means on their positions (``ECO_SPLIT`` in ``flow/lib/eco.tcl``). No other
net changed, and the report of slew violators after the split listed none:

::

   [INFO FLW-0982] ECO split: 29 loads of net3884 behind eco_split_place3885_0 at 24.50 50.28 um
   [INFO FLW-0982] ECO split: 18 loads of net3281 behind eco_split_place3282_0 at 82.84 54.87 um
   [INFO FLW-0992] ECO: 7 cells changed, 5014 wires of 2892 cells taken up for routing again
   [ERROR DRT-1231] Pin u_valreg.value\[245\]$_DFFE_PP_/SE does not have access point

Incremental detailed routing stopped with DRT-1231 on the same pin as in run
r09, 60% into its first iteration. That flop sits at (103.5, 32.9) um, more
than 20 um from every new cell, and is on none of the changed nets, so the
error does not come from the repair. The split is off again, and the ECO was
run once more with its renaming only, as in run r06, since its script had
changed; its views were written again, one corner a session.

