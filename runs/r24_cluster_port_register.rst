r24: the revised feeder with the field input register, to global route
======================================================================

Run r23's global route left the worst paths on the input port
``s_axis_tvalid`` (input delay 450 ps), into the enables of the ingress's
256-bit head and second registers and into the wake-up detector's tile clock
enables. The ingress now takes the port into an input register loaded on the
registered ``s_ready``, and the wake-up detector starts from its own register
of the port's valid (merge commit 04df8a4; Specification, "Feeder column
timing", "Input port"); the first tile clock edge comes 2 cycles after the
first valid beat (the requirements allow 4). The cluster testbench's figures
are unchanged, and the CI groups ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` pass (96.7% and 100%).

The top was built from commit 97b44a7 in a separate work folder, through
placement, the clock tree and global route with repair, on six threads
beside r22's sign-off runs (57 min). The clock script's fix for the H-tree
buffers' supplies (commit 68b43c3) came after this build, so its H-tree
buffers have no supply net in the database, as in r22. It was not routed in
detail.

========================================  ==============  ==============  ==============
SS, ``func``                              r20 (old)       r23             r24
========================================  ==============  ==============  ==============
cells after synthesis                     107,944         102,878         104,294
setup at placement, before repair         -196.1, 2,841   -257.0, 673     -96.4, 109
setup at placement, after repair          -30.2 ps        -52.2 ps        -0.2 ps
setup after the clock tree and repair     -38.3 ps        -89.6 ps        -0.9 ps
hold after the clock tree                 -33.9 ps        -4.4 ps         -36.8 ps
hold buffers from the clock stage         8,673           14,207          14,124
top flops' arrival after the tree         510 to 620 ps   530 to 590 ps   530 to 600 ps
setup at global route, before repair      -167.4 ps       -92.1 ps        -183.3 ps
setup at global route, after repair       -73.8 ps        -38.3 ps        -36.2 ps
TNS at global route, after repair         -7,313.2 ps     -2,681.7 ps     -1,040.8 ps
failing endpoints at global route         684             185             111
hold at global route                      -26.6 ps        -25.9 ps        -50.1 ps
overflow                                  0               0               0
========================================  ==============  ==============  ==============

Setup figures are in ps with the failing endpoint count where given; the
counts after repair come from a separate timing session on each
global-route database with the global route's parasitics. The input-port
class of r23 is gone. What is left::

    worst    n   endpoint <- startpoint
    -36.2   46   u_feeder.u_matlookup.south_data <- u_feeder.u_matlookup.south_row
    -26.7    1   a write-back entry clock gate's enable <- u_ctrl.tile_rst_n
    -16.5    1   a write-back entry clock gate's enable <- u_ctrl.tile_rst_n
    -13.3   30   u_packer.old_value <- u_feeder.u_matlookup.south_row
    -10.7    2   u_feeder.u_ingress.north_data <- u_feeder.u_ingress.carry_valid
    -10.4   25   u_slice.new_corner <- u_feeder.u_ingress.north_valid

The worst class is the one the revision left open: each half's relay
enable in the material lookup still gathers its four packet builders' flags
and loads its 704 relay registers in one cycle. The write-back's clock gate
enables from the tile resets and the column bus's valid bits are the other
two.

The setup figure before the global route's repair (-183.3 ps) is worse than
r23's, and hold at global route is 24 ps worse; neither was analysed. Hold
is repaired after routing by design (the ECO stage). In r21 the routed
setup miss was about twice the global route's, so the routed figure of this
database is not known until it is routed (about 3 hours on 12 threads).
