r28: the buffer ECO's placement routed in full
==============================================

Run r27 added 696 slew and 512 hold buffers and two clock moves to r25's
routed top (the flow variant ``eco_buffer``), but the incremental route of
the 2,500 changed cells did not converge. This run routes the ECO's
placement again as a whole: ``flow/esc_cluster/eco_reroute.tcl`` (commit
7c96bf2) takes up every signal and clock wire and every guide of the ECO's
database, routes the top globally with the settings of the top's global
route step, and the flow's own detailed route (20 iterations), fill and
finish steps follow. The commands are those of the Makefile rule of
``eco_buffer``, run from a script in the build folder, because the make
chain above this variant would first rebuild the swap variant ``eco``,
whose constraints changed after it was made (r27's false path). The ECO
database routed here is r27's, made with that false path.

Global route
------------

The first attempt read the database without its constraints, and the router
found no clock nets (``GRT-0019 Found 0 clock nets``), so the clock trees
would have left their layers; it was stopped after a minute. With the
constraints loaded::

   [INFO FLW-0990] ECO reroute: 139240 signal and clock nets, wires taken up on 129884, guides cleared on 8713
   [INFO FLW-0994] ECO reroute: 5104 nets of type CLOCK
   [INFO GRT-0019] Found 5104 clock nets.
   Total         15837098       4289186           27.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2730487 um
   [INFO GRT-0303] Global routing runtime = 00:02:58

No overflow; r25's global route of the same top before the ECO had
2,734,649 um and no overflow.

Detailed route
--------------

12 threads, under jemalloc, alone on the machine except for short timing
sessions of 2 threads:

=================  ==========================  ==========================
iteration          r28, ECO placement          r25, before the ECO
=================  ==========================  ==========================
0                  53,034 (28 min 47 s)        54,213 (31 min 33 s)
1                  8,033 (43 min 35 s)         8,343 (48 min 9 s)
2                  5,380 (25 min 23 s)         5,759 (30 min 59 s)
3                  222 (13 min 48 s)           221 (15 min 49 s)
4 and 5            21, 2                       0 after 6 iterations
6 to 19            2 in each (9 once)          -
whole step         1 h 56 min 4 s              2 h 14 min
router peak        41,509 MB                   41,230 MB
=================  ==========================  ==========================

The two violations left are shorts on M6 beside ``u_tile5``'s
``res_data[960]`` pin, against the tile's own shape and against
``res_data[977]``::

   violation type: Short
       srcs: inst:u_tile5 net:res_data\[960\]
       bbox = (237.3650, 571.9680) - (237.4380, 572.0000) on Layer M6
   violation type: Short
       srcs: net:res_data\[960\] net:res_data\[977\]
       bbox = (237.3650, 571.9680) - (237.6110, 572.0000) on Layer M6

They stayed through the last fifteen iterations. A short between two
signal nets fails LVS, so this database is not a sign-off candidate; the
next buffer round takes both nets up (below).

.. image:: r28_cluster_rerouted.png
   :alt: The rerouted top of run r28, with the tiles as abstracts

Sign-off timing
---------------

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the variant ``eco_buffer`` (3 jobs), against r25's swap variant with the
same constraints (r27):

==============================  ============================  ============================
figure                          r28, rerouted ECO             r25 eco (r27)
==============================  ============================  ============================
setup, SS func                  -94.3 ps, 229 endpoints,      -14.1 ps, 26 endpoints,
                                -7.09 ns                      -0.12 ns
hold, TT                        passes                        -19.1 ps (42 endpoints)
hold, FF                        -15.0 ps (50 endpoints,       -33.7 ps (307 endpoints,
                                -0.30 ns)                     -2.88 ns)
slew over 320 ps, SS/TT/FF      562 / 496 / 796 pins          1,173 / 918 / 1,400 pins
port skew at SS                 57.5 ps on 4 registers, the   59.2 ps on 5, the first
                                first                         ``u_ctrl.reset_root``
                                ``u_feeder.u_activity.``
                                ``slice_enable[3]``
clock slew at TT                94.3 ps on 2 pins, the first  112.6 ps on 3, the first
                                ``u_feeder.u_activity.``      ``u_ctrl.u_reg_reset.``
                                ``passes[12]``                ``stage1``
==============================  ============================  ============================

::

   OPEN  slack        33 of 36 items passed, 679 s
           fail setup/func/SS: -0.094311 ns (at least 0), u_feeder.u_matlookup.south_row[1]$_DFFE_PP_/QN
             to u_feeder.u_matlookup.south_data[443]$_DFFE_PP_/D; 229 of 77657 endpoints miss, by 7.087 ns in all
           fail hold/func/FF: -0.015047 ns (at least 0), u_tile4/res_data[115]
             to u_writeback.gen_queue[4].u_queue.gen_entry[1].data[115]$_DFF_P_/D; 50 of 77651 endpoints miss
   OPEN  electrical   7 of 13 items passed, 677 s
           fail slew/func/SS: 562 pins over; worst place47923/A 0.4434 ns (at most 0.32), place34773/A 0.4394 ns
           fail slew/func/FF: 796 pins over; worst place34773/A 0.4521 ns (at most 0.32), _146986_/B1 0.4518 ns

The two clock moves took ``reset_root`` and the first stage of the
``reg_clk`` synchronizer off both clock lists, but two registers of the
activity counters came onto them: their leaf wires were routed anew and
are now the longest. The run took 33 min 7 s and 3.9 GB.

The buffers halved the slew misses and took most of the hold misses away,
but setup is six times worse than before the ECO, and the ECO session had
read it at -0.7 ps. The worst path, read in a session of SS alone on the
final database and SPEF and on r25's swap variant (own script, same
constraints), is the material relay's enable within a half, as before, but
it now ends through a different select net::

   r28:  place33444/Y (BUFx10_SL) -> 64.2 ps of wire -> place33443 (BUFx10_SL, fanout 87, 64.8 fF)
         -> 95.0 ps of wire, slew 289 ps -> _158137_/B1 (AO22x1_R, 97.2 ps) -> south_data[443]   -94.3 ps
   r25:  place33445/Y -> _153189_ (AND2x6) -> place33158 -> rebuffer64299 -> clone64294
         -> _158140_/B1 (AO22x1_SL, 28.8 ps) -> south_data[443]                                 +10.7 ps

