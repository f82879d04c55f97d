r29: the row slice's echo fix, laid out anew to global route
============================================================

The row slice's column write no longer clears a waiting echo (commit
d1e6630, design review F14), and the functional scan constraints bound the
scan ports into the ``reg_clk`` registers by one shift period (commit
5a531ae, review R22). Both change the top, so it is laid out anew. The
build folder of this machine was empty, so both levels were built from the
committed files: ``make tile-views`` on 12 threads, ``make tile-eco-views``
on 6, then ``make cluster-grt`` on 8. The global route step also gained the
hold repair, the slew margin and the two clock moves that the buffer ECOs of
runs r27 and r28 could not route (Specification, "Closure repairs").

The tile
--------

The tile's RTL, constraints and flow are those of commit bc75e74, and it
came out as in run r15, to the count: 3 slew buffers in its ECO, 63,826
nets rerouted, 20,270 and 2,142 router violations after the first two
iterations and none at the end. A first whole ``signoff run`` of it (4
jobs, commit fc969fc) ran beside the top's global route; 27 checks passed,
and the ``rtl`` check's Yosys was ended by the kernel's out-of-memory killer
(exit -9). Run alone, ``rtl`` passed (26 min 13 s, 34.0 GB at its peak), and
a second whole run alone on the machine (commit 0109335, 30 min 2 s,
34.1 GB) passed with the figures of r18 and r20::

   SIGNOFF PASS esc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   setup_slack_ns=0.027621 hold_slack_ns=0.01288 clock_latency 264.0 ps port_skew 11.3 ps clock_skew 18.9 ps clock_slew 16.1 ps

The top to the clock tree
-------------------------

==========================================  ==============  ==============
SS, ``func``                                r24             r29
==========================================  ==============  ==============
cells after synthesis                       104,294         103,829
setup at placement, after repair            -0.2 ps         -1.6 ps
setup after the clock tree and repair       -0.9 ps         +0.1 ps
hold after the clock tree                   -36.8 ps        -10.0 ps
top flops' arrival after the tree           530 to 600 ps   510 to 590 ps
tile registers' arrival                     -               547.6 to 551.1 ps
==========================================  ==============  ==============

Global route
------------

The first trial left 526 overflow, 263 on M2 and 263 on M4, from two nets
that run straight over a tile at no capacity::

   Total         15837208       4302340           27.17%             2 /  0 / 526
   263     srcs: net:_023895_     (u_ctrl.busy_seen[6] to packer 6 and a buffer, over tile 6)
   263     srcs: net:net48333     (a buffer beside the write-back to two gates beside the feeder, over tile 5)

Each has two loads, and the step led only nets with one load through the
channels. With that overflow, the slew repair that follows ran at about
five drivers a second (3,000 of 137,871 in 9 minutes, where r27's trial
repaired the whole top in 315 s) and was stopped. The step now leads every
load beyond a tile, on any net, and leaves the loads on the driver's side on
the net (commit fc969fc): 98 load groups, 8 of them from nets with loads on
both sides, and no overflow::

   [INFO FLW-0963] 98 load groups led through channels, 8 of them from nets with loads on both sides
   Total         15837208       4263169           26.92%             0 /  0 /  0

The repairs on the global route's parasitics, second trial:

=======================================  ===================================
step                                     result
=======================================  ===================================
before repair                            setup -193.2 ps, hold -30.4 ps
slew and capacitance, 20% margin         633 slew and 4 capacitance
                                         violations, 1,019 buffers in 613
                                         nets, 46 resized, 1,136 s;
                                         setup -159.2 ps
setup, worst fifth of the endpoints      761 failing, 152 repaired: 6
                                         buffers, 468 resized (466 of them
                                         flavour swaps), 52 s
hold, 15 ps margin                       5,188 endpoints; -12.6 ps against
                                         the margin (+2.4 ps) from about
                                         iteration 580 and 951 buffers on
=======================================  ===================================

The hold repair then stayed on one endpoint of tile 4's result queue
(``u_writeback.gen_queue[4].u_queue.gen_entry[1].data[79]``), adding two
buffers an iteration without gain, and went past its bound of 600
iterations, which it does not obey. It was stopped at iteration 690 with
1,142 buffers. The bound is now the buffer count, 0.7% of the cells (commit
f821e28). The third trial reached that bound at 1,064 hold buffers, and the
repair's error there (RSZ-0060) ended the step without a database, so the
step now goes on after that error with the buffers inserted (commit
028f136).

The fourth trial (commit 028f136) ran the step to its end, 53 min on 8
threads: the same repairs as the second trial up to the hold repair, which
stopped at 1,064 buffers, then legalization and the incremental route::

   [INFO RSZ-0032] Inserted 1064 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0966] hold repair stopped at its buffer bound: RSZ-0060
   worst slack max -8.8
   worst slack min -12.6

=====================================  ==============  ==============
global route, after repair             r24             r29
=====================================  ==============  ==============
overflow                               0               0
setup, worst (both corners)            -36.2 ps        -8.8 ps
hold, worst (both corners)             -50.1 ps        -12.6 ps
hold repair                            none            1,064 buffers
slew repair                            no margin       20% margin,
                                                       1,019 buffers
=====================================  ==============  ==============

The setup paths left are the ingress's ``north_data`` (-8.8 ps), a packet
builder's region clock gate enable (-6.4 ps) and two packer queue bits
(-1.7 and -1.6 ps); the material relay's enable, the worst class of r24 and
r25, no longer heads the list. The hold paths left are tile 4's result
queue (``u_writeback.gen_queue[4]``, -12.6 to -1.8 ps), where the repair
stayed, and one scan input of packer 3 (-6.8 ps). The figures come from the
step's own session, with both corners loaded and the global route's
parasitics, so they are not sign-off's.

The scan bound of R22 is met at this stage. The ``reg_clk`` group's worst
paths are from ``scan_en`` to the scan enables of the ``reg_clk`` reset
synchronizer, which ``scan_en`` reaches 9.5 ns after the clock edge at SS,
592 ps within the 10 ns shift period; under the old ten cycles they had
50 ns. ``signoff run --early`` on the clock-tree database (commit 028f136)
passes ``sdc``, ``constrained`` and ``exceptions``, and every one of the 23
exceptions, the four new ones among them, matches a path.

.. image:: r29_cluster_grt.png
   :alt: The top of run r29 after global route

The picture was made from ``5_1_grt.odb`` with ``scripts/layout_picture.tcl``.

Detailed route, started
-----------------------

The detailed route of ``5_1_grt.odb`` (``make cluster-route``, 12 threads,
jemalloc) was started after the tile's sign-off run and stopped with the
work of this round, during its second iteration. Its first iteration
compares with r25's and r28's, so the 2,083 buffers added at global route
do not make the top harder to route::

   [INFO DRT-0199]   Number of violations = 53751.
   [INFO DRT-0267] cpu time = 06:27:24, elapsed time = 00:33:59, memory = 5436.54 (MB), peak = 41377.02 (MB)

(r25: 54,213 after 31 min 33 s; r28: 53,034 after 28 min 47 s.) The
route restarts from ``5_1_grt.odb``.

What was not run
----------------

The top of this RTL has no routed database, so no final stage, ECO,
sign-off, flat timing, scan, four-state, target or hand-off run was made on
it. The top's figures in the README that name r25 come from the RTL before
the fix.
