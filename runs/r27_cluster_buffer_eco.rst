r27: buffers on the routed top by ECO (route stopped, not adopted)
==================================================================

Run r25's ECO swaps threshold-voltage flavours only, and left hold misses
at TT and FF, 1,173 slew pins at SS, port skew and clock slew. This run
added the buffers and clock moves on top of those swaps, as the flow
variant ``eco_buffer``, and tried to route the changed nets on the routed
database (``flow/esc_cluster/eco.tcl`` with ``ECO_SWAPS=0 ECO_BUFFERS=1``,
then ``eco_route.tcl``, at commit cfe76cb). The same commit adds a false
path from the tile reset copies through the tiles' ``res_valid`` arc
(Specification, "Clocks and gating"), which the ECO session and the sign-off
run below both read.

The ECO session
---------------

A fresh session reads the swapped database, because the session that makes
the swaps reads wrong slack after them. It took 5 min 24 s on 4 threads and
6.4 GB. The session's own figures, in ps, with the extracted parasitics of
untouched nets and estimates on the changed ones::

   [INFO FLW-0970] before ss: hold 9.8 0.0 setup -14.1 -121.3 max_slew 1173
   [INFO FLW-0970] before ff: hold -32.7 -3082.5 setup 215.8 0.0 max_slew 365
   [INFO FLW-0983] ECO: u_ctrl.u_reg_reset.stage1$_DFF_P_ moved beside clkbuf_1_1_0_reg_clk_regs
   [INFO FLW-0985] ECO: u_ctrl.reset_root$_DFF_P_ clocked from clknet_2_2_0_clock_free_3_south_west_clock ...
   [INFO RSZ-0038] Inserted 696 buffers in 643 nets.
   [INFO RSZ-0046] Found 1489 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 512 hold buffers.
   [INFO FLW-0970] repaired ss: hold 14.2 0.0 setup -0.7 -0.7 max_slew 9
   [INFO FLW-0970] repaired tt: hold 12.5 0.0 setup 149.2 0.0 max_slew 0
   [INFO FLW-0970] repaired ff: hold 8.0 0.0 setup 215.8 0.0 max_slew 0
   [INFO FLW-0971] ECO: 2501 cells new, resized or moved
   [INFO FLW-0972] ECO: 6234 wires taken up, 2442 of them on changed cells ...

A first trial repaired hold before slew. Its slew buffers then took 16 to
22 ps of hold back (hold -7.9, -12.0 and -14.2 ps at SS, TT and FF after
both repairs), so slew now comes first.

The detailed route
------------------

The router ran with 10 threads. Its first attempt stopped in the sweep with
DRT-1231 on ``u_feeder.u_matlookup.south_data[324]``'s SE pin, a cell that
the ECO had not changed, whose scan-enable net a new BUFx24 now drives from
the row below. The route script's retry had never matched a cell name (the
database keeps the escaped brackets), so it failed too; with that fixed, the
script took up the five nets over the cell and the router passed it on its
second set-up. The sweep over the die then ended with far more violations
than the whole top's first iteration in r25:

==============================  =========================  ==========================
                                r27, ECO nets (10 thr.)    r25, whole top (12 thr.)
==============================  =========================  ==========================
nets routed in the sweep        8,713 without wires        every net
first sweep                     42 min 37 s                31 min 28 s
violations after it             78,396                     54,213
router peak                     41,270 MB                  41,230 MB
next iteration                  70,941 at 20%, 15 min in   8,343 after 48 min
==============================  =========================  ==========================

The run was stopped 15 minutes into its second iteration, because at that
rate it could not finish in the session, and no database was written. The
picture shows the ECO's database before the route, with the global route
guides of the 8,713 nets that the sweep had to route. The changed nets lie
along the whole feeder and write-back columns, so the sweep visits almost
every clip of the top's logic and meets the kept wires of the neighbours in
each.

.. image:: r27_cluster_eco_guides.png
   :alt: The ECO's database of run r27 before the detailed route, with the guides of the nets to be routed

On this top an ECO of 2,500 cells is therefore not cheaper to route
incrementally than the whole design. The two ways left are to route the
whole top again from a new global route of the ECO's placement (about
2 h 20 min on 12 threads, by r25), or to repair hold and slew before the
detailed route in the flow itself. A trial of the second way at global
route ran beside this record (below).

