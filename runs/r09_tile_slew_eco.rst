r09: the tile's slew ECO, three attempts
========================================

The ECO stage (``make tile-eco``, ``flow/lib/eco.tcl``) was run three times
on 4 threads from the routed tile of run r04, with its slew repair switched
on. The repair now reads the extracted parasitics instead of global-route
estimates, and it finds the nets that sign-off reports:

::

   _082980_/A2                           320.0  359.3  -39.3 (VIOLATED)
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.

Every attempt then stopped in incremental detailed routing on the same pin,
which is on the scan enable net ``net4440`` (52 pins, driven by a BUFx24 beside
the flop), far from the three new buffers:

::

   [ERROR DRT-1231] Pin u_valreg.value\[245\]$_DFFE_PP_/SE does not have access point

========  =============================================================  ==================
attempt   wires taken up before routing                                  result
========  =============================================================  ==================
1         nets of every cell within 1 um of a changed cell (281 wires)   DRT-1231 at 14 min
2         every net of every cell on a rerouted net (4,562 wires)        DRT-1231 at 16 min
3         as 2, new cells padded by 2 sites, and a second routing pass   DRT-1231 in both
          after taking up the flop's own nets                            passes, stopped
========  =============================================================  ==================

The cause is not found. The pin is reached in the base flow's full detailed
route, so a rerouted scan enable net cannot reach it past the wires that
stay. The repair is switched off again, and the electrical check stays open
with the 78 pins of run r06. The next attempt is a full detailed route of
the ECO variant on its global-route guides, or a maximum fanout on the
scan enable nets in the tile's flow, which needs the tile to be placed again.

The sign-off command's RTL comparison was run on its own afterwards
(``signoff run signoff/esc_tile.toml --only rtl``, with ``patience = 6``) on
the ECO variant of run r06. It passed in 34 minutes; Yosys reading the RTL
reached about 34 GB, and an earlier attempt beside the ECO's detailed route
was killed by the kernel at 18 GB.
