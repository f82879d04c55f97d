Interface specification
=======================

This document defines everything that can be observed at the ports of
``esc_cluster`` and of the hardened tile ``esc_tile``. A testbench needs only
this document and the reference model. Geometry, arithmetic and result order
are given exactly, so the cluster's output matches the model bit for bit.

Coordinates
-----------

The cluster updates a pencil of W by H cells (W from 1 to 64, H from 1 to 8)
through a sequence of P corner planes (P from 2 to 65535). Axis x runs along a
pencil row (the column index, 0 to W-1 for cells and 0 to W for corners), y
across the rows (the row index, 0 to H-1 for cells and 0 to H for corners) and
z through the planes. Corner (x, y, z) is a point of the grid. Cell (x, y, z)
is the box whose lowest corner is corner (x, y, z), and layer z is the layer of
cells between corner planes z and z+1.

Each pass updates one field (the updated field) of every cell of layers 0 to
P-2 from the values of another field (the derivative field) at the cell's
eight corners.

==========  ======================  ====================  ==========================
pass        derivative field        updated field         material data used
==========  ======================  ====================  ==========================
stress      velocity, 3 words       stress, 6 words       21 stiffness coefficients
velocity    stress, 6 words         velocity, 3 words     buoyancy
==========  ======================  ====================  ==========================

Words are IEEE binary32. A field value is a group of words in this order,
lowest address (lowest bits) first: velocity is (vx, vy, vz) and stress is
(sxx, syy, szz, syz, sxz, sxy), the Voigt order 1 to 6.

Field input stream
------------------

The field input is AXI4-Stream with 256-bit beats (``s_axis_tdata``). A beat
is transferred on a rising edge of ``clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. Each pass is one header beat followed by the
pass's data beats.

Header beat
~~~~~~~~~~~

The header beat has ``s_axis_tuser`` high. Every other beat has it low.

=============  =====================================================
bits           field
=============  =====================================================
0              pass: 0 for stress, 1 for velocity
14:8           W, pencil width in cells, 1 to 64
19:16          H, pencil height in cells, 1 to 8
47:32          P, number of corner planes, 2 to 65535
others         zero, ignored
=============  =====================================================

Headers outside these ranges are not supported, and the result of one is
undefined. ``s_axis_tlast`` is not used for framing. The ingress counts the
pass's length from its header and ignores ``s_axis_tlast``, and
``s_axis_tuser`` on the data beats of a pass whose header it has taken. Where
a header is due, a beat with ``s_axis_tuser`` low is taken and dropped, so
after a core reset in mid-pass the ingress discards beats until the next
header. A source sets ``s_axis_tlast`` on the last beat of each pass.

Data beats
~~~~~~~~~~

The data of a pass is a sequence of 32-bit words packed densely into beats:
word n of the pass lies in data beat n / 8 at bits 32 (n mod 8) + 31 to
32 (n mod 8). The last beat of a pass is filled with zero words, and the next
pass starts with its own header beat.

The words come in P plane groups, one for each corner plane p = 0 to P-1. A
plane group is a priming column followed by W steps. The format is fixed: it
always carries nine corner rows and eight cell rows, whatever H is. Rows at or
above H (corner rows above H) carry don't-care words, which are ignored.

=================  ================================================  ===========  ===========
group              content, in order                                 stress       velocity
=================  ================================================  ===========  ===========
priming column     corners (0, y, p) for y = 0 to 8;                 29 words     56 words
                   material indices of cells (0, y, p), y = 0 to 7
step x (1 to W)    corners (x, y, p) for y = 0 to 8;                 77 words     80 words
                   material indices of cells (x, y, p), y = 0 to 7;
                   old updated-field values of cells (x-1, y, p-1),
                   y = 0 to 7
=================  ================================================  ===========  ===========

A corner takes 3 words in the stress pass and 6 in the velocity pass. The eight
material indices take two words: the index of row y is byte y mod 4 of the
first word (y < 4) or of the second (y >= 4), byte 0 in bits 7:0. An old value
takes 6 words in the stress pass and 3 in the velocity pass.

Some groups carry values that no cell uses and that are ignored: the old values
in plane 0 (there is no layer -1), the indices in plane P-1 (layer P-1 is not
updated) and the indices of cell column W (step W).

