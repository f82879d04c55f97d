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

Feeder column timing
--------------------

The ingress sits at mid-height, and its consumers (nine row slices and eight
packet builders), the three material SRAMs and the register strip are spread
along the 886 um column. A register-to-register path between two taps of the
H-tree has about 780 ps for clock to output, wire and logic at SS: 1,000 ps
less 30 ps of uncertainty, about 60 ps that the derates take from clock paths
that share little more than the tree's root, about 20 ps of setup, and the
skew between the two taps, which the tree holds near zero at the mean (each
top register within 50 ps of it). The 5% late derate on the data path takes a
twentieth of the rest, which leaves about 630 ps for wire and logic after
110 ps from clock to output. A repeated wire across half the column costs
about 230 ps of it. A signal that crosses the column therefore meets a
register at its far end, or a few gates at most, and no cycle carries two
long wires. The routed
top of run r21 broke this rule on the paths below, and the units were changed
as described in the rest of this section.

=======================================================  ===========  =========
path in run r21 (SS, extracted)                          worst slack  endpoints
=======================================================  ===========  =========
``stage_rdata`` from the register file's address         -153.1 ps    32
``reserve_data`` from the south relay row                -149.9 ps    668
``staging`` from ``stage_apply``                         -136.6 ps    102
``south_data`` from the south relay row                  -127.9 ps    672
packer ``old_value`` from ingress ``south_tag``          -115.0 ps    250
``north_data`` from ``out_zero``                         -114.9 ps    72
ingress ``north_data`` from ingress ``corner_seen``      -103.9 ps    122
slice ``new_corner`` from ingress ``south_tag``          -97.2 ps     129
``read_data`` from the register file's address           -84.1 ps     32
packer ``queue_data`` from slice ``output_halo``         -61.8 ps     99
=======================================================  ===========  =========

Column bus
~~~~~~~~~~

The column bus carries one valid bit and one 256-bit data register for each
half of the column. Each row slice and each packet builder has its own copy of
the tag register in the ingress, loaded with the same value in the same cycle,
so that the copy can be placed beside the consumer's pickup decode. Synthesis
keeps the copies apart. The data and tag registers of a half load whenever the
next beat touches that half, emitted or not, and every consumer samples them
only in a cycle in which the half's valid bit is set. Each consumer decodes
its tag copy on its own and combines the result with the valid bit last.

A row slice registers its corner release and the ingress registers it again,
so the release crosses the column between two registers. To keep the round
trip, a slice may write its column to the bank in the cycle of the beat that
completes the corner or carries the index. When that beat is the last
condition, as on the critical loop at W = 1, the ingress sees the release in
the same cycle as before; otherwise one cycle later.

A slice's corner output is one AND-OR level over the echo register, the halo
register and the bank output, selected by one-hot registers kept per half of
the word. The packet builder's beat multiplexer is one AND-OR level selected
by a one-hot copy of the beat (``phase``). The free queue entry takes the next
beat in every cycle with room, and ``load`` only advances the write counter.

Input port
~~~~~~~~~~

The field input is registered at the port before it reaches the ingress
buffer or the wake detector. Its input delay of 450 ps leaves about 500 ps
of the cycle, which is too little for a gate, the enables of a 256-bit
register and a wire along the column. The global route of run r23 failed on
these paths only.

===============================================  ===========  =========
path in run r23 (SS, global route)               worst slack  endpoints
===============================================  ===========  =========
``tile_clk_en`` from ``s_axis_tvalid``           -38.3 ps     2
ingress ``head_data`` from ``s_axis_tvalid``     -37.9 ps     134
ingress ``second_data`` from ``s_axis_tvalid``   -19.9 ps     32
controller ``asleep`` from ``s_axis_tvalid``     -11.8 ps     1
===============================================  ===========  =========

The ingress's input register (``input_data``, ``input_user``) loads from
the port in every cycle in which ``s_ready`` is set, and its valid bit takes
``s_valid`` in those cycles. A beat in the input register moves into the
two-entry buffer (``head_data``, ``second_data``) at the next edge at which
the buffer has room, so the buffer's enables depend on registers only.
``s_ready`` is set for the next cycle when the buffer will hold fewer than
two beats or the input register will be empty. A beat therefore waits in the
input register only while ``s_ready`` is low, and the ingress holds at most
three beats. While the ingress takes one beat in every cycle, the buffer
holds one beat and ``s_ready`` stays high, so the stream keeps its rate of
one beat a cycle.

