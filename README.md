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

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit (tile 8 of 8 runs,
cluster 12 of 12). The tile has been routed to GDS, and its full sign-off run
(run r06) passes every check but three; of those, the RTL comparison has since
passed (run r09), and two stay listed below. The top was placed again on wider
feeder and write-back columns (runs r13, r14), since the first floorplan
overflowed on the vertical layers, and its clock tree now feeds the tiles
through chains of their own (run r14). Its routing is described in run r14
and in the open items below. Figures below come from the commit named in
each run record (`runs/`) and from the benches at the commit of this README.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| bit-exact results, both passes | every beat equal to the model | tile bench 8 of 8 runs, cluster bench 12 of 12 runs pass | `signoff --only bench` |
| throughput (`cell_interval`) | 18.0 cycles per 8 cells | 20.57 over the workload; 18.06 stress and 18.06 velocity per pass; W = 1 19.1; the tile alone 18.00 | cluster bench run `workload` |
| coverage | 90% of lines and branches | tile 99.0% and 98.9% (r04); cluster 99.4% and 99.1% | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 100% and 95%; cluster 93.3% and 85% (3 and 1 more proved equivalent) | `signoff --only mutants` |
| tile size (LANES = 2) | 26,000 cells planned (lock: 52,000, times 1.5) | 62,216 cells, 9,902 flops, 7,798 um2 after synthesis | r03 |
| tile outline | 58% at 1.5:1 | core 148.7 by 99.1 um, die 149.7 by 100.2 um; 61.0% after routing | r03, r04 |
| tile timing, routed | setup and hold met at SS, TT and FF | setup +29.1 ps (SS), hold +13.0 ps (FF) | r04 |
| tile clock tree | latency within 595 ps over both levels, skew 100 ps | 264 ps latency at SS, 19 ps skew inside the tile | r04 |
| tile DRC, LVS | clean | 0 DRC violations, LVS passes (the kit has no antenna rules) | r06 |
| tile electrical | Liberty slew 320 ps | 78 pins over (worst 359 ps) on two nets; the ECO buffers them, but its incremental routing stops with DRT-1231 on a pin of no changed net | r06, r09, r14 |
| tile power and IR drop | IR drop 1% in the tile | 33.0 mW in the workload, 0.29% static drop | r06 |
| cluster size | 14,000 cells planned (lock: 28,000, times 1.5) | 108,044 cells in the synthesized top with the tiles and SRAMs as 20 of them; the feeder alone about 83,000 | r14 |
| cluster outline | SRAM, feeder, tile and write-back columns, 12 um channels | die 268.0 by 886.4 um (feeder 51.7 um, write-back 30.0 um), tile pitch 112.1 um | r14 |
| cluster timing at placement | worst setup slack no worse than -50 ps at SS | -23.7 ps, TNS -1,710.9 ps (-160.1 ps before repair) | r14 |
| cluster clock tree | insertion 595 ps, skew 100 ps over both levels | top flops at 737 ps on average, tile registers 697 to 722 ps, SRAM clock pins 667 to 768 ps at SS; setup -238.2 ps and hold -138.5 ps after repair (14,635 hold buffers) | r14 |
| wake-up | first tile edge within 4 cycles | 0 cycles in the bench, within 2 cycles by the assertion in `esc_ctrl` | cluster bench run `tworow` |
| scan | every chain shifts | tile: two chains of 4,951 pass on the final database; top: chains 16 to 20 pass on the placement of r07, chains 0 to 15 traced to the tiles | `make dft` |
| four-state reset | no control output unknown after reset | tile passes on its final database; top passes on its synthesized netlist | `make dft` |
| SLVT share, both levels | 35% of cells at most | 8.88% (estimate: placed top) | r11 |
| gated flops, both levels | 90% at least | 99.21% (estimate: placed top) | r11 |
| power, idle and two-row pencil | 12% and 40% of full load at most | 0.97% and 29.87% of 306.0 mW (estimate: placed top, estimated parasitics) | r11 |
| operand isolation | velocity-pass toggle rate in the lanes under 20% of the stress pass's | 6.58% (estimate: placed top) | r11 |
| wake-up at gate level | 4 cycles | 1 cycle (estimate: placed top) | r11 |
| IR drop, tile plus top | 3% per rail | tile 0.27% and 0.29%; the top has no grid analysis | r06 |
| flat timing, both levels | setup and hold met, tile link budgets | development run on the clock tree of r10 only: setup -253.2 ps, hold -189.2 ps (FF), 32 of 57 link figures over budget | r12 |

