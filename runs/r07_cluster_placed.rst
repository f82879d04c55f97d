r07: the cluster placed at 1.0 GHz
==================================

The top was synthesized and placed again by ``make TILE_VIEW_SOURCE=3_place
cluster-place`` on 4 threads, after the two fixes that run r05 called for:
one reset register per tile, kept apart in synthesis, and a feeder in which
``op_ready`` passes at most four gate levels before the link registers of its
own packer (a two-entry queue in each packer). The outline is that of run r05.

::

   107473 3.27E+04 cells
   Design area 156483 um^2 74% utilization.
   worst slack max -2.3
   tns max -20.4

Before setup repair the worst path ran from tile 7's ``busy`` pin through the
AND of all tiles' ``busy`` into ``u_ctrl.asleep`` (-229 ps), about 800 um
across the die and 670 ps after the pin, where the link budget leaves 400 ps.
The next was the ingress's ``corner_seen`` into its 256-bit ``carry``
register (-93 ps). Repair sized and buffered both. The ``busy`` path is still
the worst endpoint, and registering each tile's ``busy`` beside the tile is
the fix that would give it its budget back.

=====================================  ===========  ===========
figure                                 run r05      this run
=====================================  ===========  ===========
cells after synthesis                  92,741       107,473
WNS before setup repair (ps)           -842         -229
WNS after setup repair (ps)            -469 (stop)  -2.3
TNS after setup repair (ps)            not reached  -20.4
=====================================  ===========  ===========

The floorplan check passes on the placed top (utilization, keep-outs, pin
sides, SRAM orientation, routing layers, the five top chains of 5,802 to
5,803 and 88 flops). The top used the placed tile's views (run r03), with an
ideal clock. Hold, the clock tree and routing were not part of this run.

.. image:: r07_cluster_placed.png
   :alt: The placed cluster, 240.5 by 886.4 um