The input register, its valid bit and the two-entry buffer run on the
ungated clock, so no beat waits for a clock gate during wake-up. The valid bit
takes ``s_axis_tvalid`` qualified by the same reset state that holds
``s_axis_tready`` low (``ingress_open``), so a valid load is exactly a
transfer at the port. A core reset clears the input register with the rest of
the ingress, so up to three accepted beats are discarded (two before).

``s_ready`` cannot depend on ``s_axis_tvalid``, so with a full buffer and an
empty input register it is set for one cycle and cleared in the next, whether
or not a beat is offered. ``s_axis_tready`` is still ``s_ready`` held low by
the reset state, with no path from an input. A beat reaches the head of the
buffer one cycle later than before. In the cluster testbench every figure is
unchanged and the results leave one cycle later.

=================================  ============  ============  ===========
figure                             before        now           limit
=================================  ============  ============  ===========
``pass_cell_interval``             18.00         18.00
``w1_step_interval``               18.00         18.00
``pass_cell_interval_h2w1``        20.57         20.57
``wake_cycles``                    0             0
first tile clock edge after the    1 cycle       2 cycles      4 cycles
first valid beat
=================================  ============  ============  ===========

The controller registers ``s_axis_tvalid`` on its own (``valid_seen``), and
the wake detector starts from that register. The ingress's input register
and ``valid_seen`` have different inputs, so synthesis keeps them apart and
each can be placed at the port.

The assertion ``input_overrun`` requires that the input register never loads
while it holds a beat that cannot move into the buffer. The assertion
``wake_up`` requires tile 0's clock gate to be open within 2 cycles of the
edge that samples a valid beat while every tile clock is stopped. Before the
input register this bound held one cycle of margin, and it now equals the
wake-up, so the assertion is kept as it was. With a bound of 1 cycle it
fails in the workload and tworow runs.

Material words
~~~~~~~~~~~~~~

A material read is issued in cycle 0, the SRAMs read at the end of cycle 1,
and the word is taken into its half's relay or reserve at the end of cycle 2,
as before. Each half (rows 0 to 3, rows 4 to 7) releases its relay on the flags
of its own four packet builders alone, selected by the relay's row within the
half. A read is issued only while its half has an entry free for the word,
counting the reads in flight, so the reserve is always empty when a word
arrives. The reserve therefore loads every word of its half on registered
state alone, and only the relay's enable waits on the packet builders. Each
SRAM has its own copy of the zero flag, which clears that SRAM's part of the
word for an index of 64 or more.

The word leaves the SRAMs in cycle 2 with their access time in place of a
register's clock to output, and a word spans all three SRAMs, so the north
SRAM (``u_mat2``, y = 700 um) feeds the south relay across about 400 um, and
the south SRAM (``u_mat0``, y = 252 um) the north relay. That path has one
long wire, the zero gate at its start and the load multiplexer at its end;
its slack is read on the routed top.

A register stage at the SRAMs' outputs was tried and not kept: with it,
``pass_cell_interval`` read 18.01, because the extra cycle in the loop from a
release to the next word delayed the third and fourth words of a half where
words bunch at a plane boundary.

Staging row and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A staging write still lands three cycles after ``stage_write``. In the first
cycle the index and data are copied beside the row, in the second the
addressed word's enable is registered, and in the third the word is written.
A commit is held until no staging write is in flight. A staging read passes
four registers: the index copy, which loads in every cycle from the register
file's held address, a select per word, one partial result per SRAM's group
of words (0 to 7, 8 to 15, 16 to 21) and ``stage_rdata``. The address is held
from the end of ``IDLE``, so ``stage_rdata`` holds the addressed word from the
fourth cycle after it, the last cycle of ``READ``.

The register file takes a request in a ``LOAD`` cycle, in which the address is
decoded into registered selects, and performs it in ``ACCESS``. A read then
waits three cycles in ``READ`` before ``read_data`` is loaded and the
acknowledge raised.

=============  ======================  ======================
access         core cycles before      core cycles now
=============  ======================  ======================
write          1                       2
read           2                       5
=============  ======================  ======================

