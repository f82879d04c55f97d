r25: the revised feeder routed, and the flavour-swap ECO
========================================================

Run r24's placed top (the revised feeder with the field input register,
RTL of commit 97b44a7) was taken on from its placement. The clock stage
reran because the clock script now connects the H-tree buffers' supplies
when it makes them (commit 68b43c3), and then the global route, the
detailed route and the final stage ran with ``make cluster-final
NUM_CORES=12``. The ECO stage then ran as its new default, threshold-voltage
swaps only (Specification, "Closure repairs"), as the flow variant ``eco``.

Flow
----

=================================  ==========================  ==========================
stage                              r25                         r22 (old feeder)
=================================  ==========================  ==========================
clock stage                        9 min 23 s                  (r20)
global route with repair           15 min, overflow 0          (r20), overflow 0
detailed route, 12 threads         2 h 14 min, 6 iterations    2 h 40 min, 6 iterations
router violations by iteration     54,213, 8,343, 5,759,       see r22's record
                                   221, 5, 0
router peak (jemalloc)             41,230 MB                   42,373 MB
final stage                        14 min                      not recorded
ECO (flavour swaps), 4 threads     17 min 47 s, 6.8 GB         not run
=================================  ==========================  ==========================

The whole run took 2 h 52 min from the clock stage to the GDS. The flow's
final report gives -94.8 ps of setup at SS (956 endpoints, -26.3 ns in all),
644 hold endpoints and 1,204 slew pins, before the ECO.

.. image:: r25_cluster_routed.png
   :alt: The routed top, run r25

The picture was made from the final database (``6_final.odb``) with
``scripts/layout_picture.tcl``. ``make check-htree`` passes on it: the 41
H-tree buffers are where the clock stage put them, with their supplies on
VDD and VSS.

Setup before the ECO
--------------------

The routed top before the ECO, at SS with its extracted parasitics, in one
session a corner (``endpoint <- startpoint``, worst slack in ps and count,
then the launch and capture clock latencies)::

    worst     n  launch  capture  endpoint <- startpoint
    -94.8   135   571.2    463.2  u_slice.new_corner <- u_ingress.north_valid
    -82.5    24   548.6    509.3  u_matlookup.south_data <- u_matlookup.out_zero
    -71.4    44   571.2    500.6  u_packer.old_value <- u_ingress.north_valid
    -70.9   286   571.8    501.9  u_packer.old_value <- u_matlookup.relay_valid
    -63.5     2   522.4    409.2  write-back entry clock gate <- u_ctrl.tile_rst_n
    -58.8   195   572.4    474.9  u_matlookup.south_data <- u_matlookup.south_row

Every class still crosses the feeder column between taps whose clock paths
meet only at the H-tree root, and the capture clock arrives 70 to 110 ps
before the launch clock on each (the derates and the spread between taps).

The ECO
-------

The ECO read the routed database and its SPEF with the SS, TT and FF
libraries in one session. It moved 1,445 cells to SL on the setup paths (4
of them back because they opened a hold miss) and made 974 flavour steps
toward slower cells on hold paths, in two setup rounds and four hold rounds.
The session's own slack figures after the swaps read several nanoseconds
negative at every corner and are wrong: a one-corner session on the written
database, and sign-off, read -37.9 ps at SS. Every figure below comes from
sign-off or from one-corner sessions.

Sign-off, timing
----------------

``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on the variant ``eco`` (3 jobs):

==============================  ============================  ============================
figure                          r25, ECO                      r22 (old feeder, no ECO)
==============================  ============================  ============================
setup, SS func                  -37.9 ps, 34 of 77,657        -147.2 ps, 3,876 of 75,291
                                endpoints, -0.26 ns
setup, TT and FF                pass                          +38.8, +137.9 ps
hold, SS                        pass                          -0.5 ps
hold, TT                        -19.1 ps, 42 endpoints        -18.0 ps, 57
hold, FF                        -33.7 ps, 307 endpoints,      -29.0 ps, 327
                                -2.88 ns
