r20: the top with the H-tree, routed
====================================

The first detailed route of the top with its scripted H-tree (run r19's
clock stage, unchanged), from commit d280b83. Three changes before it, each
from a report of r19 or of a first trial of this run:

- **Output event registers.** At r19's global route the worst setup path
  entered at ``m_axis_tready`` (east edge, mid-height) and crossed the die to
  ``u_ctrl.beat_sent`` in the register strip, 225 ps of it wire. A first
  trial moved ``beat_sent`` and ``pass_sent`` onto the gate that feeds them,
  beside the east edge. The counters that they drive in the register file
  then read -175.4 ps at global route: the 32-bit increments take the
  registers' outputs through seven gate levels, and the register file's
  gated clock reaches it about 75 ps before the event registers' (on
  placement parasitics, ``pass_count[30]``: 417 ps of repeated wire, then
  the increment). Both registers now sit at the west end of the channel
  that holds their gate, beside the tile column (``tile_registers.tcl``,
  FLW-0935, moved 325 um): about 170 um of channel wire on the input side
  and the column's height on the output side.
- **Channel leads.** ``global_route.tcl`` leads each two-pin net that would
  cross a tile through a channel or beside the column with two buffers. The
  second buffer was looked up by the name given to the first, which
  ``insert_buffer`` ignores when the net has one load (RSZ-0069), so from
  r17 to r19 every such net got one buffer only (STA-0363 and RSZ-3015 in
  each log). The buffer is now found through the load's new net; 61 nets
  were led with both buffers (no STA-0363 in the log).
- **Setup repair at global route.** In r19 the repair's last move took the
  worst slack from -70.8 to -133.0 ps; in the first trial of this run its
  moves took it from -175.4 to -1,037.4 ps within 15 iterations. In both the
  move that did it removed buffers ("Removed Buffers" column) on a long
  repeated wire. The step now runs with ``SKIP_BUFFER_REMOVAL=1`` and at
  most 200 iterations a pass.

Global route
------------

::

   [INFO FLW-0935] u_ctrl.beat_sent$_SDFF_PN0_ and 4 repeaters moved 325.4 um to 83.7 436.1 um, west of the channel that holds _184760_
   [INFO FLW-0963] 61 nets led through channels, 124 crossing nets with several loads left
   worst slack max -167.4          (before repair)
   [INFO RSZ-0094] Found 3222 endpoints with setup violations.
       final |       0 |     662 |       36 |     17 |    29 |    +0.0% |  -36.746 |    -5691.7 |    -2038.8 |    235 | ...
   worst slack max -73.8           (after repair, global route again)
   worst slack min -26.6

=====================================  ==================  ==================
figure (SS, flow's own session)        r19                 r20
=====================================  ==================  ==================
setup after placement repair           -18.3 ps (r16)      -30.2 ps
setup / hold after the clock stage     -34.3 / -35.1 ps    -38.3 / -33.9 ps
hold buffers at the clock stage        7,845               8,673
scan-input and other hold pads         419                 494
endpoints short of hold after it       49                  50
global route overflow                  0                   0
setup at global route, before repair   -116.5 ps           -167.4 ps
setup at global route, after repair    stalled, stopped    -73.8 ps
hold at global route                   -27.9 ps            -26.6 ps
place to global route, 8 threads       not measured        58 min 43 s, 6.7 GB
=====================================  ==================  ==================

The clock stage reproduces r19 (334 branches from 352.6 to 528.6 ps before
padding, tile registers at 547.6 to 551.2 ps, 22 flops at 610 ps or later
in the stage's own histogram). The worst path after repair runs in the
material lookup, from ``out_zero`` through a fanout of 134 to
``north_data[34]``, whose clock arrives 103 ps before the launching
register's (466.2 against 569.1 ps on the global route's parasitics).

Detailed route
--------------

Ten threads (``NUM_CORES=10``), 20 iterations at most, as in r17 (12
threads). Iteration 0 left 58,151 violations (r17: 55,017) after 49 min
38 s (r17: 30 min 44 s), with 40.4 GB in use at its end and a peak of
45.2 GB (r17: 45.8 GB). With two fewer threads the peak fell by 0.6 GB
only: the router's memory follows the die, not its threads.

::

   [INFO DRT-0199]   Number of violations = 58151.
   [INFO DRT-0267] cpu time = 07:48:21, elapsed time = 00:49:38, memory = 40409.62 (MB), peak = 45205.37 (MB)

=========  ====================  ==================  ====================
iteration  r20 violations        r20 time, peak      r17 (12 threads)
=========  ====================  ==================  ====================
0          58,151                49 min 38 s, 45.2   55,017, 30 min 44 s
1          9,084                 68 min 17 s, 45.6   7,502, 39 min 5 s
2          6,833                 48 min 55 s, 45.6   5,241, 21 min 33 s
=========  ====================  ==================  ====================

Peak memory in GB, from the router's own lines. After iteration 2 the
route is about twice as slow as r17's and leaves a third more violations;
the free memory of the machine fell to 1.9 GB during iteration 1. Iteration 3 had
2,219 violations left at 80% of its clips (3 h 15 min into the route) when
the working session ended; the route stopped there, so no routed database
of r20 exists. Its global-route database (``5_1_grt.odb``) is the input of
the next route (``make cluster-final``), which at this pace needs about
3.5 to 4 hours on 10 threads before the final stage.

Not run on r20: the end of the detailed route, the final stage, the ECO
stage, sign-off, flat timing, scan shift, the four-state run and the target
checks. No layout picture of r20 is committed: the picture script needs a
few GB, which the router left no room for.

The tile's whole sign-off run
-----------------------------

A whole ``signoff run`` of ``esc_tile`` on its final database (the ECO
variant of r15, unchanged since r18) ran at 20:58 on the working tree of
commit 3a467cf, whose uncommitted changes touched none of the tile's
inputs. It was started by ``make -n signoff``: make runs a recipe line that
calls ``$(MAKE)`` even under ``-n``, and the ``signoff`` recipe is one such
line. The same dry run then started the top's run, which was stopped after
three minutes; it had emptied the folder of r17's sign-off reports, whose
figures stand in the r17 record. The tile's run gave SIGNOFF PASS in
23 minutes on 4 cores (peak memory not measured), with the figures of
r18::

   SIGNOFF PASS esc_tile: 28 checks passed (frozen, macros, antenna, rebuilt, levels, faults: n/a)
   setup_slack_func_SS_ns 0.027621   setup_slack_func_TT_ns 0.093222   setup_slack_func_FF_ns 0.12834
   hold_slack_func_SS_ns 0.037604    hold_slack_func_TT_ns 0.022664    hold_slack_func_FF_ns 0.01288
   drc_violations 0   router_violations 0   ir_drop_pct 0.2707   power_mw 33.02
   clock_latency_ns 0.26398   port_skew_ns 0.01130   clock_skew_ns 0.01894   utilisation_pct 60.97
   bench_tile_cell_interval 18.0   die_area_um2 14999.66   mutants_percent 100.0   control_mutants_percent 95.0

This is the tile's verdict that the top's ``levels`` check reads
(``build/signoff/esc_tile``). It was run without ``--record``;
``runs/signoff.csv`` holds the same figures from r18.