The figures count from the cycle in which the synchronized request is first
seen to the acknowledge. In the cluster testbench a read of ID took 43 cycles
of ``clk`` from ``reg_req`` rising to ``reg_ack`` falling, against 38 before.

Clocks and gating
-----------------

``clk`` enters at mid-height of the west edge. The top's tree is an H-tree
built by the flow's own script rather than by the tree builder, because a
stock tree over 886 um with gated branches left the top's registers spread
from 625 to 880 ps (run r17) against the 50 ps that sign-off allows around
their mean. The script finds the tile column in the placed database and
places every buffer of the H-tree at a computed position in the feeder
column, 8 to 28 um west of the tiles:

=========  ===========================================  =====================
level      position                                     drives
=========  ===========================================  =====================
root       column's mid-height                          two halves
1          mid-height of tiles T0 to T3 and T4 to T7    two pairs each
2          mid-height of each pair of tiles             two nodes each
3          beside each tile's clock pin (mid-height)    two taps, the tile's
                                                        stub and any east
                                                        buffers
4 (taps)   a quarter pitch south and north of the node  their region's gates
                                                        and free-running
                                                        buffer
=========  ===========================================  =====================

Every branch of one level has the same length, and branches longer than
120 um are split into equal repeater stages, so every tap sees the same wire
and six buffer stages. Nodes are BUFx16f and repeaters BUFx12f, both SLVT.
The H-tree's buffers are placed on the row grid as FIRM, they and their
nets are dont_touch, and the nets carry a non-default rule of the default
width and twice the spacing on M4 to M7. A wider wire is not used: ASAP7
allows only the widths of each layer's width table on M4 to M7 (24, 120 nm
and up on M4 and M5) and wants a via as wide as the wire it lands on. Each tile's clock pin hangs on its node
through one SLVT BUFx12f stub 3 um from the pin, the same cell and wire for
every tile.

Each tap clocks the band of die height nearest to it, from its tile's
mid-height to the middle of the channel beside it. Every register of the
top in that band and every clock gate with registers in it is moved onto
the tap. Sinks east of the tile column hang instead on an east buffer for
the band, fed from the node through a buffer at the mouth of the nearest
channel, so that no tap reaches across a tile. A clock gate whose registers
lie in several bands, or on both sides of the tile column, is cloned once
for each part, and each copy is placed among its own registers, so that an
enable is timed against its own region's arrival. The free-running
registers of each part hang on a buffer of their own. Taps and east buffers
drive their gates and free-running buffers directly (about 40 sinks within
60 um), and the tree builder makes only the trees below the gates and the
free-running buffers, and the small tree of ``reg_clk`` at the south strip.

Each branch (a gate or a free-running buffer) is then padded with BUFx4
stages ahead of its clock pin until the mean arrival of its registers meets
the tile registers' arrival, which is the tile pin's arrival plus the
tile's own latency (264 ps at SS, read from the tile's slow view). The
first pass assumes 25 ps a stage and stops short, and later passes use the
gain measured on each branch. If most branches were later than the tiles,
every stub would get the same number of extra stages instead. Each SRAM
clock pin then hangs on its region's net above the gate of the registers
that drive its inputs, through a chain of BUFx4 stages that clocks it 40 ps
ahead of those registers at SS, about 24 ps at FF (R21).

Each tile gates its whole tree with one clock gate at its clock root,
enabled by ``clk_en``. The top gates its row slices, the material path and
the write-back in the same way. Only the ingress register, the wake
detector, the controller and the synchronizers run free.

The clock figures below are late arrivals at SS from the ``clk`` port,
measured on the clock-tree database of run r19 with placement parasitics
before timing repair. The limits are checked by sign-off and by flat timing
on the routed top.

====================================  ======================================
figure                                 value (limit)
====================================  ======================================
``clk`` port to a tile pin             302.7 to 306.3 ps
tile pin to tile registers             264 ps (run r15)
branches before padding                352.6 to 530.0 ps
tile registers                         547.6 to 551.2 ps
top registers, all                     514.9 to 612.6 ps, mean 559.0 ps
                                       (within 50 ps of their mean at
                                       every corner)
SRAM clock pins                        495.7 to 544.5 ps
insertion delay over both levels       595 ps at most, with the 5% late
                                       derate
skew over every register and SRAM      100 ps at most, with the SRAMs'
clock pin                              40 ps lead inside
====================================  ======================================

