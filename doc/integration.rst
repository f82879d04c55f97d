Integration notes
=================

The cluster is delivered as a hard macro for the chip floorplan, 268.002 by
886.410 um in ASAP7, clocked at 1.0 GHz at the SS corner (0.63 V, 100 C).
Its pins and outline are frozen, so the chip can place its 32 copies
without changes to their neighbours. The eight tiles and the twelve SRAMs
inside it are not seen by the chip, apart from the SRAMs' missing layout
(section Views).

Every figure here names the run that made it. The present views come from
the top's final database of run r25 (its ECO variant), which is not signed
off, and from the tile's ECO variant, which is signed off (runs r18 and
r20). They will be rebuilt when the top is closed. The pin table was
generated from the final database of run r29, whose pins are those of r25,
with the budgets of the present constraints. In run r25 the read-back
of the cluster's Liberty view against flat timing differs by 20.3 ps (SS)
and 21.7 ps (FF) on the late arrival of ``reg_rdata[0]``, over the 15 ps
that the read-back allows, so ``make handoff`` fails on that figure; every
other figure agrees.

Views
-----

``make handoff`` builds every view into ``build/handoff`` from the final
databases of both levels, one folder a level, and reads each view back with
the tool that uses it (section Rebuilding the views).

===========================  ===================================  =============================================
view                         files, for each level                made by
===========================  ===================================  =============================================
layout                       ``LEVEL.gds``                        the flow's final GDS; the cluster's holds the
                                                                  tile's layout, merged by the flow
abstract                     ``LEVEL.lef``                        ``write_abstract_lef`` on the final database
timing                       ``LEVEL_ss.lib``, ``LEVEL_ff.lib``,  ``write_timing_model``, one corner a session
                             ``LEVEL_tt.lib``
netlist                      ``LEVEL.v``                          the flow's final netlist
parasitics                   ``LEVEL.spef``                       the flow's extraction, one RC corner
constraints                  ``LEVEL.func.sdc``,                  the level's SDC of each mode, read on the
                             ``LEVEL.shift.sdc``                  final database and written out by ``write_sdc``
power summary                ``power.rst``                        section Power below
read-back figures            ``readback.txt``                     section Rebuilding the views
===========================  ===================================  =============================================

The corners are SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
25 C). The kit's extraction rules have a single, nominal RC corner, so each
level has one SPEF, which goes with every process corner.

The SRAM ``fakeram7_64x256`` has no layout in the PDK. The cluster's GDS
holds an empty cell of that name at each of the twelve SRAM places, which
the chip must fill with the memory's own layout before DRC and LVS. Every
other cell of the GDS, the tile's among them, holds its layout; the read-back
checks that the tile cell is placed eight times and is not empty.

The timing views are written from the extracted parasitics with propagated
clocks and the functional constraints, the cluster's from the netlists of
both levels flat, so that its clock arcs reach the tiles' registers. They
carry no OCV derate and no clock uncertainty, which the chip applies in its
own context, and no input driver or output load. Three properties of the
views must be kept in mind:

- An output has one clock-to-output arc a transition, the late one. Hold at
  the chip's registers that capture cluster outputs is therefore optimistic
  with the views, by up to 256 ps at SS and 175 ps at FF (``s_axis_tready``,
  run r17; not measured again for r25). Hold on those paths must be checked
  with the netlists and SPEF.
- The view lumps the wire from an output's driver to its pin and drops its
  resistance. ``reg_ack``, whose wire runs 7.2 fF and 1.7 kohm, arrives
  9.3 ps (SS) and 10.8 ps (FF) earlier in the view than in the netlist (run
  r17), and ``reg_rdata[0]`` 20.3 ps and 21.7 ps earlier (run r25), so setup
  at their receivers needs that margin.
- The SRAM has a typical view only, so every arc through an SRAM at SS and FF
  is an estimate. The cluster's own constraints give the SRAMs twice the
  derate of the standard cells for this reason.

The SDC files are the constraints the cluster was closed against, with
every port budget resolved against one register's clock pin (section Port
budgets). They refer to the cluster's netlist and are read with it, not with
the timing view.

Outline and pins
----------------

The outline is 268.002 by 886.410 um with its origin at the lower left
corner, placed in R0. The top's rows start 0.54 um inside the outline on
every side, and no halo is built in. The field input, ``clk``, ``rst_n``
and the test ports are on the west edge, the register port and ``reg_clk``
on the south edge, and the field output on the east edge. The supply pins are
the M9 straps of the grid (section Supplies).