slew over 320 ps, SS/TT/FF      1,173 / 918 / 1,400 pins      1,314 / 966 / 1,674 pins
==============================  ============================  ============================

::

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.037896 ns (at least 0), u_ctrl.tile_rst_n[0]$_DFF_P_/QN
             to u_writeback.gen_queue[0].u_queue.gen_entry[1].u_entry_gate.u_icg/ENA;
             34 of 77657 endpoints miss, by 0.2565 ns in all
           fail hold/func/FF: -0.033694 ns (at least 0), s_axis_tdata[218] to
             u_feeder.u_ingress.input_data[218]$_DFFE_PP_/D; 307 of 77651 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1173 pins over; worst place45327/A 0.435 ns (at most 0.32)

The setup left is the write-back entry gates' enables from the tile reset
copies (four of the five worst) and the material relay (``south_data`` from
``south_row``, -14.1 ps). The hold left lies on paths that have no slower
flavour within the setup guard, mostly the field input port's data into the
input register; those need delay buffers, and with them a detailed route of
the changed nets, which the ECO stage runs only with ``ECO_BUFFERS=1`` and
which has not finished on the top in any trial. No buffers were added here.

Sign-off, whole run before the ECO
----------------------------------

A whole ``signoff run`` of the routed database before the ECO (``-D
variant=base``, 4 jobs) ran beside the ECO, its timing run and flat timing:
1 h 49 min, 35.0 GB resident at its peak. Verdict SIGNOFF FAIL, with 21
checks passed::

   SIGNOFF FAIL esc_cluster (not signed off): 21 passed; failed: coverage,
   mutants, grid, routing, ir; open: slack, clocks, electrical, record

- ``grid`` and ``ir`` pass on every item and fail only on their pending rows,
  which say that r22 failed (``nothing fails under the pending row ...:
  remove the row``); the rows are removed. IR drop at TT is 2.13% on VDD
  and 1.84% on VSS (limit 2.5%), and 2.40% and 2.11% with the tile's
  0.27% (``scripts/targets/ir_drop_total.py`` on this run's report; limit
  3%).
- ``drc`` passes on the 481 sampled windows (138,564 markers in the rules
  that stock blocks also break, not judged), and ``lvs``, ``placement``,
  ``macros``, ``power`` (373.1 mW), ``size``, ``equiv``, ``rtl``,
  ``structure``, ``crossings``, ``gatesim``, ``bench``, ``parasitics``,
  ``corners``, ``sdc``, ``constrained``, ``exceptions``, ``levels`` and
  ``goals`` pass. Utilization is 67.2% of the core.
- ``routing`` did not finish: the kernel's out-of-memory killer stopped its
  OpenROAD session at 22.5 GB, with the sign-off process itself at 21.5 GB
  and flat timing beside it. It was run again alone (below).
- ``coverage`` and ``mutants`` failed on the cluster bench's ``midreset``
  run, then in the sign-off bench list: with the bench's monitors bound,
  the old cluster monitor took the dropped data beats after the reset for
  headers. The monitor was corrected, and the run then fails on a one-cycle
  tile clock stop after the header (review F12); it left the sign-off bench
  list. A clean-clone CI run of commit b4ad60b (``lock``, ``design``,
  ``bench``, ``coverage``, ``mutants`` at both levels, 19 min) passes.
- ``slack``, ``clocks`` and ``electrical`` give the figures before the ECO:
  setup -94.8 ps at SS, hold -8.9, -22.3 and -35.4 ps at SS, TT and FF,
  port skew 59.2 ps and clock slew 112.6 ps.

A whole run of the tile at commit 1e063c8, made beside the detailed route,
passed every check but ``rtl``, whose Yosys session the out-of-memory killer
stopped at 28.3 GB; the tile's last whole run that passed is r20.

Flat timing
-----------

``scripts/flat_timing.sh`` on the final netlists and parasitics of both
levels (the tile's ECO variant and r25's ECO variant), one sta session a mode
and corner, one at a time (17 min 20 s, beside the sign-off runs):