Every SRAM input is driven straight from a rising-edge register placed beside
the macro, with no logic between. The SRAM's 50 ps hold requirement is met by
the clock tree, which may clock the SRAMs slightly ahead of the registers
within the skew budget, and by hold repair on these short paths. An earlier
version clocked these registers on the falling edge, which left half a cycle
for the bank decode and failed setup by up to 729 ps after placement.

A gate's clock pin sees the clock about 200 ps before the registers that
it drives (about 350 ps against 550 ps at SS), so its enable has only about
800 ps, less setup and uncertainty. Root-gate enables therefore come straight
from a register placed beside the gate, and each clone of a top gate shares
its original's enable net, which repair buffers along the column. The first
valid beat is registered at edge 1 (``valid_seen`` in the controller), the
wake detector sets the tile clock enables at edge 2, and the tile clocks open
at edge 3, 2 cycles after the beat and within the 4-cycle wake-up. The
ingress keeps ``s_axis_tready`` high while it has room, so no beat is lost
during wake-up.

The core reset is registered once after its synchronizer and once more
beside its consumers: one copy each for the feeder, the register file and
the write-back's output selector, and one beside each tile and each
write-back queue, so that no reset register drives clock-gate enables along
the whole tile column. Synthesis keeps every copy apart. After global
placement the flow moves each tile's reset, clock-enable and busy registers
beside the tile pin that they drive or sample, and each queue's reset copy
to the centre of its loads.

The tile masks ``res_valid`` with its own reset pin, so the tile's timing view
has an arc from ``rst_n`` to ``res_valid``, and paths run from a tile's reset
copy through the tile into its write-back queue. The top constrains them as a
false path. A tile's copy and its queue's copy are loaded from
``reset_root`` at the same edge, so a falling copy reaches the valid only in a
cycle in which the queue takes its reset and both of its clock gates are
forced open. On a release the valid is low in the cycle before and the cycle
after, because the tile's result buffer was cleared during the reset. The
testbench assertions ``reset_mask`` check both facts for every tile in the
``midreset``, ``reset``, ``stagereset`` and ``regreset`` runs
(``tests/assert/run_reset_mask.sh``, run in CI), and were seen to fire on a
queue held out of one reset and on a result left valid at a release. The
argument holds in functional operation only: after a scan load the two
copies are separate scan cells that can differ, so a capture cycle at full
speed would use these paths. Sign-off times only the functional and shift
modes, and no at-speed capture is claimed for the macro.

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

Register-port reset during a transfer
-------------------------------------

The register file in ``esc_regfile`` takes a transfer in ``LOAD`` (one
cycle), performs it in ``ACCESS`` (one cycle), then waits for a read's data in
``READ`` (three cycles) or for a commit from idle in ``COMMIT_WAIT`` (until the
material lookup reports the SRAM write). A register-port reset, seen in the
core as ``reg_run_core``, that falls in any of these states ends the transfer.
``STATUS.REG_ABORT`` is set only when it falls in ``ACCESS`` or
``COMMIT_WAIT``: a transfer ended in ``LOAD`` has not been performed, and a
read ended in ``READ`` has changed nothing.

=====================================  ================================
transfer                               states that set ``REG_ABORT``
                                       when the reset arrives there
=====================================  ================================
read                                   ``ACCESS`` (cycle 2)
write to STATUS, a STAGE register or   ``ACCESS`` (cycle 2)
COMMIT during a pass
COMMIT with no pass in progress        ``ACCESS`` and ``COMMIT_WAIT``
                                       (cycles 2 to 6)
=====================================  ================================

Cycles count from the first cycle in which ``request_seen`` is high. As the
next paragraph shows, a reset that follows a taken request arrives in cycles 4
to 6 or later, so only ``COMMIT_WAIT`` can in fact be caught, and the
``ACCESS`` term of ``REG_ABORT`` is never reached.