The table is generated from the final database and its SDC of both modes by
``make handoff-pins``. A budget is the delay outside the cluster, against
the clock named (section Port budgets).

.. include:: integration_pins.rst

Clocks
------

``clk`` enters at mid-height of the west edge and ``reg_clk`` on the south
edge, near the register port. The insertion delay seen at the cluster's
boundary is the range of clock arrivals at its registers and SRAM clock
pins, from the clock pin, and the skew is the width of that range:

=========================================  ===============  ===============  ======  ===============================
figure                                     ``clk``, SS      ``clk``, FF      run     limit
=========================================  ===============  ===============  ======  ===============================
timing view, earliest and latest arrival   419.8, 564.4 ps  301.0, 412.2 ps  r25     none
timing view, skew                          144.6 ps         111.2 ps         r25     none
flat timing, earliest early arrival        421.9 ps                          r25     none
flat timing, latest late arrival           619.1 ps                          r25     595 ps
flat timing, skew of the late arrivals     140.5 ps                          r25     100 ps
flat timing, mean arrival                  520.1 ps                          r25     none
``reg_clk``, timing view                   147.2, 181.8 ps  101.7, 132.5 ps  r25     none
=========================================  ===============  ===============  ======  ===============================

The timing view's figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pins, without derates. Flat timing
reads both levels' netlists and parasitics with the cluster's 5% derates.
Run r25 misses the insertion and skew limits by flat timing: the top's
registers spread over 101.3 ps around a mean of 522.4 ps, and the latest
are five reset registers of the controller. A chip clock tree that balances
the cluster against its neighbours should aim the cluster's clock pin at the
chip's mean register arrival less the cluster's mean (520.1 ps at SS in run
r25).

The two clocks are asynchronous. The register port crosses between them
through two-stage synchronizers, and the chip needs no timing between them.

Supplies
--------

The cluster has one supply, VDD and VSS. Its grid covers the whole die on
M8 (horizontal) and M9 (vertical), with straps 1.6 um wide, a pitch of
20.0 um for each net and the VDD and VSS straps 3.2 um apart, centre to
centre. The grid
feeds the top's cells through M5 straps and the M1 and M2 rails, the tiles
through M7 straps over their M6 supply pins and the SRAMs through M5 straps
over their M4 pins.

The M9 straps are the supply pins: 13 of VDD and 14 of VSS, listed in the
pin table, each running from 0.531 um above the south edge to 0.531 um
below the north edge. They are the grid's only feed, so the chip's grid
must connect to every one of them, by vias from the Pad layer or by M9
straps on the same tracks that run onto the pin shapes.

The static IR-drop limit of 3% per rail is shared between the tile (0.5%)
and the top (2.5%). The chip's own drop, from the bumps to the cluster's M9
straps, is outside these 3% and must be budgeted by the chip.

======  ============  ============  =================  ======
rail    tile (0.5%)   top (2.5%)    cluster (3%)       run
======  ============  ============  =================  ======
VDD     0.27%         2.13%         2.40%              r18, r25
VSS     0.27%         1.84%         2.11%              r18, r25
======  ============  ============  =================  ======

The power to be delivered is given in section Power.

Blockages
---------

The cluster's LEF obstructs every routing layer from M1 to M9 over the whole
outline, with the pins left open, so the chip places no cells and routes no
wires over the cluster below Pad. The obstruction covers M8 and M9 too,
although the grid leaves room between its straps, because the top's own
routing reaches M7 and the straps carry the supply pins.

Resets
------

=============  ===========  ==============================================
reset          domain       minimum low
=============  ===========  ==============================================
``rst_n``      ``clk``      32 ``clk`` cycles, with ``clk`` running
``reg_rst_n``  ``reg_clk``  8 ``reg_clk`` cycles, with ``reg_clk`` running
=============  ===========  ==============================================

Both resets are active low and asynchronous at the pin, and each is
released through a two-stage synchronizer in its own domain. They may be
asserted at any time and need no order between them. Both clocks must run
while either reset is low. ``reg_clk`` may stop between register transfers
while both resets are high. The minimum lengths cover the synchronizer, the
reset distribution to the tiles, the opening of every clock gate, one
clearing edge and the synchronization of each reset into the other domain. After ``rst_n`` is released,
``s_axis_tready`` rises within 8 cycles, and the first beat must be a
header. The SRAM contents, and with them the material table, are kept
through both resets and are undefined after power-up, so the host writes
the table after the first reset. The effect of each reset on transfers in
progress is given in the interface specification, section "Resets".

The reset pins have no timing budget. Inside the cluster each reaches only
its synchronizer, within 1000 ps of the pin.