==============================  ===================  ===================
figure (SS unless named)        r25, ECO             r22
==============================  ===================  ===================
setup, func                     -39.8 ps, 151        -147.2 ps, 3,870
hold, func, SS / FF             +5.5 / -41.3 ps      -0.5 / -29.0 ps
hold, shift, SS / FF            +19.3 / -21.4 ps     pass / -6.3 ps
insertion (limit 595 ps)        619.1 ps             602.0 ps
skew (limit 100 ps)             140.5 ps             97.7 ps
top registers, mean and spread  522.4, 101.3 ps      527.2, 83.7 ps
tile registers, mean, spread    519.4, 52.2 ps       525.0 ps mean
SRAM clock pins, mean, spread   489.0, 79.1 ps       496.7 ps mean
link figures over budget        18 of 57             21 of 57
==============================  ===================  ===================

The link figures over budget are ``op_ready`` on all eight tiles (to
528.1 ps against 400), ``res_out`` on all eight (to 702.7 ps against 400)
and ``res_ready`` on two (to 405.0 ps against 300). The insertion and the
top registers' spread are worse than r22's: the tree was rebuilt on r24's
placement, and the five reset registers that the port-skew check names
(``u_ctrl.reset_root`` and its neighbours, 581.6 ps at SS) are the latest.
Why their leaf is late was not analysed.

Scan shift and four-state reset
-------------------------------

``make dft`` on the ECO variant and the tile's final database passes every
step: the tile's two chains of 4,951 shift, the top's chains 16 to 19 (6,007
and 6,008 registers) and chain 20 (88 registers on ``reg_clk``) shift with
the resets held high and low, chains 0 to 15 are traced to the tiles, and no
control output of either level is unknown after reset. The selftests report
their planted faults.

Target checks
-------------

``make targets`` on the ECO variant and the tile's final database (27 min):

==========================================  ==============  ==============
figure                                      r25             r17
==========================================  ==============  ==============
SLVT share, both levels (at most 35%)       7.14%           8.09%
gated flops (at least 90%)                  98.79%          99.20%
full load, standard cells                   314.4 mW        312.1 mW
idle between time steps (at most 12%)       3.31%           2.44%
two-row pencil (at most 40%)                32.48%          31.85%
operand isolation (under 20%)               6.58%           6.58%
wake-up at gate level (at most 4 cycles)    2 cycles        1 cycle
IR drop, tile plus top (at most 3%)         2.40%, 2.11%    2.30%, 2.57%
==========================================  ==============  ==============

The idle figure grew from 7.6 to 10.4 mW of standard-cell power, most of
it in the top (9.5 mW), where the field input register and its valid bit
now run on the ungated clock (review F10). The wake-up reads 2 cycles, the
input register's cycle. The IR figure comes from running
``ir_drop_total.py`` on this run's sign-off report by hand, because the
script reads the report of the default sign-off folder, which holds no run
of r25; ``make targets`` itself therefore failed on that step.

Hand-off views
--------------

``make handoff HANDOFF_RUN=r25`` built the views of both levels from the
tile's ECO variant and r25's ECO variant (31 min on 2 threads) and read them
back. The committed pin table matches the database, and the power tables it
writes equal those of the power summary. The read-back fails on one figure:
the cluster's Liberty view gives the late arrival of ``reg_rdata[0]`` 20.3 ps
(SS) and 21.7 ps (FF) earlier than flat timing, over the 15 ps allowed::

   late_reg_rdata[0]                      399.7     379.4   -20.3    15.0  FAIL
   esc_cluster ss: FAIL
   READBACK FAIL

Every other figure agrees, the clock arcs exactly (``clk`` from 419.8 to
564.4 ps at SS). The cause of the ``reg_rdata`` difference was not analysed;
the integration notes carry it as a margin.

Routing check
-------------

``signoff run --only routing -D variant=base -j 1`` was run again once the
whole run had ended, beside the hand-off and a CI run (1 h 5 min, 24.5 GB)::

   PASS  routing      6 of 6 items passed, 3920 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

With it, every layout check of r25's routed database passes; only the
timing checks (slack, clocks, electrical) and the record stay open.