The register file leaves ``IDLE`` only while ``request_seen`` and
``reg_run_core`` are both high. Both come from ``reg_clk`` registers through
equal two-stage synchronizers: ``request`` from ``esc_regport`` and the port's
synchronized reset from ``u_reg_reset``. The port takes a request only at an
edge where its synchronized reset is still high, and that reset falls at an
edge of ``reg_clk``, so it falls at least one ``reg_clk`` period after the
request rises. In the core the gap is five cycles, or four to six when
the synchronizers resolve differently. ``ACCESS`` is the second cycle after
the request is seen, so a read or a write is always performed before the
reset arrives. Only a commit from idle can be caught, and only when
``reg_rst_n`` falls in the ``reg_clk`` cycle that ends with the edge at which
the request is taken, with ``reg_req`` still high at that edge. A reset that
falls one ``reg_clk`` cycle later reaches the core ten cycles after the
request, when the core's acknowledge has already been raised, and leaves
``REG_ABORT`` clear. That acknowledge still has to pass the port's own
synchronizer, so the port's reset can clear it before ``reg_ack`` rises: the
commit is then performed, its acknowledge lost and ``REG_ABORT`` clear.
``REG_ABORT`` therefore reports only a reset that reached the core while it
served, and a host that reset the port repeats its last write or commit, which
is harmless because both are idempotent.

A reset first sampled low at the ``reg_clk`` edge before the one that takes
a request falls at the taking edge in the port's synchronizer, so the request
is taken as the port enters reset. The request and the reset then reach the core
within a cycle of each other: the core stays in ``IDLE``, or ends the transfer
in ``LOAD``, and nothing is performed. The transfer is lost, with
``REG_ABORT`` clear.

A commit that sets ``REG_ABORT`` has been performed. The commit request
(``commit_valid``) is raised in ``ACCESS``, at least two cycles before the
reset can arrive, and the reset does not withdraw it, so the row is written.
``REG_ABORT`` therefore reports a commit whose acknowledge was lost, not a
lost write. A clear ``REG_ABORT`` does not show that the last transfer was
performed, since a reset that arrives before the request is taken leaves it
undone.

The cluster testbench run ``regreset`` lowers ``reg_rst_n`` 1.3 ns after
raising ``reg_req`` for a commit from idle, half a ``reg_clk`` period before
the edge that takes it, and holds ``reg_req`` over that edge. It checks that
STATUS then reads exactly ``REG_ABORT``, that writing 0 keeps the bit and
writing 1 clears it, and that the material row holds the committed contents.
The same run sweeps ``reg_rst_n`` over every ``reg_clk`` cycle of a commit
with ``reg_req`` lowered together with the reset, which never sets the bit.
It also takes a staging write and a commit from idle with the reset first
sampled low one edge before the taking edge and ``reg_req`` held over it, and
checks that neither is performed, that ``reg_ack`` stays low and that STATUS
reads zero. Finally it sweeps the reset's first low sample over edges 1 to 9
after the taking edge of a commit from idle, with ``reg_req`` held until
``reg_ack`` or the port's reset: the row is written and ``REG_ABORT`` is clear
in every case, ``reg_ack`` is lost for edges 1 to 3, and a repeated commit
leaves STATUS zero and the row as written.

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
                              51.7 um wide
tile column                   T0 (south) to T7 (north), all in R0, 11.958 um
                              channels
write-back column             east of the tiles, ``m_axis`` pins at mid-height
                              of the east edge; 30.0 um wide
register strip                south edge, under the feeder column
============================  ================================================

The outline and the pins of both levels are fixed values, so that a change of
either netlist during closure moves neither the outline nor a pin under the
chip floorplan. They are those of the routed tile (run r15) and of the floorplan on
which the routed top of run r17 was built. The floorplan scripts state the die and core
areas, and each level's pins are read from a pin table
(``flow/esc_tile/pins.tsv`` and ``flow/esc_cluster/pins.tsv``), which
``scripts/write_pin_table.tcl`` generates from the frozen database. The
placement check (``scripts/check_floorplan.tcl``) fails on any difference in
the die or core area or in a pin's layer or rectangle.

================  ===================  ==================================
level             die (um)             core (um)
================  ===================  ==================================
``esc_tile``      149.742 x 100.170    0.540, 0.540 to 149.202, 99.630
``esc_cluster``   268.002 x 886.410    0.540, 0.540 to 267.462, 885.870
================  ===================  ==================================

The tile was sized from its synthesized netlist with every flip-flop counted
as its scan twin. Run r03 gives 62,216 cells and 8,520 um2 with 9,902 scan
flip-flops. At 58% utilization and a width of 1.5 times the height, the core
is sqrt(8,520 / 0.58 / 1.5) = 99.0 um high, rounded up to 367 rows of 0.27 um
(99.090 um), and 148.662 um wide (2,753 sites of 0.054 um). The die adds two
rows of margin on each side. The plan's estimate of about 107 by 71 um for
the tile and 195 by 670 um for the cluster rested on 7,000 flip-flops a tile
and no longer holds.

