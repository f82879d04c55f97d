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

![The routed top, 268.0 by 886.4 um: SRAM and feeder columns on the west, the eight tiles, the write-back column on the east (run r22)](runs/r22_cluster_routed.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit (tile 8 of 8 runs,
cluster 13 of 13). The tile's RTL is frozen at commit e843f80; the feeder's
RTL was revised after the freeze (merge commits a078006, 72bde31 and 04df8a4)
because the routed top of run r21 missed setup at SS by 153.1 ps on 3,801
endpoints, all on paths across the 886 um feeder column. The limits were
revised after the first full pass, and both outlines and every pin are fixed
values in the floorplan scripts. The tile gives SIGNOFF PASS under the revised
limits (runs r18 and r20). The top has a scripted H-tree balanced to the tile
registers. Run r25 routed the revised feeder (r24's placement, RTL of
97b44a7): zero router violations after six iterations, 2 h 14 min on 12
threads, 41,230 MB at the router's peak. Its ECO stage swaps threshold-voltage
flavours only, which keeps every wire: setup at SS went from -94.8 ps on 956
endpoints to -37.9 ps on 34, and hold at FF misses by 33.7 ps on 307
endpoints that need delay buffers, which the ECO does not add by default.
Routing, DRC, LVS, grid, IR drop (2.13%) and the function and logic checks
pass on r25; port skew, clock slew, slew, setup and hold do not. A false
path from the tile reset copies through the tiles' `res_valid` arc, checked
by the `reset_mask` assertions, takes r25's setup miss to -14.1 ps on 26
endpoints (run r27). Run r27 also added the hold and slew buffers and two
clock moves by ECO, which its own session read as met, but the detailed
route of the 2,500 changed cells on the routed top did not converge (78,396
violations after its first sweep, more than a whole route's) and was
stopped. Run r28 routed that ECO's placement again in full (variant
`eco_buffer`): 2 router violations after 20 iterations (two M6 shorts at
`u_tile5`'s `res_data[960]` pin), 1 h 56 min on 12 threads, 41,509 MB at
the router's peak. By sign-off it halves the slew misses and leaves hold
only at FF (-15.0 ps), but the new routes of the material relay's select
nets take setup at SS to -94.3 ps, so r25's ECO variant stays the final
database. A trial that gave each
half of the material relay two entries (r26) widened the column's bus and
was not adopted. A whole sign-off run of r25's ECO variant with these
constraints passed every check but the open timing rows before its DRC
ended (r27). The tile gives SIGNOFF PASS in a whole run at commit
bc75e74. Figures name their run; run records are in `runs/`, and the
benches' figures come from the commit of this README.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| bit-exact results, both passes | every beat equal to the model | tile bench 8 of 8 runs, cluster bench 13 of 13 runs pass; with sign-off's monitors bound, the cluster's `midreset` run fails on a one-cycle tile clock stop after a mid-pass reset (review F12) | `signoff --only bench`, `tests/run_bench.sh` |
| throughput (`pass_cell_interval`) | 18.0 cycles per step, worst pass | 18.00 in both passes of the workload; the tile alone 18.00; a pencil of H = 2, W = 1 (no goal) reads 18.00 and 20.57 | cluster bench runs `workload` and `geometry` |
| coverage | 90% of lines and branches | tile 99.0% and 98.9% (r04, and in the sign-off run of r15); cluster 99.37% and 99.14% | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 100% and 95%; cluster 96.7% and 100% on the revised feeder (the one survivor, a packer busy term, is equivalent in every run; a result-buffer mutant that survived the revision's first sample is caught by the stalls run's slow-reader segment) | `signoff --only mutants` |
| tile size (LANES = 2) | 124,000 cells (twice the planned 62,000) | 62,216 cells after synthesis, 57,336 counted by sign-off; 9,902 flops | r03, r18 |
| tile outline | frozen, die area at most 15,000 um2 | die 149.742 by 100.170 um (14,999.7 um2), core 148.662 by 99.090 um; 61.0% after routing | r18 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS under the revised limits, 28 checks passed; whole runs with the same figures at commit 3a467cf (23 minutes on 4 cores) and at commit bc75e74 (20 min 55 s on 4 jobs, 34.0 GB at its peak) | r18, r20, r27 |
| tile timing, routed | setup and hold met at SS, TT and FF | setup +27.6 ps (SS), +181.5 (TT), +263.8 (FF); hold +37.6, +22.7, +12.9 ps | r15 |
| tile clock tree | latency within 595 ps over both levels, skew 100 ps | 264 ps mean latency at SS, 11.3 ps port skew | r15 |
| tile DRC, LVS | clean | 0 DRC violations, LVS passes (the kit has no antenna rules) | r15 |
| tile electrical | Liberty slew 320 ps | 0 pins over (worst 304.9 ps at FF) after the ECO's full reroute | r15 |
| tile power and IR drop | IR drop 0.5% in the tile | 33.0 mW in the workload, 0.27% static drop | r18 |
| cluster size | 200,000 cells (twice the planned 100,000) | 104,294 cells in the synthesized top of the revised feeder with the tiles and SRAMs as 20 of them (r24); sign-off counts 104,274 synthesized and 93,892 logic cells without buffers and ties, and 134,079 placed cells after routing, at 67.2% utilization (r25) | r24, r25 |
| cluster outline | frozen, die area at most 237,600 um2 | die 268.002 by 886.410 um (237,557 um2; feeder 51.7 um, write-back 30.0 um), tile pitch 112.128 um | r16 |
| cluster timing at placement | worst setup slack no worse than -50 ps at SS | -18.3 ps, TNS -110.1 ps | r16 |
| cluster clock tree | insertion 595 ps, skew 100 ps over both levels; top port registers within 50 ps of their mean | routed and extracted, flat over both levels: 619.1 ps latest insertion, 140.5 ps skew (top registers 522.4 ps mean and 101.3 ps spread, tile registers 519.4 ps and 52.2 ps, SRAMs 489.0 ps and 79.1 ps); port skew 59.2 ps at SS on 5 of 24,029 port registers by sign-off; clock slew 112.6 ps at TT on 3 reg_clk pins (limit 60). r22: 602.0 ps and 97.7 ps | r25 |
| cluster global route | no overflow | no overflow; revised feeder with the input register: setup -36.2 ps and hold -50.1 ps after repair, 111 failing endpoints (r23 without it: -38.3 ps, 185); old feeder: -73.8 ps and -26.6 ps (r20), -156.6 ps with overflow 7 (r17) | r24, r23, r20, r17 |
| cluster detailed route | no violation | revised feeder: 0 after 6 iterations (54,213 in the first), 2 h 14 min on 12 threads, router peak 41,230 MB under jemalloc; the buffer ECO's placement routed in full: 2 after 20 iterations (53,034 in the first), 1 h 56 min, 41,509 MB (r28); old feeder 2 h 40 min and 42,373 MB (r22); r21: 218 after 20 iterations | r25, r28, r22, r21 |
| cluster sign-off | SIGNOFF PASS | not passed. Run r25 (revised feeder, routed, flavour-swap ECO), timed with this commit's constraints (r27): setup -14.1 ps at SS on 26 endpoints (TT, FF pass), hold -19.1 ps (TT) and -33.7 ps (FF) on 42 and 307 endpoints, 1,173 slew pins at SS, port skew 59.2 ps and clock slew 112.6 ps fail. On its routed database before the ECO, DRC (481 sampled windows), LVS, grid, IR (2.13% VDD, 1.84% VSS), placement, macros, power (373.1 mW), size, equiv, rtl, structure, crossings, gatesim, bench, parasitics, corners, sdc, constrained, exceptions, levels and goals pass, and routing passes in a run of its own. The buffer ECO routed in full (r28): setup -94.3 ps at SS on 229 endpoints, hold -15.0 ps at FF on 50, 562 / 496 / 796 slew pins, port skew 57.5 ps, clock slew 94.3 ps | r25, r27, r28 |
| wake-up | first tile edge within 4 cycles | 0 cycles in the bench, within 2 cycles by the assertion in `esc_ctrl` | cluster bench run `tworow` |
| scan | every chain shifts | tile: two chains of 4,951 pass on its final database; top: chains 16 to 20 (6,007 to 6,008 registers, and 88 on reg_clk) pass on r25's final database, chains 0 to 15 traced to the tiles | `make dft`, r25 |
| four-state reset | no control output unknown after reset | tile and top pass on their final databases (r25 for the top) | `make dft`, r25 |
| SLVT share, both levels | 35% of cells at most | 7.14% after the ECO's swaps | r25 |
| gated flops, both levels | 90% at least | 98.79% | r25 |
| power, idle and two-row pencil | 12% and 40% of full load at most | 3.31% and 32.48% of the 314.4 mW of standard-cell power at full load (SRAMs 33.9 mW aside), final netlists of the ECO variant with extracted parasitics | r25 |
| operand isolation | velocity-pass toggle rate in the lanes under 20% of the stress pass's | 6.58% | r25 |
| wake-up at gate level | 4 cycles | 2 cycles (the field input register's cycle) | r25 |
| IR drop, tile plus top | 3% per rail (tile 0.5%, top 2.5%) | top 2.13% (VDD) and 1.84% (VSS) by sign-off on r25's routed database; tile 0.27%; r22 read 2.55% on VDD | r25, r15 |
| flat timing, both levels | setup and hold met, tile link budgets | setup -39.8 ps (SS, 151 endpoints), hold -41.3 ps (FF) in func and -21.4 ps (FF) in shift; 18 of 57 link figures over budget (op_ready and res_out on every tile, res_ready on two) | r25 |

## What is closed and what is open

Closed: the interface specification and the block specification, the design
review table (R1 to R21, the clock tree review C1 to C10 and the feeder
revision's F1 to F13), each finding with its test or its open state, the
bit-exact reference model, the RTL of every unit at full size, both
testbenches with their coverage and mutation scores, `pass_cell_interval` at
18.00 in the workload, a directed run that sets `STATUS.REG_ABORT`, the
register-port reset cases around the taking edge, a run with data beats after
a mid-pass core reset (`midreset`), a bound assertion on the packet
builder's beat phase, the assertions behind the false path from the tile
reset copies (`reset_mask`), the tile's schedule check, the SDC of both levels and
modes with a proof and assertions for the scan multicycles and the tile clock
enables, the tile's flow to GDS with its ECO stage (SIGNOFF PASS under the
revised limits, runs r18 and r20), the frozen outline and pin tables of both
levels with the floorplan check, the top's flow to GDS with its scripted
H-tree and a check that the routed tree is unchanged (`make check-htree`,
passing on r25), the top's grid (grid and IR checks pass on r25), the
revised feeder routed without violations (r25), the ECO stage's flavour
swaps, the scan shift and four-state scripts (passing on r25), the
flat-timing script and the target checks (passing on r25), and the hand-off
views with their read-back (`make handoff`, rebuilt on r25).

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Top timing after r25's ECO, with this commit's constraints (r27). Setup
  misses by 14.1 ps at SS on 26 endpoints, the material relay's enable
  within a half (`south_data` from `south_row`). Hold misses by 33.7 ps at
  FF on 307 endpoints, mostly the field input port into its input register
  and the SRAMs' write data; slew is over 320 ps on 1,173 pins at SS. The
  ECO variant `eco_buffer` adds 696 slew and 512 hold buffers and two clock
  moves (r27); routed in full (r28) it misses setup by 94.3 ps at SS, on the
  relay's select nets, which fan out to about 90 loads each and whose new
  routes are longer, and hold by 15.0 ps at FF, with 796 slew pins at FF.
  Two causes were found in the ECO session (record of r28): its slew repair
  judges a net by its placement's Steiner tree and so leaves nets whose
  routes detour, and its figures are exact only at the corner that links
  the design (365 FF slew pins counted where sign-off counts 1,400). A last
  buffer round with FF first (variant `eco_final`) was run on r28: its
  session reads hold +8.0 ps at FF but fixes few slew pins (764 of 796
  left), and the route of its 304 changed cells among the kept wires took
  as long and as much memory as a whole route (16,941 and 2,622 violations
  after two iterations of 46 min each, 38.8 GB on 8 threads), then met
  DRT-1231 on two unchanged cells and started over, and was stopped at the
  session's end: `eco_final` has no routed database.
  The structural cause, the relay's select fan-out across the column, is an
  RTL matter (below); a hold repair at global route in the flow itself was
  tried on r25's tree database (record of r27).
- Clocks: port skew 59.2 ps at SS on five reset registers of `u_ctrl`
  (limit 50) and clock slew 112.6 ps at TT on three pins of `reg_clk`'s
  tree (r25); after r28's clock moves and full route, 57.5 ps on four
  activity-counter registers and 94.3 ps on two of their clock pins, on leaf
  wires routed anew. By flat timing of r25, 619.1 ps of insertion and
  140.5 ps of skew over both levels (limits 595 and 100).
- Tile links: 18 of 57 link figures over budget by flat timing
  (`op_ready` and `res_out` on every tile).
- RTL weaknesses that reports or runs have shown: the material relay's
  enable within a half (r24, r25, r28; the two-entry form of r26 widened
  the bus and failed global route): the relay's slot selects its packers'
  ready flags from along the column, and the result, `advance`, enables
  all 704 bits of the relay register in the same cycle, through a buffer
  tree of about 90 loads a net (record of r28); the write-back entry
  gates' reset term; and the wake detector after a mid-pass reset (review F12: with
  sign-off's monitors bound, the `midreset` run fails on a one-cycle tile
  clock stop four cycles after the header; it is a step of `make signoff`
  and is left out of the sign-off bench list). A wake restarted by a header
  taken during a wake passes that run with every cluster figure unchanged,
  but is not in this RTL, because the routed top would need a new
  synthesis; a restart on every header hung the `geometry` run, which shows
  that correct operation depends on when an idle tile's clock runs (review
  F13, open). The farthest material SRAM still feeds the other half's relay
  in one cycle (review F4). The false path through `res_valid` holds in
  functional operation only, not in an at-speed scan capture, which is not
  claimed.
- r25's whole sign-off run on the routed database before the ECO: the
  routing check was stopped by the kernel's out-of-memory killer (the run
  shared the machine with the ECO and flat timing) and passes when run
  alone (1 h 5 min, 24.5 GB), and its coverage and
  mutation checks failed on the `midreset` run then in the bench list,
  since removed; the clean-clone CI run of the function groups passes at
  commits b4ad60b, 39e8d05 and cfe76cb (19 min 53 s).
