r21: the top of r20 routed to the end
=====================================

The detailed route of run r20's global-route database, run again to its
end, then the final stage and the sign-off checks of the layout and of
timing on the routed database (variant ``base``, before the ECO). The flow's
inputs are those of commit d280b83 (later commits up to 007d56a changed
documents only), so ``make cluster-final`` kept every database up to
``5_1_grt.odb`` and started at ``5_2_route``. The route ended; the final
stage stopped in its report step, so no GDS and no sign-off run exist for
this run.

Detailed route
--------------

Ten threads (``NUM_CORES=10``), 20 iterations at most. The router repeats
r20 exactly up to where r20 was stopped (the same counts after iterations 0
to 2), as it should at a fixed thread count.

::

   [INFO DRT-0199]   Number of violations = 58151.
   [INFO DRT-0267] cpu time = 08:11:12, elapsed time = 00:51:57, memory = 40075.32 (MB), peak = 45083.29 (MB)
   [INFO DRT-0199]   Number of violations = 860.
   [INFO DRT-0267] cpu time = 03:38:59, elapsed time = 00:23:54, memory = 36426.79 (MB), peak = 45827.56 (MB)
   [INFO DRT-0199]   Number of violations = 218.
   [INFO DRT-0267] cpu time = 39:55:25, elapsed time = 05:17:13, memory = 35523.02 (MB), peak = 47119.20 (MB)

=========  ========================  ==========================  ============================
iteration  r21 violations            r21 time                    r17 (12 threads)
=========  ========================  ==========================  ============================
0          58,151                    51 min 57 s                 55,017, 30 min 44 s
1          9,084                     76 min 41 s                 7,502, 39 min 5 s
2          6,833                     45 min 50 s                 5,241, 21 min 33 s
3          860                       23 min 54 s
4          479                       6 min 50 s
5          403                       5 min 40 s
6 to 10    344, 319, 301, 293, 278   4 min 29 s to 5 min 50 s
11 to 15   260, 254, 248, 234, 234   5 min 51 s to 10 min 40 s
16 to 19   225, 371, 268, 218        8 min 52 s to 8 min 55 s    25 left after 20 iterations
=========  ========================  ==========================  ============================

The route took 5 h 17 min (5 h 29 min for the make command with fill and
extraction), and the router's peak was 47,119 MB by its own count, 48.3 GB
of resident memory by ``/usr/bin/time -v``, on a machine of 48,327 MB: the
peak rose during iterations 15 and 16, when the free memory of the machine
fell to zero for some minutes (an analysis run beside it was stopped to
keep the router alive). r17 ended with 25 violations after 20 iterations
in 2 h 6 min; r21 ends with 218 (r17's own leftovers are gone, see below),
and from iteration 3 on it stalls between 218 and 371.

Of the final 218, 210 are ``Rect Only`` (159 on M5, 39 on M4, 12 on M6),
186 of them on the H-tree's nets, and 6 are spacings or rechecks on H-tree
nets or beside them (x = 36 to 64 um); one M6 short remains at the east
edge of tile 4 (``res_data[789]`` at x = 237.30 um).

Nearly all that is left lies on the H-tree. The report of iteration 10
(278 violations) was binned by type, layer and net: 264 are ``Rect Only``
(186 on M5, 78 on M4), 11 are M4 and M5 spacings, and 234 of the 264 name
an H-tree net (``clock_tap_6_south_clock`` 29, ``clock_tap_2_south_clock``
28, ``clock_tap_2_north_clock`` 27 and so on; the rest name six nets of
the tree's upper levels). The tree's rule ``clock_trunk``
(``clock_sinks.tcl``) sets twice the default width and spacing from M4 up,
48 nm on M4 and M5 and 64 nm on M6 and M7. The technology LEF allows only
the widths of each layer's width table on those layers (24, 120, 216 nm and
up on M4 and M5; 32, 160, 288 nm and up on M6 and M7) and marks them
rectangle-only, so every bend or pin landing of a 48 nm wire leaves a shape
that the router cannot make legal. The rule needs a width from the table, or
the default width with the wider spacing alone. Which of the two routes
clean, and what it costs the tree's insertion delay, is the next trial; the
tree's padding is computed with the rule's width, so either choice is
balanced again by the clock stage.

The three M6 shorts lie at x = 237.30 um, on the east edge of tiles 3, 4
and 5, between ``res_data`` wires (755, 789 and 977) and the tile's own
shapes. The leftovers of r17 at the tiles' west pins (19 M4 spacings, 2 M6
shorts to VDD) do not recur: the top's grid was moved clear of those pins
after r17.