Macro origins of the top sit on 0.192 um in y, a common multiple of the M4
and M6 pitches, and on 0.432 um in x, a multiple of the site and of the M5
pitch, so that the macros' pins land on the top's tracks. The tile pitch is
100.170 + 12 um rounded down to that grid, 112.128 um, which leaves channels
of 11.958 um and a tile column of 7 x 112.128 + 100.170 = 885.066 um. The die
height adds a margin of 0.54 um at each end and one grid step, rounded up to
whole rows (886.410 um), and the column is centred from 0.768 um. The SRAM
stack, 12 x 46.8 um with 2.16 um halos, is shorter than the tile column.

The top's columns were first sized at 45% with a write-back column of 18 um.
A global route of that placement (run r13) overflowed on the vertical layers
along both columns, so they were sized again at 30% utilization with minimum
widths of 36 um (feeder) and 30 um (write-back). The top's 16,207 um2 of cells,
with scan flip-flops counted as their twins, over the die height give 60.9 um
of logic width, shared between the two columns by their flip-flops. The
feeder column starts 2.16 um east of the SRAMs (35.950 um) and ends at the
tile column, whose west edge was rounded up to the grid (87.696 um). The
write-back column's share fell below its minimum, so it is 30 um wide, and the
die width of 87.696 + 149.742 + 30 + 0.54 um rounded up to whole sites is
268.002 um.

The floorplan script computes the macro origins from these values and the
macro sizes. Tile Tk is placed at x = 87.696 um and y = 0.768 + 112.128 k um,
and the SRAMs at x = 0.540 um and these heights:

======  =========  ======  =========  ======  =========
SRAM    y (um)     SRAM    y (um)     SRAM    y (um)
======  =========  ======  =========  ======  =========
B0      0.576      B3      307.776    B6      644.160
B1      83.520     B4      419.904    M2      700.224
B2      195.648    M1      475.968    B7      756.288
M0      251.712    B5      532.032    B8      839.040
======  =========  ======  =========  ======  =========

Each bank sits at the tile boundary that it serves (bank k between tiles k-1
and k, B0 and B8 at the ends of the column) and each material SRAM midway
between its neighbours, at the positions closest to those targets that keep
the stream order and a gap of two halos.

Pins were first spread evenly over a fraction of their edge, in the order of
the table below, alternating between the layers given, on the layer's
tracks. A track that a supply strap of the same layer faced within 2 um of the
edge was passed over for the nearest free one. The resulting positions are
now fixed and no longer follow the power grid. Every pin is the layer's
minimum width wide and 4 widths long (0.024 x 0.096 um on M4 and M5,
0.032 x 0.128 um on M6 and M7), measured from the die edge, so pins end well
outside the core, which starts 0.54 um inside the die.

===========  =====  =======  ===========================================  ======  ====================
level        edge   layers   ports, from the low end                      pins    centres (um)
===========  =====  =======  ===========================================  ======  ====================
esc_tile     west   M4, M6   ``op_data[127:0]``, ``op_valid``,            268     2.172 to 98.000
                             ``op_last``, ``rst_n``, ``clk_en``,
                             ``scan_in``, ``scan_en``, ``clk``,
                             ``test_mode``, ``scan_out``, ``op_ready``,
                             ``op_data[255:128]``
esc_tile     east   M4, M6   ``res_data[95:0]``, ``res_valid``,           196     2.268 to 97.936
                             ``res_last``, ``busy``, ``res_ready``,
                             ``res_data[191:96]``
esc_cluster  west   M6       ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,  306     222.416 to 663.696
                             ``s_axis_tuser``, ``s_axis_tlast``,
                             ``s_axis_tready``, ``rst_n``, ``scan_en``,
                             ``test_mode``, ``clk``, ``scan_in``,
                             ``scan_out``, ``s_axis_tdata[255:128]``
esc_cluster  east   M4, M6   ``m_axis_tdata[127:0]``, ``m_axis_tvalid``,  259     266.604 to 619.788
                             ``m_axis_tready``, ``m_axis_tlast``,
                             ``m_axis_tdata[255:128]``
