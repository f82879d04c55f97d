r16: the top with its reset copies apart and beside the tiles
=============================================================

The top was synthesized and placed again at commit e843f80 (``make
cluster-grt`` on 8 threads; no later commit of this record changes its RTL
or flow) after run r15 found its worst paths at a reset register that
synthesis had merged and placement had left at mid-height (design review
R17). Three changes went in:

- ``esc_ctrl`` keeps the feeder, write-back and register-file reset copies
  apart from the tiles' copies (``keep``), so that tile 0's copy serves tile 0
  alone.
- After global placement, ``flow/esc_cluster/tile_registers.tcl`` moves each
  tile's reset, clock-enable and busy registers, with the inverters and
  buffers between, beside the tile pin that they drive or sample, and each
  queue's reset copy to the centre of its loads. 24 of the 32 registers found
  their tile pin; the queue copies went to their loads at 413 to 518 um.
- Each write-back queue's pop uses its own head state and the output
  selector's registers, no longer the OR of every queue's head.

The tile clock padding now takes up to three passes, each with the gain per
stage that the pass before measured on that tile, since stacked stages add
less than the first one measured (24 against 33 ps).

=====================================  ==============  ==============
figure (SS, estimated parasitics)      run r15         this run
=====================================  ==============  ==============
cells after synthesis                  108,481         107,944
setup WNS / TNS after placement (ps)   -0.3 / -0.3     -18.3 / -110.1
top flops, mean clock arrival (ps)     692.8           674.9
tile registers (ps)                    657 to 694      668 to 685
SRAM clock pins (ps)                   645 to 738      632 to 780
setup WNS after the tree (ps)          -235.0          -157.3
endpoints below 0 after the tree       1,919           459
hold buffers                           13,934          15,535
scan-input delay cells                 1,154           1,645
hold WNS after the tree (ps)           -71.4           -86.8
endpoints still short of hold          633             363
global route overflow                  9               356
setup / hold WNS at global route (ps)  -221.1 / -84.0  -336.5 / -127.7
=====================================  ==============  ==============

After the tree, the reset paths through the tiles are gone but for tile 7's
(-65 ps, 9 endpoints). The worst path is now the register file's staging
read: ``u_regfile.address`` at the south edge to the material lookup's
``stage_rdata`` (-157 ps), a 32-way word select 400 um away. Next come the
input ``s_axis_tvalid`` to the ingress enables (-40 ps, 266 endpoints) and
``m_axis_tready`` to the counter events (-19 ps). The worst hold endpoints
are the tiles' ``busy`` pins to the ``busy_seen`` registers now beside them
(-87 ps) and result data into the write-back entries (-42 ps).

The overflow is two two-pin nets, each between long-wire buffers that the
repair put in the channels above and below tile 2, which the global router
could only lead north and south across the tile on M3, where the tile
leaves no capacity:

::

   M3             3511271       1649661           46.98%             0 /  1 / 352
   M7             2158801        618588           28.65%             0 /  1 /  4
   Total         15828728       4605208           29.09%             0 /  2 / 356

The setup slack at global route (-336.5 ps) was not traced to its path in
this run.

Detailed route
--------------

Detailed routing ran on 12 threads with nothing else on the machine and was
held to two iterations for this run (``make cluster-route
ROUTE_SETTINGS_esc_cluster='SKIP_REPORT_METRICS=1
DETAILED_ROUTE_END_ITERATION=1'``, the router counting from 0), so that the
top would reach GDS within the session. Pin access took about 4 minutes, the
first iteration 27 and the second 38, at a peak of 46.5 GB of the machine's
47:

::

   [INFO DRT-0199]   Number of violations = 57561.
   [INFO DRT-0199]   Number of violations = 7649.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    142      0    112      0     13      0     17
   EOL                  0    617      0    184      0     44      0     18      0      0      0
   Metal Spacing       68    133      0    965      0     91      0     56      0     16      0
   Recheck              3    431      0    318      0     41      0      1      0      0      0
   Short                0    349     12    273      2     32      0      5      0     14      0
   eolKeepOut           0   2910      0    552      0    161      0     66      0      3      0

The first iteration left about as many violations as run r14's (51,728) and
the second removed 87% of them, most of what is left being end-of-line
keep-outs on M2 among the cells' pins. The router's later iterations, which
this run did not reach, work on those alone. The routed database went on to
the final stage (``make cluster-final``, extraction and GDS with the tile's
layout merged).

.. image:: r16_cluster_routed.png
   :alt: The top after two iterations of detailed routing, run r16

Sign-off
--------

The sign-off command was run on the final database of this run with every
check but drc (most of a top's run time), gatesim, rtl and the RTL-level
ones (``signoff run signoff/esc_cluster.toml --only lock,size,equiv,structure,
crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``).
Equivalence, placement, the power grid, the macros, antennas (the kit has
none), corners and the SDC checks (sdc, constrained, exceptions) passed.
What failed:

=====================================  ============================================
check                                  figure
=====================================  ============================================
setup, func, SS                        -388.6 ps, 7,394 of 74,941 endpoints
setup, func, TT                        -35.9 ps, 8 endpoints
hold, func and shift, SS / TT / FF     -44.3 / -55.0 / -78.5 ps (134 / 1,153 / 2,674)
electrical                             2,096 pins over the 320 ps slew limit at SS
                                       (worst 587 ps)
lvs                                    388 shorts, VDD to VSS among them
parasitics                             10 nets without parasitics: two signal
                                       nets, and eight scan port nets named after
                                       the bracketed port
power, ir                              not run: the SPEF and the netlist spell the
                                       scan port buffers differently
structure                              64 constant outputs (``m_axis_tdata``
                                       above bit 191) and 3 unread inputs, not
                                       yet listed
crossings                              ``test_mode`` into the register-port
                                       gates' test enables, not yet listed; a
                                       shift-mode entry that matches nothing
clocks                                 port skew 132.4 ps at SS (limit 50), mean
                                       arrival 670 ps; clock slew 220 ps at TT on
                                       14 pins (limit 60)
=====================================  ============================================

::

   fail setup/func/SS: -0.38858 ns (at least 0), u_feeder.u_ingress.south_tag[22]$_DFFE_PP_/QN
        to u_feeder.gen_slice[1].u_slice.new_corner[29]$_DFFE_PP_/D; 7394 of 74941 endpoints miss
   fail hold/func/FF: -0.078489 ns (at least 0), u_tile3/busy to u_ctrl.busy_seen[3]$_DFF_P_/D;
        2674 of 74935 endpoints miss

The shorts and the slew misses belong to an unfinished route: the router
stopped with 7,649 violations, 700 of them shorts, and no repair ran after
routing. The port-buffer names are now changed at the start of the top's
global-route step, as the tile's ECO does; the structure and crossing
entries were added to the sign-off configuration after this run. Neither
change is in this run's database. Both passed in a run of their own with
the new entries (``--only structure,crossings``).

The routing check was still tracing the routed top region by region after
70 minutes, and the run was stopped there with the session, so routing,
levels and goals were not decided.

The project's own scripts ran on the same database: the scan shift of the
top's chains 16 to 20 (88 to 5,808 registers, shifted with the resets high
and low; chains 0 to 15 traced to the tiles) and the four-state run with the
tile's final netlists in place both pass.