A pass of P planes therefore takes 1 + ceil(P (prime + W step) / 8) beats,
where prime and step are the word counts above. A stress step is 9.625 beats and
a velocity step 10, so the stream sustains one step in 18 cycles with room to
spare.

Material indices
~~~~~~~~~~~~~~~~

The material index of a cell selects one of the 64 rows of the material table.
An index from 64 to 255 selects a row of zeros (all 21 coefficients and the
buoyancy are +0.0) and sets ``STATUS.INDEX_ERROR`` between the input beat that
carries the index and the output beat of the cell. Only the indices of
updated cells (layers 0 to P-2, x < W, y < H) are looked up and checked.

Field output stream
-------------------

The field output is AXI4-Stream with 256-bit beats (``m_axis_tdata``). It
carries one beat for each updated cell, in this order: layer z = 0 to P-2,
then column x = 0 to W-1, then row y = 0 to H-1. Bits 191:0 of a stress beat
hold the new stress (6 words) and bits 95:0 of a velocity beat the new velocity
(3 words). All other bits are zero. ``m_axis_tlast`` is high on the last beat of
each pass, so a pass gives (P-1) W H beats.

``m_axis_tvalid`` stays high until the beat is taken, and ``m_axis_tdata`` and
``m_axis_tlast`` are stable meanwhile. ``m_axis_tready`` may be low for any
number of cycles. No beat is lost or repeated, and the input stream stalls
(``s_axis_tready`` low) when the cluster's buffers are full. The results of a
step's cells (those whose old values it carries) do not wait for input that
follows the step.

Passes follow each other on one stream with no gap required. Each pass is
complete in itself: the cluster keeps no field data from one pass to the next.

Throughput
~~~~~~~~~~

With a 64 by 8 pencil, the stream delivered without gaps and
``m_axis_tready`` held high, the cluster sends 8 result beats every 18 cycles
in the steady state of a pass.

Arithmetic
----------

Every operation is an IEEE binary32 addition, subtraction or multiplication
with these rules.

- Rounding is to nearest, ties to even.
- An input whose exponent field is zero is taken as zero of its sign
  (subnormal inputs are flushed).
- The result is rounded to 24 significant bits as if the exponent range were
  unbounded. If the rounded magnitude is below 2^-126 the result is zero of
  the result's sign (tininess is detected after rounding). If it is above the
  largest finite value the result is infinity of that sign.
- An invalid operation (infinity minus infinity, zero times infinity) or a NaN
  input gives the quiet NaN 0x7FC00000. No other NaN is ever produced.
- An exact zero sum is +0, except that (-0) + (-0) and (-0) - (+0) give -0.
  The sign of a product is the exclusive OR of the operands' signs.
- a - b is a + (-b). Under these rules addition and multiplication are
  commutative, so operand order within one operation does not matter. The
  grouping below is fixed.

No exception flags are kept.

Body diagonals
~~~~~~~~~~~~~~

For one component f of the derivative field at the eight corners of a cell,
with f(i, j, k) at corner (x+i, y+j, z+k):

::

   D1 = f(1,1,1) - f(0,0,0)
   D2 = f(1,1,0) - f(0,0,1)
   D3 = f(1,0,1) - f(0,1,0)
   D4 = f(0,1,1) - f(1,0,0)

Every x, y and z derivative is a sum of the four with signs. The factor
1/(4h) and the time step are carried by the pre-scaled material data.

Stress pass
~~~~~~~~~~~

For each velocity component (vx, vy, vz) separately:

::

   A = D1 + D2     B = D3 - D4     C = D1 - D2     E = D3 + D4
   dx = A + B      dy = A - B      dz = C + E

The strain rates, in Voigt order:

::

   e1 = dx(vx)
   e2 = dy(vy)
   e3 = dz(vz)
   e4 = dy(vz) + dz(vy)
   e5 = dx(vz) + dz(vx)
   e6 = dx(vy) + dy(vx)

For each stress row i = 1 to 6, with the symmetric stiffness C(i, j):

::

   s(i) = ((C(i,1) e1 + C(i,2) e2) + (C(i,3) e3 + C(i,4) e4)) + (C(i,5) e5 + C(i,6) e6)
   new stress(i) = old stress(i) + s(i)

That is 36 products and 72 additions a cell.

Velocity pass
~~~~~~~~~~~~~

Each stress component (sxx, syy, szz, syz, sxz, sxy) gets its own diagonals
and the derivatives that the divergence needs:

