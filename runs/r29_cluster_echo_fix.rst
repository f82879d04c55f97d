r29: the row slice's echo fix, laid out anew and routed
=======================================================

The row slice's column write no longer clears a waiting echo (commit
d1e6630, design review F14), and the functional scan constraints bound the
scan ports into the ``reg_clk`` registers by one shift period (commit
5a531ae, review R22). Both change the top, so it is laid out anew. The
build folder of this machine was empty, so both levels were built from the
committed files: ``make tile-views`` on 12 threads, ``make tile-eco-views``
on 6, then ``make cluster-grt`` on 8, ``make cluster-final`` on 12 and
``make cluster-eco`` on 4. The global route step also gained the hold
repair, the slew margin and the two clock moves that the buffer ECOs of
runs r27 and r28 could not route (Specification, "Closure repairs"). The
routed top has zero router violations; after its flavour-swap ECO its
whole sign-off run fails on slack, clocks and electrical, with smaller
misses than r25's.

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

Detailed route and final stage
------------------------------

The detailed route of ``5_1_grt.odb`` ran with ``make cluster-final
NUM_CORES=12`` (jemalloc), alone on the machine. An earlier start of the
same route, stopped during its second iteration, had the same first
iteration to the count, so the route repeats at a fixed thread count:

=====================================  ====================  ====================
figure                                 r29                   r25
=====================================  ====================  ====================
router violations by iteration         53,751, 7,989,        54,213, 8,343,
                                       5,817, 224, 9, 6,     5,759, 221, 5, 0
                                       6, 0
detailed route step, 12 threads        2 h 41 min            2 h 14 min
router peak (jemalloc)                 41,462 MB             41,230 MB
final stage                            14 min                14 min
final report, setup (before the ECO)   -71.6 ps              -94.8 ps
final report, slew pins                161                   1,204
=====================================  ====================  ====================

``make check-htree`` passes on the final database of the ECO variant: the 41
H-tree buffers are where the clock stage put them::

   H-tree buffers: 41 in the reference, 41 now, 0 misses
   PASS: the H-tree is as the clock script placed it

.. image:: r29_cluster_routed.png
   :alt: The routed top of run r29, after the flavour-swap ECO

The picture was made from the ECO variant's ``6_final.odb`` with
``scripts/layout_picture.tcl``.

Sign-off timing before the ECO
------------------------------

``signoff run --only corners,parasitics,slack,clocks,electrical -D
variant=base`` (3 jobs, beside the ECO; 40 min) read the routed database
before the ECO:

==============================  ==========================  ==========================
figure                          r29, before the ECO         r25, before the ECO
==============================  ==========================  ==========================
setup, SS, func                 -71.6 ps, 744 endpoints     -94.8 ps
hold, SS / TT / FF, func        -23.5 / -23.3 / -30.7 ps    -8.9 / -22.3 / -35.4 ps
hold endpoints at FF, func      243 (-1.99 ns)              not recorded
slew pins, SS / TT / FF         161 / 75 / 109              1,173 / 918 / 1,400 (after
                                                            the ECO)
port skew, SS                   41.3 ps (limit 50), pass    59.2 ps, fail
clock slew, TT                  89.4 ps on 1 pin (limit     112.6 ps on 3 pins
                                60), u_ctrl.u_reg_reset.q
==============================  ==========================  ==========================

The worst setup class is again the material relay, ``south_data`` from
``south_row[0]``. Port skew now passes; r25's worst port register,
``u_ctrl.reset_root``, is one of the two registers that the flow now moves
before the global route. The
one clock slew miss left is the register after the one that was moved, the
``reg_clk`` reset synchronizer's output stage ``u_ctrl.u_reg_reset.q``.

The ECO
-------

