r06: the tile's ECO and its second sign-off run
===============================================

The ECO stage (``make tile-eco``, ``flow/lib/eco.tcl``) starts from the routed
tile of run r04 and writes its own flow variant through the final report and
GDS. Its first version repaired slew on global-route estimates with a 20%
margin and routed the touched nets again:

::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [ERROR DRT-1231] Pin u_valreg.value\[245\]$_DFFE_PP_/SE does not have access point

Detailed routing stopped after 11 minutes on a pin of a net that the repair
had not touched, next to a cell that legalization had moved. The repair is
therefore switched off in the tile's ECO until the ECO also takes up the nets
around moved cells. What remains renames the two scan port buffers and their
nets (``scan_out[0]_scan_buffer`` to ``scan_out_0_buffer``), whose bracketed
names the extracted SPEF and the netlist spelled differently.

The sign-off command was then run on the ECO variant in full, on 4 threads.
The checks that failed in run r04 for the names now pass:

=============  ============================  ==========================
check          run r04                       this run
=============  ============================  ==========================
parasitics     4 nets without parasitics     pass
power          could not read the SPEF       pass
ir             could not read the SPEF       pass
electrical     78 pins over 320 ps slew      unchanged (repair off)
rtl            time-out after 15 minutes     Yosys killed (exit -9)
=============  ============================  ==========================

Every other check passes, with the figures of run r04 (setup +29.1 ps at SS,
hold +13.0 ps at FF, no DRC violation), since the layout is unchanged but for
two names. The power analysis of the workload gives 33.0 mW for the tile
(11.4 mW of it in the clock tree, 0.08 mW leakage) and 0.29% of static drop.
The rtl check's Yosys run was killed this time (exit -9) while writing the
RTL's netlist, which had reached 4.5 GB in run r04; the check is not yet
passed. The antenna check does not apply, since the kit has no antenna rules.