The select nets of the relay's output multiplexers each fan out to about 90
loads along the feeder column. Their new routes are longer than r25's,
and their far loads now see 290 ps edges, so the cells behind them (one of
them in the R flavour that the ECO's hold swaps chose) take three times as
long. The worst slew pins are of the same kind: ``place34773/A``, at the far
end of a BUFx5 driving 38 loads over 138 ps of wire, which was under the
limit in r25 on the same netlist. So the full reroute of a placement that
was repaired against the old routes loses on exactly the long nets that the
repairs relied on.

Two causes found in the ECO session
-----------------------------------

1. The session's slew repair cannot see a long route. It estimates the nets
   that it changes from Steiner trees of the placement, and it also judges
   each net that way when it decides whether to buffer it, while the count
   that it prints reads the extracted wires of the nets it left. A buffer
   round on this run's database (below) found 497 nets over the limit at
   FF, inserted 80 buffers and resized 13 cells, and still counted 764 of
   its 796 pins over.
2. The session's figures are exact only at its first corner, which links
   the design. On r25's swap variant, the SS-first session counted 365 pins
   over the slew limit at FF, where a session of FF alone and sign-off
   counted 1,400. ``ECO_CORNER_ORDER`` now puts a chosen corner first; in an
   FF-first session the FF hold figure (-15.0 ps) equals sign-off's.

A last buffer round
-------------------

The variant ``eco_final`` runs the same ECO session on this run's routed
database and SPEF, FF first, without the clock moves (``ECO_CLOCK_MOVES=0``,
since ``reset_root`` would otherwise climb one more level), with the two
nets of the router's shorts taken up (``ECO_ROUTER_DRC``), and routes the
changed nets among the kept wires with the router's own schedule
(``ECO_ROUTE_STOCK=1``, 8 threads)::

   [INFO FLW-0970] before ff: hold -15.0 -292.6 setup 181.4 0.0 max_slew 796
   [INFO RSZ-0034] Found 497 slew violations.
   [INFO RSZ-0038] Inserted 80 buffers in 493 nets.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   [INFO FLW-0970] repaired ff: hold 8.0 0.0 setup 181.4 0.0 max_slew 764
   [INFO FLW-0971] ECO: 304 cells new, resized or moved
   [INFO FLW-0988] ECO: 2 nets with router violations in 5_route_drc.rpt taken up
   [INFO FLW-0972] ECO: 841 wires taken up, 297 of them on changed cells and the rest over their pins or M1

So the round repairs hold at FF by the session's figures, but leaves the
slew that it cannot see. Its route, 8 threads, set up pin access and track
assignment in about 5 minutes and then went through the die in its first
iteration more slowly than the full route (50% after 23 min 53 s, 6,997
violations). It shared the machine with a clean-clone CI run and a
sign-off timing run, and the kernel's out-of-memory killer stopped it at
37.8 GB (``Out of memory: Killed process ... openroad.bin ...
anon-rss:37836040kB``). So a route among the kept wires of this top needs
about as much memory as the whole route, on fewer threads. It was started
again alone, with the same 8 threads, and repeated the first attempt's
counts exactly:

==================================  ==========================================
step                                route of the round's nets among kept wires
==================================  ==========================================
pin access and track assignment     about 5 min
iteration 0                         16,941 violations, 46 min 6 s
iteration 1                         2,622 violations, 46 min 2 s
router peak                         38,806 MB on 8 threads
iteration 2                         stopped at its start: DRT-1231 on
                                    ``u_feeder.gen_slice[1].u_slice.echo[136]``
                                    (SE) and ``halo[61]`` (SI), cells that
                                    the round did not change
==================================  ==========================================

::

   [ERROR DRT-1231] Pin u_feeder.gen_slice\[1\].u_slice.echo\[136\]$_DFF_P_/SE does not have access point
   [INFO FLW-0975] ECO: u_feeder.gen_slice\[1\].u_slice.echo\[136\]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L at 40824 133380)
     has no access; wires taken up: _000194_ _059877_ net41164 clknet_4_13_0_u_feeder.gen_slice\[1\].u_echo_gate.gated_clk ...

