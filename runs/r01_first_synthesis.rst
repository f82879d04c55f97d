r01: first synthesis of the tile
================================

The full tile at ``LANES`` = 2 was synthesized by ``make`` (Yosys with
``read_slang``, ASAP7 LVT, RVT and SLVT at the slow corner, no adder map, ABC
mapping for delay) at commit given in the run table.

::

   111849 1.42E+04 cells
   Chip area for module '\esc_tile': 14171.643360
     of which used for sequential elements: 5454.669600 (38.49%)
   [INFO FLW-0001] cells 15535.3 um2 with 18706 scan flops, core 200.502 x 133.650 um

The tile is four times the planned 26,000 cells and more than three times the
planned 4,400 um2. The flip-flops explain most of it: 18,706 against the
planned 7,000. The four rotating operand buffers hold 76 words each (9,728
flops), and the 159 value registers of the schedule another 5,088. The
arithmetic itself (seven adders and two multipliers) is about 2,800 um2.

Choice of LANES
---------------

Only 2 and 3 meet 8 cells per 18 cycles. Only ``LANES`` = 2 was synthesized,
because a three-lane schedule (interval 12) has not been written. A third lane
adds one multiplier and two adders (about 7,700 cells, from the unit syntheses
of the arithmetic units) and its copies of the coefficients and strain rates,
so the three-lane tile is estimated at about 120,000 cells. That estimate is
not a synthesis. ``LANES`` = 2 is nearer the planned size and is kept.

=========  ==================  ==============
LANES      cells               source
=========  ==================  ==============
2          111,849             this run
3          about 120,000       estimate only
=========  ==================  ==============

What follows
------------

The tile is sized from this synthesis at 58% utilization and 1.5:1, which gives
a core of 200.5 by 133.7 um (die 201.6 by 134.7 um). The cluster outline in the
plan (about 195 by 670 um) no longer holds: eight such tiles with 12 um channels
are about 1,162 um tall. The operand buffers and value registers are the first
place to cut area. The size check of the tile (1.5 times the locked 52,000
cells) fails at this count and stands in the pending list.