``make cluster-eco NUM_CORES=4`` (flavour swaps only, 21 min, 6.8 GB)::

   [INFO FLW-0981] ECO setup round 1: 744 endpoints, 1632 cells to SL, 4 back for hold
   [INFO FLW-0981] ECO setup round 2: 19 endpoints, 7 cells to SL, 0 back for hold
   [INFO FLW-0982] ECO hold round 1: 470 endpoints, 445 cells slower, 0 refused for setup
   [INFO FLW-0982] ECO hold round 2: 237 endpoints, 16 cells slower, 0 refused for setup
   [INFO FLW-0982] ECO hold round 3: 222 endpoints, 0 cells slower, 0 refused for setup
   [INFO FLW-0983] ECO: 1635 cells to SL for setup (4 back for hold), 461 flavour steps for hold

The session's own figures after the swaps read wrong, as in r25 (setup
-980.9 ps at SS, -2,046.5 ps in all), so the variant is judged by sign-off; its
final report gives -15.6 ps of setup and 155 slew pins.

Sign-off
--------

A whole ``signoff run signoff/esc_cluster.toml -j 4`` of the ECO variant
(commit 226d844, whose flow and constraints are those of the layout) ran
beside the timing run before the ECO and the scan, flat-timing, target and
hand-off runs, each of which had its out-of-memory score raised so that the
kernel would stop them first (it stopped a Verilator build and one hand-off
corner, which were run again). Its checks, summarised from its log::

   PASS  lvs, routing (6 of 6), grid, ir (VDD 2.16%, VSS 1.84%), placement,
         macros, power, size, design, structure, equiv, rtl, crossings,
         gatesim, bench, coverage, mutants, parasitics, corners, sdc,
         constrained, exceptions
   OPEN  slack (29 of 36), clocks (14 of 16), electrical (7 of 13)
   PASS  drc (481 of the die's 2,403 windows), levels, goals
   OPEN  record (no top has passed)
   SIGNOFF OPEN esc_cluster (not signed off): 26 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The whole run took 2 h 37 min.

==============================  ==========================  ==========================
figure                          r29, ECO                    r25, ECO
==============================  ==========================  ==========================
setup, SS, func                 -15.6 ps, 8 endpoints       -14.1 ps, 26 endpoints
                                (-0.08 ns)                  (-0.12 ns)
hold, SS / TT / FF, func        -10.1 / -16.6 / -26.8 ps    pass / -19.1 / -33.7 ps
hold endpoints, SS / TT / FF    25 / 27 / 175 (-1.42 ns)    - / 42 / 307 (-2.88 ns)
hold, FF, shift                 -26.8 ps, 151 endpoints     not recorded
slew pins, SS / TT / FF         155 / 75 / 108              1,173 / 918 / 1,400
port skew, SS                   41.3 ps, pass               59.2 ps, fail
clock slew, TT                  89.4 ps on 1 pin            112.6 ps on 3 pins
IR drop, VDD / VSS (TT)         2.16% / 1.84%               2.13% / 1.84%
==============================  ==========================  ==========================

The setup endpoints left are the material relay's ``south_data`` from
``south_row[0]``, the class that the relay's enable within a half gives
(README, open list). The hold endpoints by class, from sign-off's own
timing at FF in ``func``::

   146 u_feeder.u_ingress.input_data[*]/D   <- s_axis_tdata[*]
    13 u_feeder.u_matlookup.south_data[*]/SE <- scan_en
    11 u_feeder.u_matlookup.reserve_data[*]/SE <- scan_en
     1 u_feeder.u_ingress.input_user/D       <- s_axis_tuser
     4 others (2 from scan_in ports, 2 from scan-chain neighbours)

At SS and TT the misses are the same ``scan_en`` paths (23 and 24
endpoints). Neither class is on tile 4's result queue, where the hold
repair at global route stopped at its buffer bound; why the repair left
them short was not analysed. The slew pins are on long nets of the feeder
column (worst ``place36293/A``, 431.8 ps at SS), and the clock slew miss is
one leaf wire of ``reg_clk``.

Flat timing
-----------

``scripts/flat_timing.sh --jobs 1`` on the final netlists and parasitics of
both levels (the tile's ECO variant and r29's ECO variant), beside the
sign-off run (21 min):

==============================  ===================  ===================
figure (SS unless named)        r29, ECO             r25, ECO
==============================  ===================  ===================
setup, func                     -31.5 ps, 160        -39.8 ps, 151
hold, func, SS / FF             -13.7 / -34.4 ps     +5.5 / -41.3 ps
hold endpoints, func, FF        266 (-3.10 ns)       350 (-4.63 ns)
hold, shift, SS / FF            +3.4 / -20.5 ps      +19.3 / -21.4 ps
insertion (limit 595 ps)        600.4 ps             619.1 ps
skew (limit 100 ps)             113.4 ps             140.5 ps
top registers, mean and spread  521.8, 85.9 ps       522.4, 101.3 ps
tile registers, mean, spread    519.1, 49.1 ps       519.4, 52.2 ps
SRAM clock pins, mean, spread   490.0, 70.3 ps       489.0, 79.1 ps
link figures over budget        16 of 57             18 of 57
==============================  ===================  ===================

The link figures over budget are ``op_ready`` on all eight tiles (to
580.3 ps against 400), ``res_out`` on four (to 774.2 ps against 400) and
``res_ready`` on four (to 432.4 ps against 300).

Scan shift and four-state reset
-------------------------------

``make dft`` on the ECO variant and the tile's final database passes every
step (11 min): the tile's two chains of 4,951 shift, the top's chains 16 to
19 (6,007 and 6,008 registers) and chain 20 (88 registers on ``reg_clk``)
shift with the resets held high and low, chains 0 to 15 are traced to the
tiles, and no control output of either level is unknown after reset. The
selftests report their planted faults.

Target checks
-------------

``make targets`` on the ECO variant and the tile's final database (37 min,
beside the sign-off run; a first try had its Verilator build stopped by the
out-of-memory killer and was run again):

