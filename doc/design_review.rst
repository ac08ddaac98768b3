Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. A second reading of the plan and the
requirements added cases S1 to S4, and two changes made while the
specification was written (A1, A2) were worked through the same way. The
change of the clock structure for idle power was read in the same way, from
the requirements and the specification alone, before its RTL was written
(C1 to C11). For release 1.2 the clock gates held open in reset and the
reset release stages were read the same way, from the requirements and the
specification alone, before the layout (G1 to G13). For release 1.3 the spare-cell islands, the top's core
trunk and the held-open gates of synthesis were read the same way, from the
requirements and the specification alone, before their layout was judged
(E1 to E13). For release 1.4 the FIRE_LOW change and its metal-only plan were
read the same way, from the requirements, the specification and the change
as asked, before the netlist change was judged (F1 to F12). For release 1.5
the trigger behind the input registers was read the same way, from the
requirements, the specification and the change, while its first layout was
made (H1 to H8). Each row names the test or run that covers it. The fixes are in the specification unless the row
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Complex word ``m`` stored in the slot of sum ``m`` lets load step 0 write word 256 over a sum that step 128 still needs. About 480 of 1,024 writes destroy unread sums.
     - blocking
     - Word ``m`` lives in the slot of sum ``2m`` (bank of ``2m``, address ``m[9:1]``), so a load step writes only slots it has just read.
     - Transform unit test with an assertion that no slot is written before the load pass reads it; model test of the same rule; bench run ``limits`` on the ``distinct`` record.
   * - R2
     - The cycle table exceeded its own goal, and a split pass with one read and one write per bank takes about 460 cycles.
     - serious
     - Stages 1 and 2 are folded into the load pass, and the split moves to the readout (A1). The budget is at most 2,760 cycles against 2,950.
     - ``FIGURE transform_cycles`` of the bench run ``workload``; transform unit test assertion that no bank port is used twice in a cycle.
   * - R3
     - 1,025 bins of 16 bits need 513 words, and a result buffer holds 512.
     - serious
     - Bins 0 to 1023 fill the buffer, bin 1024 is held in a register, and a result packet has 513 data words.
     - Bench run ``limits`` checks packet length and bins 0, 1 and 1024 against the model.
   * - R4
     - Shifting at most one bit per pass lets ``a = 16000(1+j)``, ``b = -a``, ``W = (1-j)/sqrt 2`` reach 45,255, which wraps.
     - serious
     - Each pass shifts 0, 1 or 2 bits from the previous pass's largest component against 11,585 and 23,170, and the load pass normalizes to 4,095.
     - Model test of the case and the thresholds; transform unit test with full-scale inputs and components at the thresholds; bench run ``fullscale``.
   * - R5
     - Packet framing in the core domain lets a core reset during a table load turn data into headers, and a fabric reset write later commands into the table.
     - blocking
     - Framing counters live in the fabric domain, and words cross with a header mark. Cut commands are dropped and reported, cut result packets are padded, a cut table is invalid.
     - Bench runs ``reset_core``, ``reset_fab``, ``reset_both``, ``reset_sweep`` and ``reset_release``.
   * - R6
     - In the remote role a window could open only on a word boundary, and the half-sample phase could not be told apart.
     - serious
     - The trigger is compared ahead of the input register, a window starts at any lane, and each shot goes to the even or odd points by the half of the interval that holds the crossing.
     - Bench run ``remote`` with crossings in every lane and both halves; model test of the half rule.
   * - R7
     - With ``res_ready`` held low, a status request stalled the decoder and a later abort was never seen.
     - serious
     - Commands are decoded without waiting on the result stream, and one status and one error reply wait in registers.
     - Bench run ``backpressure``.
   * - R8
     - Sign-off's power over the whole workload run is about half the four-transform current, so the drop limit could pass at the average and fail at full load.
     - serious
     - The power window is the four transforms, marked by ``FIGURE full_load_start_ns`` and ``FIGURE full_load_end_ns``.
     - Sign-off power and ir at both levels.
   * - R9
     - An unrotated 256x32 table in the south-west corner has its pins on the partition edge, and a rotated one makes the west column 1,788 um.
     - serious
     - The table is mirrored about the x axis (pins north) with a 30 um escape channel under bank 1.
     - Floorplan and macro-orientation check in CI.
   * - R10
     - The read-path margin is about 0.3 ns, not 0.7 ns, and an early SRAM clock costs the enables up to 1 ns of setup.
     - minor
     - Every SRAM is clocked about 0.5 ns early at both levels, and the enables come straight from flops at the pins.
     - Placed and routed slow-corner timing of every SRAM path.
   * - R11
     - The locked cell ceilings allow three times the estimates.
     - minor
     - Not adopted. The ceiling is twice each level's estimate, and the size the design aims at is set by ``BUTTERFLIES`` and reported.
     - Cell counts at first synthesis in the run records.
   * - S1
     - Half-sample interleaving was reversed in the remote role and undefined in the main role, which gives a -3 dB droop at 128 MHz and a null just off 256 MHz.
     - serious
     - A first-half crossing goes to the odd points, and ``pulse_phase = 1`` fires half a sample earlier than phase 0.
     - Model test with an analytic pulse and pure tones at 128 and 255.5 MHz; bench runs ``limits`` (``pulse`` record) and ``remote``.
   * - S2
     - A reference load or a new start while spectra wait for a result buffer corrupts results, and a twiddle load meets transform reads.
     - serious
     - From START until the last result buffer is filled, REG_WRITE, TWIDDLE_LOAD, REF_LOAD and START are consumed without effect and answered with error BUSY. ABORT and STATUS stay available.
     - Bench run ``commands``.
   * - S3
     - Overlapped passes choose their shift before the previous pass's last outputs are known, so a late peak overflows.
     - serious
     - A pass starts only after the previous pass's last write and its largest component are registered. The drain is counted in the budget.
     - Transform unit test, bit-exact against a model that takes each shift from the whole previous pass, with components at the shift thresholds; the schedule issues no read of a pass before the previous pass's last write; ``FIGURE transform_cycles``.
   * - S4
     - A core reset both holds and withdraws an offered result word.
     - serious
     - The offered word sits in a fabric-domain register reset only by ``fab_rst_n`` and stays offered until taken. Apart from words written before the reset, which can still be offered at the first two ``fab_clk`` edges after the fall, nothing new is offered until the FIFO leaves reset, and the cut packet is then padded.
     - Bench run ``reset_core`` with ``res_ready`` low across the reset.
   * - A1
     - An in-place split pass pairs four points that may share a bank, so it needs both ports, a reorder buffer and a conflict-free schedule, which no cycle-level rule in the plan gave.
     - serious
     - The split is made at readout. The readout reads ``Z[k]`` and ``Z[1024-k]`` on the two ports of the banks and the twiddle in the same cycle, one bin per cycle, so no schedule is needed and the transform loses 256 cycles.
     - Readout unit test against the model for bins 0, 1, 511, 512, 513, 1023 and 1024; bench run ``workload``.
   * - A2
     - In the remote role the window strobe reaches the channel one cycle after its first word, so a read issued after the strobe puts the first write six cycles after the top's input register, one more than the five allowed.
     - serious
     - While armed, the banks read the eight slots of window cycle 0 on both ports, so the read data of cycle 0 is registered when the samples are, and the first write is at cycle 5.
     - Average unit test that checks the write cycle of every sample; bench runs ``workload`` and ``remote``.
   * - C1
     - If OFFSET sat in the capture front end, a register write at idle would reach it at the edge after ``cfg_valid_q``, when the capture gate is closed, and OFFSET would keep its reset value.
     - serious
     - OFFSET sits in the channel controller on the ungated clock, under a gate of synthesis on ``cfg_valid_q`` and address 0. The clock structure now says so.
     - Every bench run that configures the channels at idle before a measurement and compares its results with the model's, ``workload`` first.
   * - C2
     - A unit gate whose enable drops with ``ctl_arm`` cannot see the edge at which ``ctl_arm`` falls, so a rise detector or a clear held inside the unit would stay stale and the next measurement would keep the last one's peak.
     - serious
     - The rise of ``ctl_arm``, the window, transform and readout strobes and the bank ownership are formed in the ungated controller, and each unit gate's enable includes the strobe that starts its unit. The unit gates are unchanged by this change.
     - Bench run ``limits``, which runs two measurements back to back (one shot per phase, then 256), and ``abort_restart``.
   * - C3
     - The specification said a gate's enable has a full cycle. The gating check is at the gate's clock pin, which leads its registers, and a gate near the partition's clock root would lead by most of the 1.2 to 1.7 ns insertion delay, more than the 1.95 ns input share allows.
     - serious
     - The configuration and bin gates are leaf gates beside their port registers. The budget is written out (0.25 T less uncertainty, lead and gate setup leaves about 0.8 ns for the port buffer and wire).
     - Gating checks of every new gate at the slow corner on the routed layout (run 118), and sign-off's ``slack`` check (gating) at both levels.
   * - C4
     - The specification had the top's SRAMs on the ungated tree while their pin registers sat under unit gates, so a reference load at idle or the drain of the last result packet would be lost, or a held enable would repeat an access at every idle edge.
     - serious
     - The text was wrong, not the design. The top's SRAMs and their pin registers are inside the deconvolution and result units, under those units' gates, whose enables cover reference loads and packet drains. The clock structure now says so.
     - Bench runs ``commands`` (reference load at idle) and ``backpressure`` (packets drained after the measurement ends).
   * - C5
     - "The SRAMs see a clock edge only while an access is held at their pins" is false. One read opens the shared gate for three edges, and all five SRAMs see them.
     - minor
     - Reworded. A gate for each SRAM would save SRAM power, which the targets do not count, for five more gates and enables, so it is not taken.
     - None needed.
   * - C6
     - If the read-data registers' read-done enable became a multiplexer, logic would stand between a read port and its flop, inside the 0.3 ns read budget.
     - minor
     - The specification now requires that enable to be a gate of synthesis under the memory gate, with no multiplexer, as it already was.
     - The synthesis log's count of gates that keep a multiplexer (none in the partition), and slow-corner slack of the SRAM read paths at sign-off.
   * - C7
     - While a channel is armed and no window is open, its banks are read continuously, so the memory gate stays open for the whole interval between shots.
     - minor
     - None. The pre-read keeps the first write of a window at cycle 5 (A2), and an armed channel is in the single-pair and full-load windows, not at idle.
     - Single-pair power ratio (``make power-ratios``).
   * - C8
     - The specification derived no estimate of either power ratio, and with channel mask 0001 the front ends of pairs 1 to 3 may run in a measurement.
     - minor
     - An estimate of idle is now derived in the clock structure. The pair front ends keep their gates, opened by the measurement's mask or driven pair, and are not changed here.
     - ``make power-ratios`` on the routed netlists (run 118).
   * - C9
     - A twiddle load right after ABORT could be cut if in-flight bins still own the table.
     - minor
     - Already handled: the command decoder holds every command for 17 cycles after ABORT, which covers the readout's last bins.
     - Bench run ``abort_restart``.
   * - C10
     - "Every partition port is registered next to its pin" no longer tells the whole story for ``cfg_valid`` and ``bin_req``, which also drive gate enables.
     - minor
     - The partition interface now says so.
     - None needed.
   * - C11
     - The transform's cycle table adds up to 5,195 at one butterfly, not the 5,197 in the text.
     - minor
     - The table now counts at the partition ports, from ``ctl_transform`` to ``ctl_busy`` low, with rows that add up to 2,637 and 5,199 cycles, and states how status word 1's count (5,201 at one butterfly) differs (specification, section Transform).
     - ``FIGURE transform_cycles`` of the bench run ``workload``.
   * - G1
     - A register beneath a gate of synthesis whose enable is low in reset (OFFSET under ``cfg_valid_q``, for example) sees no clock edge through the reset. In an event-driven simulation from a random start whose reset settles without an edge it keeps its start value.
     - serious
     - Synthesis gives each of its gates whose registers share one clear the test enable of the RTL's gates on that clear, ``scan_en`` OR the inverted clear, so the synthesized and the routed netlists carry the same term, from a NAND2B beside each gate (34 gates over 144 registers in each partition, 4 over 16 at the top). The 21 sample and write flags of each partition that share an enable with uncleared words keep a multiplexer instead. Release 1.2 had 38 such gates in each partition and 4 at the top closed in reset.
     - ``make check-reset-start``, the netlists of both levels from three random starts with the resets low from time zero, which fails on release 1.2's netlists and passes on those of runs 135 and 136; the equivalence of both routed netlists with the RTL; sign-off's gate simulation, equivalence, RTL and crossing checks (runs 135 and 136); ``make power-ratios`` within 2% of release 1.2 (run 136, where run 135 missed it at idle).
   * - G2
     - A side's pointers clear at once on its reset, and the other side could take the jump of that pointer through its synchronizer before it sees the reset status, and read a stale word.
     - serious
     - None needed in the design. Each side takes the other's pointer through one register more than the status (``rd_gray_seen``, ``wr_gray_seen``, cleared while the other side is not seen alive), so the status arrives no later than the jump. The specification now says so.
     - Bench runs ``reset_core``, ``reset_fab`` and ``reset_sweep``, which sweep minimum-length resets over the cycles of a command word's crossing.
   * - G3
     - A stage inside the partition would make its reset pin a synchronous input, with a recovery check at one flop and a one-flop synchronizer in the partition's crossing check.
     - moderate
     - The stages stand at the top, so the partition's pin clears every register as before, within its 40% share of the period.
     - Partition sign-off timing and crossing check; flat timing of both modes.
   * - G4
     - A strobe in the first cycle after a partition's reset pin rises is not taken, and the partition interface does not say so.
     - moderate
     - The specification now says that the port registers take a strobe from the second edge after the pin rises, and that the top's first strobe comes later.
     - Bench runs with an access in the first cycle after each reset.
   * - G5
     - With both resets released together, the extra core stage makes the fabric side usually leave reset first, and the outcome of a joint or overlapping reset is not given.
     - moderate
     - Each side's framing reacts to the other side's status as specified for a reset alone. Joint resets are tested with both release orders.
     - Bench runs ``reset_both`` and the release-order runs of this release.
   * - G6
     - Until the fabric side sees a core reset, ``cmd_ready`` stays high, so a command completed in those cycles is lost, and an error that arises before the core side sees a fabric reset is lost with the waiting reply.
     - moderate
     - The specification now bounds the window (three cycles) and says that such an error is dropped.
     - Bench reset runs in each cycle around a command's last word.
   * - G7
     - The release edges of the FIFO sides and the status synchronizers were not given, so a resent result packet could lose its header in a one-cycle skew.
     - moderate
     - The specification now lists every reset net with its clear, its release and the gates it holds open. A FIFO side stays clear while it does not see the other alive (a synchronous clear).
     - Bench run ``reset_fab`` with a result packet cut in each of its cycles.
   * - G8
     - Reset assertion reaches every gate's test enable asynchronously, so a short clock pulse can pass at assertion, and the path to the gating checks needs a bound.
     - moderate
     - None in the design. Nothing beneath a gate survives its own domain's reset. The functional constraints bound every path from the reset ports at one period, gating checks included.
     - Sign-off's timing of both modes.
   * - G9
     - Scan insertion that joins every gate's test enable to ``scan_en`` drops the reset term, and a FIFO side's derived clear could act during shift.
     - serious
     - The layout's scan step now keeps the test enable of the RTL's gates and stops on one that has none. The FIFO sides' clear on the other side's status is synchronous, so shift is safe.
     - The scan step's count (40 gates kept in the partition, 29 at the top, with the forced-open gates of G1) and its stop; ``make check-scan-channel check-scan-top``.
   * - G10
     - A random-start test of one reset alone is undefined, and the banks see random accesses while the gates are open in reset.
     - minor
     - The bench starts both resets from time zero and applies each alone later, from the state that traffic leaves. Memory contents are undefined after a reset.
     - Bench reset runs from a random start.
   * - G11
     - Release is on the third or the fourth edge after the port rises, not exactly the third.
     - minor
     - Wording corrected.
     - Bench reset sweeps over the clock phase.
   * - G12
     - The minimum length was derived from the time to see a reset, where the condition is the order of clearing and release, and the shift-path sum was off by 0.3 ns and left out the top's own tree.
     - minor
     - The derivation now gives the order (at least about 25 ns for a core reset and 21 ns for a fabric reset against 160 ns) and the corrected sum.
     - Bench runs at the minimum length; flat timing in shift mode.
   * - G13
     - Some wording lagged the change (SRAM clock edges in reset, the domain of the result FIFO's memory gate), and a block held in reset now clocks every gate.
     - minor
     - Wording corrected. The integration notes give the power while the block is held in reset.
     - None needed.

   * - E1
     - With the spares the top stands at 66% and the partition at 63.5%, against the 62% of the requirements, and the band that the spare plan leans on is defined nowhere. A top at 62% would need four more rows in the strip and a die of 7.021 mm2, over the outline.
     - moderate
     - The specification now states the band that the floorplan check holds (57 to 67%, the 62% target with five points either way) and keeps the outline, since the die cannot grow under 7 mm2. The lighter mix of the top is derived from its utilization.
     - ``make check-floorplan-channel check-floorplan-top`` on the final layouts (run 141).
   * - E2
     - The strip's sinks move to the tap of the nearest partition along the strip, so the units between pair 1 and pair 2 hang from two taps, and a path between taps carries 5% OCV on about 1.6 ns of unshared trunk, about 0.16 ns of setup pessimism at the slow corner and 0.08 ns of hold at the fast one.
     - moderate
     - None in the design. The pessimism is timed as it stands, and setup and hold at the top keep their margins with it.
     - Sign-off's slack at the top and flat timing (runs 131 and 141).
   * - E3
     - The strip is balanced against the partition's pin plus the view's insertion, which spans 0.852 to 1.379 ns. Balanced to the latest figure, the strip would arrive up to 0.53 ns after the partitions' earliest port registers and break hold at the fast corner.
     - moderate
     - None in the design. The tree builder balances against the view's arcs, and the strip's registers arrive with a mean of 2.204 ns against 2.104 ns inside the partitions at the slow corner, 0.10 ns late but not 0.53 ns. Hold at the fast corner keeps its margin, at the top and flat. The strip's lateness is one of the two limits on the mean insertion.
     - ``make clock-report``, sign-off's hold at the top and flat timing at the fast corner (run 141).
   * - E4
     - The island grid counted the escape channel above the twiddle table, whose rows take no cells, so an island landed there and legalization pushed it about 150 um into the spine.
     - minor
     - Partial blockages count as keep-outs for the grid, and the rule of 150 um is checked over every cell rather than taken from the geometry.
     - Floorplan check, spare reach (runs 132 and 141).
   * - E5
     - The trunk's stage delays assumed input slews of 0.08 ns where the stages see 0.12 to 0.14 ns, and the estimate before routing reads the trunk with the default clock wire.
     - minor
     - The expected insertion is derived again from the extracted capacitance and the slews that each stage sees, and the target is measured on routed parasitics.
     - ``make clock-report`` (runs 131 and 141).
   * - E6
     - "The trunk's cells and nets are held" would also hold the leaf's output, which the tree builder must extend to the strip's registers.
     - minor
     - Only the nets from the root to the leaves and the leaves' branch to the partition pins are held. The tree builder extends each tap below.
     - Clock-tree stage log (run 141).
   * - E7
     - An island's site and a pair stage of the trunk can fall on the same point of the strip, and the trunk is placed after the islands.
     - minor
     - The trunk's cells are legalized with the islands in place, and the floorplan check runs on the final layout.
     - Floorplan check and clock report (run 141).
   * - E8
     - With the spares the routed netlists no longer carry exactly the gates and terms of the synthesized ones, and the specification did not say how the spares stand in equivalence, crossings, scan and endpoint checks.
     - minor
     - Wording corrected to the functional gates. The spares drive nothing and their inputs are tied, so they need no entry in sign-off's configuration. The scan check and the clock report leave them out by name.
     - Sign-off's equivalence, crossing and constraint checks and ``make equivalence-channel equivalence-top`` (runs 132, 133 and 141).
   * - E9
     - The Scan heading was lost in the edit, and the scan text did not cover the held-open gates of synthesis or the spare gates, whose test enables are also tied low.
     - minor
     - Heading restored. The scan step runs before the spares are placed, so it cannot join a spare gate to ``scan_en``, and it keeps every gate whose test enable already takes ``scan_en``.
     - ``make check-scan-channel check-scan-top`` (run 141).
   * - E10
     - "Cleared by one reset" left open the registers that a reset presets and the resets that have no NAND2B of the RTL.
     - minor
     - Each held-open gate of synthesis takes a NAND2B of its own. A gate over registers without a clear, or over two clears, stops synthesis, so no case passes silently.
     - Synthesis log and ``make check-reset-start`` (runs 136 and 141).
   * - E11
     - The text of the south row named three islands where the rule gives four, and placed partition 3's pin in a gap between SRAMs.
     - minor
     - Wording corrected.
     - None needed.
   * - E12
     - The requirements say that every cell serves the function, and the spares add 2,653 cells that do not.
     - minor
     - The spares serve metal-only changes after tape-out. The specification gives that reason and their share of cells (under 2% at each level).
     - None needed.
   * - E13
     - The budget of the configuration and bin gates counts about 0.1 ns of gate setup, where the Liberty gives 0.14 to 0.21 ns at the slow corner, which leaves about 0.7 ns and not 0.8 ns.
     - minor
     - Figure corrected. The gating checks keep their margin (``u_gate_config`` at +5.5 ns or more).
     - ``make clock-report`` (run 141).
   * - F1
     - With FIRE_LOW at 1 and the driver enabled, a core reset clears FIRE_LOW and drops all four pins to the active level within the clear's delay, and keeps them there until software writes the bit again. At power-up the pins can show either level. Software cannot react to an asynchronous reset in time.
     - serious
     - The reset value of 0 is kept, as asked. The specification adds the power-up case and requires the board to gate the driver's enable in hardware with ``core_rst_n``, power-good and the test mode, and to enable it only after software has read FIRE_LOW back as 1. The latest delay from ``core_rst_n`` to ``pulse_fire`` is 4.9 ns at the slow corner and 2.0 ns at the fast one (run 151's layout), where the earliest was not timed.
     - Bench runs with a core reset at FIRE_LOW = 1 (Verification, section FIRE_LOW). ``make reset-to-fire`` on release 1.5's top (run 157): over the four bits, earliest 4.710 ns and latest 6.419 ns at the slow corner, 1.750 ns and 2.323 ns at the fast one. Release 1.3's top gave 3.824 to 4.562 ns and 1.437 to 1.713 ns (run 161).
   * - F2
     - The inversion adds gates and wire between each fire flop and its pin, so the 3.1 ns output budget and the skew between the four bits were not derived.
     - minor
     - The fire flops already stood about 300 um from the output buffers. Bits 0 and 1 keep the flop's net and wire and put the exclusive OR and a spare buffer after the output buffer. Bits 2 and 3 put it in the island on the way to the output buffer. Sign-off's output slack of the four bits falls from 2.79 to 3.07 ns in release 1.3 to 2.20 to 2.51 ns at the slow corner, so the bits now leave up to 0.31 ns apart, against 0.28 ns before.
     - Sign-off's timing of the changed top and ``make check-fire-low-slack`` (runs 151 and 153).
   * - F3
     - The fanout of FIRE_LOW depends on which multiplexer pin it takes, which the plan did not name. With the fire bit on S, FIRE_LOW would need nine loads.
     - minor
     - Every pin is named in the specification. FIRE_LOW takes S. One buffer drives the six inputs of the exclusive ORs and another the status gate, so FIRE_LOW's own net has three loads.
     - The change file, the stage's net report and sign-off's fanout check (runs 151 and 153).
   * - F4
     - A clock leaf under a gate that stays closed in reset would leave FIRE_LOW unknown after a reset from a random start.
     - minor
     - The leaf belongs to the decoder's RTL gate ``u_cmd_decode.u_clock_gate``, whose test enable holds it open in reset, the same gate as the other CONTROL fields.
     - ``make check-reset-start`` on the changed netlist (runs 151 and 153).
   * - F5
     - The equivalence could pass without proving FIRE_LOW, because the spare flop keeps its spare name and uses its scan multiplexer as the enable.
     - minor
     - Sign-off compares the changed netlist with the patched synthesis, and the top's own equivalence job compares it with the patched RTL with free registers and the scan inputs at 0. A change file with the flop's scan enable and scan data swapped fails that job as not equivalent.
     - Sign-off's equivalence, ``make equivalence-fire-low`` and ``make check-fire-low-cases`` (runs 151 and 153).
   * - F6
     - The taps on the write enable, on payload bit 3 and on the clock leaf were not named, and the new paths from FIRE_LOW to the pins and the reply register had no budget.
     - minor
     - Every tap is named with its loads before the change. The new paths are timed as single-cycle paths with no exception.
     - Sign-off's timing in both modes and ``make check-fire-low-slack`` (runs 151 and 153).
   * - F7
     - The edge at which FIRE_LOW changes cannot be seen at the pins, and a host that sends START right after the write may fire before it has read the bit back.
     - minor
     - The specification bounds the change by the next decoded command and gives the host's order: write, STATUS, enable the driver, START.
     - Bench runs of a write followed by STATUS and by START (Verification, section FIRE_LOW).
   * - F8
     - Host code of release 1.3 that writes CONTROL with bit 3 at 0 drops all four pins of an active-low board at once.
     - serious
     - The specification says what bit 3 was in release 1.3 and requires every write on such a board to keep bit 3 at 1, with the driver disabled before a write that clears it.
     - Bench run of a write from 1 to 0 with all four pins changing in one cycle (Verification, section FIRE_LOW).
   * - F9
     - In ``shift`` mode the pins now carry scan data inverted by a register that may load from the shifting decoder, so patterns that compare the pins would miss.
     - minor
     - ``pulse_fire`` is not compared by the test patterns in ``shift`` mode. The chains keep their lengths and order.
     - ``make check-scan-top`` on the changed netlist (runs 151 and 153).
   * - F10
     - The spare-cell section still said that the spares serve no function and stand outside the chains and trees, and checks that find spares by name would count the used ones.
     - minor
     - The specification lists the 16 used spares and says which checks still take them for spares.
     - None needed.
   * - F11
     - A fabric reset in the middle of a REG_WRITE of CONTROL leaves open whether FIRE_LOW changed.
     - minor
     - The write took effect if its payload word reached the core side before the reset, and the host reads STATUS after a fabric reset.
     - Bench run of a fabric reset alone with FIRE_LOW kept (Verification, section Release 1.4 testbench). ``make check-fabric-reset-write``: a minimum-length fabric reset after each fabric edge from before the header to five cycles after the payload word, at 25 core phases and in both directions, 900 cases, each as the rule decides, with the payload word at the core side three core edges after its take (Verification, section Fabric reset across a CONTROL write, run 162).
   * - F12
     - The top ports table called ``pulse_fire`` one-hot, which it is not at FIRE_LOW = 1.
     - minor
     - Wording corrected.
     - None needed.
   * - H1
     - The trigger's budget ended at the register arrival, although the worst endpoint is the far partition's window gate, whose clock pin leads its registers by 0.4 to 0.8 ns. The route from pair 0 to partition 3 is about 3.1 mm, against 0.8 ns of wire in the budget, and the loaded term and clock OCV were left out. Its +2.73 ns came to about +1.2 to +1.6 ns.
     - minor
     - The budget now ends at that gate, with its lead, 0.17 ns of OCV, 1.95 ns of wire and the loaded term, for +1.46 ns.
     - Sign-off's timing of the routed top: +0.845 ns at the worst window gate, +0.777 ns at the sequencer's state, both from the pair select register, and +0.931 ns on the worst path from a front end (run 156).
   * - H2
     - The half decision's 1.60 ns was presented as a figure of release 1.4's layout, whose comparators took about 2.7 ns from the pin to the flag. At that speed the budget's slack falls to about 0.1 ns.
     - minor
     - The plan gives 1.70 ns as a target for synthesis, which must build a log-depth comparison, and says that release 1.4's took about 2.7 ns.
     - Sign-off's timing of the routed top (run 156).
   * - H3
     - The plan gave the front-end gate's enable two ways ("mask or driven pair", and "a measurement is active"), and whether an open pair's comparisons switch in the single-pair window depends on which.
     - minor
     - One enable in the gate table: mask bit ``i``, or the remote role with ``i`` the driven pair, from the cycle after START until the drain ends. The comparisons of an open pair that is not selected keep switching, so their flags stay release 1.4's.
     - ``make power-ratios`` on the routed top, whose single-pair window runs the main role (run 156). The remote role's single-pair power was not run.
   * - H4
     - The plan did not say in which cycle after START a pair's gate first opens, so whether the first word read pairs its lane 0 with a lane 3 of the previous measurement was left open.
     - minor
     - The plan states that START decoded in cycle 0 opens the gates for edge 2, and that the sequencer listens from cycle 4 to the third word loaded, whose lane 0 pairs with the second word's lane 3. Release 1.4 behaves the same.
     - ``make check-trigger-release14`` proves the flags equal to release 1.4's in every cycle after a reset. The locked bench runs the remote role. No run drives a stale lane 3 across START.
   * - H5
     - The plan put FIRE_LOW on a scan chain in one place and off every chain in two others, and gave no chain lengths against the limit of 1,200 flops.
     - minor
     - The ``shift`` row and the spare-cell paragraph are corrected for release 1.5.
     - ``make check-scan-top``: scan shift through every chain of the routed top, with the chain lengths it reports (run 156).
   * - H6
     - The plan's "about +0.2 ns" for the comparisons added to the old decision could not be reproduced from its own figures, which give -0.1 to +0.1 ns.
     - note
     - Figure corrected.
     - None needed.
   * - H7
     - "Every flag equal in every cycle" holds for the eight flags that the sequencer reads, not for the lane-3 flag, which loads one word later than release 1.4's. The mapping of release 1.4's nine registers was not written down.
     - note
     - The plan lists the nine registers, their mapping and the proof.
     - ``make check-trigger-release14``: a sequential comparison of both front ends from reset with free words and thresholds on every edge, and a faulty copy that fails.
   * - H8
     - While a pair's clock is gated low, the master latch of every word flop stays transparent, so converter activity still switches inside the 192 flops. Liberty books it as data-pin power, so the claim holds in the power report's terms.
     - note
     - None needed. The power notes give the figure with the data pins as a group of their own.
     - ``make power-idle-inputs`` on the routed top (run 156).