esc_cluster  south  M5, M7   ``reg_clk``, ``reg_rst_n``, ``reg_req``,     81      36.252 to 87.372
                             ``reg_we``, ``reg_ack``, ``reg_addr``,
                             ``reg_wdata``, ``reg_rdata``
===========  =====  =======  ===========================================  ======  ====================

The spans are 2% to 98% of the tile's height, 25% to 75% (west) and 30% to
70% (east) of the top's height, and the feeder column's width on the top's
south edge. ``clk`` is at 50.640 um on the tile and at 443.216 um on the top,
next to the middle of each edge. The top's field input crosses the SRAM
column on M6, above the macros' M1 to M4, and enters at mid-height, where the
ingress sits.

Tile pins are on M4 and M6. Tiles route on M1 to M6 and put their supply pins
on M6. The top routes signals on M2 to M7, and its grid on M8 and M9 covers the
whole die and joins the tile pins and the SRAM grids. The static IR-drop limit
of 3% per rail is shared between the levels: 0.5% in the tile and 2.5% at the
top, from the 0.27% that the tile measured (run r15) and the 2.03% and 2.30%
of the top (run r17).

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
``test_mode`` and ``scan_in`` and to ``scan_out`` ten ``clk`` cycles (10 ns),
one shift period, at every register, ``reg_clk`` ones included, with the hold
check at the launch edge. At the cluster's ``reg_clk`` registers (chain 20 and
the register port's clock gates) the period is two ``reg_clk`` cycles.
``scan_en`` and ``test_mode`` change at least ten ``clk`` cycles apart, which
the assertion ``test_pins_settle`` in ``esc_cluster`` checks in every cluster
testbench run, and the tile's pins are driven from the cluster's through
buffers only. ``scan_in`` reaches only the scan inputs of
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

Closure repairs
---------------

Hold, slew and capacitance are repaired in the top's global route step, on
the global route's parasitics, before the detailed route:

1. Two clock pins move before the route. The first stage of the ``reg_clk``
   reset synchronizer is placed beside its leaf buffer (placed beside the
   ``reg_rst_n`` pin it broke the clock slew limit), and ``reset_root``
   takes its clock from the net above its leaf buffer, beside that net's
   driver (it was the latest register on a port path).
2. Slew and capacitance are repaired with a 20% margin, which covers the
   detailed route's detours along the columns.
3. The worst fifth of the setup endpoints is repaired in at most 200
   iterations, without removing buffers.
4. Hold is repaired with a 15 ps margin and at most 0.7% of the cells in
   buffers, because the repair ends stuck on single endpoints.

Buffers added after the detailed route need a full route of the top again,
because an incremental route of about 2,500 changed cells among the kept
wires costs as much as the whole route and does not converge (runs r27 and
r28). The routed top is therefore closed by an ECO stage (``make
cluster-eco``) that only changes the threshold voltage of existing cells.
It reads the routed database and its extracted SPEF with the SS, TT and FF
libraries in one session and writes the flow variant ``eco``. The R, L and
SL flavours of an ASAP7 cell differ only in their implant layers, so a swap
keeps every pin shape and wire:

1. Every combinational cell and launching register on a path that fails
   setup is swapped to SL, in up to four rounds. A swap that opens a hold
   miss (slack under 3 ps at any corner) is undone and not tried again.
2. For each path that holds by less than 3 ps, the cell with the most setup
   slack is moved one flavour slower (SL to L, L to R), one cell a path a
   round, for up to twelve rounds. A swap that leaves the cell's setup slack
   under 10 ps is undone.

Clock tree cells, clock gates, latches and dont_touch cells are never
swapped. The session's figures are exact only at the corner that links the
design (SS), so the swapped database is judged by sign-off. The 35% SLVT
limit is checked by the target checks after the ECO.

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

The balanced tree did not make the routed top of run r21 fit the period (see
`Feeder column timing`_), so the feeder's RTL was changed after the freeze:
the ingress, row slices, packet builders, material lookup and register file
(merge commits a078006 and 72bde31), then the field input register and the
wake-up detector's own register of the port's valid (04df8a4, for run r23's
global route). The row slice was changed again (commit d1e6630) for the
hang of design review F14, found with the cluster testbench. The tile's RTL
is unchanged.
