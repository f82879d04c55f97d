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

![The placed tile, 149.7 by 100.2 um, with the link pins on the west and east edges (run r03)](runs/r03_tile_placed.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit. FIGURES_STATUS

## Targets and results

TARGETS_TABLE

## What is closed and what is open

CLOSED_OPEN

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
its `SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, `jq` and GNU make.

## Test command

    bash .ci/run

This runs `make ci`: the model's unit tests, the FP unit bench, the schedule
check and its selftest, `signoff run --only lock,design,bench,mutants` at both
levels, the tile's flow through global placement, `signoff run --early` at
both levels and the floorplan check.

## Make targets

| target | result |
|---|---|
| `tile-place`, `cluster-place` | synthesis, floorplan and placement of a level |
| `tile-cts`, `tile-grt`, `tile-route`, `tile-final` | clock tree, global route, detailed route, fill, reports and GDS of the tile; the same with `cluster-` |
| `tile-views` | the tile's LEF and Liberty for the top, one corner a session (`TILE_VIEW_SOURCE=3_place` before the tile is routed) |
| `dft` | scan shift through every chain and the four-state reset run, with their selftests (`DFT_TILE=`, `DFT_CLUSTER=` name other databases) |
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
| `scripts/` | schedule check, floorplan check, scan shift and four-state scripts |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
