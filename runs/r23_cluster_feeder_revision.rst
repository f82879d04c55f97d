r23: the revised feeder placed and routed globally
==================================================

Run r21's routed top missed setup at SS by up to 153 ps on 3,801
endpoints, every one on a path across the feeder column (record "r21:
setup of the routed top at SS"). The feeder's RTL was changed for it
(merge commits a078006 and 72bde31; Specification, "Feeder column timing"):
kept tag copies per row slice and packet builder, the corner release
registered at both ends of its wire, one-level selects in the slices and
packet builders, each half's relay in the material lookup released by its
own four packet builders, one zero flag per material SRAM, and the staging
row and register reads through registers beside the row. The cluster
testbench gives the same figures as before (``pass_cell_interval`` 18.00,
W = 1 step 18.00, H = 2 and W = 1 20.57, wake-up 0 cycles), and the CI
groups ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` pass on
the revised RTL.

This run built the top from the revised RTL (commit 72bde31) in a separate
work folder, through placement, the clock tree and global route with
repair, on three threads beside run r22's route (1 h 29 min). It was not
routed in detail.

========================================  =================  =================
SS, ``func``                              r20 (old RTL)      r23 (revised)
========================================  =================  =================
cells after synthesis                     107,944            102,878
setup at placement, before repair         -196.1 ps, 2,841   -257.0 ps, 673
setup after the clock tree and repair     -38.3 ps           -89.6 ps
hold buffers from the clock stage         8,673              14,207
top flops' arrival after the tree         510 to 620 ps      530 to 590 ps
setup at global route, before repair      -167.4 ps, 3,222   -92.1 ps, 843
setup at global route, after repair       -73.8 ps           -38.3 ps
TNS at global route, after repair         -7,313.2 ps        -2,681.7 ps
failing endpoints, global route           684                185
hold at global route                      -26.6 ps           -25.9 ps
overflow                                  0                  0
========================================  =================  =================

Endpoint counts are those of the placement and global-route repairs'
own reports, and after repair those of a separate timing session on each
global-route database with the global route's parasitics. Every class of
r21's material lookup, staging and register-file paths is gone at global
route. What is left at the top is one new class and a few old ones::

    worst    n   endpoint <- startpoint
    -38.3    2   u_ctrl.tile_clk_en <- s_axis_tvalid
    -37.9  134   u_feeder.u_ingress.head_data <- s_axis_tvalid
    -19.9   32   u_feeder.u_ingress.second_data <- s_axis_tvalid
    -11.8    1   u_ctrl.asleep <- s_axis_tvalid
    -10.0    5   u_packer.queue_data <- u_packer.velocity
     -7.6    1   a write-back clock gate's enable <- u_ctrl.tile_rst_n
     -5.1    6   u_packer.old_value <- u_feeder.u_matlookup.relay_valid

The new worst paths start at the input port ``s_axis_tvalid``, whose budget
leaves about 500 ps after the 450 ps input delay, and end on the enables of
the ingress's 256-bit head and second registers and on the wake-up
detector's tile clock enables. In r20 none of these paths failed at global
route; why the revised ingress makes them longer was not analysed. A register stage
behind the port's valid, or registers of the wake-up path beside the port,
is the next change; the wake-up target allows three more cycles.

The clock stage inserted 14,207 hold buffers against r20's 8,673, on 13,237
endpoints short of hold after the tree; the register copies and the shorter
paths between registers beside their loads account for it, which was not
analysed further.

In r21 the routed top read about twice the global route's setup miss
(-153.1 ps against -73.8 ps). Whether the revised feeder keeps that ratio is
not known until it is routed, which takes about 3 hours on 12 threads (run
r22) and was not started in this session.