Sign-off timing with the false path
-----------------------------------

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on r25's flavour-swap variant ``eco`` with the constraints of this commit
(3 jobs):

==============================  ============================  ============================
figure                          r25 eco, this commit          r25 eco, r25's constraints
==============================  ============================  ============================
setup, SS func                  -14.1 ps, 26 endpoints,       -37.9 ps, 34 endpoints,
                                -0.12 ns                      -0.26 ns
hold, TT and FF                 -19.1 ps (42), -33.7 (307)    the same
slew over 320 ps, SS/TT/FF      1,173 / 918 / 1,400 pins      the same
==============================  ============================  ============================

::

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.014138 ns (at least 0), u_feeder.u_matlookup.south_row[1]$_DFFE_PP_/QN
             to u_feeder.u_matlookup.south_data[400]$_DFFE_PP_/D; 26 of 77657 endpoints miss, by 0.1213 ns in all

The setup left is the material relay's enable within a half.
The new exception is accepted by the constraint checks, which do not prove
it (the ``reset_mask`` assertions do)::

   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.059178 ns (at most 0.05), u_ctrl.reset_root$_DFF_P_/CLK at 0.5816, mean 0.5224

The run took 33 min 25 s and 3.9 GB. The clock figures are those of r25,
because the two clock moves exist only in the unrouted ECO database.

Hold repair at global route, a trial
------------------------------------

The flow's global-route stage has a hold repair that is off
(``GRT_REPAIR_HOLD=0``), because in r17's trial 5,712 endpoints missed the
15 ps margin and the repair inserted about 100 buffers a minute. It was run
again on r25's clock-tree database with the balanced H-tree, as a trial
variant with the flow's other settings (4 threads): global route 387 s,
slew repair 315 s (192 violations), setup repair 77 s, and then::

   [INFO RSZ-0046] Found 5498 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         100 |       0 |     440 |            0 |    +0.0% | -22.200 | -3246.931 | u_feeder.u_ingress.input_data[138]$_DFFE_PP_/D
         200 |       0 |     736 |            0 |    +0.0% | -13.632 | -1506.443 | u_feeder.u_ingress.input_data[177]$_DFFE_PP_/D
         500 |       0 |     502 |            0 |    +0.1% |  -1.072 |  -41.609 | u_writeback.gen_queue[4].u_queue.gen_entry[0].data[70]$_DFF_P_/D
         990 |       0 |    1336 |            0 |    +0.1% |  -1.072 |  -1.072 | u_writeback.gen_queue[4].u_queue.gen_entry[0].data[70]$_DFF_P_/D

The figures are against the 15 ps margin. Within about 15 minutes every
endpoint but one held 13.9 ps or more at the global route's estimate; the
repair then kept working on that one endpoint for another 15 minutes
without gain and was stopped, so the trial wrote no database and its setup
and slew after the repair were not read. Bounding the repair's iterations
(as the setup repair already is) makes this step usable in the flow, and
with it the hold misses of the routed top would be mostly repaired before
the detailed route instead of by ECO.

The whole sign-off run of r25's ECO variant
-------------------------------------------

A whole ``signoff run`` of the variant ``eco`` (r25's routed top with the
flavour swaps) with this commit's constraints, 4 jobs, alone on the machine,
started at 23:45. Every check but ``drc`` had ended after 1 h 35 min:

- pass: lock, size, design, structure, equiv, crossings, bench, coverage,
  grid, placement, gatesim, rtl, lvs, macros, parasitics, power, corners,
  exceptions, constrained, sdc, ir, routing (5,554 s) and mutants (90.0% in
  all and in control, by the design's own bench; the survivor is the packer's
  busy term, as before);
- open on their pending rows: slack (setup -14.1 ps at SS), clocks and
  electrical, with r25's figures.

This is the first whole run of the swapped database, so LVS, routing and
the function checks now pass on the flavours that the ECO chose as well.
``drc`` had written 351 of its 481 sampled windows after 2 h 7 min and had
not given its result when this record was written, so the run has no
verdict; its peak memory was not recorded. r25's whole run on the database
before the ECO passed ``drc``.