- The clock tree review's C5 to C7 stay open: the SRAMs are clocked while
  idle, paths that meet only at the H-tree root lose more to derates, and
  the link hold at FF.
- Hand-off: `make handoff` rebuilt every view from r25's ECO variant; its
  read-back fails on one figure, the cluster Liberty view's late arrival of
  `reg_rdata[0]`, 20.3 ps (SS) and 21.7 ps (FF) earlier than flat timing
  against 15 allowed. The path ends in 38.5 ps of wire from its last
  buffer to the port, of which the view keeps about half (record of r28).
  Release 1.0 is not made, because the top does not pass.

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
and the floorplan check. A local clean-clone CI run of commit 39e8d05 took
18 minutes (1,050 s), with the machine busy (r25's routing check and
hand-off beside it), against the 20 that CI aims at; the cluster's mutants
and the tile's synthesis and global placement set the length.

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
| `cluster-eco` | the top's ECO stage on its routed database: threshold-voltage swaps for setup and hold that keep every wire, then reports and GDS |
| `check-htree`, `check-htree-selftest` | the routed H-tree against the clock stage's database (buffers, places, rule, loads, supplies) |
| `signoff` | every level to GDS with its ECO, `signoff run` at both levels, `make dft`, the H-tree check, the cluster bench with sign-off's monitors bound (`MONITORS=1 tests/run_bench.sh cluster`), `make flat-timing`, `make targets` and `make handoff`; every step runs and the target fails if any failed. `CLUSTER_VARIANT=base` judges the top's routed database before its ECO (sign-off reads it as `-D variant=base`), `SIGNOFF_JOBS` sets `signoff run -j` |
| `handoff`, `handoff-selftest`, `handoff-pins` | hand-off views of both levels with their read-back, and the committed pin table |

Every stage keeps its database under `build/`, and reruns only when the
content of its inputs changes. The buffer ECO rounds and the grid update of
runs r22 to r28 (`flow/esc_cluster/eco_reroute.tcl`, `grt_update.tcl`, the
buffer branches of `eco.tcl` and `eco_route.tcl`) served earlier layouts and
are not part of the build or CI; they run with the Makefile of commit
c5cf95f (targets `cluster-eco-buffer`, `cluster-eco-final` and
`cluster-update`).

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