The route script took up the wires over both cells and on their nets and
started the router again, which began again at iteration 0 (5,390
violations at 10%); that attempt was stopped when the session ended, so
``eco_final`` has no routed database. On this top, routing even 304
changed cells among the kept wires thus takes about as long and as much
memory as routing the whole top, and a DRT-1231 restart loses every
iteration done. Repairs that add cells belong before the detailed route.

The hand-off view of ``reg_rdata``
----------------------------------

The hand-off read-back of r25 fails on one figure: the cluster Liberty
view's late arrival of ``reg_rdata[0]`` is 20.3 ps (SS) earlier than flat
timing. A session of the top's netlist and SPEF (r25's ECO variant, SS, the
read-back's bare constraints, 10 fF on the port) shows why: the path is
the register, an inverter and ``wire5046`` (BUFx16f), and then 38.5 ps of
wire to the port (399.7 ps), where the edge is 124 ps. The view, read in a
wrapper with the same load, gives 379.4 ps, about the arrival at the
buffer's output (361.2 ps) plus half of that wire. ``write_timing_model``
thus keeps only part of a long output wire's delay here; the other late
output arrivals that the read-back compares are 0.4 to 6.0 ps early in the
views (the cluster's within 1.5 to 6.0 ps, the tile's within 0.6 ps). Why it keeps that part was
not analysed further. Moving that buffer to the port, or budgeting the
wire, is left open.