::

   sxx:  dx = (D1 + D2) + (D3 - D4)
   syy:  dy = (D1 + D2) - (D3 - D4)
   szz:  dz = (D1 - D2) + (D3 + D4)
   sxy:  P = D1 + D2, Q = D3 - D4,  dx = P + Q,  dy = P - Q
   sxz:  P = D1 + D3, Q = D2 - D4,  dx = P + Q,  dz = P - Q
   syz:  P = D1 + D4, Q = D2 - D3,  dy = P + Q,  dz = P - Q

The divergence and the update, with buoyancy b:

::

   gx = (dx(sxx) + dy(sxy)) + dz(sxz)
   gy = (dx(sxy) + dy(syy)) + dz(syz)
   gz = (dx(sxz) + dy(syz)) + dz(szz)
   new v = old v + b g,  for each of (x, y, z)

That is 54 additions and 3 products a cell.

Material table
--------------

The table has 64 rows of 22 words: the stiffness coefficients c0 to c20 and
the buoyancy b (word 21). The coefficients are the upper triangle of C, row by
row: C(1,1) to C(1,6) are c0 to c5, C(2,2) to C(2,6) are c6 to c10, C(3,3) to
C(3,6) c11 to c14, C(4,4) to C(4,6) c15 to c17, C(5,5) and C(5,6) c18 and c19,
and C(6,6) c20. C(j, i) equals C(i, j). The host pre-scales every value by the
time step and 1/(4h).

The table keeps its contents through both resets. After power-up it is
undefined until written.

Register port
-------------

The register port runs on ``reg_clk`` (200 MHz), asynchronous to ``clk``.
Every signal of the port is sampled and driven on the rising edge of
``reg_clk``.

Handshake
~~~~~~~~~

