r05: the cluster placed with the smaller tile
=============================================

The top was synthesized and placed by ``make TILE_VIEW_SOURCE=3_place
cluster-place`` on 4 threads, with the views of the placed tile of run r03.
The outline follows from the tile: 240.5 by 886.4 um, with a tile pitch of
112.1 um, a feeder column of 36.2 um and a write-back column of 18 um.

::

   [INFO FLW-0032] top cells 13710 um2, die 240.462 x 886.410 um, feeder 36.2 um, write-back 18.0 um, tile pitch 112.128 um
   Design area 152541 um^2 72% utilization.

Three placements were made on the way, each stopped during setup repair
because repair did not converge.

==============================================  ===========  =========================================
feeder and constraints                          WNS (ps)     worst path
==============================================  ===========  =========================================
falling-edge SRAM input registers (r02 era)     -729         ingress tag to a row slice's bank enable,
                                                             in half a cycle
all registers rising-edge, scan ports in one    -2,860       scan_en to 20,000 scan enables through a
cycle                                                        chain of 36 buffers built by repair_design
the same with the scan multicycles restored     -842         a tile's reset to its op_ready, then ten
                                                             gate levels into the material relay
==============================================  ===========  =========================================

The last path starts at the feeder's reset register, which synthesis had
merged with the eight tile reset registers, so one flop drove every tile's
``rst_n`` across the die (590 ps to tile 0, against the top side's 300 ps
budget). It then takes the tile's 219 ps arc from ``rst_n`` to ``op_ready``
and ten gate levels of the packer and the material relay (960 ps), where the
link budget leaves 400 ps from the pin. Setup repair had reached -469 ps when
it was stopped.

Two fixes followed: each tile keeps its own reset register, and ``op_ready``
is to enter the feeder only at the last level before its registers. The
cluster was not placed again with them at the commit that records this run.

.. image:: r05_cluster_placed.png
   :alt: The placed cluster, 240.5 by 886.4 um: SRAM column, feeder column, eight tiles and the write-back column
