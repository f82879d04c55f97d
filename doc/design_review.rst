Design review
=============

The plan was reviewed against the customer's requirements before design work
started, and read again against them while the layout was under way (R12 to
R15); R16 and R17 came from runs of the layout, R18 to R21 from the
figures of the first full pass (runs r15 and r17), and R22 from a reading
of the scan constraints' cycle counts. The designed clock tree
that resolves R18 was then reviewed on its own (C1 to C10, below). Each finding below was shown with a concrete failing case, and the
plan was changed as stated. No requirement was relaxed. The last column names
the test or run that covers the finding, and its state at the commit that the
README names.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Power-up with no stream traffic. Gate enables reset to closed and no
       register has an asynchronous reset, so gated registers get no edge
       during reset, and ``busy``, ``res_valid`` and the schedule counter keep
       power-up values. A reset in mid-pass leaves a half-finished cell that
       comes out in the next pass.
     - Every clock gate is also open while its domain is in reset. The
       minimum reset length covers the synchronizer, the distribution, the
       gates and one clearing edge (Interface specification, "Resets").
     - Cluster testbench run ``reset`` (reset in mid-pass, then a clean
       pass). Four-state Icarus run from power-up with no traffic. Gate-level
       runs from random starts (sign-off ``gatesim``).
   * - R2
     - high
     - ``reg_rst_n`` alone after an odd number of transfers with a toggle
       handshake: the next write flips the request back to the core's seen
       value, so the core does nothing while ``reg_ack`` rises. ``rst_n`` alone
       repeats the last access, which can commit a zeroed staging row.
     - Level request and acknowledge that return to zero, reset to zero on
       both sides, with each domain's reset synchronized into the other. A
       transfer in flight at a one-sided reset is completed exactly once or
       reported in ``STATUS.REG_ABORT`` or ``STATUS.CORE_ABORT``.
     - Cluster testbench run ``regreset``: each reset alone in every cycle
       of a register transfer, then an access in the first cycle after the
       reset ends.
   * - R3
     - medium
     - ``rst_n`` falls with ``s_axis_tvalid`` high. The internal reset asserts
       two edges later, and beats accepted meanwhile are then discarded.
     - Reset is in effect from the synchronized assertion, and from that edge
       the synchronizer's last register holds ``s_axis_tready``,
       ``m_axis_tvalid`` and ``reg_ack`` low. The latency is specified. A
       combinational path from the pin was rejected because it would glitch
       the neighbour's handshake.
     - Cluster testbench run ``reset``: no transfer completes on any port
       while its domain is in reset.
   * - R4
     - high
     - The host loads the material table while the cluster is idle. The
       staging register and the material SRAMs sit behind a closed gate, so
       the commit gets no edge. A commit during a pass lands in a cycle that
       the synchronizer can move by one, so results are not deterministic. An
       index of 64 to 255 wraps silently.
     - Register accesses open the material path's gate until the SRAM write
       is done, and ``reg_ack`` follows it. A commit during a pass waits until
       the last material read of the oldest pass in progress, and every pass
       sees one table throughout. An out-of-range index selects the zero row
       and sets ``STATUS.INDEX_ERROR``, in the model too.
     - Cluster testbench run ``material``: table loaded from idle, a
       commit during a pass, out-of-range indices, all against the model.
   * - R5
     - high
     - Velocity pass at W = 1 with one corner a beat: priming (9 beats) and a
       step (13 beats) make 22 beats in one 18-cycle step, so the cluster
       updates 8 cells per 22 cycles.
     - The stream is packed densely across beats: 10 beats a step in either
       pass, 7 or 4 beats to prime a plane, and the ingress buffers one priming
       column ahead.
     - Cluster testbench run ``workload`` (``cell_interval``) and run
       ``geometry`` (W = 1, H = 1, plane changes in both passes).
   * - R6
     - high
     - Plane 5, step 10, tile 3: the index read from bank 3 entry 9 was never
       written, because the stream carried no indices. Carried with the old
       values, it would belong to the layer below.
     - Corner plane z carries the indices of layer z, stored with the corners
       in the bank's spare bits.
     - Cluster testbench run ``variation`` (material changes between
       planes and between rows).
   * - R7
     - high
     - Stress pass, cell n starts at t = 0. Its last update reads the old
       stress at about t = 33, but its operand buffer is reloaded with cell
       n+2's packet from t = 18, so every cell is updated with a wrong old
       value.
     - Every operand is held until its last read in the schedule. The
       schedule check holds the operand store's buffer count and reload cycles
       to the table's last-read cycles.
     - The schedule check (seen to fail on a table that reloads early). Tile
       and cluster testbench runs with back-to-back cells and distinct old
       values.
   * - R8
     - medium
     - The first synthesis lands nearest the planned size at LANES = 3 while a
       step needed 13 beats, or at LANES = 1 (interval 36). Either misses 8
       cells per 18 cycles.
     - LANES is chosen among the values that meet the throughput (2 and 3),
       nearest the planned size.
     - First-synthesis cell counts, recorded in the run records.
   * - R9
     - high
     - About 7,000 flops a tile (2,550 um2 as scan flops) make a 26,000-cell
       tile at least about 4,200 um2 after scan. At 58% and 1.5:1 that is at
       least 104 by 70 um, and the tile column at least 641 um, while the
       trunk and insertion budgets assumed 585 um.
     - The tile is sized from its flop count and first synthesis, and the
       cluster outline from the tile. The SRAM column's spare height aligns
       the banks with their tiles.
     - First synthesis and placement of both levels, and the floorplan check
       of utilization and aspect.
   * - R10
     - high
     - Requirement 7 measures the multiplier lanes. With the velocity pass on
       the lanes' adders (54 of 72 slots), the lanes toggle at 35 to 40% of
       their stress-pass rate, far above 20%.
     - The velocity pass runs on its own adder group ``esc_vadd``, with its 3
       products on lane 0's multiplier. Both lanes' adders and lane 1's
       multiplier get no operands in that pass.
     - Toggle ratio of the ``esc_lane`` instances, velocity against stress,
       from the workload activity on the final netlist.
   * - R11
     - high
     - SRAMs clocked 60 ps ahead of their registers take most of the 100 ps
       skew window. At FF the lead shrinks to about 30 ps while the SRAM hold
       (55 ps derated, plus 8 ps) does not, which leaves about 0 ps of hold on
       3,168 inputs.
     - Every SRAM input is driven straight from a register beside the macro,
       with no logic between, and the SRAM clock pins are on the register
       tree. Hold at the SRAM pins is met by the tree and by hold repair at FF.
       The first fix, falling-edge registers at the SRAM inputs, left half a
       cycle for the bank decode and failed setup by 729 ps after placement,
       so it was replaced.
     - Sign-off hold at FF on the SRAM pins, and the flat-timing skew report
       over registers and SRAM clock pins.

   * - R12
     - high
     - A stress pass runs and the host commits a material row, then writes
       the next row's staging words. Holding those writes, or the commit,
       until the pass has used the table leaves the register port without
       an acknowledge while the stream waits. A host that sends the rest of
       the pass only after its table update is acknowledged then waits for
       ever, and STATUS cannot be read meanwhile. Acknowledging the writes
       and storing them would overwrite the single staging row that holds
       the pending commit.
     - The commit is acknowledged at once and written after the last
       material read of the oldest pass in progress. While it is pending,
       staging and commit writes are acknowledged at once without effect
       and set ``STATUS.WRITE_DROPPED``, and reads are served (Interface
       specification, "Material writes"). Before this fix the staging writes
       were held until the pending row was written.
     - Cluster testbench run ``regpause``: a commit and further staging
       writes while the stream pauses within a pass, each acknowledged
       within a bound, and the pass finished by a host that waits on every
       acknowledge.
   * - R13
     - medium
     - The first reset rule covered only the core's own synchronizer, gates
       and one clearing edge, about 5 cycles or one ``reg_clk`` period. A
       ``rst_n`` pulse that short can pass between two ``reg_clk`` edges, so
       the register port keeps a request high across the reset, the core
       serves it afterwards as new, and a row can be committed from a
       cleared staging register with no abort reported.
     - ``rst_n`` lasts at least 32 ``clk`` cycles and ``reg_rst_n`` at
       least 8 ``reg_clk`` cycles, which covers the synchronization of each
       reset into the other domain. A transfer that a core reset interrupts
       is acknowledged with ``STATUS.CORE_ABORT`` (Interface specification,
       "Minimum length" and "What a core reset does").
     - Cluster testbench run ``stagereset``: ``rst_n`` at its minimum length
       in every ``clk`` cycle of the last staging write of a row. It found
       staging writes acknowledged without ``CORE_ABORT`` three ``reg_clk``
       edges into the reset, so the register port now takes the core reset
       from the synchronizer and lets it win over an acknowledge in the same
       cycle.
   * - R14
     - high
     - Nothing said when a tile clock enable may close. If it closed on
       ``busy`` alone, a pause in the stream within a pass could stop a
       tile whose ``op_ready`` register is frozen high, in the cycle in
       which the feeder raises ``op_valid``. The feeder counts the beat as
       taken, the tile never sees it, and the rest of the row is misread.
     - A tile's ``clk_en`` stays high while its row has a pass in progress,
       until the row's last packet has been sent, and while ``busy`` is
       high. ``busy`` covers a cell from its first beat until its result is
       taken (Stencil cluster specification, "Clocks and gating").
     - Assertion ``link_clock_open`` in ``esc_cluster``, in every cluster
       testbench run, and run ``pause`` with pauses within both passes.
       The assertion fired in run ``reset``: the enables cleared with the
       core synchronizer two cycles before each tile's reset opened its gate,
       so each enable now clears with its tile's reset register. It is also
       seen to fire when a tile's enable is forced low during a transfer
       (``tests/assert/run_link_clock.sh``).
   * - R15
     - high
     - The plan gave no timing budgets for the tile links. Each level can
       take 600 ps of the 1,000 ps period for its side of ``op_data`` and
       still meet timing alone, and the joined path fails only when the
       top is timed with the finished tile.
     - Every tile port has a budget at the tile's pins against the mean
       clock arrival (Stencil cluster specification, "Tile link budgets"). The tile's
       constraints and its sign-off apply the tile side, and the top side is
       checked across both levels by flat timing.
     - Tile sign-off port budgets (``signoff/esc_tile.toml``); flat timing
       of the cluster with the link budget report.
   * - R16
     - high
     - Found by a run, not by a reading. The plan puts all north-south
       traffic of the top (bank and material read data, the result buses to
       the write-back queues) in the feeder and write-back columns, and a
       tile blocks M1 to M6, so only M7 crosses it. With the columns sized at
       45% utilization and a write-back column of 18 um, the placed top
       overflowed by 55,202 in global routing, nearly all of it vertical, and
       four nets from a tile's east edge to its west side could only cross
       the tile.
     - The columns are sized at 30% and the write-back column is at least
       30 um wide (die 268.0 by 886.4 um, Stencil cluster specification,
       "Floorplan"). The top's global-route step leads every two-pin net
       whose ends lie on opposite sides of a tile through the nearer channel.
     - Runs r13 (the overflow) and r14 (a global route with no overflow).
   * - R17
     - high
     - Found by a run. The plan registers the core reset once for each tile
       and once each for the feeder, the write-back and the register file,
       all from one register at mid-height. Synthesis merged the three
       shared copies into tile 0's, which placement then left at mid-height
       with loads along the whole column. Its path to the write-back queue
       of tile 0 ran 430 um down the column, through the tile's
       reset-to-``res_valid`` arc (the tile sends nothing while in reset) and
       back into the queue, and missed setup by 235 ps after the clock tree.
     - Every reset copy is kept apart in synthesis, each write-back queue has
       one of its own, and after global placement each tile's copies are
       moved beside the tile pin that they drive or sample (Stencil cluster
       specification, "Clocks and gating"). Each queue's pop needs only its
       own head state and the output selector's registers.
     - Run r15 (the path); run r16 (the fix); assertion ``row_one_hot`` in
       ``esc_writeback``, seen to fire by ``tests/assert/run_row_one_hot.sh``.

   * - R18
     - high
     - The first budget put the top's leaves at 170 + 170 = 340 ps and the
       tile registers at 170 + 264 = 434 ps, 94 ps of skew before any
       spread. Tapping each tile pin where its arrival plus 264 ps meets the
       leaves needs 76 ps, but tiles T0 and T7 are about 480 um from the
       port, at least 155 ps away. The ``op_*`` hold at FF then drops to
       about 0 to -20 ps on about 2,070 link bits. Run r17 had the top's
       registers at 625 to 880 ps around 695 ps and the tile registers at
       about 633 ps.
     - The top's tree is an H-tree built by script, with each tile pin on a
       stub from the node beside it and every branch of the top padded to
       the tile registers' arrival (Stencil cluster specification, "Clocks
       and gating").
     - Clock tree stage report and ``scripts/clock_arrivals.tcl`` at SS and
       FF on the clock-tree database (run r19); flat timing's skew and link
       figures and the ``op_*`` hold at FF wait for a routed top.
   * - R19
     - medium
     - Five buffer stages over 481 um with two-way branching reach a tap in
       about 278 ps (RVT), 218 (LVT) or 186 (SLVT) at SS, not 170. A local
       tree with a leaf gate takes 200 to 265 ps. With RVT and the full
       50 ps port-skew window, insertion reaches about 615 ps.
     - The H-tree's buffers are SLVT, its branches are split at most every
       120 um, and the budget is taken from the built tree.
     - Clock tree stage report (run r19): taps and tile pins at SS with
       placement parasitics; flat timing's insertion delay on a routed top
       and the SLVT share of make targets are still to run.
   * - R20
     - medium
     - Found by a reading of the testbench. The throughput figure
       ``cell_interval`` divided the cycles from the first to the last
       result beat by the number of cells over 8, less one. The last step's
       own beats were counted on top of the step intervals, a bias of
       (beats per step - 1) / (steps - 1), so each pass of the workload read
       18.06 where its schedule loses no cycle. Over the whole workload the
       figure also spanned the change of pass and read 20.57.
     - The figure ``pass_cell_interval`` counts, for each pass, the cycles
       from the first result beat of the first step to the first beat of
       the last step, divides by the steps less one, and takes the worst
       pass. A step is one cell in every active row, so a schedule that
       loses no cycle reads exactly 18.00. Run ``geometry`` adds a pencil of
       two rows and one cell with its own figure
       ``pass_cell_interval_h2w1``.
     - Cluster testbench run ``workload``: 18.00 in both passes. Run
       ``geometry`` at H = 2, W = 1: 18.00 in the stress pass and 20.57 in
       the velocity pass, where two 18-cycle slots are lost (the first
       velocity cell waits for the stress cells to drain, and tile 1's
       packet is complete one cycle after its boundary). That pencil is not
       bound by a goal; the loss is listed in the README.
   * - R21
     - medium
     - With each SRAM clock balanced to its registers, the register's clock
       to output at FF (about 54 ps RVT, 44 LVT, derated) is below the
       SRAM's hold requirement of 63 ps (50 ps typical-only, 10% derate,
       8 ps uncertainty) on all 3,168 inputs.
     - Each SRAM clock pin hangs on its region's net above the gate of its
       input registers, through a chain of BUFx4 stages that clocks it
       40 ps ahead of them at SS (about 24 ps at FF). The figures are
       estimates, since the SRAM view is typical only.
     - Clock tree stage report (run r19); sign-off hold at FF and SS on the
       SRAM pins waits for a routed top.
   * - R22
     - medium
     - The functional constraints gave the scan ports ten cycles of the
       capturing clock, so the 88 ``reg_clk`` flip-flops of chain 20, whose
       scan enable pins take ``scan_en``, and the register port's clock
       gates had ten 5 ns periods (50 ns) from ``scan_en`` and
       ``test_mode``, where one shift period is 10 ns. The shift mode holds
       both by case analysis, so no mode bounded them.
     - Two ``reg_clk`` cycles (10 ns) from ``scan_en``, ``test_mode`` and
       ``scan_in[20]`` into the ``reg_clk`` registers, and from them to
       ``scan_out[20]``. The ``clk`` registers keep their ten cycles
       (Specification, "Scan").
     - ``signoff run --early`` on run r29's clock-tree database: ``sdc``,
       ``constrained`` and ``exceptions`` pass, and each new multicycle
       matches a path. At r29's global route the paths from ``scan_en`` to
       the ``reg_clk`` registers meet the 10 ns by 592 ps at SS. Sign-off
       of r29's routed top (ECO variant): the worst of them, ``scan_en`` to
       the scan enable of ``u_ctrl.u_reg_reset.q``, meets it by 617.8 ps at
       SS in ``func``; ``sdc``, ``constrained`` and ``exceptions`` pass.