## What is closed and what is open

Closed: the interface specification and the block specification, the design
review table with the cases of its second reading (R12 to R15) and one found
by a run (R16), each with its test, the bit-exact reference model, the RTL of every unit at full size, both
testbenches with their coverage and mutation scores, the tile's schedule
check, the SDC of both levels and modes with a proof and assertions for the
scan multicycles and the tile clock enables, the flow of both levels through
placement, the tile's flow to GDS and its ECO stage, the top's clock stage
(SRAM clocks on the register tree, clock-gate cloning, tile clock chains from
the port), the top's global-route step (tile-crossing nets led through the
channels), the scan shift and
four-state scripts, the flat-timing script and the target checks (both run so
far on the placed top only).

Open, each with its figure in `signoff/pending`:

- The top's routing (run r14). On the wider floorplan its global route has
  no overflow, but setup is 300.5 ps short and hold 144.9 ps short at global
  route. The worst setup paths are the enables of the write-back queue of
  tile 0, at the south end, which come from the output selector at
  mid-height, 400 um away; the worst hold paths are scan inputs of the
  free-running control registers. Detailed routing from that global route
  had 51,728 violations after its first iteration (62 minutes on 14 threads,
  46 GB) and was stopped in its second, so the top has no routed database,
  DRC count, GDS, sign-off run or flat timing on final parasitics yet.
- The top's clock tree (run r14) reaches the top's flops at 737 ps on
  average and the tiles' registers at 697 to 722 ps, against the 595 ps
  insertion limit. The tiles are now fed by chains of their own and land
  within 40 ps of the top's mean. The register tree itself is deep: the tree
  builder puts a seven-level tree ahead of the 128 clock gates and clones,
  and each gate's own tree after it, which is the likely cause.
- The tile's sign-off run (r06) fails electrical (two nets over the slew
  limit; both the stock repair and a split of the two nets stop the ECO's
  incremental detailed routing with DRT-1231 on one flop's pin, which is on no
  changed net, r09 and r14) and record (no recorded run,
  since the tile does not pass yet). Its RTL comparison, which had not finished
  in r04 and r06, passed in a run of its own (r09) with six times the default
  patience, once nothing else used the memory (Yosys reached about 34 GB).
- The workload's `cell_interval` is 20.57 against 18.0. The figure spans the
  change from the stress to the velocity pass, where the second pass's first
  plane only fills the banks, so no two-pass workload of this stream format
  reaches 18.0. The goal stays listed as pending.
- The top is far above its planned size, mostly in the feeder's storage.
- `STATUS.REG_ABORT` is never seen to set: the core finishes every access
  before a register-port reset reaches it, so the bench cannot reach the
  condition (the only uncovered branches of the register file).
- Two of the 30 cluster mutants survive (a packer's busy term, and slice 8's
  index valid, which no cell reads) and three of the 20 control mutants (a
  material enable's linger term, a first-plane read term and the tile's
  root-gate reset term). Each only changes when a clock runs, so they need
  tests that watch clock activity or reset state.
- RTL freeze is not declared: the write-back queues' control paths miss
  setup by up to 238 ps from the output selector at mid-height (run r14),
  and their fix may need a register stage in the write-back RTL.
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
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through global placement, `signoff run --early` at
both levels and the floorplan check. On this machine runs from a clean clone took
28, 32 and (with coverage and the new demonstrations) 36 minutes, against the 20 that CI aims at; the cluster's mutants (about 20
minutes) and the tile's synthesis and global placement set the length.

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
