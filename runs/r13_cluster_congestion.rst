r13: a global route of the placed top, to find where it overflows
=================================================================

The global route of run r10's third tree was stopped after 85 minutes without
a congestion report. To see where the top overflows before any tree or hold
buffer is added, the placed top of run r08 (RTL of commit 7f74eb9, floorplan
at ``FLOORPLAN_UTILIZATION = 0.45``, feeder column 36.2 um, write-back column
18.0 um) was routed globally on its own, on 4 threads, with the flow's layer
adjustment of 0.25 on M2 to M7, five overflow iterations and
``-allow_congestion``. It took 19 minutes. The session was these commands in
``openroad -threads 4``, at commit 1d991df:

::

   read_db 3_place.odb
   set_global_routing_layer_adjustment M2-M7 0.25
   set_routing_layers -clock M4-M7
   set_routing_layers -signal M2-M7
   global_route -congestion_iterations 5 -allow_congestion -verbose -congestion_report_file congestion.rpt

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1917476        516186           26.92%             5 /  1 / 2323
   M3             2632047       1525837           57.97%             1 /  7 / 31277
   M4             1961221        488638           24.91%             3 /  1 / 1341
   M5             2152500       1179676           54.80%             1 /  6 / 13584
   M6             1675379        192156           11.47%             4 /  1 / 475
   M7             1709781        784192           45.87%             0 /  4 / 6202
   Total         12048404       4686685           38.90%            14 / 20 / 55202

Nearly all of the overflow is on the vertical layers (M3, M5, M7), and the
horizontal layers are a quarter used. The congestion report, binned by
``scripts/congestion_table.py`` (20 um in x, 50 um in y, overflow summed
over the report's entries), puts it in three places:

::

   Vertical overflow 13358, of which 6346 in cells with no capacity
   y \ x um       0     20     40     60     80    100    120    140    160    180    200    220
        650     340    222    240    291     40      0      0      0      0      0      0      0
        600     212    157    100     69     34      0      0      0      0      0      0      0
        450       0      0      0      0      0      0      0      0      0    132    490    517
        400       0     17      1      8      0      0      0     19      0    461    350    421
        350      42     31      1      6      2      0      0     20      0    675    294    104
        300     677    523    530    510    323    249    208     31      0    168     90    145
        250     632    635    508    415    447    500    393     38      0      0      0      0

- x 0 to 80 um, y 250 to 350 and 600 to 700: over the SRAM column (which
  leaves only M5 and M7 free) and in the feeder column, beside the first and
  third material SRAMs. The nets are the banks' and the material SRAMs' read
  data (``bank_rdata``, ``u_mat0.read_data``, ``u_mat2.read_data``), the
  material staging registers and repair buffers' nets.
- x 180 to 240 um, y 350 to 500: the write-back column and the east edge of
  the tiles beside it, where ``res_data`` of all eight tiles runs north and
  south to the queues. Each tile's queue was placed over about 300 um of
  height (run r10's clock-gate report), so the result buses travel the
  column either way.
- x 80 to 140 um, y 250 to 350: over the third tile, where only M7 is free,
  taken by repair buffers' nets that found no room in the feeder column.

The feeder and write-back columns are too narrow for the vertical traffic
that the plan puts in them. The floorplan now sizes them from the top's cells
at 30% instead of 45%, and the write-back column is at least 30 um wide
instead of 18: the die becomes 268.0 by 886.4 um, with a feeder column of
51.7 um (from 36.2) and a write-back column of 30.0 um. Placing each tile's
write-back queue beside its tile would not shorten the vertical wiring, since
the queue heads then run the same distance to the output selector at
mid-height.