A transfer is four-phase:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` high.
2. The cluster performs the access and raises ``reg_ack``. On a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The cluster lowers ``reg_ack``. The host may raise ``reg_req`` again only
   after it has seen ``reg_ack`` low.

The time from ``reg_req`` to ``reg_ack`` is not fixed. It is usually under ten
``reg_clk`` cycles, and longer for a material commit.

Register map
~~~~~~~~~~~~

The address is a byte address. Bits 1:0 are ignored. An address not listed
reads zero and ignores writes.

======  ============  ======  =========================================================
offset  name          access  content
======  ============  ======  =========================================================
0x000   ID            RO      0x45534331
0x004   STATUS        mixed   see below
0x008   CELL_COUNT    RO      result beats sent since the core reset, modulo 2^32
0x00C   PASS_COUNT    RO      passes whose last result beat has been sent, modulo 2^32
0x100   STAGE0        RW      staging row, word 0 (c0)
...     ...           RW      staging row, words 1 to 20
0x154   STAGE21       RW      staging row, word 21 (b)
0x180   COMMIT        WO      bits 5:0 name a material row and bits 31:6 are ignored.
                              A write commits the staging row to it. Reads give zero.
======  ============  ======  =========================================================

STATUS:

===  ================  ======  ==================================================================
bit  name              access  meaning
===  ================  ======  ==================================================================
0    BUSY              RO      a pass is in progress: from its header beat until its last result
1    INDEX_ERROR       W1C     a material index of 64 or more was looked up
2    COMMIT_PENDING    RO      1 from the commit's acknowledge until the row is written
3    REG_ABORT         W1C     the register-port reset reached the core while it was performing a
                               transfer or waiting for a commit's SRAM write
4    CORE_ABORT        W1C     a transfer was ended by a core reset and was acknowledged unserved
5    WRITE_DROPPED     W1C     a write to a STAGE register or to COMMIT was dropped because a commit
                               was pending
===  ================  ======  ==================================================================

Writing 1 to a W1C bit clears it. If the event that sets a bit occurs in the
same cycle as the write that clears it, the bit stays set. Bits 31:6 read zero.
CORE_ABORT is held in the register-port domain and is cleared by its reset
only. The other bits are cleared by the core reset.

A read of CELL_COUNT, PASS_COUNT or STATUS returns for each counter and each
STATUS bit a value that it held at some cycle of the transfer.

Material writes
~~~~~~~~~~~~~~~

A row is written to the table in two steps: the host writes the 22 words of
the staging row, then writes the row number to COMMIT. The commit writes the
whole row at once, since the table has no partial write. A commit leaves the
staging row unchanged.

- With no pass in progress, the row is written before ``reg_ack`` rises.
- During a pass, the commit is acknowledged at once and held
  (``STATUS.COMMIT_PENDING`` is 1). The row is written after the last material
  read of the oldest pass in progress when the commit is requested, and before
  the first material read of any pass whose header is taken after the commit's
  acknowledge. Any other pass whose header is taken before the acknowledge
  uses the old or the new row. Every pass therefore sees one table throughout.
  A pass whose header arrives after ``STATUS.COMMIT_PENDING`` has been read as
  0 uses the new row.
- While a commit is pending, the staging row holds the pending row. A write
  to a STAGE register or to COMMIT is then acknowledged at once, has no
  effect and sets ``STATUS.WRITE_DROPPED``. Reads are served as usual. A host
  that loads several rows during a pass therefore waits for
  ``STATUS.COMMIT_PENDING`` to read 0 before it writes the next row.

No register access waits for the stream, so the register port never stalls
while a pass waits for input.

A material row read back is not possible. The table is observed through the
results.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both are active low and asynchronous at the pin. Each is synchronized in its
own domain by two flip-flops and acts synchronously.

Latency
~~~~~~~

A domain is in reset from the second rising edge of its clock at which its
reset pin is sampled low, and leaves reset at the second rising edge at which
the pin is sampled high. From the first of these edges:

- the core domain holds ``s_axis_tready`` and ``m_axis_tvalid`` low,
- the register-port domain holds ``reg_ack`` low.

These outputs come from the synchronizer's last flip-flop, with no path from
the pin, so a neighbour's handshake never sees a glitch. Until that edge the
domain works on. After reset ends, ``s_axis_tready`` rises within 8 cycles, and
a beat offered in the first cycle after reset is taken when ``s_axis_tready``
is high.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 32 cycles of ``clk`` and
``reg_rst_n`` for at least 8 cycles of ``reg_clk``, with both clocks running.
This covers the synchronizer, the reset distribution to the tiles, the opening
of every clock gate, one clearing edge, and the synchronization of each reset
into the other domain.

What a core reset does
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the whole core domain: every pass in progress, every
buffered beat and result, STATUS bits 0 to 3 and 5, both counters, the staging row
and any pending commit. The SRAM contents are kept, which keeps the material
table. The first beat that the ingress keeps after reset is a header: data
beats of the pass that the reset cut are taken, one a cycle, and dropped
until it comes (see "Header beat").

A register transfer in progress is not performed, or, if the core had already
performed it, is not performed again. The register-port domain waits until the
core has left reset, then acknowledges the transfer with ``reg_rdata`` zero and
sets ``STATUS.CORE_ABORT``. A transfer whose ``reg_req`` is first sampled at
the first or second rising edge of ``reg_clk`` after the core domain enters
reset may end the same way. Transfers started later are served normally once
the core has left reset.

The register port learns of the core reset through its own synchronizer.
From the third rising edge of ``reg_clk`` after the core domain enters reset,
a transfer in flight is acknowledged only with ``STATUS.CORE_ABORT``. An
acknowledge at the first or second edge can still be a normal one, for an
access that the core performed before the reset, and the reset then clears
the staging row as it clears every earlier staging write.

What a register-port reset does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` alone clears the register-port domain: its request and
acknowledge state and ``STATUS.CORE_ABORT``. Passes in progress go on
unchanged. In the core, an access that has been performed stays performed, and
an access not yet started is never performed. If the core was performing a
transfer, or waiting for a commit's SRAM write, when the reset reached it,
``STATUS.REG_ABORT`` is set. A read that waits for its data is ended without
it, because a read changes nothing. A ``reg_req`` that is still high when the
reset ends starts a new transfer.

The core performs a transfer in the second ``clk`` cycle after it sees the
request, and a reset that falls after the request is taken reaches it at
least one ``reg_clk`` period after the request, so only a commit with no pass
in progress can be caught. This happens when ``reg_rst_n`` falls in the
``reg_clk`` cycle at whose end the request is taken. Such a commit has been
performed, so ``REG_ABORT`` reports a lost
acknowledge and not a lost write. An acknowledge can also be lost in the
register port after the core has finished, and ``REG_ABORT`` then stays
clear. A clear ``REG_ABORT`` does not show that the last transfer was
performed, or that it was not. A reset that is sampled low one ``reg_clk``
edge earlier ends the transfer unperformed, with ``REG_ABORT`` clear. A host
that reset the port should therefore read STATUS and repeat its last write if
that write is not known to have landed.

