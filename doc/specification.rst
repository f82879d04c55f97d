Stencil cluster specification
=============================

The stencil cluster updates a pencil of up to 64 by 8 cells of a
rotated-staggered-grid anisotropic elastic model, one plane at a time, in
alternating stress and velocity passes. It is an ASAP7 hard macro clocked at
1.0 GHz at the SS corner (0.63 V, 100 C). The chip carries 32 clusters.

The cluster has two levels. The tile ``esc_tile`` is hardened once and placed
eight times (``u_tile0`` to ``u_tile7``), one per pencil row. The top
``esc_cluster`` holds the feeder, the material lookup, the write-back, the
register port, the controller and all twelve SRAMs. What is seen at the ports
is defined in the interface specification, and the arithmetic there is the
reference for the model and the RTL alike.

Names
-----

==========================  ===================================================
item                        name
==========================  ===================================================
levels                      ``esc_tile``, ``esc_cluster``
clocks (SDC name = port)    ``clk`` (core, 1.0 GHz), ``reg_clk`` (register port,
                            200 MHz, asynchronous to ``clk``)
resets                      ``rst_n`` (core), ``reg_rst_n`` (register port)
modes                       ``func``, ``shift`` (scan shift, every clock at 100 MHz)
sizing parameter            ``LANES`` in ``esc_pkg`` (2)
SRAMs                       ``esc_sram`` around ``fakeram7_64x256``: ``u_bank0`` to
                            ``u_bank8`` (field), ``u_mat0`` to ``u_mat2`` (material)
wrappers                    ``esc_clock_gate`` (ICGx1), ``esc_sync``, ``esc_sram``
==========================  ===================================================

No register has an asynchronous reset, because the ASAP7 scan flip-flops have
none. Both resets are synchronized in their own domain and act synchronously
on control state. Every clock gate is open while its functional enable, its
domain's reset, ``scan_en`` or ``test_mode`` is high, so a reset reaches every
register behind a closed gate.

Data flow
---------

A pencil row of W cells has W+1 corner columns, and H rows have H+1 corner
rows. Layer z is computed while corner plane z+1 streams in and corner plane z
is held in the nine field banks. Each step advances one corner column x and
updates cell x-1 of layer z in every active row.

Bank k (entries 0 to 63) holds corner row k of the previous plane, with the
material index of cell (x, k) in its spare bits. In each step every bank is
read once (previous plane) and written once (new plane) at the same address,
which uses two of the 18 cycles of its single port. Corner column 64 does not
fit a 64-entry bank, so the feeder keeps the previous plane's column 64 in a
halo register of nine corners. The feeder reads a cell's index one step before
the cell starts and has that step to look up its material. The three material
SRAMs are read together, once per tile and step (8 of 18 cycles), and each
macro's word becomes one coefficient beat of that tile's packet.

The tile keeps the window of its current cell (eight corners) and slides it
along x, so the feeder sends only the four new corners per cell. The
1,536-bit corner window therefore never crosses the top, and each tile
receives one 256-bit link.

A tile starts a cell only when its operands are complete and it can hold the
result. Otherwise that slot of the schedule runs empty. No tile stalls its
pipeline, so back-pressure from ``m_axis_tready`` fills the write-back queues,
stops the tiles' operand links, stops the feeder and finally drops
``s_axis_tready``, and nothing is lost.

Stream rate
~~~~~~~~~~~

A velocity step is 9 x 192 + 8 x 8 + 8 x 96 = 2,560 bits (10 beats) and a
stress step 9 x 96 + 64 + 8 x 192 = 2,464 bits (9.625 beats). Priming a plane
takes 7 beats in the velocity pass and 4 in the stress pass. Against 18 cycles
a step, a plane change fits one step even at W = 1, and the ingress buffers one
priming column ahead.

Tile
----

=================  ============================================================
unit               function
=================  ============================================================
``esc_opstore``    link registers, corner window, old values and coefficients,
                   each held until its last read in the schedule
``esc_lane`` x 2   one FP32 multiplier and two FP32 adders, fully pipelined
``esc_vadd``       three FP32 adders: every addition of the velocity pass, and
                   the diagonal, derivative and shear additions of the stress pass