Final stage
-----------

Fill, the final database, the netlist and the extraction (143,068 nets)
completed. The report step then stopped on the grid's connectivity check::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.705um, 46.975um) - (1.759um, 47.341um), layer: M6.
   ... five more, every 5.4 um up to x = 28.7 um
   [ERROR PSM-0069] Check connectivity failed on VDD.

Six short VDD pieces of M6, 54 nm by 366 nm, lie in a row at y = 47.0 um
across the feeder column, on the strap pitch of 5.4 um. They are new
since r17, whose report step passed, so they come from the changes to the
top's grid after r17 (the M6 and M7 straps over the SRAM and feeder column
and the clearance from the tiles' pins); the grid was checked then with the
kit's DRC deck only, which does not judge connectivity. The fix belongs in
``flow/esc_cluster/pdn.tcl`` and reruns the top from its floorplan; it was
not made in this run. Because the report step failed, the GDS was not
written and the sign-off checks that were to start on this database were
not run.

.. image:: r21_cluster_routed.png
   :alt: The routed top, run r21

The picture was made from the final database (``6_final.odb``) with
``scripts/layout_picture.tcl``.

Memory of the router and the allocator
--------------------------------------

The route's peak sits within 2 GB of the machine's 47 GB, so nothing else
can run beside it, and the ECO's route of a few thousand nets passed 22 to
30 GB in its first sweep on 4 threads. Whether the heap, rather than the
routing data, holds part of that was measured on two small blocks, each
routed from one global-route database with glibc and with jemalloc
(``LD_PRELOAD``), at 2 threads beside this route:

==============================  ================  ================  =========
block                           glibc peak, mean  jemalloc          result
==============================  ================  ================  =========
multiplier lane (12,704 inst)   3,676 / 2,869 MB  3,285 / 1,664 MB  identical
flow example gcd (430 inst)     951 / 628 MB      869 / 463 MB      identical
==============================  ================  ================  =========

Peak is the maximum resident size (``/usr/bin/time -v``), mean the average
of samples every 2 s over the stage. The routed databases were
bit-identical (same SHA-1) and so were the violations after every
iteration, the wire length and the via count. Under glibc the lane's memory
climbed from 1.3 to 3.1 GB through its first iteration and stayed there;
under jemalloc it rose and fell with each batch of clips. The router's time
did not grow (14 min 31 s against 18 min 25 s, one pair of runs on a loaded
machine). The detailed-route and ECO-route stages now run with jemalloc
where it is installed. A block a twelfth of the top's size may not show
what the top's die shows, so the top's peak under jemalloc is not known
until its next route.

Next run
--------

The next run of the top starts at its floorplan with three changes: the
grid without the six floating M6 pieces, the H-tree's rule at the default
width and twice the spacing (commit a865357, routed clean on a small block
where the old rule left Rect Only on M4 and M5), and the router under
jemalloc. The route needs 5 to 5.5 hours on 10 threads at this size, so it
must start at the opening of a working session.

Not run
-------

Sign-off, the ECO stage, flat timing, scan shift, the four-state run, the
target checks and the hand-off views on r21: the final stage stopped before
the GDS, and a sign-off run would have needed more time than was left.
