r12: flat timing of both levels on the top's third clock tree
=============================================================

``scripts/flat_timing.sh`` was run on the top's database after the third
clock tree of run r10 (``4_cts.odb``, setup and hold repaired) with the routed
tile of the ECO variant of run r06. The top's parasitics were estimated from
placement (``--placed``), so this is a development run: its verdict is FAIL
whatever the figures, and none of them is flat timing of a layout. Each mode
and corner ran in its own sta session, two at a time, about 15 minutes for
``func`` at SS. Every loaded net of both levels was annotated.

::

   FIGURE flat_setup_wns_ps func ss -253.2 >=0 FAIL
   FIGURE flat_hold_wns_ps func ff -189.2 >=0 FAIL
   FIGURE flat_clock_latency_max_ps func ss 1076.8 <=595 FAIL
   FIGURE flat_clock_skew_ps func ss 304.5 <=100 FAIL
   VERDICT FAIL development run

==========================================  ==========  ==========
figure                                      func        shift
==========================================  ==========  ==========
setup WNS at SS (ps)                        -253.2      +565.4
setup TNS at SS (ps)                        -176,049.6  0
setup violations at SS                      3,252       0
hold WNS at SS (ps)                         -177.6      +5.7
hold WNS at FF (ps)                         -189.2      -21.2
hold violations at FF                       2,691       42
==========================================  ==========  ==========

The clock figures, over every register of both levels and the twelve SRAM
clock pins at SS: the latest arrival is 1,076.8 ps (the third material SRAM),
the earliest 683.3 ps, and the skew 304.5 ps. The top's registers average
839.9 ps with a spread of 214.1 ps, the tiles' registers 805.1 ps with 85.0
ps, and the SRAMs 833.9 ps with 304.5 ps.

Of the 57 tile link figures, 25 meet their budgets and 32 miss them. Inputs
of tile 0 take up to 463.5 ps on the top side (``clk_en``, 300 ps budget) and
its result outputs 551.2 ps (400 ps budget); tile 1's ``op_*`` take 305.8 ps.
The tree's spread between the top's registers and the tiles' is the main
cause, and the figures are to be taken again on the next tree. The flat
setup and hold figures agree with the flow's own (-244.5 ps and -189.2 ps)
within 9 ps.
