r15: the tile's slew ECO routed in full, and the top on an SLVT tree
===================================================================

Both levels were built again from a clean build folder at commit a540dcf
(``make tile-final`` on 12 threads, ``make tile-eco-views`` on 6,
``make cluster-grt`` on 8). The tile came out as in run r04, to the cell:
1,269 clock buffers, 2,906 hold buffers, no routing violation and +29.06 ps
of setup slack at the flow's final report.

The tile's slew ECO
-------------------

Runs r06, r09 and r14 repaired the two slow nets, but incremental detailed
routing stopped each time with DRT-1231 on a pin of a net that the repair
had not touched. The ECO now takes up every wire after the repair and
routes the whole tile again from a new global route (``ECO_REROUTE_ALL`` in
``flow/lib/eco.tcl``). The stock repair is on again:

::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO FLW-0993] ECO: every wire taken up (63826 nets) for a full route
   [INFO DRT-0199]   Number of violations = 20270.
   [INFO DRT-0199]   Number of violations = 2142.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 27.05

The ECO stage took 34 minutes on 6 threads. In the sign-off run that
followed, the electrical check found no pin over the slew limit, where run
r06 had 78.

The top
-------

The RTL of this run gives each write-back queue its own copy of the
write-back reset (commit c3b8f1d). The clock tree is built of SLVT buffers,
and scan inputs that still miss hold after the repair get delay cells in up
to six rounds (``clock.tcl``).

=====================================  ===========  ===========
figure (SS, estimated parasitics)      run r14      this run
=====================================  ===========  ===========
die (um)                               268.0 x 886.4  268.9 x 886.4
setup WNS / TNS after placement        -23.7 / -1,710.9  -0.3 / -0.3
top flops, mean clock arrival (ps)     737.4        692.8
tile registers (ps)                    697 to 722   657 to 694
SRAM clock pins (ps)                   667 to 768   645 to 738
setup WNS after the tree (ps)          -238.2       -235.0
hold buffers                           14,635       13,934
scan-input delay cells                 none         1,154
hold WNS after the tree (ps)           -138.5       -71.4
endpoints still short of hold          not kept     633
global route overflow                  0            9
setup / hold WNS at global route (ps)  -300.5 / -144.9  -221.1 / -84.0
=====================================  ===========  ===========

The SLVT tree took 45 ps off the mean arrival. The tree builder treats the
134 clock gates and clones as macro sinks and the 802 free-running registers
as a second tree, and then balances the two with chains of delay buffers:
13 stages (350 ps) ahead of the register tree, and up to 9 ahead of some
gates. The insertion delay is therefore set by the slowest gated branch, the
material gate's 3,845 registers over 544 um.

The delay cells cured every scan input (982, 147 and 25 in three rounds).
The 633 endpoints left are write-back entry registers fed by the result data
of tiles 2 to 5 (516) and ingress registers (115). Tiles 3 and 4 were clocked
36 ps ahead of the top's mean, since the padding stages added less than
measured.

The worst setup paths are not those of the queue reset. All 118 endpoints
below -40 ps start at ``u_ctrl.tile_rst_n[0]`` or ``tile_rst_n[7]``, which
global placement left at mid-height (430 um from tile 0), and run through the
tile's reset-to-``res_valid`` arc (242.6 ps), since the tile sends nothing
while its reset is low (Interface specification, "Hardened tile"):

::

   740.1 ^ u_ctrl.tile_rst_n[0]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
   ... four BUFx12f stages along the feeder column (226 ps)
  1297.7 v u_tile0/res_valid (esc_tile)
  1791.4 ^ u_writeback.gen_queue[0].u_queue.count[1]$_SDFF_PN0_/D
        -235.0   slack (VIOLATED)

Run r14 read its worst path as starting at the output selector, which sits
at the same height. The next paths were the input port ``s_axis_tvalid`` to
the ingress data enables (-88 ps, 293 endpoints), ``m_axis_tready`` to the
output register (-44 ps) and the material lookup's row select to its data
registers (-43 ps, 1,468 endpoints). Both fixes went into run r16: the
per-tile copies are moved beside their tile pin after global placement
(``flow/esc_cluster/tile_registers.tcl``), and each queue's pop no longer
waits for the OR of every queue's head along the column.

This database was not routed: detailed routing was left to the next run,
which carries both fixes.

.. image:: r15_cluster_grt.png
   :alt: The top after global routing, run r15
