r08: the cluster placed again with registered tile busy
=======================================================

The top was synthesized and placed again (``make cluster-place`` on 8
threads, commit 7f74eb9) with the fixes that run r07 called for. Each tile's
``busy`` is registered beside the tile before it reaches the clock enables
and the wake detector, and the register port acknowledges a staging write
during a pending commit at once. The tile views came from the routed tile of
run r04 (``TILE_VIEW_SOURCE=6_final``), one corner a session.

::

   [INFO RSZ-0094] Found 2405 endpoints with setup violations.
          0* | ... |  -231.965 |  -6254.5 | -169338.7 | 2405 | u_feeder.u_ingress.north_data\[132\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -12.2
   tns max -92.5

The ``busy`` path of run r07 is gone from the worst endpoints. The worst
paths before repair now run along the feeder column, from the ingress at
mid-height into its north and south relay registers, and into the material
lookup's relay registers. Repair sized 447 cells and added 22 buffers.

=====================================  ===========  ===========
figure                                 run r07      this run
=====================================  ===========  ===========
cells placed                           107,473      116,024
WNS before setup repair (ps)           -229         -232
violating endpoints before repair      not kept     2,405
WNS after setup repair (ps)            -2.3         -12.2
TNS after setup repair (ps)            -20.4        -92.5
=====================================  ===========  ===========

Hold and the clock tree were not part of this run; they are in run r10.
