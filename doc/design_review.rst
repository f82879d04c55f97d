Design review
=============

The plan was reviewed against the customer's requirements before design work
started, and read again against them while the layout was under way (R12 to
R15); R16 and R17 came from runs of the layout. Each finding below was shown with a concrete failing case, and the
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
       the pass's last material read. An out-of-range index selects the zero
       row and sets ``STATUS.INDEX_ERROR``, in the model too.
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
     - The commit is acknowledged at once and written after the running
       pass's last material read. While it is pending, staging and commit
       writes are acknowledged at once without effect and set
       ``STATUS.WRITE_DROPPED``, and reads are served (Interface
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

A smaller point was also fixed: the velocity pass needs exactly 54 additions
only if each stress component uses its own pairing of diagonals, which the
interface specification gives.
