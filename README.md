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

![The routed top, 268.0 by 886.4 um: SRAM and feeder columns on the west, the eight tiles, the write-back column on the east (run r29, after its flavour-swap ECO)](runs/r29_cluster_routed.png)

**Status: not signed off.** The RTL, the reference model and both testbenches
are complete at full size, and both benches pass bit for bit (tile 8 of 8 runs,
cluster 15 of 15). The tile's RTL is frozen at commit e843f80. The feeder's
RTL was revised after the freeze (merge commits a078006, 72bde31 and
04df8a4) for setup across the 886 um feeder column, and its row slice was
changed again at commit d1e6630: a column write that loaded no echo cleared
a corner still waiting in the echo register, and the cluster hung after a
velocity pass one cell wide with another pass streaming in behind it
(review F14, runs `narrow` and `narrowpair`, which fail on the RTL before
the change). The same fault caused the hang of review F13. The functional
scan constraints now bound the scan ports into the `reg_clk` registers by
one shift period (review R22).

The tile gives SIGNOFF PASS under the revised limits (runs r18 and r20, and
a whole run at commit bc75e74); rebuilt at this commit from an empty build
folder it came out as in r15 and passes again in a whole run with the same
figures (r29). Run r29 laid out the top of this RTL anew, with the
repairs at global route (hold, slew with a 20% margin, two clock moves) and
a channel lead for every load beyond a tile, and routed it to zero router
violations. After its flavour-swap ECO the whole sign-off run of the top
is SIGNOFF OPEN: 26 checks pass, drc (481 sampled windows) among them,
and slack, clocks, electrical and record (no top has passed) stay open:
setup misses by 15.6 ps at SS on 8 endpoints (the material relay),
hold by 26.8 ps at FF on 175 endpoints (147 of them the field input port
into its input register) and by 10.1 ps at SS on 25 (nearly all `scan_en` into the
material lookup's scan enables), 155 pins are over the slew limit at SS,
and one `reg_clk` clock pin has 89.4 ps of slew at TT (limit 60). Port
skew now passes. Figures name their run; run records are in `runs/`, and
the benches' figures come from the commit of this README.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| bit-exact results, both passes | every beat equal to the model | tile bench 8 of 8 runs, cluster bench 15 of 15 runs pass; with sign-off's monitors bound, the cluster's `midreset` run fails on a one-cycle tile clock stop after a mid-pass reset (review F12) | `signoff --only bench`, `tests/run_bench.sh` |
| throughput (`pass_cell_interval`) | 18.0 cycles per step, worst pass | 18.00 in both passes of the workload; the tile alone 18.00; a pencil of H = 2, W = 1 (no goal) reads 18.00 and 20.57 | cluster bench runs `workload` and `geometry` |
| coverage | 90% of lines and branches | tile 99.0% and 98.9% (r04, and in the sign-off run of r15); cluster 99.70% and 99.50% (clean-clone CI runs of commits fbeb465 and 028f136) | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 100% and 95%; cluster 96.7% and 100% with the runs `narrow` and `narrowpair`, in the clean-clone CI runs of commits fbeb465 and 028f136. The one survivor, a packer busy term, is equivalent in every run, and a result-buffer mutant that survived the revision's first sample is caught by the stalls run's slow-reader segment | `signoff --only mutants` |
| tile size (LANES = 2) | 124,000 cells (twice the planned 62,000) | 62,216 cells after synthesis, 57,336 counted by sign-off; 9,902 flops | r03, r18 |
| tile outline | frozen, die area at most 15,000 um2 | die 149.742 by 100.170 um (14,999.7 um2), core 148.662 by 99.090 um; 61.0% after routing | r18 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS under the revised limits, 28 checks passed; whole runs with the same figures at commit 3a467cf (23 minutes on 4 cores) and at commit bc75e74 (20 min 55 s on 4 jobs, 34.0 GB at its peak); rebuilt from an empty build folder, SIGNOFF PASS again in a whole run at commit 0109335 with the same figures (30 min on 4 jobs, 34.1 GB) | r18, r20, r27, r29 |
| tile timing, routed | setup and hold met at SS, TT and FF | setup +27.6 ps (SS), +181.5 (TT), +263.8 (FF); hold +37.6, +22.7, +12.9 ps | r15 |
| tile clock tree | latency within 595 ps over both levels, skew 100 ps | 264 ps mean latency at SS, 11.3 ps port skew | r15 |
| tile DRC, LVS | clean | 0 DRC violations, LVS passes (the kit has no antenna rules) | r15 |
| tile electrical | Liberty slew 320 ps | 0 pins over (worst 304.9 ps at FF) after the ECO's full reroute | r15 |
| tile power and IR drop | IR drop 0.5% in the tile | 33.0 mW in the workload, 0.27% static drop | r18 |
| cluster size | 200,000 cells (twice the planned 100,000) | 103,829 cells in the synthesized top of this RTL with the tiles and SRAMs as 20 of them (r29), and sign-off's size check passes on it; 104,294 in r24; sign-off counts 104,274 synthesized and 93,892 logic cells without buffers and ties, and 134,079 placed cells after routing, at 67.2% utilization (r25) | r29, r24, r25 |
| cluster outline | frozen, die area at most 237,600 um2 | die 268.002 by 886.410 um (237,557 um2; feeder 51.7 um, write-back 30.0 um), tile pitch 112.128 um | r16 |
| cluster timing at placement | worst setup slack no worse than -50 ps at SS | -1.6 ps after the placement's repair (this RTL); r16: -18.3 ps, TNS -110.1 ps | r29, r16 |
| cluster clock tree | insertion 595 ps, skew 100 ps over both levels; top port registers within 50 ps of their mean | routed and extracted, flat over both levels: 600.4 ps latest insertion, 113.4 ps skew (top registers 521.8 ps mean and 85.9 ps spread, tile registers 519.1 ps and 49.1 ps, SRAMs 490.0 ps and 70.3 ps); port skew 41.3 ps at SS by sign-off (passes); clock slew 89.4 ps at TT on one reg_clk pin, `u_ctrl.u_reg_reset.q` (limit 60). r25: 619.1 ps and 140.5 ps, port skew 59.2 ps | r29, r25 |
| cluster global route | no overflow | no overflow; this RTL with the repairs at global route: setup -8.8 ps and hold -12.6 ps after repair, in the step's session with both corners (r29); revised feeder with the input register: setup -36.2 ps and hold -50.1 ps after repair, 111 failing endpoints (r23 without it: -38.3 ps, 185); old feeder: -73.8 ps and -26.6 ps (r20), -156.6 ps with overflow 7 (r17) | r29, r24, r23, r20, r17 |
| cluster detailed route | no violation | this RTL: 0 after 8 iterations (53,751 in the first), 2 h 41 min on 12 threads, router peak 41,462 MB under jemalloc (r29); revised feeder: 0 after 6 iterations (54,213 in the first), 2 h 14 min, 41,230 MB (r25); the buffer ECO's placement routed in full: 2 after 20 iterations, 1 h 56 min (r28); old feeder 2 h 40 min and 42,373 MB (r22); r21: 218 after 20 iterations | r29, r25, r28, r22, r21 |
| cluster sign-off | SIGNOFF PASS | not passed. Run r29 (this RTL, routed, flavour-swap ECO), whole run: slack, clocks and electrical fail; setup -15.6 ps at SS on 8 endpoints (TT, FF pass), hold -10.1 ps (SS), -16.6 ps (TT) and -26.8 ps (FF) on 25, 27 and 175 endpoints, 155 / 75 / 108 slew pins at SS / TT / FF, clock slew 89.4 ps on one reg_clk pin; lvs, routing, grid, IR (2.16% VDD, 1.84% VSS), placement, macros, power, size, equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants, parasitics, corners, sdc, constrained, exceptions, drc (481 sampled windows), levels and goals pass; SIGNOFF OPEN with 26 passed. Before the ECO: setup -71.6 ps on 744 endpoints, hold -30.7 ps at FF on 243. r25 (RTL before the row slice's change), after its ECO: setup -14.1 ps, hold -33.7 ps at FF on 307, 1,173 slew pins, port skew 59.2 ps, clock slew 112.6 ps | r29, r25 |
| wake-up | first tile edge within 4 cycles | 0 cycles in the bench, within 2 cycles by the assertion in `esc_ctrl` | cluster bench run `tworow` |
| scan | every chain shifts | tile: two chains of 4,951 pass on its final database; top: chains 16 to 20 (6,007 to 6,008 registers, and 88 on reg_clk) pass on r29's final database, chains 0 to 15 traced to the tiles | `make dft`, r29 |
| four-state reset | no control output unknown after reset | tile and top pass on their final databases (r29 for the top) | `make dft`, r29 |
| SLVT share, both levels | 35% of cells at most | 6.71% after the ECO's swaps (r25: 7.14%) | r29 |
| gated flops, both levels | 90% at least | 98.79% | r29 |
| power, idle and two-row pencil | 12% and 40% of full load at most | 3.20% and 32.38% of the 313.9 mW of standard-cell power at full load (SRAMs 33.9 mW aside), final netlists of the ECO variant with extracted parasitics (r25: 3.31% and 32.48%) | r29 |
| operand isolation | velocity-pass toggle rate in the lanes under 20% of the stress pass's | 6.58% | r29 |
| wake-up at gate level | 4 cycles | 2 cycles (the field input register's cycle) | r29 |
| IR drop, tile plus top | 3% per rail (tile 0.5%, top 2.5%) | top 2.16% (VDD) and 1.84% (VSS) by sign-off on r29's ECO variant; tile 0.27%; the script's sum over both levels was not run on r29 (its step in `make targets` reads the report of a finished sign-off run; r25: 2.40% and 2.11%) | r29, r15 |
| flat timing, both levels | setup and hold met, tile link budgets | setup -31.5 ps (SS, 160 endpoints), hold -34.4 ps (FF, 266 endpoints) and -13.7 ps (SS) in func; shift passes at SS and misses hold by 20.5 ps at FF; 16 of 57 link figures over budget (op_ready on every tile, res_out and res_ready on four each). r25: setup -39.8 ps, hold -41.3 ps (FF), 18 of 57 | r29, r25 |

## What is closed and what is open

Closed: the interface specification and the block specification, the design
review table (R1 to R22, the clock tree review C1 to C10 and the feeder
revision's F1 to F14), each finding with its test or its open state, the
bit-exact reference model, the RTL of every unit at full size, both
testbenches with their coverage and mutation scores, `pass_cell_interval` at
18.00 in the workload, the runs `narrow` and `narrowpair` for the hang of
F14, a directed run that sets `STATUS.REG_ABORT`, the
register-port reset cases around the taking edge, a run with data beats after
a mid-pass core reset (`midreset`), a bound assertion on the packet
builder's beat phase, the assertions behind the false path from the tile
reset copies (`reset_mask`), the tile's schedule check, the SDC of both levels and
modes with a proof and assertions for the scan multicycles and the tile clock
enables, the tile's flow to GDS with its ECO stage (SIGNOFF PASS under the
revised limits, runs r18 and r20), the frozen outline and pin tables of both
levels with the floorplan check, the top's flow to GDS with its scripted
H-tree, channel leads, repairs at global route and the ECO stage's flavour
swaps (r29, routed to zero router violations), the H-tree check, scan
shift and four-state reset (passing on r29), the target checks (passing on r29 but for the IR sum over both levels,
which needs a finished sign-off report),
and the flat-timing and hand-off scripts (flat timing run on r29, with the
figures below).

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Top timing, r29 after its flavour-swap ECO (whole sign-off run): setup
  misses by 15.6 ps at SS on 8 endpoints, the material relay's enable
  within a half (`south_data` from `south_row`); hold misses by 26.8 ps at
  FF on 175 endpoints, 147 of them the field input port (`s_axis_tdata`,
  `s_axis_tuser`) into its input register, and by 10.1 to 16.6 ps at SS and
  TT on 25 and 27, nearly all `scan_en` into the scan enables of the
  material lookup's `south_data` and `reserve_data` registers; 155 pins are
  over the 320 ps slew limit at SS (75 at TT, 108 at FF), on long nets of
  the feeder column. The hold repair at global route stops at its buffer
  bound (0.7% of the cells) on tile 4's result queue, which it cannot
  repair; why it left the two classes above short was not analysed. The
  ECO stage adds no buffers, since buffer ECOs could not be routed among
  the kept wires (r27, r28).
- Clocks, r29: clock slew 89.4 ps at TT on one pin of `reg_clk`'s tree,
  the clock pin of `u_ctrl.u_reg_reset.q` (limit 60), the stage after the
  register that the flow moves beside its leaf buffer; port skew (41.3 ps)
  and clock latency pass. By flat timing of r29, 600.4 ps of insertion and
  113.4 ps of skew over both levels (limits 595 and 100).
- Tile links: 16 of 57 link figures over budget by flat timing of r29
  (`op_ready` on every tile, `res_out` and `res_ready` on four each).
- RTL weaknesses that reports or runs have shown: the material relay's
  enable within a half (r24, r25, r28; the two-entry form of r26 widened
  the bus and failed global route): the relay's slot selects its packers'
  ready flags from along the column, and the result, `advance`, enables
  all 704 bits of the relay register in the same cycle, through a buffer
  tree of about 90 loads a net (record of r28); the write-back entry
  gates' reset term; and the wake detector after a mid-pass reset (review
  F12: with sign-off's monitors bound, the `midreset` run fails on a
  one-cycle tile clock stop four cycles after the header; it is a step of
  `make signoff` and is left out of the sign-off bench list). A wake
  restarted by a header taken during a wake passes that run, but is not in
  this RTL. When an idle tile's clock runs changes the `geometry` figures
  (review F13). The farthest material SRAM still feeds the other half's
  relay in one cycle (review F4). The false path through `res_valid` holds
  in functional operation only, not in an at-speed scan capture, which is
  not claimed.
- The runs `narrow` and `narrowpair` are not in the design's bench list,
  which sign-off limits to 12 runs and which is full, so sign-off's `bench`
  and `gatesim` checks do not run them; they run in `tests/run_bench.sh`
  and in sign-off's extra bench, which its coverage and mutation checks
  use. In `narrowpair` the 36 idle gaps do not move the tiles' slot
  counters, which stop while the tiles' clocks are gated, so every try
  after the first meets the same tile phase.
- The assertion `column_overrun` in the row slice fires at 1 ns in every
  cluster run when Verilator starts every register at ones; the mutation
  check, which drops assertions, passes from that start.
- The clock tree review's C5 to C7 stay open: the SRAMs are clocked while
  idle, paths that meet only at the H-tree root lose more to derates, and
  the link hold at FF.
- Hand-off: `make handoff HANDOFF_RUN=r29` built the views of both levels
  from r29's final databases and its read-back passes (`READBACK PASS`;
  the cluster view's late arrival of `reg_rdata[0]` now reads 11.7 ps
  from flat timing at SS, within the 15 allowed; on r25 it failed by
  20.3 ps). The integration notes' figures and the power document were
  not yet updated from these views and still give r25's; their pin table
  and budget table give the present constraints, with the `reg_clk` scan
  ports' two cycles (the table's generator had shown the general ten
  cycles for them). Release 1.0 is not made, because the top does not
  pass.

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
and the floorplan check. A local clean-clone CI run of commit 028f136 (an
empty HOME and a new build folder) passed in 25 minutes (1,495 s), with the
top's global route beside it on the machine, against the 20 that CI aims
at; the cluster's mutants (930 s) and the tile's synthesis and global
placement set the length.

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