``esc_valreg``     register file of intermediate values
``esc_sched``      counter modulo 18 and one schedule table per pass
``esc_resbuf``     collects the updated components and sends the result beat
=================  ============================================================

The multiplier has an input register and four stages, with the mantissa
product split into partial-product stages in the RTL, because the flow does
not retime. The adder has an input register and three stages. A unit's input
register loads only in its scheduled slots.

A stress cell takes 36 products and 72 additions. The two lanes' multipliers
carry the 36 products in 18 cycles exactly. Lane 0 computes stress rows xx, yy
and zz and lane 1 rows yz, xz and xy, each from its own copy of the
coefficients and strain rates, written once per cell, so no register drives
more than one lane's multiplexers. ``esc_vadd`` carries the 36 diagonal,
derivative and shear additions, and the lanes' adders the 30 row sums and the
6 updates.

A velocity cell takes 54 additions, all on ``esc_vadd`` (three adders for 18
cycles, exactly full), and 3 products on lane 0's multiplier. Both lanes'
adders and lane 1's multiplier get no operands in the velocity pass, and lane
0's multiplier loads in only 3 slots of 18. This is the operand isolation of
the requirement, measured as the toggle ratio of the ``esc_lane`` instances.

About three cells are in flight at once. The schedule table lists each
operand's last read, and the schedule check holds the operand store's buffer
count and reload cycles to it.

LANES is 2. The stress schedule interval is 36 / LANES, so only 2 and 3 meet 8
cells per 18 cycles, and 2 is nearer the planned tile size.

Top
---

==================  ==========================================================
unit                function
==================  ==========================================================
``esc_feeder``      ingress and header decode, nine bank row slices with the
                    halo register, material lookup with the 704-bit staging
                    row, eight packet builders
``esc_writeback``   one result queue per tile, output stream in layer, column
                    and row order
``esc_regport``     ``reg_clk`` side of the register port
``esc_regfile``     ``clk`` side: registers, status, counters, commits
``esc_ctrl``        reset synchronizers and distribution, wake detector, tile
                    clock enables, top clock gates
==================  ==========================================================

The register port passes a request level from ``reg_clk`` into ``clk`` and an
acknowledge level back, each through a two-stage synchronizer. Both levels
return to zero before the next transfer and reset to zero. Address, write data
and read data are held stable while the levels cross. Each domain's reset is
also synchronized into the other, so a one-sided reset ends a transfer in a
defined way. A toggle handshake is not used, because a one-sided reset leaves
its two toggles unequal.

Clocks and gating
-----------------

``clk`` enters at mid-height of the west edge. The top's tree runs a trunk
north and south along the feeder column and feeds the eight tile clock pins,
the top's registers and the twelve SRAM clock pins. In the layout, the tree
builder makes the register tree, with each of the top's clock gates cloned
once for every 100 um of its registers' height and each clone placed among its
own registers. The SRAM and tile clock pins are taken off before it is built.
Each SRAM then hangs on the ungated net above the gate of the register that
drives its first data pin, through a short buffer chain that clocks it 20 ps
ahead of that register. Each tile gets a chain of its own from the clock port
along the feeder column, one stage for every 80 um, padded beside its clock
pin until the tile's registers (the pin's arrival plus the tile's internal
latency from its slow view) meet the mean arrival at the top's flops. Each tile gates its whole
tree with one clock gate at its clock root, enabled by ``clk_en``. The top
gates its row slices, the material path and the write-back in the same way.
Only the ingress register, the wake detector, the controller and the
synchronizers run free.

=================================================  ===========================
budget                                             figure
=================================================  ===========================
insertion delay, ``clk`` port to any register, SS  595 ps at most: top tree to
                                                   tile pin about 200, root
                                                   gate about 40, tile tree
                                                   about 250
skew over every register and SRAM clock pin        100 ps at most
=================================================  ===========================

Every SRAM input is driven straight from a rising-edge register placed beside
the macro, with no logic between. The SRAM's 50 ps hold requirement is met by
the clock tree, which may clock the SRAMs slightly ahead of the registers
within the skew budget, and by hold repair on these short paths. An earlier
version clocked these registers on the falling edge, which left half a cycle
for the bank decode and failed setup by up to 729 ps after placement.

