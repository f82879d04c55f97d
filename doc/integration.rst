Integration notes
=================

The cluster is delivered as a hard macro for the chip floorplan. Its pins and
outline stay fixed once it is frozen, so 32 copies can be placed in the chip
without changes to their neighbours.

Views
-----

The hand-off views are built by ``make`` from the repository: GDS, LEF, SS and
FF Liberty, the gate-level netlist, SPEF and the SDC of each mode. At the
commit that the README names, only the synthesized netlists and the tile's
placement exist. The views are not built yet, and no outline is frozen.

Clocks and resets
-----------------

=============  ===========  ==================================================
port           frequency    notes
=============  ===========  ==================================================
``clk``        1.0 GHz      core clock, at mid-height of the west edge
``reg_clk``    200 MHz      register port, asynchronous to ``clk``
``rst_n``      async        held low for at least 32 ``clk`` cycles
``reg_rst_n``  async        held low for at least 8 ``reg_clk`` cycles
=============  ===========  ==================================================

The clock insertion delay from ``clk`` to any register, and to the SRAM clock
pins, is budgeted at 595 ps at most with 100 ps of skew, to match the
neighbouring clusters. Both resets may be asserted at any time. Their effect
on transfers in progress is given in the interface specification, section
"Resets".

Port timing
-----------

The field streams are budgeted at 450 ps of input delay and 400 ps of output
delay against ``clk``. The register port is budgeted at 2.0 ns each way against
``reg_clk``. In scan shift every clock runs at 100 MHz and the scan ports have
3.0 ns each way.

In functional operation ``scan_en`` and ``test_mode`` must be held low.

Supplies
--------

The cluster's grid uses M8 and M9 over the whole die and is fed from the chip's
bumps on M9. The static IR-drop limit of 3% per rail is shared between the
tile (1.0%) and the top (2.0%). The SRAMs are counted at 3.0 mW each.