Both resets together clear everything but the SRAM contents.

Hardened tile
-------------

``esc_tile`` has these ports. Every signal is synchronous to the tile's
``clk``.

===============  ====  =======  ==================================================
port             dir   width    function
===============  ====  =======  ==================================================
clk              in    1        core clock
rst_n            in    1        synchronous reset, active low, from the cluster's
                                synchronized core reset
clk_en           in    1        opens the tile's root clock gate
busy             out   1        a cell or result is in the tile
op_valid         in    1        operand link
op_ready         out   1
op_data          in    256
op_last          in    1        last beat of a packet
res_valid        out   1        result link
res_ready        in    1
res_data         out   192
res_last         out   1        result of the pass's last cell in this row
scan_en          in    1        scan shift enable
test_mode        in    1        test mode; holds every clock gate open
scan_in          in    2        scan chain inputs
scan_out         out   2        scan chain outputs
===============  ====  =======  ==================================================

The tile's root clock gate is open while ``clk_en``, reset (``rst_n`` low),
``scan_en`` or ``test_mode`` is high. The tile neither accepts nor sends
anything while ``rst_n`` is low. ``busy`` is high from the first beat of a
cell packet until its result has been taken, and is low after reset.

Operand packets
~~~~~~~~~~~~~~~

Tile y receives one packet for each corner column x = 0 to W of each plane
after the first. Column 0 is a priming packet, which carries corners only.
Packet x >= 1 is a cell packet for cell (x-1, y, p-1). ``op_last`` marks a
packet's last beat. The first beat carries control bits in 255:192, where
every other beat has zeros there or data as listed.

======  ==================================================
bit     first-beat control
======  ==================================================
192     pass: 0 stress, 1 velocity
193     priming packet (no cell)
194     last cell of the pass in this row (copied to ``res_last``)
======  ==================================================

A packet carries the four new corners of column x: (x, y, p-1), (x, y+1, p-1),
(x, y, p) and (x, y+1, p), in that order. The tile keeps the previous
packet's corners as corners (x-1, ...).

=====  =========================================  ==========================================
beat   stress packet                              velocity packet
=====  =========================================  ==========================================
0      corner 0 in 95:0, corner 1 in 191:96       corner 0 in 191:0
1      corner 2 in 95:0, corner 3 in 191:96       corner 1 in 191:0
2      old stress in 191:0                        corner 2 in 191:0
3      c0 to c7 (c0 in 31:0)                      corner 3 in 191:0
4      c8 to c15                                  old velocity in 95:0, b in 127:96
5      c16 to c20 in 159:0, b in 191:160
=====  =========================================  ==========================================

A stress priming packet is beats 0 and 1 and a velocity priming packet beats 0
to 3. Unused bits are zero. Within a pass, packets for one tile follow the
column order, and each plane's packets begin with its priming packet.

Result beats
~~~~~~~~~~~~

The tile sends one beat per cell packet, in packet order: the new stress in
``res_data[191:0]`` or the new velocity in ``res_data[95:0]`` (bits 191:96
zero). ``res_valid`` stays high until ``res_ready`` is seen high. The tile never
stalls its arithmetic. It accepts a cell packet only while it can hold the
cell's result, so ``res_ready`` low eventually drops ``op_ready``.

Scan
----

Both levels have a scan enable ``scan_en``, a test mode ``test_mode`` and
chains between ``scan_in[n]`` and ``scan_out[n]``. ``esc_tile`` has 2 chains.
``esc_cluster`` has 21: chains 2t and 2t+1 are tile t's, chains 16 to 19
belong to the cluster's ``clk`` registers and chain 20 to its ``reg_clk``
registers. Every flip-flop is rising-edge and on exactly one chain. The scan flip-flop's output is inverted, so a chain
may invert the data that it shifts. In functional operation ``scan_en`` and
``test_mode`` are low, and ``scan_out`` is undefined. In shift mode every clock
runs at 100 MHz, and ``rst_n`` and ``reg_rst_n`` are held high. The chains
also shift with the resets held low, since reset acts only through the
functional data input of each flip-flop and opens every clock gate.