A smaller point was also fixed: the velocity pass needs exactly 54 additions
only if each stress component uses its own pairing of diagonals, which the
interface specification gives.

Two mutants of the cluster survived the first full pass. The material
gate's three-cycle linger (``linger != 2'd0`` stuck at 0) is now killed by
the clock-gate monitor, which fails when the material gate, opened while
the core runs, passes fewer than four edges. The packet builder's busy term
of row 4 (``op_valid || queue_filled || beat != 3'd0 || old_pending`` stuck
at 0) is equivalent in every run: its terms are high only while the row has
a pass in progress, which holds the builder's gate open through
``row_active`` alone, and a probe over the 12 runs found no cycle with the
terms high and the row inactive. It stays a listed survivor.

Clock tree review
-----------------

The H-tree of R18 was reviewed from the requirements and the section
"Clocks and gating" of the specification before it was built. The findings
and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - finding
     - resolution
     - state
   * - C1
     - high
     - The planned 220 ps to a tap and 190 ps to a tile pin at SS are below
       what the library gives for nine LVT stages (about 300 ps), so the
       tile registers would land near 595 ps.
     - SLVT H-tree buffers and branches split at most every 120 um (six
       stages to a tap, five to a tile pin). The budget now quotes the
       built tree.
     - Run r19: tile pins at 303 to 306 ps and tile registers at 548 to
       551 ps at SS with placement parasitics, so the 595 ps limit is left
       with little margin. Open until flat timing of a routed top.
   * - C2
     - high
     - With a list of clock nets the tree builder builds nothing behind a
       clock gate that is not listed, and does not balance gated against
       free-running registers on one tap (about 95 ps apart).
     - Every gated net and every free-running group's own buffer are
       listed for the tree builder. Each gate and each free-running buffer
       is then padded ahead of its clock pin until its registers meet the
       tile registers' arrival, with the stage gain measured after each
       pass.
     - Run r19: top registers 515 to 613 ps at SS around the tiles' 549 ps,
       16 of 23,231 beyond 50 ps of their mean at SS and none at FF.
   * - C3
     - medium
     - The write-back column is reached from west taps across a 149.7 um
       tile, so its wire does not scale with the corner and the tap's tree
       is balanced to its farthest sink (tap to gate took up to 130 ps).
     - Sinks east of the tile column hang on an east buffer for their
       region, fed from the node through a buffer at the mouth of the
       nearest channel. Taps and east buffers drive their gates directly.
     - Run r19 at SS; the spread at FF is read by the arrival script.
   * - C4
     - medium
     - A 35 ps SRAM lead set at SS shrinks to about 22 ps at FF, where the
       SRAM's hold binds.
     - The lead is 40 ps at SS, about 24 ps at FF, built of BUFx4 stages
       for a finer step.
     - Open until the sign-off hold at FF on the SRAM pins of a routed top.
   * - C5
     - medium
     - The SRAM clocks hang above their slices' gates, so all twelve macros
       are clocked in every idle cycle (about 32 mW by their view).
     - Not changed: the lead of R21 needs a point above the gate. The idle
       and two-row ratios count standard cells and passed in run r17
       (2.44% and 31.85%), and the power summary states the SRAMs apart.
     - Listed as a known weakness.
   * - C6
     - medium
     - Registers whose taps meet only at the root share no clock path below
       it and lose about 48 ps of setup at SS and 28 ps of hold at FF to the
       5% derates.
     - Not changed in structure. Sign-off and flat timing time every such
       path with the derates.
     - Open until a routed top is timed.
   * - C7
     - medium
     - The link budgets give setup only, and the top is balanced to the
       tile at SS only.
     - The arrival script reports tile and top registers at SS and FF on
       the same database. Flat timing checks the link hold at FF.
     - Open until a routed top is timed.
   * - C8
     - medium
     - Later steps can move or resize the hand-placed H-tree buffers.
     - The H-tree buffers are placed on the row grid as FIRM, and they and
       their nets are dont_touch before the tree builder runs.
     - ``scripts/check_htree.tcl`` (``make check-htree``, a step of ``make
       signoff``) compares every H-tree buffer of the final database with
       the clock stage's: master, place, orientation, status, dont_touch,
       nets, loads, rule and supplies. Runs r25 and r29 pass (41 buffers); on run
       r21 it reports the 82 unconnected supply pins, and its self-test
       reports a node buffer moved by one site.
   * - C9
     - low
     - The enable window of a root gate quoted a 150 ps gate arrival found
       nowhere else, and one enable register cannot sit beside 16 clones.
     - The specification quotes the built arrivals.
     - Text corrected; the enable paths are timed by sign-off.
   * - C10
     - low
     - Several clock figures name no statistic or tolerance.
     - The budget table names the statistic and the run.
     - Text corrected.


