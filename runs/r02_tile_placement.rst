r02: first placement of the tile
================================

The tile of r01 was floorplanned at 58% and 1.5:1 and taken into global
placement with the scan hook after it.

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 201.582 134.730 ) um
   [INFO IFP-0102] Core area:                        26797.092 um^2
   [INFO IFP-0104] Effective utilization:                0.529

The effective utilization before scan insertion is 52.9%. The core was sized
for the scan flip-flops (15,535 um2), which brings it to 58% once they are
swapped in.

Global placement converged in 452 iterations and 22 minutes on six threads,
with two timing-driven rounds of repair that added 3.8% of cell area. The
placer's own estimate was ``Timing-driven: worst slack -5e-10`` in both rounds.
That figure comes from virtual buffering without parasitics and is not a timing
result. No timing report of the placed tile exists yet.

Two faults stopped the run after global placement, in the project's scan
script, and both are fixed:

- The first attempt ran for more than 20 minutes in the scan hook. For each of
  18,706 flip-flops it traced the clock back to its port, and every trace
  walked all pins of the root gate's net to find the driver. The clock source
  of each net is now kept after its first trace. The hook then takes 4 s on
  this netlist and builds two chains of 9,353 flip-flops.
- The second attempt stopped with ``can't read "::clock_sources": no such
  variable``, because the flow sources its hooks inside a procedure, where a
  plain ``set`` at the top of the script makes a local variable. The table is
  now created in the global namespace.

With both fixes, global placement and the scan hook completed:

::

   [INFO GPL-1001] Global placement finished at iteration 452
   [INFO GPL-0106] Timing-driven: worst slack -3e-10
   [INFO FLW-0903] scan chain 0: 9353 registers
   [INFO FLW-0903] scan chain 1: 9353 registers

The floorplan check passes on that database::

   utilization 57.0%, core 200.50 x 133.65 um, aspect 1.500:1
   check_floorplan: esc_tile meets the floorplan and scan plan

Detailed placement had not finished at the landing, so worst setup slack after
placement is not measured. The placer's estimate of -300 ps is no timing result.

.. image:: r02_tile_global_place.png

The cells fill the core with a few gaps at the east edge, near the result
link.
