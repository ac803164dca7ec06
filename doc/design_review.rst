Design review
=============

The block's design was reviewed against the requirements by working concrete cases through it:
traffic, errors and resets, and the area, timing and power budgets. Each row below is one failing
case that the review could show, with its fix in the design and the run that covers it. Rows R1 to
R14 come from the review of the first plan. Rows S1 to S6 come from a second reading of the
plan against the requirements. They were found by reading alone, and their fixes changed the
stream and crossing rules. Rows P1 to P5 come from the review of the power recovery plan that led
to release 1.1's clock gates, rows E1 to E9 from the review of the spare cell and change plan
of releases 1.2 and 1.2.1, rows G1 to G14 from the review of the 143 MHz speed grade plan of
release 1.3, and rows A1 to A5 from the review of the area recovery plan of release 1.4, which
reads two lines a bank instead of three. That review found no serious fault. Rows V1 to V8 are
the weaknesses that the verification notes of release 1.4 listed, closed by the bench and checks
of release 1.4.1, which keeps the RTL and the layout.

Bench runs are named by their plusargs (``test=workload`` and so on), and each covers its cases
once it passes. Layout and gate-level results are from the whole sign-off run vfb-3 (commit
c550bc0), whose record is in runs/. Rows G1 to G14 name the runs of release 1.3: the trial at
7.0 ns (grade-trial), the whole sign-off runs of both configurations on one layout (rec4) and the
kit's extra and density rules on its GDS. Rows A1 to A5 name the runs and checks of release 1.4:
the breakdown of release 1.3's synthesized area (area-1), the synthesis and placement trial at
7.0 ns (area-trial), the whole sign-off runs of both configurations on the new layout (rec5), the
release run (release-1.4), the bank's assertions on every RTL run of the bench, and the own check
``make check-side-sign``, which counts in every bench run the changes of the sign of c between
consecutive sweeps of each bank. Rows V1 to V8 name the runs of release 1.4.1 on commit 53681b4:
the sign-off's function checks (fn-141), the own checks check-side-sign (side-141) and
check-bench-four-state (4s-141), the planted faults (gf-141), and the release run
(release-1.4.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - In back-to-back traffic the first beat of the next sweep, and with registered TUSER and
       TREADY the one after it, is accepted before its azimuth is compared. Recomputing the
       geometry then would break the fixed latency, and the window would still hold the wrong
       lines.
     - Serious, wrong records or a broken latency
     - Consecutive azimuths are required. Only the first sweep of a train waits with video_tready
       low and reads the azimuth of the waiting beat. A later mismatch is an azimuth error (S2).
     - ``test=framing``, ``test=workload``
   * - R2
     - A core reset at cell 300 makes the next beat count as cell 0. Every later azimuth still
       matches, so all later records are 301 cells off for good.
     - Serious, silent and lasting
     - TLAST is checked on every beat. After a core reset or a TLAST mismatch the sequencer
       discards up to the next TLAST and starts a new train, and the prior stream restarts on
       request (S1).
     - ``test=reset_core``, ``test=framing``
   * - R3
     - The next sweep's geometry is computed about 35 cycles before the boundary, so a
       displacement write near the end of a sweep lands in another sweep than a gain write, and
       with the asynchronous ring clock the sweep varies from run to run.
     - Serious, results not repeatable
     - Writes go to a pending set that COMMIT marks. The set is copied at a copy point, and
       displacements and gain change together on a sweep boundary, with a stated window in which
       either sweep is allowed.
     - ``test=commit``
   * - R4
     - At short range a cross-range speed of 8 cells per scan clamps a whole sweep, so the edges of
       the clamp are common. An angular shift of −1 line seems to need line a + 2, which is still
       loading, or a weight of 64. It needs neither: the pair (a + 1, a + 2) with weight 0 needs no
       sample of line a + 2, so a 6-bit weight reaches the edge, and line a + 1 is the line that the
       side role reads when c is zero or below. A clamp short of the edge gives wrong records there.
     - Serious, wrong records in normal use
     - The shift is clamped to −64 to 64 (−1 to +1 line), and pa = 64 takes line a + 1 alone.
     - ``test=edges``; ``test=clamp_edges`` in the golden,edges run; the model's own tests of the
       clamp
   * - R5
     - The ring could not refuse a write. A table write sent during a core reset is lost with
       nothing to show it, and a frame that starts just after a ring reset can be decoded shifted.
     - Serious, lost or false writes unseen
     - Every frame carries an acknowledge bit that is set only when the write is taken. None is
       given during a ring reset and its tail, from the third clk_ring edge of a core reset to the
       end of its tail, or while a write is crossing. A write taken in the first two clk_ring
       cycles of a core reset is performed after it. The node acts only on frames whose first byte
       it saw after the release.
     - ``test=ring``, ``test=reset_core``, ``test=reset_ring``
   * - R6
     - Eight turned banks with 100 µm strips and a 440 µm west region need 2,771 µm against a core
       of 2,710 µm, before halos. Widening the core misses 62% utilization.
     - Serious, the floorplan does not fit
     - Banks mirrored in pairs around a shared 150 µm strip and tables stacked in a 300 µm west
       region give a row of 2,491 µm. The width equation and the least cell area for it are in the
       design specification, Floorplan.
     - the floorplan check on the placed and final databases: every macro inside the core in its
       planned orientation, 83 items pass (vfb-3)
   * - R7
     - Gating a lane's clock while no cell is in flight also stops the line-buffer and parameter
       loads during the wait at a train start.
     - Minor, every train start shows it at once
     - The lane's enable also covers those loads.
     - ``test=reset_core`` and ``test=reset_both`` on the synthesized and the final netlist with
       the clock gates in place, from three random starts and all ones (sign-off gatesim, vfb-3)
   * - R8
     - The latency count started lane work before the far lanes had the beat, so the true latency
       was larger than stated.
     - Minor, still inside the bound
     - The broadcast stages are counted. The latency is 14 cycles, stages S0 to S13.
     - every bench run, which prints the latency and fails if it is not constant or over 16
   * - R9
     - No rule chose between equal maxima, and ties are normal, for example while every prior is
       zero.
     - Minor, only the index is affected
     - The lowest hypothesis index wins.
     - ``test=edges``
   * - R10
     - Soft blockages over the strips push the read-capture registers away from the DOUT pins and
       use up most of the 0.5 ns left on the read path.
     - Minor, a layout setting
     - Blockages go only in the back-to-back gaps, and the strip registers are placed by region.
     - placed and routed timing: the read-capture paths are the worst setup paths of the routed
       design, +0.505 ns in the flow, and the sign-off's setup slack is +0.353 ns (vfb-3)
   * - R11
     - 64 of the 68 VDD! shapes of a turned bank lie in a 38.8 µm band along its pin side. A regular
       TopMetal1 pitch missed that band on three banks in a worked example.
     - Minor, found by the grid check
     - A macro grid puts one VDD and one VSS strap over the band of every SRAM.
     - sign-off grid check (every SRAM supply pin reached) and the drop at each SRAM from its
       voltage files: at most 0.78 mV (0.065%) at bank 4 (vfb-3)
   * - R12
     - The SRAM input setup and hold were understated. The slow Liberty asks for up to 0.97 ns of
       setup and 1.38 ns of hold at its largest slews.
     - Minor, a timing margin
     - The clock slew at the SRAM clock pins is kept under 0.2 ns, and hold repair keeps a margin.
     - setup at slow and hold at fast on every SRAM pin within the sign-off's slack (hold +0.047 ns
       worst of the design); clock slew at the SRAM clock pins at most 0.057 ns (own clock-slew
       check, vfb-3)
   * - R13
     - A reset edge inside an SRAM input's hold window can corrupt a stored word.
     - Minor, needs a reset during a write
     - The SRAM address and data registers have no reset, and the enables are cleared by a
       synchronized copy of the reset (see S5).
     - ``test=reset_core``, reset during a table write
   * - R14
     - Port budgets count from the mean clock arrival, and the detection registers sit in the
       corner farthest from the clock pin.
     - Minor, a layout check
     - Port registers must stay within the specification's skew bound of the mean.
     - sign-off clock check on port registers: 0.179 ns against 0.5 ns (vfb-3)
   * - S1
     - After a framing error or a core reset the prior window can restart on the wrong line for
       good, because the block has no way to ask the map store to go back.
     - Serious, silent and lasting
     - The block requests a restart with the wanted line (prior_restart, prior_restart_line). The
       map store marks the first beat with prior_tuser, and the loader discards only until that
       mark.
     - ``test=framing``, ``test=reset_core``, ``test=prior_error``
   * - S2
     - A skipped sweep leaves every later sweep one line off, with no further error.
     - Serious, silent and lasting
     - An azimuth mismatch drops the sweep and starts a new train, with the prior stream requested
       at the next sweep's azimuth minus one.
     - ``test=framing``
   * - S3
     - Writes after a commit can change the committed set before it is copied.
     - Serious, a set that was never committed is used
     - Writes to DISP, GAIN and COMMIT are refused while a committed set waits.
     - ``test=commit``
   * - S4
     - With TLAST and TREADY both registered, the block accepts one beat too many when a train
       restarts after a TLAST.
     - Minor, one beat at a train start, seen at once by the bench
     - The D input of the video_tready register sees video_tvalid and video_tlast at the pins.
     - ``test=framing``, ``test=reset_core``
   * - S5
     - The asynchronous reset of an SRAM enable can cut an access short inside the macro's hold
       window.
     - Serious, a stored word can be corrupted
     - The SRAM control registers have no asynchronous reset. They are cleared through D by a copy
       of the reset that is synchronized on both edges.
     - ``test=reset_core`` with a reset during a table write, on the RTL and on both netlists (vfb-3).
       The asynchronous reset's timing against the SRAM hold window is not checked by static timing,
       because the control registers have no asynchronous reset to time
   * - S6
     - A ring reset alone can create a false register write when a toggle request and the reset's
       copy arrive apart.
     - Minor, needs a ring reset in one cycle of a transfer
     - The crossing is a four-phase level handshake, so a reset only lowers the request. The held
       address and data have no reset.
     - ``test=reset_ring``, a reset in each cycle of a transfer
   * - P1
     - A role gate opens for a push into one entry while the other entries of the role must hold.
       Without their hold selects the head loses its word about once every eight cycles per role.
       The same holds for a lane's two parameter sets and the eight displacement registers.
     - Serious, wrong records
     - A register keeps its hold select unless its own load equals its gate's enable, and register
       sets with different loads have gates of their own (specification, Clock gating).
     - The locked bench on the RTL and the final netlist. The planted fault bank_entry_hold (role 1
       entry 0 takes entry 1 when the gate opens) fails all twelve runs (make gate-faults)
   * - P2
     - A parameter gate enabled on the parameter load alone misses the flush of a train restart,
       so the valid flag of a set stays up and the roles can arm with the old k.
     - Serious, wrong records after a restart
     - Every enable is the OR of every condition under which a register of its group changes, and
       the specification lists every term. The bank parameter gates take the flush.
     - Planted fault bank_param_flush: reset_both and ring fail on the RTL's set_kept assertion,
       and the bench's own checks pass in every run, framing and random included. This is a
       listed weakness of the bench (verification notes, Clock gating)
   * - P3
     - A gate on the reciprocal queue enabled by the read valid would lose a table write's
       correction of a queued entry.
     - Serious, cells use an old reciprocal
     - The reciprocal queue stays on the free clock.
     - ``test=table_traffic`` on the RTL and the final netlist
   * - P4
     - The plan's power reserve was thinner than it said, and the queue saving was a ceiling that
       needed the queues' power to be at least 83% clock power.
     - Minor, the target could be missed
     - The breakdown of release 1.0.1 decided the approach before the RTL changed: the queues'
       power is clock power within the estimate, so per-role gates came first.
     - Run power-1 (breakdown), and the sign-off power figure with 52 mW as a goal
   * - P5
     - A floor of 32 flip-flops per gate contradicted the gate's own cost and left the parameter
       sets (27 and 29 flip-flops) without the gates that P1 needs.
     - Minor
     - The floor is 8 flip-flops, the size of the gain register.
     - The gate list in the specification against the breakdown's table
   * - E1
     - The change's sign-off configuration would set the design, layout files and constant outputs
       a second time over the common settings, which the sign-off command refuses, and its
       constant entry for det_tdata[11] would match nothing.
     - Serious, no sign-off of the change
     - These settings stand in ``signoff/vfb.base.toml`` for the base's configurations, and the
       change's configuration names its own, with det_tdata[12] to [15] as constants.
     - The change's whole sign-off read without a configuration error (run eco1-rec)
   * - E2
     - The own scan and floorplan checks count every scan flip-flop and fail on a spare that is on
       no chain, and the chain balance rule fails where the flag lands on a longer chain.
     - Serious, the own checks fail on the base
     - Both checks leave the spares out by name and count a stitched spare like a register copy.
     - The own checks on the base (rec3, release-1.2) and on the change (eco-checks); make
       spare-probes, where both fail on an unstitched flip-flop that is no spare
   * - E3
     - A register driving a switching port's net directly fails the sign-off's port buffer rule,
       and the constant outputs had no port buffers of their own.
     - Serious, the change fails the electrical check
     - Every output has a buffer in the base, the constant ones behind ties of their own. The
       change moves only the buffer's input from its tie to the flag register.
     - The structure and electrical checks of the change's sign-off (run eco1-rec)
   * - E4
     - The frozen check cannot read the layout tool's database as its start.
     - Serious, no frozen check
     - The start is the rebuilt base's final DEF, copied to a folder of its own.
     - The frozen check of the change's sign-off, with its figures
   * - E5
     - Without a committed GDS, and with dates in every GDS written, the rebuilt base could not be
       compared with release 1.2's.
     - Serious, the change could start from another base
     - The GDS is written without timestamps, and ``runs/base-1.2.digest`` holds the hash of the
       instances and of each base layer. make stops before the change when they differ.
     - release-1.2 (digest matched in a clean clone) and digest-probe (one cell moved: stopped)
   * - E6
     - The spare budget left out the ties, so a group and the total were understated.
     - Minor
     - The specification derives the group of 18 cells and 223.2 µm² and the grid's 166 groups.
     - The spare count and area in rec3
   * - E7
     - The equivalence checker pairs registers by name, and a spare keeps its own.
     - Minor, an equivalence run could fail
     - The change renames the flip-flop to the patched RTL's register name. The frozen check pairs
       cells by name as well, so the rename reads there as one cell added and one removed, with
       no cell moved and the base layers unchanged.
     - make eco-equiv and the change's equiv check
   * - E8
     - The bench already has twelve runs, the most that the sign-off takes.
     - Minor
     - The maxima of 255, 254 and 0 go into the golden run, as a third golden train.
     - The three planted faults of the change, each caught by the golden run
   * - E9
     - The change would read the sign-off's parasitics, which every sign-off run deletes.
     - Minor
     - The change reads the flow's own final parasitics.
     - The change rebuilt from a clean clone in release-1.2.1
   * - G1
     - With ideal clocks a bank read takes about 6.45 ns at the slow corner at our pins' clock slew
       and load (6.31 to 6.73 ns over the tables), about 7.0 ns with the 5% derate and the
       uncertainty, so it misses 7.0 ns before the capture register's setup, with no logic on it.
       Synthesis then relaxes the whole clock to that path, and placed timing cannot come near the
       period.
     - Serious, the grade cannot be timed before the tree
     - The functional constraints put a clock latency of −1.05 ns on the nine offset A_CLK pins
       while clocks are ideal, and the synthesis log is read for a relaxed clock.
     - Run grade-trial: synthesis meets 7.0 ns with 0.18 ns to spare and no relaxed clock
       (without the latency it misses by 0.02 ns at the reciprocal table's A_DOUT); placed at
       7.0 ns, worst +0.054 ns and no failing endpoint (without it, 544 SRAM read endpoints fail,
       worst −0.497 ns)
   * - G2
     - The core follows the synthesized cell area at 62% and 3:2, and the die limit of
       4,900,000 µm² leaves about 2.5% of growth. A growth of 5% gives a die of about
       4,964,000 µm², and the hold cells that the offset removes give no credit, because they come
       after the outline.
     - Serious, the die limit fails
     - Synthesis at 7.0 ns sizes only what its paths need, and the trial reads the synthesized area
       before anything is placed (specification, Floorplan).
     - Run grade-trial: 1,614,527 µm², 0.02% over release 1.2, core 2,669.76 by 1,780.38 µm; the
       die_area_um2 goal of both sign-off runs (rec4)
   * - G3
     - The tree is built to a skew bound of 0.2 ns over every sink, the SRAM clock pins among them,
       and the builder takes no pin latency as a target, so Δ stays under 0.2 ns and the reads
       miss by about 0.3 ns. Delaying the registers instead moves the skew onto their other paths.
     - Serious, the grade cannot close
     - After the tree each offset A_CLK moves onto a cell of its own beside the pin, driven from an
       earlier net of the same branch within the fanout of 8 (``flow/clock_offset.tcl``).
     - ``make check-sram-offset`` on the final layout, each macro at three corners in both modes:
       1.108 to 1.184 ns at slow and 0.455 to 0.506 ns at fast; the check fails on release 1.2's
       layout (0.016 to 0.131 ns at slow). ``make sram-offset-cts`` after the tree, on the
       placement estimate: 1.175 to 1.254 ns and 0.491 to 0.575 ns, four macros above 1.2 ns,
       since the tree aims high by what routing takes off (listed open)
   * - G4
     - The offset window was drawn from the address pins alone. The enables need up to 0.97 ns of
       setup and A_DIN about 1.05 ns of hold at the slow corner, and tree delays at the slow corner
       are more than twice those at the fast, so a floor of 0.6 ns at the slow corner leaves A_DIN
       about 0.2 ns short of hold and keeps its hold cells.
     - Serious, hold cells stay at every data input
     - The window is derived from every input pin's tables: 0.9 to 1.2 ns at the slow corner and
       at least 0.42 ns at the fast (specification, SRAM clock offset).
     - The offset check, and the hold cells at SRAM inputs that it counts: 65 on release 1.3's
       layout against 1,647 on release 1.2's
   * - G5
     - Without fill the global minimums of Metal1 to Metal5 and TopMetal1 fail on the block (run
       density-2), and TopMetal2's 25% needs shapes on a layer that the block leaves to the chip.
     - Serious, no density run can pass on the block
     - The density deck runs on the released GDS as a record, and the integration notes hand its
       figures to the chip's fill. The kit's extra DRC rules must be clean.
     - Runs drc-extra-1.3 and density-1.3 on release 1.3's GDS, and the integration notes, Fill and
       density
   * - G6
     - Every macro was taken to be read every cycle. A bank is accessed on four of eight cycles and
       the reciprocal table on every second, so a two-cycle access is possible.
     - Minor, a wrong statement
     - Not taken, because it changes the pipeline that the locked bench holds at 14 cycles.
     - Every bench run, which fails on a latency other than 14
   * - G7
     - All ten macros were to get an offset. The sine/cosine table keeps about 1.1 ns at 7.0 ns
       without one and is clocked from the geometry unit's gate.
     - Minor
     - Nine macros get the offset.
     - The offset check, which reports the sine/cosine table without judging it, and the
       sign-off's setup at 7.0 ns (rec4)
   * - G8
     - The 256-word table's A_DOUT changes from 1.84 ns after A_CLK at the fast corner, not 1.9 ns.
     - Minor, the capture hold stays safe
     - The specification gives 1.84 ns.
     - Hold at the fast corner in the sign-off (rec4)
   * - G9
     - video_tready's next value reads video_tvalid and video_tlast at their pins, so that input
       path has logic and loses 1.0 ns like the rest.
     - Minor
     - Placement and sizing, since the locked bench holds its acceptance of beats.
     - The port class of the placed timing in run grade-trial, and the sign-off's port budgets
   * - G10
     - The modes stood in the common settings, which both configurations include and neither can
       override, so no configuration could set its own period.
     - Minor, no sign-off at a second period
     - Each configuration names its modes with ``CLK_PERIOD``.
     - Both configurations read without a configuration error (rec4)
   * - G11
     - det_tdata[11] was listed as a constant output, and after the fold it is driven.
     - Minor, the structure check fails
     - The base allows det_tdata[12] to [15] only.
     - The structure check of both sign-off runs (rec4)
   * - G12
     - The shift constraints held the crossing bounds at 8.0 ns and called that the functional
       period, which it no longer is at the grade.
     - Minor
     - The shift crossing bounds take the period in force, as the functional ones and the reset
       bound already did.
     - The sdc and slack checks of both configurations in both modes (rec4)
   * - G13
     - The lane slack of 0.75 ns was quoted for release 1.2, but it comes from release 1.0's
       closure record.
     - Minor, a wrong source
     - The trial measures every class again at 7.0 ns.
     - The placed classes of run grade-trial
   * - G14
     - Retiming by the synthesis tool would break the equivalence check's register matching.
     - Minor
     - Retiming, where needed, is done in the RTL within a stage's cycle. None was needed.
     - ``make equiv`` on release 1.3's final netlist, and the sign-off's rtl and equiv checks
       (rec4)
   * - A1
     - The area basis took the scan flip-flop (63.5 µm²), but synthesis maps every register to
       sg13g2_dfrbpq_1 (48.99 µm²) and the scan flip-flops come after the floorplan, which follows
       the synthesized area. The flip-flop share of the saving is about 150,500 µm², not
       195,100 µm².
     - Minor, the target rested on the wrong basis
     - The target is stated on the synthesized area. A die of at most 4,500,000 µm² allows at most
       about 1,409,000 µm² of synthesized cells, a saving of at least 205,500 µm² (12.7%) against
       an estimate of about 246,000 µm² with the entry selects and the sample registers.
     - Run area-1 (breakdown by unit and register group), the synthesized area of area-trial, and
       the die_area_um2 goal of both sign-off runs (rec5)
   * - A2
     - A release report taken as the lower of both roles falls. In a bank with k = 0, c ≤ 0 in
       sweep S and c > 0 in S + 1, it reads {S, 124} near the end of S and drops to {S, 0} when the
       side role arms for S + 1 on line S, while the top's delayed copies hold {S, 124} for up to
       three edges. It stays safe only because line S + 4 waits for sweep S + 1, about seven edges
       later.
     - Minor, safe by timing alone
     - The side role alone gives the release: {σ − 1, word} armed with c > 0, {σ, 0} armed with
       c ≤ 0 and {σ − 1, 0} waiting, which never falls (core microarchitecture, Progress reports).
       While σ is the latest started sweep only line σ − 1 can be overwritten, and its only reader
       left is sweep σ's side role when c > 0.
     - The assertions write_after_fetch and release_monotone on every RTL run of the bench, and
       ``make check-side-sign``, which must find a sign change of c in every bank
   * - A3
     - The plan asked for the same behaviour cycle for cycle, but also let stall timing change.
       With k = 0 and c > 0 in every bank for sweep 2 and a 200-cycle gap in the prior stream at
       the start of line 3, release 1.3 holds sweep 2's first beat until line 3 arrives, while
       release 1.4 reads no word of line 3 and takes the beat about 200 cycles earlier.
     - Minor, a goal that cannot be met
     - The goal is the same records and detections for the same accepted beats, at latency 14.
       The interface specification, Prior stream, states that a line may be released earlier and
       that stalls can only become fewer.
     - Every run of the locked bench, which times records from acceptance, on the RTL and on the
       final netlist (rec5, release-1.4)
   * - A4
     - The planted gate faults apply with no fuzz, so any edit of the bank breaks their patches,
       and the two faults of role 2 lose their target.
     - Minor, the planted-fault run breaks
     - The bank's patches are made again against the new bank, with four role faults (pop and push
       of each role) in place of six, and the other bank faults carried over.
     - ``make gate-faults`` (run gate-faults-a2): 42 of 45 faults caught, the four role faults and both
       release faults among them
   * - A5
     - The plan expected the sample selects to get shorter. The lane still picks its pair by la at
       S5 and the bank its samples at S4, so only the port rotation gets shorter, and the bank
       queues were the closest class at placement at 7.0 ns (+0.054 ns).
     - Minor, a wrong statement
     - No timing gain is counted for the selects, and the trial sorts the failing endpoints by
       class.
     - The placed classes of area-trial at 7.0 ns, and the sign-off's setup at 7.0 ns (rec5)
   * - V1
     - A fault that pushes a stale side word after a flush one or two cycles after a side fetch
       (surviving mutant 99) passed every run, because no run restarted a train while a side role
       was fetching.
     - Minor, a fault no run could see
     - restart_side ends 20 trains at every cell position modulo 16 with the side role fetching a
       late line, so the flush falls at every distance from a side fetch. check-side-sign counts
       these flushes per bank and asserts that every side push has its fetch.
     - commit,restart_side fails on ``bank_side_stale_push`` with 800 wrong records (gf-141); every
       bank sees both distances (side-141); mutants of fn-141
   * - V2
     - A release report about one word early, as from the centre role by the side role's rule,
       passed every check, because eight clk edges lie between a report and the write it allows.
     - Minor, a fault no check could see
     - The release check asserts at the report that no reported word is one that the side role
       still has to read, with no margin (core microarchitecture, Progress reports). prior_ahead
       runs the prior stream at full speed against a slowed video.
     - ``release_covers_reads`` fires in 11 of 12 runs on ``bank_release_centre`` (gf-141) and in
       none on the RTL (side-141)
   * - V3
     - The flush term of the bank's tag 1 parameter gate was caught only by the RTL's set_kept
       assertion, so a netlist with that fault would pass.
     - Minor, a fault seen only by an assertion
     - azimuth_restart ends trains with an azimuth error at the first beat of the second sweep and
       restarts 64 to 512 lines away, where k/8 changes in every bank.
     - ``bank_param1_flush`` fails at the ports in azimuth_restart, restart_side and ring (gf-141)
   * - V4
     - reset_both, framing, prior_error and ring saw no change of sign of c, so the two read roles
       were not tried across a sign change together with resets, framing errors and ring traffic.
     - Minor, a gap in the stimulus
     - Those tests draw displacements that turn c in every bank both ways next to their events, and
       check-side-sign requires a change in every bank in each of their runs.
     - check-side-sign (side-141): 2 to 16 changes per bank in each of those runs
   * - V5
     - reset_crossing ran clk_ring at 40 ns, so each reset offset met clk at one phase.
     - Minor, a gap in the stimulus
     - clk_ring at 40.3 ns in reset_crossing, three trials per offset at distinct eighths of the clk
       cycle, and a phase count per offset that fails below three.
     - reset_crossing in fn-141: 55 offsets with three phases and 6 with four; fails at 40 ns
   * - V6
     - The four-state netlist runs had no check inside the netlist, so an unknown was seen only
       where it reached a port.
     - Minor, a gap in the checks
     - A query of the netlist finds every register and clock gate, and a bound check holds each one
       known from its domain's reset end, or from its first load for those that the design
       specification lists without a defined value.
     - check-bench-four-state (4s-141): 2,722 bits from the reset end and 11,263 from their first
       load, 0 unknown; fails on netlists with one reset cut
   * - V7
     - The interface left open when a cell reads its reciprocal entry and the outcome of a STATUS
       clear and a new error in one cycle, so the bench accepted either value in a 12-cycle window
       and either flag value at the meeting cycle.
     - Minor, an open cycle in the interface
     - The interface specification, Register ring, gives the read at the edge that accepts the beat,
       table writes landing at edges 5 to 9 and a register write at edge 3 after byte 0, the flag set
       two edges after the faulty beat and the set winning over a clear on one edge. The bench checks
       each exactly.
     - table_traffic and ring in fn-141; each fails on two planted faults that release 1.4's bench
       passed
   * - V8
     - The interface gave the prior stream about one line ahead of the video and the
       microarchitecture about three lines.
     - Minor, two documents that disagree
     - Every run prints the lead. With both streams offered without bubbles it is 2,052 beats, line
       a + 2 during sweep a, and both documents now say so.
     - FIGURE prior_lead_beats_max of the workload run in fn-141