Feeder column revision
----------------------

The routed top of run r21 missed setup at SS on paths that cross the feeder
column (Specification, "Feeder column timing"), and the feeder's RTL was
changed for it. The revised sections of the specification and the register
port's interface were reviewed against the requirements alone, by hand, from
the plan's own figures (F1 to F6), and the field input register added after
run r23 in the same way (F7 to F11). F12 to F14 came from testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - A commit from idle with ``reg_rst_n`` falling in the ``reg_clk``
       cycle after the one that takes the request: the core finishes the
       commit and raises its acknowledge, the port's reset clears it before
       ``reg_ack`` rises, and ``REG_ABORT`` stays clear although the
       acknowledge was lost.
     - The interface and the specification say that ``REG_ABORT`` reports
       only a reset that reaches the core while it serves, that an
       acknowledge can also be lost in the port afterwards with the bit
       clear, and that a host repeats its last write or commit after a port
       reset (both are idempotent). The design is unchanged.
     - Text corrected. Cluster testbench run ``regreset`` sweeps the reset
       over edges 1 to 9 after the taking edge of a commit from idle and
       checks the row, ``REG_ABORT`` and the host's repeated commit in each;
       ``reg_ack`` is lost for edges 1 to 3.
   * - F2
     - medium
     - ``reg_rst_n`` falling in the ``reg_clk`` cycle before the edge that
       takes a request: the synchronized reset falls at that same edge, so
       the request is taken as the port enters reset, and request and reset
       reach the core within a cycle of each other. The plan's claim that
       the reset always follows the request by a ``reg_clk`` period is
       false.
     - The outcome is stated: the core stays in ``IDLE`` or ends the
       transfer in ``LOAD``, nothing is performed and ``REG_ABORT`` stays
       clear. Qualifying the take with a later reset stage (a change of
       ``esc_regport``) was not made.
     - Cluster testbench run ``regreset``: a staging write and a commit
       with the reset first sampled low one edge before the taking edge and
       ``reg_req`` held (nothing performed, no ``reg_ack``, STATUS zero).
       One phase of the two clocks only; the synchronizers' one-cycle
       spread cannot occur in the simulator.
   * - F3
     - low
     - The ``ACCESS`` terms of ``REG_ABORT`` can never be reached, because a
       reset that follows a taken request arrives in cycle 4 or later.
     - The table says which states set the bit and that only
       ``COMMIT_WAIT`` is reachable.
     - Text corrected. A mutant of the unreachable term cannot be killed by
       any run; the sign-off mutant run of this revision names it if one is
       drawn there.
   * - F4
     - medium
     - Without a register at the SRAMs' outputs, a word leaves the SRAMs at
       their access time and the north SRAM feeds the south relay across
       about 400 um in the same cycle.
     - The path and its one long wire are stated; a register there was
       rejected because it cost ``pass_cell_interval`` (18.01).
     - Open until a routed top with the revised RTL is timed.
   * - F5
     - low
     - The cycle budget left out the 5% late derate on the data path and
       any skew between taps.
     - The budget counts both: about 630 ps for wire and logic after clock
       to output.
     - Text corrected.
   * - F6
     - low
     - The staging read's latency works only if the index copy loads by
       the end of ``LOAD``.
     - The specification says that the copy loads in every cycle from the
       held address, and in which cycle ``stage_rdata`` holds the word.
     - Cluster testbench run ``material`` (a read one cycle short fails it).

   * - F7
     - medium
     - (Input register.) If the two-entry buffer's clock were gated by the
       wake-up, a beat moved out of the input register at the first edge
       after wake-up would be lost while the next beat overwrites it.
     - The input register, its valid bit and the buffer run on the ungated
       clock; the specification says so.
     - Text corrected; cluster testbench run ``tworow`` (wake from idle,
       bit-exact results).
   * - F8
     - medium
     - The input register loads on ``s_ready``, while the port's
       ``s_axis_tready`` is ``s_ready`` held low by the reset state, so a
       beat could be captured as valid without a transfer and enter twice.
     - The valid bit takes ``s_axis_tvalid`` qualified by the same reset
       state (``ingress_open``), so a valid load is exactly a transfer; the
       specification says so.
     - Text corrected; cluster testbench runs ``reset`` and ``stagereset``.
       No assertion ties a valid load to a transfer.
   * - F9
     - medium
     - A core reset in mid-pass discards up to three accepted beats, and the
       next beat from the source may be a data beat: the plan did not say
       how the ingress finds the next header.
     - The interface says that a beat with ``s_axis_tuser`` low is dropped
       where a header is due, and the specification gives the discard count.
     - Cluster testbench run ``midreset``: the reset falls after data beat 8,
       in the middle and one beat before the last of a pass, with the output
       stalled and once with the beat held valid over the reset. The rest of
       the cut pass is offered and taken one a cycle from the third cycle
       after reset, no stale result appears, and the next pass is bit-exact.
       The count of discarded beats is not visible at the ports.
   * - F10
     - low
     - At idle the input register loads in every cycle with ``s_ready``
       high, 258 more flops on the ungated clock following ``s_axis_tdata``.
     - None in the design; the idle and two-row power figures must be read
       again on the revised netlist.
     - Run r25 (``make targets`` on the final netlists): idle 3.31% and
       two-row pencil 32.48% of full load (limits 12% and 40%), against
       2.44% and 31.85% in r17; idle standard-cell power grew from 7.6 to
       10.4 mW, 9.5 mW of it in the top.
   * - F11
     - low
     - ``wake_up`` counts from the edge that samples the beat, which can be a
       cycle after the beat is first offered when ``s_ready`` is low.
     - None; the requirement counts from the first valid input beat, and the
       figure stays within 4 cycles in that case as well.
     - Cluster testbench ``wake_cycles`` (tworow) and the assertion
       ``wake_up``.
   * - F12
     - medium
     - (Found by the ``midreset`` run with the sign-off bench's monitors
       bound, ``MONITORS=1 tests/run_bench.sh cluster midreset``.) After a
       core reset in mid-pass, the dropped data beats of the cut pass keep
       the port's valid high, so the wake detector wakes the tiles for four
       cycles in every five. A header that arrives in the cycle after such a
       wake began is not a new wake, the wake ends before the header's
       ``row_active`` rises, and every tile clock stops for one cycle four
       cycles after the header (4,435 ns in the first case). Without the
       monitors the run is bit-exact in all four cases.
     - A header taken while a wake runs should reload ``wake_count``, from
       a register of its own at the port (``header_seen``, from
       ``s_axis_tvalid``, ``s_axis_tready`` and ``s_axis_tuser``). This
       change was written and run against the cluster testbench but is not
       in this RTL, because the routed top of run r25 would need a new
       synthesis. A restart on every taken header was rejected (F13).
     - Open. With the change, ``midreset`` passes with the monitors bound
       and every cluster run passes with and without them, with unchanged
       figures; the tile clock enables differ from before only in the
       ``reset`` and ``midreset`` runs. The run still fails on this RTL and
       is a step of ``make signoff``; it is left out of the sign-off
       configuration's bench list, where it would also void the coverage
       and mutation checks.
   * - F13
     - medium
     - (Found while trying fixes for F12.) A wake restarted by every taken
       header adds clock edges to idle tiles in normal operation. Their slot
       counters then move, and the ``geometry`` run hangs at 30,872 ns: the
       ingress waits for ``old_release`` of rows 6 and 7 with its buffer
       full, packers 6 and 7 wait for corners in a velocity pass, and
       packers 3 and 4 wait for corners in a stress pass while their half's
       material word is already on the bus. Correct operation seemed to
       depend on when an idle tile's clock runs, which the plan does not
       state.
     - None beyond F14. The hang was F14's fault: a probe of the change
       (a taken header reloads ``wake_count``) on the row slice before
       F14's fix hung ``geometry`` at 30,872.5 ns with the same waiting
       units, just after column writes in slices 7 and 8 had dropped a
       waiting corner. With F14's fix, that change and a wake that also
       opens the gates on every taken header pass every cluster run, with
       and without sign-off's monitors.
     - Closed by F14's runs and the probe above, whose RTL change was not
       kept. In the probe no run's results depended on when an idle tile's
       clock runs, but the ``geometry`` figures do: with a wake opened on
       every taken header, ``w1_step_interval`` reads 19.80 and
       ``pass_cell_interval_h2w1`` 19.29 (18.00 and 20.57 on this RTL).
   * - F14
     - high
     - (Found with back-to-back passes of W = 1 and in random traffic.)
       Four velocity passes of W = 1, P = 4 and H = 1 to 4 back to back, or
       a velocity pass of W = 1 with a stress pass streaming in behind it. A
       row slice writes a pass's last column and keeps its new corner in the
       echo register until the row's packet builder has taken the previous
       corner. The next pass's first column is not read, and its write
       cleared ``echo_full`` although the echo had not been shown, so the
       packet builder waited for ``new_upper_pending`` for ever, the
       ingress's buffer filled and both streams stopped with STATUS BUSY.
     - A column write leaves ``echo_full`` set unless it loads the echo
       (``echo_full <= echo_full || echo_due``). The other flags that a
       column write or read reloads belong to that column, or are reloaded
       only by a read, which waits until a waiting echo has been shown.
     - Cluster testbench runs ``narrow`` (the four passes) and
       ``narrowpair`` (the pair at 36 idle gaps, drained between tries),
       which hung on the RTL before the change (8 of 9 results of pass 2,
       and 30 of 32 results of the velocity pass) and pass on this RTL. They
       run in ``tests/run_bench.sh`` and in sign-off's extra bench
       (coverage and mutants), since the design's bench list is full.

The review could not decide from the text whether ``pass_cell_interval``
holds at W above 1 with the later corner release, or whether the moved bank
write can meet a read of the same bank. The cluster testbench's ``workload``
(W = 64, 18.00) and ``geometry`` runs cover both, and every bank is read and
written in the same order and at the same addresses as before the revision.