Test
----

The cluster has 21 scan chains between ``scan_in[n]`` and ``scan_out[n]``,
with rising-edge scan flip-flops only. Chains 2t and 2t+1 run through tile
t, and chains of odd length invert the data they shift.

========  =================  ===========  =========  ===
chains    registers a chain  clock        inverting  run
========  =================  ===========  =========  ===
0 to 15   4,951              ``clk``      yes        r25
16 to 18  6,007              ``clk``      yes        r25
19        6,008              ``clk``      no         r25
20        88                 ``reg_clk``  no         r25
========  =================  ===========  =========  ===

Test mode is entered by raising ``test_mode``, which holds every clock gate
open, and shifting with ``scan_en`` high, with both clocks at 100 MHz.
``scan_en`` and ``test_mode`` must change at least ten ``clk`` cycles apart.
The resets are held high during shift, although the chains also shift with
them low. In functional operation ``scan_en`` and ``test_mode`` are held
low, and ``scan_out`` is undefined. Every chain was shifted at gate level
on the final databases of run r25 (``make dft``).

Port budgets
------------

Each budget is the share of the cycle that belongs to the chip, counted from
the mean clock arrival at the cluster's registers. The hand-off SDC pins
this reference to the register whose arrival is nearest that mean. The
cluster assumes a ``BUFx4_ASAP7_75t_R`` driver at every input and 10 fF on
every output.

============================================  ===========  =================  =================  ==========
ports                                         clock        input, max         output, max        min (hold)
============================================  ===========  =================  =================  ==========
``s_axis_*``, ``m_axis_tready``               ``clk``      450 ps                                0 ps
``s_axis_tready``, ``m_axis_*``               ``clk``                         400 ps             0 ps
``reg_*``                                     ``reg_clk``  2000 ps            2000 ps            0 ps
``scan_en``, ``test_mode``, ``scan_*[19:0]``  ``clk``      450 ps, 10 cycles  400 ps, 10 cycles  0 ps
``scan_in[20]``, ``scan_out[20]``             ``reg_clk``  450 ps, 2 cycles   400 ps, 2 cycles   0 ps
every data port in shift                      both         3000 ps            3000 ps            0 ps
============================================  ===========  =================  =================  ==========

``scan_en`` and ``test_mode`` have ten ``clk`` cycles to the ``clk``
registers and two ``reg_clk`` cycles (10 ns, one shift period) to the
``reg_clk`` registers.

The chip must therefore bring every input to its pin no later than the
input budget after the reference edge, and capture every output within the
output budget of its pin, each with the chip's own clock skew to the
cluster counted in. No input may change before the reference edge. In
functional operation this leaves 550 ps inside the cluster for an input and
600 ps for an output. Run r25 misses setup at SS by up to 37.9 ps inside the
cluster after its ECO, on paths that do not touch a port; the budgets stay
as they are.

Power
-----

The cluster draws 314.4 mW in standard cells at full load, at TT from the
final netlists with extracted parasitics (run r25), and its twelve SRAMs are
budgeted at 3.0 mW each. The windows, the idle and two-row ratios and what
each figure includes are given in the power summary (document "Power").

Rebuilding the views
--------------------

=========================  ==========================================================================================================
command                    result
=========================  ==========================================================================================================
``make handoff``           every view into ``build/handoff`` (``HANDOFF=`` names another folder), the power summary and the read-back
``make handoff-views``     the views alone
``make handoff-pins``      the pin table of this document, regenerated from the final database
``make handoff-selftest``  the read-back on bad inputs, each of which must fail
``make targets``           the gate-level power run that the power summary reads, rerun on the final netlists first
``make flat-timing``       flat timing of both levels, the source of the clock figures above
=========================  ==========================================================================================================

The top's database is taken from its ECO variant once that has a GDS and
from the base variant before; ``HANDOFF_VARIANT=base`` or ``eco`` overrides
the choice, and ``HANDOFF_RUN`` names the run in the power summary.

The read-back places the cluster's LEF with its SS view on a test die in
OpenROAD and times a path into it and one out of it. It reads each level's
SS and FF views in sta in a bare context (no derates, ideal ports) and
compares them with the same figures of the flat netlists and parasitics:
the clock pin's earliest and latest arrival, the setup and hold slack from
a few inputs, and the late arrival at a few outputs. Each must agree within
5 ps, an output's late arrival within 15 ps for the lumped output wire
(section Views). It also checks the GDS and compares the pin table with this
document's, so a database whose pins moved fails the target.
