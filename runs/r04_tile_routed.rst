r04: the tile routed and signed off once
========================================

The tile of run r03 was taken through the clock tree, global and detailed
routing, fill and GDS by ``make tile-final`` on 6 and 8 threads, and the
sign-off command was run on it in full (``signoff run signoff/esc_tile.toml
-j 4``, about 27 minutes).

The first global route iterated on overflow with every layer from M1 to M9
open: the project's floorplan scripts never sourced the platform's
global-route settings. With the layers and the 0.25 derating set again before
global routing (``flow/lib/route_layers.tcl``), the tile routed on M2 to M6 in
10 seconds with no overflow. Detailed routing took 76 minutes and ended with
no violations.

::

   [INFO CTS-0018]     Created 1269 clock buffers.
   [INFO RSZ-0032] Inserted 2906 hold buffers.
   M2              349928        169352           48.40%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   finish report_worst_slack: worst slack max 29.06

The hold buffers sit on the operand link inputs (``u_opstore.link_data``),
whose minimum input delay is 0 at the mean clock arrival, as the port budget
of the sign-off configuration has it.

=======================================  ==========================
sign-off figure                           value
=======================================  ==========================
setup slack, func, SS / TT / FF           +29.1 / +92.2 / +127.8 ps
hold slack, func, SS / TT / FF            +37.3 / +22.7 / +13.0 ps
clock latency at SS, skew                 264 ps, 19 ps
cells placed, utilization                 64,381, 61.0%
DRC, LVS, antennas                        0 violations, pass, pass
line and branch coverage                  99.0%, 98.9%
mutants, control mutants                  100%, 95%
=======================================  ==========================

Every check passed except these, which stand in the pending list:

- electrical: 78 pins over the 320 ps slew limit at SS (worst 359 ps), all on
  one BUFx10 net with 115 loads and on its driver's input.
- parasitics, power and ir: the scan hook named the two output port buffers
  after their bracketed port (``scan_out[0]_scan_buffer``), which the SPEF
  and the netlist spell differently, so four nets had no parasitics and the
  power analysis could not read them.
- rtl: reading the RTL for the comparison wrote a 4.5 GB netlist and had not
  finished after 15 minutes at the default patience.
- record: no recorded run yet.

The ECO stage (``make tile-eco``) was written for the first two. Its results
are in run r06.

.. image:: r04_tile_routed.png
   :alt: The routed tile, 149.7 by 100.2 um