A root gate's clock pin sees the clock early, so its enable has about
1000 - (450 - 150) ps, less setup and uncertainty. Root-gate enables therefore
come straight from a register placed beside the gate. The first valid beat is
registered at edge 1, which also sets the tile clock enables, and the tile
clocks open at edge 2, within the 4-cycle wake-up. The ingress keeps
``s_axis_tready`` high while it has room, so no beat is lost during wake-up.

The core reset is registered once after its synchronizer and once more
beside its consumers: one copy each for the feeder, the register file and
the write-back's output selector, and one beside each tile and each
write-back queue, so that no reset register drives clock-gate enables along
the whole tile column. Synthesis keeps every copy apart. After global
placement the flow moves each tile's reset, clock-enable and busy registers
beside the tile pin that they drive or sample, and each queue's reset copy
to the centre of its loads.

A tile's ``clk_en`` is high while its row has a pass in progress, from the
cycle after the header until the row's last packet has been sent, and while
the tile's ``busy`` is high. ``busy`` covers a cell from its first operand
beat until its result has been taken, and is registered once at the top
beside the tile before it reaches the enable. The enable therefore never
closes while the feeder holds a packet for the tile or the tile holds a
result, even when the stream pauses within a pass. A stopped tile holds
``op_ready`` and ``res_valid``, so a transfer in a cycle without a tile clock
edge would be lost or repeated. The assertion ``link_clock_open`` in
``esc_cluster`` checks in every cluster testbench run that no link transfer
takes place while the tile's clock is stopped.

Floorplan
---------

============================  ================================================
region                        placement
============================  ================================================
SRAM column                   along the west edge, mirrored so that the pins
                              face east; south to north B0, B1, B2, M0, B3, B4,
                              M1, B5, B6, M2, B7, B8
feeder column                 between the SRAMs and the tiles: ingress at
                              mid-height, one row slice beside each bank,
                              packet builders beside each tile's west edge;
                              sized with the write-back column from the top's
                              cells at 30% over the die height, and at least
                              36 um wide
tile column                   T0 (south) to T7 (north), all in R0, 12 um
                              channels
write-back column             east of the tiles, ``m_axis`` pins at mid-height
                              of the east edge; at least 30 um wide
register strip                south edge, under the feeder column
============================  ================================================

The tile is sized from its synthesized netlist with every flip-flop counted as
its scan twin. Run r03 gives 62,216 cells and 8,520 um2 with 9,902 scan
flip-flops. At 58% utilization and a width of 1.5 times the height, the core
is sqrt(8,520 / 0.58 / 1.5) = 99.1 um high (rounded up to whole rows) and
148.7 um wide, and the die adds two rows of margin on each side (149.7 by
100.2 um). Eight tiles with seven channels of 12 um then make a tile column of
8 x 100.2 + 7 x 12 = 885 um. The plan's estimate of about 107 by 71 um for the
tile and 195 by 670 um for the cluster rested on 7,000 flip-flops a tile and no
longer holds. The cluster outline is set from the tile's outline when the
cluster is first placed. The top's columns were first sized at 45% with a
write-back column of 18 um; a global route of that placement (run r13)
overflowed on the vertical layers along both columns, and at 30% with at
least 30 um the die is 268.0 by 886.4 um, with a feeder column of 51.7 um and
a write-back column of 30.0 um.

Tile pins are on M4 and M6: the operand link, ``clk``, ``clk_en`` and scan on
the west edge, the result link and ``busy`` on the east edge. Tiles route on M1
to M6 and put their supply pins on M6. The top routes signals on M2 to M7, and
its grid on M8 and M9 covers the whole die and joins the tile pins and the SRAM
grids. The static IR-drop limit of 3% per rail is shared between the levels:
1.0% in the tile and 2.0% at the top.

Tile link budgets
-----------------

Every signal of the operand and result links leaves a flip-flop on one side and
enters a flip-flop on the other, across a channel of at most 12 um. The 1,000 ps
cycle is split at the tile's pins, against the mean clock arrival:

