# Nemunas-ESC stencil cluster

The stencil cluster updates a pencil of up to 64 by 8 cells of a
rotated-staggered-grid anisotropic elastic model, plane by plane, in alternating
stress and velocity passes. It is an ASAP7 hard macro at 1.0 GHz: eight
hardened tiles `esc_tile` (one per pencil row, each with two FP32 multiplier
lanes and a three-adder velocity group) and the top `esc_cluster` with the
stream feeder, the material lookup, the write-back, the register port and
twelve 64x256 SRAMs. The design is specified in `doc/specification.rst` (the
plan, floorplan and clocking) and `doc/interface.rst` (ports, stream format,
arithmetic, registers and resets).

![The routed tile, 149.7 by 100.2 um, with the link pins on the west and east edges (run r04)](runs/r04_tile_routed.png)

![The routed top, 268.0 by 886.4 um: SRAM and feeder columns on the west, the eight tiles, the write-back column on the east (run r21)](runs/r21_cluster_routed.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit (tile 8 of 8 runs,
cluster 12 of 12). The RTL is frozen at commit e843f80. The limits were
revised after the first full pass (planned sizes, the IR-drop split of 0.5%
in the tile and 2.5% at the top, the throughput figure `pass_cell_interval`
and goals on the frozen die areas), and both outlines and every pin are now
fixed values in the floorplan scripts. The tile gives SIGNOFF PASS under the
revised limits (run r18, 28 checks, and again in a whole run at commit
3a467cf, run r20). The top was routed in full once (run
r17) and failed sign-off on its clock tree's spread. Its clock is now a
scripted H-tree with every branch padded to the tile registers' arrival:
on the clock-tree database of run r19 the top's registers lie between 515
and 613 ps at SS (r17: 632 to 880 ps) around the tile registers' 549 ps,
16 of 23,231 are more than 50 ps from their mean at SS and none at FF, and
every sink of both levels lies within 117 ps at SS and 83 ps at FF. The
global route has no overflow (r17: 7). Run r20 (commit d280b83) placed the
top again with the output event registers beside the tile column, both
buffers on every channel lead and a setup repair at global route that
removes no buffer: -73.8 ps of setup and -26.6 ps of hold at global route
(r19: -116.5 ps before a repair that stalled). Run r21 routed that
database to the end: after 20 iterations (5 h 17 min on 10 threads, a
router peak of 47,119 MB on a machine of 48,327 MB) the router leaves 218
violations, 210 of them `Rect Only` on M4 to M6, mostly on the H-tree's own
nets, whose rule doubled the width of those layers to 48 and 64 nm, widths
that the layers' width tables do not allow (the rule now keeps the default
width and doubles the spacing, commit a865357), and one M6 short at the
east pins of tile 4. The 25 leftovers of r17 at the tiles' west pins are
gone. The final stage then stopped on the grid's connectivity check (six
floating M6 pieces of VDD at y = 47 um in the feeder column, PSM-0069), so
r21 has no GDS and no sign-off run, and the top's sign-off figures
are still those of r17. Figures below name their run; run records are in `runs/`, and the
benches' figures come from the commit of this README.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| bit-exact results, both passes | every beat equal to the model | tile bench 8 of 8 runs, cluster bench 12 of 12 runs pass | `signoff --only bench` |
| throughput (`pass_cell_interval`) | 18.0 cycles per step, worst pass | 18.00 in both passes of the workload; the tile alone 18.00; a pencil of H = 2, W = 1 (no goal) reads 18.00 and 20.57 | cluster bench runs `workload` and `geometry` |
| coverage | 90% of lines and branches | tile 99.0% and 98.9% (r04, and in the sign-off run of r15); cluster 99.37% and 99.14% | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 100% and 95%; cluster 96.7% and 100% (the one survivor, a packer busy term, is equivalent in every run) | `signoff --only mutants` |
| tile size (LANES = 2) | 124,000 cells (twice the planned 62,000) | 62,216 cells after synthesis, 57,336 counted by sign-off; 9,902 flops | r03, r18 |
| tile outline | frozen, die area at most 15,000 um2 | die 149.742 by 100.170 um (14,999.7 um2), core 148.662 by 99.090 um; 61.0% after routing | r18 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS under the revised limits, 28 checks passed; a whole run at commit 3a467cf passes with the same figures (23 minutes on 4 cores) | r18, r20 |
| tile timing, routed | setup and hold met at SS, TT and FF | setup +27.6 ps (SS), +181.5 (TT), +263.8 (FF); hold +37.6, +22.7, +12.9 ps | r15 |
| tile clock tree | latency within 595 ps over both levels, skew 100 ps | 264 ps mean latency at SS, 11.3 ps port skew | r15 |
| tile DRC, LVS | clean | 0 DRC violations, LVS passes (the kit has no antenna rules) | r15 |
| tile electrical | Liberty slew 320 ps | 0 pins over (worst 304.9 ps at FF) after the ECO's full reroute | r15 |
| tile power and IR drop | IR drop 0.5% in the tile | 33.0 mW in the workload, 0.27% static drop | r18 |
| cluster size | 200,000 cells (twice the planned 100,000) | 107,944 cells in the synthesized top with the tiles and SRAMs as 20 of them; sign-off counts 97,630 without buffers and ties | r16, r17 |
| cluster outline | frozen, die area at most 237,600 um2 | die 268.002 by 886.410 um (237,557 um2; feeder 51.7 um, write-back 30.0 um), tile pitch 112.128 um | r16 |
| cluster timing at placement | worst setup slack no worse than -50 ps at SS | -18.3 ps, TNS -110.1 ps | r16 |
| cluster clock tree | insertion 595 ps, skew 100 ps over both levels; top port registers within 50 ps of their mean | clock-tree database, placement parasitics: top registers 514.9 to 612.6 ps (mean 559.0), tile registers 547.6 to 551.2, SRAMs 495.7 to 544.5 at SS (span 116.9 ps, 16 flops beyond 50 ps of the mean); 336.6 to 419.8 ps at FF (span 83.2 ps). Flat timing of the routed r17 top: 860.3 ps insertion, 264.5 ps skew | r19, r17 |
| cluster global route | no overflow | no overflow; setup -73.8 ps and hold -26.6 ps after repair (-167.4 ps before); r19: -116.5 ps before a repair that stalled; r17: overflow 7, -156.6 ps after repair | r20, r19, r17 |
| cluster detailed route | no violation | 218 after 20 iterations (210 Rect Only, mostly on the H-tree's rule of illegal width; 1 M6 short at tile 4's east pins), 5 h 17 min on 10 threads, router peak 47,119 MB; r17: 25 (2 shorts to VDD at the tiles' west pins), 2 h 6 min on 12 threads | r21, r17 |
| cluster sign-off | SIGNOFF PASS | run r17, before the revised limits and the new tree: fails setup -269.7 ps (SS), hold -93.1 ps (FF), port skew 166.2 ps (SS), 1,099 slew pins, 25 routing violations, 1 LVS short, 643 DRC markers in two grid rules; passes equiv, rtl, gatesim, power (370.6 mW), parasitics, grid, macros, sdc, constrained, exceptions, levels; under the revised limits its size, IR drop and goals pass | r17 |
| wake-up | first tile edge within 4 cycles | 0 cycles in the bench, within 2 cycles by the assertion in `esc_ctrl` | cluster bench run `tworow` |
| scan | every chain shifts | tile: two chains of 4,951 pass on the final database of r15; top: chains 16 to 20 pass on the final database of r17, chains 0 to 15 traced to the tiles | `make dft` |
| four-state reset | no control output unknown after reset | tile passes on its final database of r15, the top on its final database of r17 | `make dft` |
| SLVT share, both levels | 35% of cells at most | 8.09% | r17 |
| gated flops, both levels | 90% at least | 99.20% | r17 |
| power, idle and two-row pencil | 12% and 40% of full load at most | 2.44% and 31.85% of the 312.1 mW of standard-cell power at full load (SRAMs 33.9 mW aside), final netlists with extracted parasitics | r17 |
| operand isolation | velocity-pass toggle rate in the lanes under 20% of the stress pass's | 6.58% | r17 |
| wake-up at gate level | 4 cycles | 1 cycle | r17 |
| IR drop, tile plus top | 3% per rail (tile 0.5%, top 2.5%) | 2.30% (VDD) and 2.57% (VSS): tile 0.27%, top 2.03% and 2.30% | r15, r17 |
| flat timing, both levels | setup and hold met, tile link budgets | setup -269.7 ps (SS), hold -100.7 ps (FF) in func and -42.0 ps in shift; 21 of 57 link figures over budget | r17 |

## What is closed and what is open

Closed: the interface specification and the block specification, the design
review table (R1 to R21, and the clock tree review C1 to C10), each finding
with its test or its open state, the bit-exact reference model, the RTL of
every unit at full size, both testbenches with their coverage and mutation
scores, `pass_cell_interval` at 18.00 in the workload, a directed run that
sets `STATUS.REG_ABORT`, the tile's schedule check, the SDC of both levels
and modes with a proof and assertions for the scan multicycles and the tile
clock enables, the tile's flow to GDS with its ECO stage (SIGNOFF PASS under
the revised limits, run r18), the frozen outline and pin tables of both
levels with the floorplan check that holds placed designs to them, the top's
flow to GDS with its scripted H-tree (run r19), the top's grid without the
M6 width and V7 enclosure faults and clear of the tiles' west pins (checked
on the grid alone with the kit's deck), the scan shift and four-state
scripts, the flat-timing script and the target checks, the hand-off views
with their read-back (`make handoff`, on the r17 databases), and the RTL
freeze (commit e843f80).

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- The top with the new clock tree was routed in r21 (218 router
  violations, mostly `Rect Only` on the H-tree's wide rule, now changed),
  but its final stage stopped on six floating M6 pieces of VDD in the
  feeder column (PSM-0069), which the top's grid script must lose before
  the next run from the floorplan; r21 has no GDS and was not judged. The
  next route needs 5 to 5.5 hours on 10 threads and must start at the
  opening of a session. The top's last sign-off
  run (r17, old tree) fails setup, hold, port skew, slew, the router's
  leftovers and two grid DRC rules. On the clock-tree database of r19 the
  spread is mostly gone (see the table), but the insertion delay (559 ps
  mean, 613 ps latest at SS before derates) leaves no margin under 595 ps,
  the padding overshoots the tile registers by about 10 ps on average, and
  16 flops lie beyond the 50 ps window at SS. Setup is -34.3 ps and hold
  -35.1 ps with placement parasitics after repair (49 endpoints short of
  hold, 7,845 hold buffers and 419 scan-input pads). None of this is
  confirmed on a routed database yet.
- At global route (r20) the worst setup path runs in the material lookup,
  from `out_zero` through a fanout of 134 to `north_data[34]`, whose clock
  arrives 103 ps before the launching register's on the global route's
  parasitics; 235 endpoints were left short by the repair. r19's worst
  path (`m_axis_tready` across the die to `u_ctrl.beat_sent`) is gone.
  Flat timing with placement parasitics (r19) read 23 of 57 tile link
  figures over budget, mostly `res_*` and `op_ready`, whose write-back
  queues and packers placement keeps near mid-height rather than beside
  their tiles; fences for them are the next placement change (the placer's
  region support is recent and has a known crash in timing-driven mode, so
  it needs a trial of its own).
- The top's ECO stage (`make cluster-eco`) repairs hold at SS, TT and FF, and
  slew, on the extracted parasitics (tried on r17: hold -89.5 to -11.3 ps at
  FF, 1,099 slew pins to 125). It now takes up only the wires of the changed
  cells (5,859) and is split into a repair step and a route step, but the
  detailed router still sweeps every clip of the die in its first
  iterations and passed 22 to 30 GB on 4 threads, so no ECO database has
  been routed. `make signoff` now runs it (the top's final database is the
  ECO's); `CLUSTER_VARIANT=base` judges the routed database before it. The split has not run
  end to end, the repair adds about 4,600 hold buffers to r17, and only the
  functional mode is repaired (the shift constraints could not be loaded as
  a second mode in the same session).
- The detailed route of the top took 2 hours at 47.6 GB on 12 threads in
  r17, all of the machine's memory; in r20, on 10 threads, its first
  iteration took 50 minutes and peaked at 45.2 GB. Its memory follows the
  die, not the threads, and has not been brought down.
- Flat timing, clock insertion and skew over both levels, scan shift, the
  four-state run and the target checks were last run on r17's databases.
- Hand-off: the top's views are built from r17's databases; release 1.0 is
  not made.
- One cluster mutant survives (the packet builder's busy term of row 4),
  equivalent in every run: its terms are high only while the row's own
  activity holds the gate open. The pencil of H = 2 and W = 1 loses two
  18-cycle slots in its velocity pass (20.57); no goal covers it.
- The clock tree review's C5 to C8 stay open: the SRAMs are clocked while
  idle, paths that meet only at the H-tree root lose more to derates, the
  link hold at FF and a check that the routed H-tree buffers are unchanged.

## Release 1.0

Not made, and not signed off: the top has no database at SIGNOFF PASS, so
the clean-checkout `make signoff` that the release needs has not been run
and no commit is tagged `v1.0`. The tile alone passes (runs r18 and r20).
What stays open is listed above and, by check, in `signoff/pending`.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
its `SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator 5 with SAIF tracing, Icarus Verilog, KLayout, Python 3
with NumPy, `jq`, GNU time (`/usr/bin/time`) and GNU make. The detailed router runs with
jemalloc (`libjemalloc2`) where it is installed, and with glibc's allocator
otherwise (run r21 gives the reason).

## Test command

    bash .ci/run

This runs `make ci`: the model's unit tests, the FP unit bench, the schedule
check and its selftest, the assertion and bench-fault demonstrations,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile's flow through global placement, `signoff run --early` at both levels
and the floorplan check. The last clean-clone CI run whose length is known
took 20 minutes (a local clean-clone run of commit 13751cb; 24 minutes on
commit 9232942 with the machine busy), against the 20 that CI aims at; the cluster's mutants (15 to 20 minutes, with the monitor bench) and the
tile's synthesis and global placement set the length.

## Make targets

| target | result |
|---|---|
| `tile-place`, `cluster-place` | synthesis, floorplan and placement of a level |
| `tile-cts`, `tile-grt`, `tile-route`, `tile-final` | clock tree, global route, detailed route, fill, reports and GDS of the tile; the same with `cluster-` |
| `tile-views` | the tile's LEF and Liberty for the top, one corner a session (`TILE_VIEW_SOURCE=3_place` before the tile is routed) |
| `dft` | scan shift through every chain and the four-state reset run, with their selftests (`DFT_TILE=`, `DFT_CLUSTER=` name other databases) |
| `flat-timing`, `flat-timing-selftest` | flat timing of both levels in sta, every mode and corner, with the clock and tile link figures |
| `targets`, `targets-selftest` | SLVT share, gated flops, IR drop over both levels, and the gate-level cluster run for power, operand isolation and wake-up; the selftests feed each check a bad input |
| `check-floorplan`, `check-floorplan-cluster`, `check-floorplan-selftest` | the placed design against the frozen outline, the pin tables and the scan plan |
| `cluster-eco` | the top's ECO stage on its routed database: repair (checkpoint `7_1_eco_grt.odb`), then the route of the changed nets, fill and GDS |
| `signoff` | every level to GDS with its ECO, `signoff run` at both levels, `make dft`, `make flat-timing`, `make targets` and `make handoff`; every step runs and the target fails if any failed. `CLUSTER_VARIANT=base` judges the top's routed database before its ECO (sign-off reads it as `-D variant=base`), `SIGNOFF_JOBS` sets `signoff run -j` |
| `handoff`, `handoff-selftest`, `handoff-pins` | hand-off views of both levels with their read-back, and the committed pin table |

Every stage keeps its database under `build/`, and reruns only when the
content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macro and the clock-gate cell |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/`, `tests/` | testbenches, unit bench, case generator and generated cases, scan and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl library and per-level setup, floorplan, power grid, scan, clock and ECO scripts |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | schedule check, floorplan check, scan shift and four-state scripts, flat timing, target checks (`scripts/targets/`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
