r21: setup of the routed top at SS
==================================

Run r21's final stage wrote the routed top's netlist and extraction
(``6_final.spef``) before its report step stopped, so the routed database
could be timed at SS although it has no GDS. The functional SDC
(``6_final.sdc``) was read in OpenROAD with the SS libraries, the tile's
slow view, propagated clocks and the extraction, in one session per corner
(``report_checks``, ``find_timing_paths``). FF and the shift mode were not
read.

========================  ==================  ===========================
SS, ``func``              r20 at global route  r21 routed and extracted
========================  ==================  ===========================
setup WNS                 -73.8 ps            -153.1 ps
setup TNS                 -5,691.7 ps         -185,413 ps
failing endpoints         235                 3,801
hold WNS                  -26.6 ps            -5.9 ps
========================  ==================  ===========================

The failing endpoints fall into a few classes, each a path that crosses
the feeder column (worst slack, count, and the launch and capture clock
latencies with their derates)::

    worst    n  launch  capture  endpoint <- startpoint
   -153.1   32   552.8   511.9   u_feeder.u_matlookup.stage_rdata <- u_regfile.address
   -149.9  668   564.5   480.5   u_feeder.u_matlookup.reserve_data <- u_feeder.u_matlookup.south_row
   -136.6  102   605.1   474.8   u_feeder.u_matlookup.staging <- u_feeder.u_matlookup.stage_apply
   -127.9  672   564.5   478.6   u_feeder.u_matlookup.south_data <- u_feeder.u_matlookup.south_row
   -115.0  250   591.9   503.9   u_packer.old_value <- u_feeder.u_ingress.south_tag
   -114.9   72   596.5   477.2   u_feeder.u_matlookup.north_data <- u_feeder.u_matlookup.out_zero
   -103.9  122   567.0   480.2   u_feeder.u_ingress.north_data <- u_feeder.u_ingress.corner_seen
    -99.5  169   564.5   514.2   u_packer.old_value <- u_feeder.u_matlookup.south_row
    -97.2  129   591.9   486.7   u_slice.new_corner <- u_feeder.u_ingress.south_tag

There were 465 endpoints below -100 ps, 1,062 between -100 and -50, 1,283
between -50 and -20 and 991 above -20.

The clock tree is not the cause. The 23,243 top flops on ``clk`` arrive
between 500 and 612 ps (mean 561 ps, latest arrival with the extraction),
and the groups on these paths have means of 552 to 587 ps. Two things add
up on every failing path instead. Launch and capture lie under different
taps of the H-tree, whose clock paths share little more than the root, so
the 5% derates take 50 to 80 ps from each path (launch latency counted
late, capture early, with a reconvergence credit of only 7 to 30 ps).
And each path carries logic at both ends of a long wire, or two long wires
in one cycle. In the material lookup, for example, one cycle gathers the
room of eight packet builders spread over the column into ``advance``, and
the same cycle sends that enable to 2,816 data flops spread over 500 um
(placement puts the lookup's control at y = 390 to 480 um, its relay and
reserve data at y = 198 to 731 um, and the packet builders' room flops
beside their tiles from y = 120 to 773 um). At SS a repeated wire costs
about 50 ps per 100 um, so such a path needs about 1,000 ps of data path
(1,018 ps on the worst) against about 780 ps that a cycle leaves after
clock to output, setup, uncertainty and derates.

The RTL freeze rested on the worst logic path of r17 fitting the period
with a balanced tree. The balanced tree is now in place and the routed
paths do not fit, so this report is the reason for an RTL change: the
material lookup, the register file's staging and read paths and the
ingress's broadcasts to the row slices and packet builders get register
stages or register copies beside their loads, so that no cycle carries two
long wires. The global-route figure of r20 (-73.8 ps) read about half of
the routed miss; where the difference comes from was not analysed.

The analysis scripts were run from the top's flow folder (``make run
RUN_SCRIPT=...`` of the flow's makefile) and are not part of the
repository; the reports are not committed.
