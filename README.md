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

![The routed top, 268.0 by 886.4 um: SRAM and feeder columns on the west, the eight tiles, the write-back column on the east (run r17)](runs/r17_cluster_routed.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit (tile 8 of 8 runs,
cluster 12 of 12). The RTL is frozen at commit e843f80. The tile gives SIGNOFF
PASS (run r15, its ECO variant, with its figures recorded in
`runs/signoff.csv`). The top was routed in full for the first time in run r17
(20 iterations, 25 violations left) and had its first sign-off run of every
check: it fails on setup and hold, clock port skew, slew, IR drop, the
router's leftovers (2 shorts) and two DRC rules of the grid, and passes
equivalence, the RTL comparison, gatesim, power, parasitics, the grid, the
macros, the SDC checks and levels. Every target that the sign-off command
does not measure is met on the final netlists but flat timing and the clock
figures. Figures below come from the commit named in each run record
(`runs/`) and from the benches at the commit of this README.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| bit-exact results, both passes | every beat equal to the model | tile bench 8 of 8 runs, cluster bench 12 of 12 runs pass | `signoff --only bench` |
| throughput (`cell_interval`) | 18.0 cycles per 8 cells | 20.57 over the workload; 18.06 stress and 18.06 velocity per pass; W = 1 19.1; the tile alone 18.00 | cluster bench run `workload` |
| coverage | 90% of lines and branches | tile 99.0% and 98.9% (r04, and in the sign-off run of r15); cluster 99.37% and 99.14% | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 100% and 95%; cluster 96.7% and 95% with the monitor bench (3 and 1 more proved equivalent), 93.3% and 85% by the main bench alone | `signoff --only mutants` |
| tile size (LANES = 2) | 26,000 cells planned (lock: 52,000, times 1.5) | 62,216 cells, 9,902 flops, 7,798 um2 after synthesis | r03 |
| tile outline | 58% at 1.5:1 | core 148.7 by 99.1 um, die 149.7 by 100.2 um; 61.0% after routing | r03, r04 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | r15 |
| tile timing, routed | setup and hold met at SS, TT and FF | setup +27.6 ps (SS), +181.5 (TT), +263.8 (FF); hold +37.6, +22.7, +12.9 ps | r15 |
| tile clock tree | latency within 595 ps over both levels, skew 100 ps | 264 ps mean latency at SS, 11.3 ps port skew | r15 |
| tile DRC, LVS | clean | 0 DRC violations, LVS passes (the kit has no antenna rules) | r15 |
| tile electrical | Liberty slew 320 ps | 0 pins over (worst 304.9 ps at FF) after the ECO's full reroute | r15 |
| tile power and IR drop | IR drop 1% in the tile | 33.0 mW in the workload, 0.27% static drop | r15 |
| cluster size | 14,000 cells planned (lock: 28,000, times 1.5) | 107,944 cells in the synthesized top with the tiles and SRAMs as 20 of them; sign-off counts 97,630 without buffers and ties; the feeder alone about 83,000 | r16 |
| cluster outline | SRAM, feeder, tile and write-back columns, 12 um channels | die 268.0 by 886.4 um (feeder 51.7 um, write-back 30.0 um), tile pitch 112.1 um | r16 |
| cluster timing at placement | worst setup slack no worse than -50 ps at SS | -18.3 ps, TNS -110.1 ps | r16 |
| cluster clock tree | insertion 595 ps, skew 100 ps over both levels | flat timing of the final top: 860.3 ps insertion, 264.5 ps skew (top mean 644.7 ps, tile registers 633.1, SRAMs 623.7) | r17 |
| cluster global route | no overflow | overflow 7; setup -156.6 ps after repair (1,123 endpoints), hold -132.7 ps | r17 |
| cluster detailed route | no violation | 25 after 20 iterations (2 shorts to VDD at the tiles' west pins), 2 h 6 min on 12 threads | r17 |
| cluster sign-off | SIGNOFF PASS | fails: setup -269.7 ps (SS), hold -93.1 ps (FF), port skew 166.2 ps (SS), 1,099 slew pins, IR drop 2.03% and 2.30% (limit 2%), 25 routing violations, 1 LVS short, 643 DRC markers in two grid rules; passes equiv, rtl, gatesim, power (370.6 mW), parasitics, grid, macros, sdc, constrained, exceptions, levels | r17 |
| wake-up | first tile edge within 4 cycles | 0 cycles in the bench, within 2 cycles by the assertion in `esc_ctrl` | cluster bench run `tworow` |
| scan | every chain shifts | tile: two chains of 4,951 pass on the final database of r15; top: chains 16 to 20 pass on the final database of r17, chains 0 to 15 traced to the tiles | `make dft` |
| four-state reset | no control output unknown after reset | tile passes on its final database of r15, the top on its final database of r17 | `make dft` |
| SLVT share, both levels | 35% of cells at most | 8.09% | r17 |
| gated flops, both levels | 90% at least | 99.20% | r17 |
| power, idle and two-row pencil | 12% and 40% of full load at most | 2.44% and 31.85% of the 312.1 mW of standard-cell power at full load (SRAMs 33.9 mW aside), final netlists with extracted parasitics | r17 |
| operand isolation | velocity-pass toggle rate in the lanes under 20% of the stress pass's | 6.58% | r17 |
| wake-up at gate level | 4 cycles | 1 cycle | r17 |
| IR drop, tile plus top | 3% per rail | 2.30% (VDD) and 2.57% (VSS): tile 0.27%, top 2.03% and 2.30% | r15, r17 |
| flat timing, both levels | setup and hold met, tile link budgets | setup -269.7 ps (SS), hold -100.7 ps (FF) in func and -42.0 ps in shift; 21 of 57 link figures over budget | r17 |

## What is closed and what is open

Closed: the interface specification and the block specification, the design
review table with the cases of its second reading (R12 to R15) and those
found by runs (R16, R17), each with its test, the bit-exact reference model,
the RTL of every unit at full size, both testbenches with their coverage and
mutation scores, the tile's schedule check, the SDC of both levels and modes
with a proof and assertions for the scan multicycles and the tile clock
enables, the tile's flow to GDS and its ECO stage (SIGNOFF PASS, run r15),
the flow of the top to GDS, with its clock stage (SRAM
clocks on the register tree, clock-gate cloning, tile clock chains from the
port, delay cells on scan inputs short of hold) and its global-route step
(tile-crossing nets led through the channels or beside the tile column,
repair of slew and setup on its parasitics), the scan shift and four-state
scripts, the flat-timing script and the target checks, all run on the
routed top of r17, where every target that the sign-off command does not
measure is met (SLVT share, gated flops, IR drop over both levels, power
ratios, operand isolation, wake-up), and the RTL freeze (commit e843f80,
declared in the specification's section on it).

Open, each with its figure in `signoff/pending`:

- The top's timing (run r17): setup -269.7 ps at SS over 5,016 endpoints,
  hold -93.1 ps at FF over 1,908, with no hold repair after the clock tree
  on the routed database. The cause is the clock tree's spread, not the
  logic: the registers' arrivals run from 625 to 880 ps around a mean of
  695 ps, the worst setup paths launch up to 225 ps after they are
  captured, and sign-off's port skew (166.2 ps at SS against 50) and flat
  timing's skew (264.5 ps against 100) and insertion (860.3 ps against 595)
  fail on the same spread. The latest leaves are the registers placed
  beside the tiles (`busy_seen`, `tile_clk_en`), which the tree reaches by
  long single wires, and a few gated branches; the tree builder pads the
  gate sinks with up to 13 delay buffers. Balancing the leaves after the
  tree, and clocking the tile-side registers from near the tiles, is the
  next work; a hold ECO on the routed database follows it.
- 1,099 pins over the 320 ps slew limit at SS after routing, with no repair
  after the detailed route.
- IR drop in the top: 2.03% (VDD) and 2.30% (VSS) against the top's 2%
  (tile plus top 2.30% and 2.57% meets the 3% target).
- The router's 25 leftovers at the tiles' west pins (19 M4 spacings, 4 M5
  and M6 spacings to VDD, 2 M6 shorts to VDD that LVS also finds), and 643
  DRC markers of two rules (M6 width, V7 enclosure by M7) where the grid's
  straps cross the SRAM and feeder column, not yet traced to their shapes.
- The detailed route takes 2 hours at 47.6 GB on 12 threads, all of the
  machine's memory; nothing else can run beside it.
- The workload's `cell_interval` is 20.57 against 18.0. The figure spans the
  change from the stress to the velocity pass, where the second pass's first
  plane only fills the banks, so no two-pass workload of this stream format
  reaches 18.0. The goal stays listed as pending.
- The top is far above its planned size, mostly in the feeder's storage.
- `STATUS.REG_ABORT` is never seen to set: the core finishes every access
  before a register-port reset reaches it, so the bench cannot reach the
  condition (the only uncovered branches of the register file).
- One of the 30 cluster mutants survives (a packer's busy term, whose
  other terms cover every cycle in which it could matter) and one of the 20
  control mutants (the material gate's three-cycle linger, which no register
  behind the gate needs in any test). The monitor bench
  (`tb/esc_cluster_monitors.sv`, an extra bench of the sign-off
  configuration) catches the other three of the last five; the specification
  gives no rule that would catch these two.
- The tile's locked limits give a planned size of 52,000 cells, twice the
  requirement's 26,000. The figure only bounds the size check from above, so it
  was not changed; it is noted here as a possible misstatement.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
its `SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator 5 with SAIF tracing, Icarus Verilog, KLayout, Python 3
with NumPy, `jq`, GNU time (`/usr/bin/time`) and GNU make.

## Test command

    bash .ci/run

This runs `make ci`: the model's unit tests, the FP unit bench, the schedule
check and its selftest, the assertion and bench-fault demonstrations,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile's flow through global placement, `signoff run --early` at both levels
and the floorplan check. The last clean-clone CI run whose length is known
took 19 minutes (the landing after run r16), against the 20 that CI aims
at; the cluster's mutants (15 to 20 minutes, with the monitor bench) and the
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
| `check-floorplan`, `check-floorplan-cluster` | the placed design against the floorplan and scan plan |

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