==========================================  ==============  ==============
figure                                      r29             r25
==========================================  ==============  ==============
SLVT share, both levels (at most 35%)       6.71%           7.14%
gated flops (at least 90%)                  98.79%          98.79%
full load, standard cells                   313.9 mW        314.4 mW
idle between time steps (at most 12%)       3.20%           3.31%
two-row pencil (at most 40%)                32.38%          32.48%
operand isolation (under 20%)               6.58%           6.58%
wake-up at gate level (at most 4 cycles)    2 cycles        2 cycles
IR drop, tile plus top (at most 3%)         not computed    2.40%, 2.11%
==========================================  ==============  ==============

The step ``ir_drop_total`` failed, as in r25: it reads the report of the
sign-off folder, which the whole run writes only at its end, and that run
had not ended. Sign-off's own IR check on this database reads 2.16% on VDD
and 1.84% on VSS, and the tile 0.27%; their sum was not computed by the
script.

Hand-off views
--------------

``make handoff-views HANDOFF_RUN=r29`` wrote the views of both levels and
the pin table from the tile's ECO variant and r29's ECO variant (a first
try had its FF session of the cluster's flat view stopped by the
out-of-memory killer beside the sign-off run; run again, 32 min on 2
threads). ``make handoff HANDOFF_RUN=r29`` then added the power summary
and read every view back: ``READBACK PASS``. The figure that failed on r25,
the cluster view's late arrival of ``reg_rdata[0]``, reads 11.7 ps early
against flat timing at SS (r25: 20.3 ps), within the 15 ps allowed::

   late_reg_rdata[0]                      326.4     314.7   -11.7    15.0  PASS
   esc_cluster ss: PASS
   esc_cluster ff: PASS
   pin table: the database's pins match doc/integration_pins.rst: PASS
   READBACK PASS

The integration notes' figures and the power document were not updated
from these views before this record was written.

What was not run
----------------

The hold, slew and clock-slew misses were not repaired after the route: the
ECO stage adds no buffers (their detailed route among the kept wires did not
finish in r27 and r28). The causes of the two hold classes were not
analysed beyond their endpoints and startpoints. No clean-checkout ``make
signoff`` was run, and no release was made.