===========================  ==================  ==================
signals                      tile side           top side
===========================  ==================  ==================
``op_*``, ``rst_n``,         700 ps from pin to  300 ps from clock
``clk_en``, ``res_ready``    flip-flop           to pin
``op_ready``, ``res_*``,     600 ps from clock   400 ps from pin to
``busy``                     to pin              flip-flop
===========================  ==================  ==================

The tile's SDC sets these as input delays of 300 ps and output delays of
400 ps. The top's side is checked only by flat timing of both levels (section
Flat timing).

Scan
----

Each tile has two chains, which run to their own cluster ports. The top has
four chains for ``clk`` and one for ``reg_clk``, and no chain mixes clocks. The
flow swaps flip-flops for SDFH cells and stitches the chains by placement with
the project's own script. Every flip-flop is rising-edge. SDFH has only an
inverted output, so a chain of odd length inverts the data that it shifts.

The functional constraints of both levels give the paths from ``scan_en``,
``test_mode`` and ``scan_in`` and to ``scan_out`` ten cycles, with the hold
check at the launch edge. ``scan_en`` and ``test_mode`` change at least ten
cycles apart, which the assertion ``test_pins_settle`` in ``esc_cluster``
checks in every cluster testbench run, and the tile's pins are driven from the
cluster's through buffers only. ``scan_in`` reaches only the scan inputs of
flip-flops, which capture only while ``scan_en`` is high, and then every clock
runs at the shift rate. ``scan_out`` is undefined in functional operation.
The assertion was seen to fire on a bench that changes ``scan_en`` nine
cycles apart (``tests/assert/run_test_pins.sh``, run in CI).

Flat timing
-----------

Each level is signed off alone, with the tile as a Liberty macro at the top, so
paths through the tile pins and the clock tree of both levels together are
timed only by flat timing. ``scripts/flat_timing.sh`` links ``esc_cluster``
with ``esc_tile`` as a netlist module, reads the top's SPEF and then the tile's
SPEF once for each copy (``read_spef -path u_tileN``), and reads the cluster's
SDC of the mode with ``clock_tree_built`` set and every clock propagated. The
tile's SDC is not read. Each session loads one corner:

=====  ======  ==========================================================
mode   corner  checks
=====  ======  ==========================================================
func   SS      annotation, setup, hold, clock tree, tile link budgets
func   FF      annotation, hold
shift  SS      annotation, setup, hold
shift  FF      annotation, hold
=====  ======  ==========================================================

Every driver whose net has a load must be annotated in full, at both levels.
Drivers with no load (the tree's dummy loads, unused SRAM outputs and unused
input ports) are counted but not judged.

The clock figures are taken over the clock pins of every register of both
levels, clock gates excluded, and the twelve SRAM clock pins, from the ``clk``
port at SS in ``func`` mode. The insertion delay is the latest late arrival of
the rising edge and must be 595 ps at most. The skew is the spread of the late
arrivals, or of the early ones if that is larger, and must be 100 ps at most.
The span from the earliest early arrival to the latest late one also contains
the 5% derates, about 10% of the latency, so it is reported but not judged. A
pin's mean arrival is midway between its early and late arrivals, as in the
SDC's ``at_mean_arrival``. Every sink must be reached by ``clk`` or
``reg_clk``.

The link figures count from the mean clock arrival of the tile's own
registers, which is the reference of the tile's SDC. An input's figure is the
latest data arrival at the tile's cells behind the pin, less that mean. An output's figure is the period plus that mean, less the setup
uncertainty and the earliest required time at the tile's driver of the pin as
seen from the top's loads. The whole wire of a boundary net counts to the top
side, so both figures are slightly pessimistic for the top. Every link pin must
be timed.

A run that reads an unrouted top with parasitics estimated from placement
(``--placed``) is a development run, and its verdict is always FAIL.

RTL freeze
----------

The RTL is frozen at commit e843f80, the last commit that changed ``rtl/``.
The freeze follows run r17, whose routed top misses timing on the spread of
its clock tree (the worst paths launch up to 225 ps after they are captured)
and not on the depth of any path in the RTL; the worst logic path found there
(the material lookup's slot compare, 790 ps at SS with global-route
parasitics) fits the period with a balanced tree. From the freeze on, an RTL
change needs a reason from a report, a design review finding or a failing
test, and is listed with that reason in the run record that follows it.
