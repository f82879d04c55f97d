r11: the customer targets outside the sign-off command
======================================================

The SLVT share, the gated flops, the power ratios, operand isolation, wake-up
and the IR drop over both levels are measured by the scripts in
``scripts/targets`` (``make targets``). Every figure here is an estimate of
the final design, since the top is placed only and its parasitics are
estimated. The routed tile is the ECO variant of
run r06 with its extracted SPEF. The top was not routed yet, so it was taken
from two placements: run r07, and the placement of run r08 (with the
registered ``busy``, RTL of commit 7f74eb9). The
top's parasitics of both were estimated from placement by OpenROAD
(``scripts/targets/estimate_spef.tcl``), not extracted.

Power, operand isolation and wake-up come from one gate-level build of the
cluster bench in Verilator 5.046: the top's netlist with the tile's netlist in
place of the tile RTL, the SRAM and clock-gate models and Yosys models of the
ASAP7 cells. The runs ``tworow`` and ``workload`` write SAIF for their windows,
and OpenSTA 3.1.0 reports the power of each window at TT with both levels'
parasitics.

=========================  ===========================  ==============  ==============  ==============
target                     limit                        top of r07      top of r08      tree of r10
=========================  ===========================  ==============  ==============  ==============
SLVT share                 35% of cells at most         8.38%           8.88%           8.72%
gated flops                90% at least                 99.22%          99.21%          99.21%
idle power                 12% of full load at most     0.96%           0.97%           2.26%
two-row pencil power       40% of full load at most     29.81%          29.87%          31.33%
full load (cells)          none                         not kept        306.0 mW        304.4 mW
operand isolation          under 20% of the stress rate 6.58%           6.58%           6.58%
wake-up                    4 cycles at most             1 cycle         1 cycle         1 cycle
IR drop, tile plus top     3% per rail                  not measured    not measured    not measured
=========================  ===========================  ==============  ==============  ==============

The last column is the top of run r10's third clock tree (its ``4_cts``
database, the same RTL as r08), with parasitics estimated in the same way.
Its SRAMs read 33.9 mW in the full-load window against 4.5 mW on the
placement; the cause was not found, and the SRAM figures are left out of the
ratios, which count the standard cells only.

The windows are those of the bench (``tworow``) and of the result beats of
the workload's two passes. The full-load window runs from the first to the
last result beat of the workload. Activity covers 99.71% of the pins in every
window. The pins left without activity are the 6,568 outputs of the tiles'
clock-tree dummy loads, which have no net.

::

   window      from ns      to ns   cells mW  macros mW  annotated
   full         8196.5    13442.5    306.038      4.467     99.71%
   idle         2828.9     5828.0      2.964      4.426     99.71%
   tworow       6571.5    14115.5     91.422      4.445     99.71%
   power_idle 0.97 % of full load (at most 12): PASS
   power_tworow 29.87 % of full load (at most 40): PASS

Lane 0 of every tile toggles at 12.6 to 13.9% of its stress rate in the
velocity pass, where its multiplier loads in 3 slots of 18, and lane 1 at
0.12%. The nets of a lane are the outputs of its 2,664 named cells and of
every unnamed cell whose loads all lie in the same lane (22,964 cells in the
two lanes). Every tile clock opens one cycle after the first beat from idle,
and stays stopped from reset to that beat.

The first build traced every pin of every cell. Verilation took 14.5 minutes
at 13 GB, and the 381 files of trace declarations compiled at more than five
minutes each at -O1, so the build was stopped after 30 minutes. The build now
traces the netlists' nets only, and ``saif_pins.py`` gives each pin the
activity of its net. The trace declarations compile at -O0, since a file then
takes 17 s.

====================================  =====================  ===========
step                                  wall clock             peak memory
====================================  =====================  ===========
gate-level build, every pin traced    stopped after 30 min   13 GB
gate-level build, nets traced         24 to 27 min           7.3 GB
run ``tworow`` (15.3 us)              31 to 41 s             0.2 GB
run ``workload`` (13.7 us)            73 to 79 s             0.2 GB
SAIF windows and pin activity         2.5 min                under 1 GB
power, three windows                  12.5 to 13.3 min       3.5 GB
====================================  =====================  ===========

Notes:

- OpenSTA takes the clocks as virtual. With ``clk`` defined on its port, it
  gives every pin of the clock network the full clock rate over the SAIF, so
  the stopped tile trees of the idle window would count as running.
- The gate-level run has no delays, so glitch power is left out.
- The tile's SPEF is read once per instance. The boundary nets of the tiles
  carry the top's and the tile's parasitics in two parts.
- The IR-drop sum needs the top's sign-off report, which does not exist yet.
  The tile's drop is 0.27% (VDD) and 0.29% (VSS).
- The placement of r07 predates the registered ``busy``, so its last segment
  of ``tworow`` ends one cycle later than in the RTL. The windows themselves
  are the same. Its figures come from the first net-traced build, whose
  harness still counted a result beat before reset, so its windows were
  converted by hand. The top of r08 ran through ``gate_sim.sh`` as it is.
