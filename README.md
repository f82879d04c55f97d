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

![The tile after global placement, 201.6 by 134.7 um, with the link pins on the west and east edges (run r02)](runs/r02_tile_global_place.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit. The tile's
layout has reached global placement and the cluster has been synthesized; nothing
has been routed. Figures below come from the RTL of commit fbadcfb, the testbenches of commit 6f5ea71 and the runs named beside them (records in `runs/`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| bit-exact results, both passes | every beat equal to the model | tile bench 8 of 8 runs, cluster bench 9 of 9 runs pass | `signoff --only bench` at the named commit |
| throughput (`cell_interval`) | 18.0 cycles per 8 cells | 20.63 over the workload; 18.14 stress and 18.20 velocity per pass; the tile alone 18.00 | cluster bench `test=workload` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 (93%), control 18 of 20; cluster 23 of 30 (77%), control passes | `signoff --only mutants` |
| tile size (LANES = 2) | 26,000 cells planned (lock: 52,000, times 1.5) | 111,849 cells, 18,706 flops, 14,172 um2 | r01 |
| tile outline | 58% at 1.5:1 | core 200.5 by 133.7 um, die 201.6 by 134.7 um | r01 |
| core clock at placement | worst setup slack no worse than -50 ps at SS | not measured: detailed placement did not finish at this commit; the global placer's own estimate was -300 ps | r02 |
| tile floorplan and scan | 58%, 1.5:1, pins by side, two chains | 57.0% after global placement, 1.500:1, two chains of 9,353 flops; floorplan check passes | r02 |
| cluster synthesis | 14,000 cells planned (lock: 28,000, times 1.5) | 78,539 standard cells with the tiles as black boxes, about 10,300 um2 of cells | cluster netlist, `make cluster-netlist` |
| gated flops | at least 90% | tile 100% by structure (one root gate), top 99.1%, feeder 93.5%, by synthesis | unit syntheses |
| operand isolation | under 20% | 3.1% on the RTL tile (lane registers only), not on a netlist | local RTL simulation |
| wake-up | first tile edge within 4 cycles | 1 cycle on the RTL (assertion in `esc_ctrl`) | cluster bench `test=tworow` |
| clock insertion and skew | 595 ps, 100 ps | not measured, no clock tree | |
| IR drop | 3% (tile 1%, top 2%) | not measured | |
| SLVT share | at most 35% | not measured | |
| idle and two-tile power | 12% and 40% of full load | not measured | |

## What is closed and what is open

Closed: the interface specification and the block specification, the design
review table, the bit-exact reference model, the RTL of every unit at full size
(eight tiles, twelve SRAM wrappers, every port), both testbenches, the tile's
schedule check, the SDC of both levels and modes, and the tile's flow through
placement.

Open, each with its figure in `signoff/pending`:

- The workload's `cell_interval` is 20.63 against 18.0. The figure spans the
  change from the stress to the velocity pass, where the second pass's first
  plane only fills the banks, and each plane change costs about one step. The
  locked goal cannot be met by this stream format for any workload that has
  two passes, so the goal is listed as pending and reported.
- Both levels are far above their planned size: the tile's operand buffers and
  value registers and the feeder's storage must shrink.
- The cluster's mutation score is 77% against 85%.
- The cluster has not been placed, so no outline is set, and nothing has been
  routed. Clock tree, routing, GDS, sign-off timing, power, IR drop and the
  project's own scripts (scan shift, four-state reset, flat timing) are still
  to come.
- Coverage is not yet measured; it is taken from RTL freeze on.
- The tile's locked limits give a planned size of 52,000 cells, twice the
  requirement's 26,000. The figure only bounds the size check from above, so it
  was not changed; it is noted here as a possible misstatement.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
its `SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, `jq` and GNU make.

## Test command

    bash .ci/run

This runs `make ci`: the model's unit tests, the FP unit bench, the schedule
check, `signoff run --only lock,design,bench` (and mutants) at both levels,
the tile's flow through global placement, `signoff run --early` at both levels
and the floorplan check.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macro and the clock-gate cell |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/`, `tests/` | testbenches, unit bench, case generator and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl library and per-level setup, floorplan, power grid, scan, clock and ECO scripts |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | schedule generator and check, floorplan check |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
