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

![The top, 268.0 by 886.4 um, after two iterations of detailed routing: SRAM and feeder columns on the west, the eight tiles, the write-back column on the east (run r16)](runs/r16_cluster_routed.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit (tile 8 of 8 runs,
cluster 12 of 12). The tile gives SIGNOFF PASS (run r15, its ECO variant,
with its figures recorded in `runs/signoff.csv`). The top reached GDS for the
first time in run r16, on a detailed route held to two iterations that left
7,649 violations, and its sign-off run (every check but drc, gatesim and rtl)
fails on timing, slew, shorts and parasitics. Figures below come from the
commit named in each run record (`runs/`) and from the benches at the commit
of this README.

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
| cluster clock tree | insertion 595 ps, skew 100 ps over both levels | top flops at 675 ps on average, tile registers 668 to 685 ps, SRAM clock pins 632 to 780 ps at SS; setup -157.3 ps and hold -86.8 ps after repair (15,535 hold buffers, 1,645 scan-input delay cells) | r16 |
| cluster global route | no overflow | overflow 356 (two nets across tile 2); setup -336.5 ps, hold -127.7 ps | r16 |
| cluster detailed route | no violation | 7,649 after two iterations (57,561 after the first) | r16 |
| cluster sign-off | SIGNOFF PASS | fails: setup -388.6 ps (SS), hold -78.5 ps (FF), clock port skew 132.4 ps (SS), 2,096 slew pins, 388 shorts, 10 nets without parasitics; power and IR not run; drc, gatesim and rtl left out; routing, levels and goals undecided (the routing check was stopped after 70 minutes) | r16 |
| wake-up | first tile edge within 4 cycles | 0 cycles in the bench, within 2 cycles by the assertion in `esc_ctrl` | cluster bench run `tworow` |
| scan | every chain shifts | tile: two chains of 4,951 pass on the final database of r15; top: chains 16 to 20 pass on the final database of r16, chains 0 to 15 traced to the tiles | `make dft` |
| four-state reset | no control output unknown after reset | tile passes on its final database of r15, the top on its final database of r16 | `make dft` |
| SLVT share, both levels | 35% of cells at most | 8.88% (estimate: placed top) | r11 |
| gated flops, both levels | 90% at least | 99.21% (estimate: placed top) | r11 |
| power, idle and two-row pencil | 12% and 40% of full load at most | 0.97% and 29.87% of 306.0 mW (estimate: placed top, estimated parasitics) | r11 |
| operand isolation | velocity-pass toggle rate in the lanes under 20% of the stress pass's | 6.58% (estimate: placed top) | r11 |
| wake-up at gate level | 4 cycles | 1 cycle (estimate: placed top) | r11 |
| IR drop, tile plus top | 3% per rail | tile 0.27% and 0.27%; the top has no grid analysis | r15 |
| flat timing, both levels | setup and hold met, tile link budgets | development run on the clock tree of r10 only: setup -253.2 ps, hold -189.2 ps (FF), 32 of 57 link figures over budget | r12 |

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
(tile-crossing nets led through the channels), the scan shift and four-state
scripts, the flat-timing script and the target checks (both run so far on
the placed top only).

Open, each with its figure in `signoff/pending`:

- The top's detailed routing (run r16). Held to two iterations so that the
  top reached GDS in the session, the router went from 57,561 violations to
  7,649 (most of them end-of-line keep-outs on M2 among the cells' pins, 700
  shorts) in 69 minutes on 12 threads at 46.5 GB. The later iterations, which
  would work on those alone, were not run.
- The top's sign-off (run r16, every check but drc, gatesim and rtl; the
  routing check was stopped undecided after 70 minutes):
  setup -388.6 ps at SS over 7,394 endpoints, the worst from the ingress's
  south tag to a row slice; hold -78.5 ps at FF over 2,674 endpoints, the
  worst from the tiles' `busy` pins to the `busy_seen` registers now beside
  them; 2,096 pins over the slew limit and 388 shorts (VDD to VSS among them)
  on the unfinished route, with no repair after routing; power and IR not
  run, since the SPEF and the netlist spelled the scan port buffers
  differently (renamed at global route since). After the clock tree the
  worst path was the register file's staging read into the material lookup
  (-157 ps). The global route overflowed on two nets that the repair had
  buffered in the channels above and below tile 2.
- The top's clock tree (run r16) reaches the top's flops at 675 ps on
  average and the tiles' registers at 668 to 685 ps, against the 595 ps
  insertion limit. The tree builder balances the free-running registers
  against the slowest gated branch with chains of delay buffers (13 stages
  ahead of the register tree in run r15), so the insertion is set by the
  largest gated branch, the material gate's 3,845 registers over 544 um.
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
- RTL freeze is not declared: the top's timing after routing is not known.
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
took 32 minutes, against the 20 that CI aims at; the cluster's mutants (15 to 20 minutes, now with the monitor bench) and
the tile's synthesis and global placement set the length. The row-select
assertion demonstration added since takes about a minute.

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
