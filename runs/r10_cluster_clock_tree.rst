r10: the top's first clock trees
================================

The top of run r08 went through the clock tree stage three times (``make
cluster-cts`` on 4 threads, flow of commit cc59d2c, RTL of commit 7f74eb9).
Each tree was read at its snapshot before timing repair
(``CTS_SNAPSHOTS=1``) with the constraints of the routed flow, clocks
propagated, at SS.

The stock tree builder gives the eight tiles and the clock gates a macro tree
of their own, with the tiles' internal latency from their views (245 ps) and
the gates' own branches counted as insertion delay, and balances the
register tree to it with chains of delay buffers. In the first run the
register tree's root had a chain of 15 BUFx8 cells (about 400 ps) ahead of
an H-tree of eight levels of BUFx12 repeaters, about 36 ps a level:

::

     2   29.6  121.9   48.4   48.4 ^ clk (in)
     1    0.9   16.2   46.6   95.1 ^ delaybuf_172_clk/Y (BUFx8_ASAP7_75t_L)
   ...
     1    0.9   10.5   24.6  495.9 ^ clkbuf_regs_0_clk/Y (BUFx8_ASAP7_75t_L)
   ...
     8    6.4   20.6   58.8  880.4 ^ clkbuf_leaf_50_clk_regs/Y (BUFx8_ASAP7_75t_L)

The clock gates of the feeder and write-back columns each clock registers
spread over 130 to 580 um of height (the material gate 3,845 registers over
546 um, each write-back entry gate 193 registers over about 300 um), so their
branches were long and their clock pins early. The second run cloned every
gate once for each 100 um of its registers' height (81 clones, each placed
among its registers); the third also buffered the clones' shared enables
again, which the second had left as single nets across the column (a NAND2x1
driving 99 fF at 1.6 ns slew, -707 ps).

=======================================  ==============  ==============  ==============
figure at SS                             run 1           run 2           run 3
=======================================  ==============  ==============  ==============
clock gates                              68              149             149
top register clock pins (ps)             up to 1,025     875 to 1,025    875 to 1,025
tile clock pins (ps)                     not kept        560 to 641      560 to 641
setup WNS after setup repair (ps)        -225 (stopped)  -422 (stopped)  -244.5
hold WNS after hold repair (ps, FF)      not reached     not reached     -189.2
hold buffers                             not reached     not reached     17,362
setup skew after repair (ps)             not reached     not reached     495
=======================================  ==============  ==============  ==============

Setup repair in the third run worked on the worst fifth of the 4,846
violating endpoints for 15 minutes; the worst stayed a write-back entry gate's
enable. Hold repair found 14,421 endpoints and added 17,362 buffers. The worst
hold path left is the third material SRAM's clock, 707 ps at FF against 495
ps at the staging register that writes it: its buffer chain started from the
clock above the gate of the shared address register, 300 um away, instead of
from its own data registers. The script now starts each SRAM's chain from the
gate of the register on its first data pin.

The tree misses the 595 ps insertion limit by about 400 ps and the 100 ps skew
limit by far, and it leaves setup and hold far from met, so the top was
not routed in detail. What the next tree needs:

- a trunk of the top's own north and south along the feeder column, tapped
  at each tile and each SRAM, with the tiles taken off the stock tree like the
  SRAMs and joined to taps whose arrival is the registers' less the tiles'
  245 ps;
- the write-back queue of each tile placed beside that tile, so that its
  entry gates and their enables are local;
- the material and stream registers grouped by tile row under gates of their
  own in the RTL, in place of the clones.

A global route of the third tree (``do-5_1_grt`` on 8 threads, the layer
adjustment of 0.25) was started to see the congestion. It was still in its
extra overflow iterations after 85 minutes and 12 of 30 iterations, and was
stopped there without a congestion report, since the tree is to be replaced
and detailed routing was not to start with overflow.
