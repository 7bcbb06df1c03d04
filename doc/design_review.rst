.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

==============================
Dufur-PM design review record
==============================

1 Scope
=======

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it. A second reading of the plan added cases
R2.1 to R2.5. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none) and the test or run that
covers it. A row whose cover is not yet run says so in section 3.

2 Findings
==========

The findings are listed in the following table.

=====  ========  ========================================================  ==========================================================  ==========================================================
No.    Severity  Failing case                                              Fix or reason for none                                      Covered by
=====  ========  ========================================================  ==========================================================  ==========================================================
DR1    Serious   Latency counted from the bin buffer hides the wait for    Count from the split-stage write. Issue a tone once its     SVA on every tone in every bench run. Runs workload
                 all bins. With tones in bins 1, 3 ... 15 served in turn    own and its neighbors' bins are written, one every two      (bins 1, 3 ... 15) and enables (adjacent odd and even
                 after every bin is written, the last write lands 32 to     cycles. Request the canceller and loop clocks two cycles    tone bins).
                 34 cycles after its bin.                                   before the first pair.
DR2    Serious   One 64-bit state word cannot hold 48 bits of phase, the   Two 64-bit words per tone, read and written in the tone's   Workload run against the model, DR1 assertion.
                 integrator and two complex weights, so the state read     two-cycle slot. Weights in canceller flip-flops.
                 needs two or three cycles and breaks the budget.
DR3    Serious   Plain LMS on the cancelled bin uses neighbor bins that    References are the neighboring tones' bins. The error is    Model test with a tone at its bin edge at top-rated
                 carry the tone's own leakage, so a tone at 5.45 bins      the cancelled bin minus the tone's predicted phasor, and    Doppler. Workload run against the model.
                 cancels itself within 1,500 frames and loses lock.        weights are bounded.
DR4    Serious   Channelizer and FFT (about 520 multiply equivalents per   Power budget by unit and workload in the specification,     Power ratios of the placed trial netlist with the
                 frame) run at any tone count and each tone adds about     measured on the placed trial netlist before freeze.         bench's activity, then of the final netlist.
                 25, so two tones reach 77 to 81% of full load.            Levers of specification section 6.2.
DR5    Moderate  A tone enabled between the split stage and the loop       Mask and bins latched per frame into the frame context      Run enables: changes at several offsets in a frame,
                 runs on a stale bin, and the frame grows after its fit    and carried into the frame header.                          header mask against frame length.
                 test.
DR6    Moderate  A four-phase handshake per packet is slower than two      8-entry dual-clock packet FIFO, coefficient staging FIFO,   Run traffic: back-to-back packets and a full coefficient
                 back-to-back packets, and coefficient writes can wait     overruns counted, minimum spacing stated.                    load during traffic.
                 698 ns, so packets are overwritten.
DR7    Serious   The die omitted the 70 um bond pads and 70 um seal ring,  Die = core + 2 x 355 um, or 2320 um for 21 east pads,       Floorplan check script.
                 so 21 east pads do not fit a 2080 um die.                 whichever is larger.
DR8    Moderate  53% was applied after scan, tree and repair, about 45%    53% at the floorplan with scan flip-flops, before tree and  Floorplan check script reports the start utilization.
                 at the start.                                             repair. The pad ring then sets the die.
DR9    Serious   The cell ceiling of 64,000 passes a netlist three times   None. The ceiling guards against gross error only. LANES    Cell count by unit at the first synthesis in the runs
                 the planned 32,000.                                       is set to come nearest 32,000 and the count is reported.    table.
DR10   Moderate  The tone-state pair does not fit east of center, and      Tone-state pair centered on the south edge with a 100 um    Floorplan run and global route with no overflow.
                 stacking it faces one macro's pins into the other.        channel for the clock trunk.
DR11   Serious   A reset of one side of a dual-clock FIFO leaves the       Each dual-clock FIFO reset as one unit through a reset      Run resets: each domain alone in mid-traffic, with a
                 other pointer standing, so stale words are re-sent.       synchronizer to the other side; restart at a frame edge.    transfer in the first cycle after each release.
DR12   Serious   BIST during traffic raises BIST_EN between accesses and   BIST accepted only when idle and the FIFO is empty, MEN     Runs bist and bist_refused.
                 leaves zero words inside a frame in the output FIFO.      low around BIST_EN, reader stopped, FIFO cleared, reload
                                                                           flag set.
DR13   Serious   After reset no frame boundary occurs, so coefficient      Writes go to the inactive half at once while idle, swap at  Run cold_start with a swap racing writes.
                 writes and the swap wait forever, and a write during a    once when idle, writes wait while a swap is pending.
                 pending swap lands in the half going live.
DR14   Moderate  At LANES 5 or 6 a third history macro does not fit the    A new macro plan before the outline is frozen if LANES      Trial synthesis record of the LANES decision.
                 north row.                                                above 4 is chosen.
DR15   Moderate  Packet resets come from configuration flip-flops, so a    Packet resets forced inactive while test_mode is 1.         Scan shift simulation with ones in the configuration
                 1 shifted through them clears flip-flops in mid-shift.                                                                registers.
R2.1   Serious   Two tones with equal offsets from their bin centers       None needed. The leakage is indeed invisible to the         model/test_equal_offsets.py: tones in bins 3 and 5 at
                 make a neighbor's leakage stationary against the tone,    update, but a neighbor two bins away lies at 1.55 bins or   equal offsets of +0.40, +0.45 and -0.45 bin move the
                 so the decision-directed error is zero and the leakage    more from the tone's bin, where the 288-tap prototype       tone's phase by at most 2 counts against the tone alone
                 stays in the phase.                                       rejects it by 90.8 dB, about 0.3 count of 2^-16 cycle,      (bound 4). It fails with a boxcar prototype.
                                                                           not the 1% of the case.
R2.2   Serious   Tones in bins 1 and 8 are neighbors and the first waits   Neighbors are the tones two bins away, tones are at least   SVA on every tone; unit bench of the loop with tones 5,
                 14 cycles for the other's bin, 32 in all. Tones 5, 7, 9   two bins apart, the oldest ready tone issues first, and     7, 9 and 11.
                 and 11 become ready together. One cycle was allowed for   the state write takes two cycles. Worst total 25 cycles.
                 two state words.
R2.3   Moderate  A newly enabled tone reads old loop state and old         A tone's first frame starts from initial values with        Runs enables and resets.
                 history, and after power-up or BIST the state is          cleared weights. After a capture start no tone is issued
                 arbitrary, with no packet to load it.                     until 3 x LANES frames are stored.
R2.4   Serious   The listed levers leave two tones near 75% of full load   Direct-bin mode for two or fewer tones stops the FFT and    Power ratios on the placed trial netlist.
                 because the FFT runs at any tone count.                   computes each enabled bin from folded branch sums.
R2.5   Moderate  The output link has no frame delimiter, so after a link   The reader sees a frame only once it is written whole.      Runs resets (link reset mid-frame) and workload.
                 reset a word-counting receiver stays out of step.         out_valid is high for a whole frame and low between
                                                                           frames and in reset.
=====  ========  ========================================================  ==========================================================  ==========================================================

3 Direct-bin revision
=====================

The two-tone power miss of the first full pass led to a revision of the
architecture, in which the direct-bin path leaves the FFT unit for a unit of
its own on its own clock branch. A reading of the plan found R3.1 to R3.4
before the specification was written. The revised specification was then
reviewed once against the requirements alone, independently of its
writing, which found R3.5 to R3.10. The findings are listed in the
following table.

=====  ========  ========================================================  ==========================================================  ==========================================================
No.    Severity  Failing case                                              Fix or reason for none                                      Covered by
=====  ========  ========================================================  ==========================================================  ==========================================================
R3.1   Serious   Frame m with three tones, m+1 with two, at the minimum    The channelizer chooses the path once per frame and sends   Assertions one_first_per_frame and first_before_last_slot,
                 spacing: the FFT opens m+1 while m's tail runs, buffers   branch_fft with branch 0. Each unit gates its frame start,  and the FFT gate assertion; bench run direct_bin (3, 2, 3,
                 branches 0 to 10 and loses the rest, then writes stale    store writes and tail with it, and one bin slot sequencer   2 and 0 tones a frame each, then BIST); make bench-checks.
                 bins over the direct path's and holds fft_busy, so BIST   on the trunk writes bin_first and the bins of either path.
                 is refused until a datapath reset. The mirror case hits
                 the direct-bin unit.
R3.2   Serious   Only about 1.8 mW of the FFT's two-tone power can be      The canceller and tone loop take separate requests in the   Placement runs W4 and W5 and the routed power of the final
                 recovered, since the direct-bin work stays; the split     same step, and the breakdown by unit and class (power       layout (power record).
                 alone lands near 71%.                                     record, section 6) names the next lever, the packet
                                                                           interface's ungated core-side registers, which are now
                                                                           gated.
R3.3   Serious   A second branch store (288 flip-flops, about 18,300 um2)  One branch store in the direct-bin unit serves both paths,  Floorplan check on the frozen outline: start utilization
                 and a multiplier raise the start utilization of the       with the multiplier pair. The floorplan takes the frozen    52.74% against 52.98% (W4).
                 frozen core to about 54%, and a die sized from the        outline, and the net area is counted in the specification,
                 netlist to about 2430 um.                                 section 8.
R3.4   Moderate  The fill record kept on one unit's clock goes stale:      The channelizer keeps the fill record and sends             Bench run direct_bin, capture resets with the count
                 after a capture reset with the tone count crossing two    branch_restart with branch 0.                               crossing two during the fill in both directions.
                 during the fill, running tones restart in mid-
                 measurement, or a real restart is lost.
R3.5   Moderate  fft_busy alone falls before the last phase frame is       None needed in the RTL. BIST is held off by the OR of       Bench run direct_bin, BIST requested one frame after the
                 complete, so a BIST packet one frame after the last       every unit's busy term and the frame builder's FIFO-empty   tones are cleared, with a retry.
                 tones are cleared could be accepted and erase that        flag, which overlap from a frame's first sample to the end
                 frame.                                                    of its phase frame. The specification, section 6.1, now
                                                                           states the term.
R3.6   Moderate  The new unit was in no reset table, so a datapath reset   u_direct is reset by rst_dp_n, and both reset tables list   Bench run direct_bin, datapath reset at branch 17 of a
                 in mid-frame could leave a frame open in it and hold      it.                                                         two-tone frame, then BIST.
                 fft_busy.
R3.7   Moderate  The net-area ledger left out a bin context copy, a root   Ledger itemized in the specification, section 8, and        Floorplan check, 52.74% (W4).
                 gate and the operand multiplexers, and could not be       decided by the floorplan's start utilization of the
                 judged against the 580 um2 left below 53%.                changed netlist on the frozen core.
R3.8   Minor     The canceller's request did not name the tone-state read  The request table names them; the RTL already requested     Every bench run compares each phase with the model; loop-
                 edges, which a narrow reading would leave without a       them.                                                       latency assertions.
                 clock.
R3.9   Minor     A spacing rule of 110 cycles between frames cannot hold   The FFT numerics state at least 96 cycles, with the         Assertions on the tail overlap in every run; unit-fft at
                 with asynchronous clocks, and the channelizer may start   margins of the tail and the next direct step.               the shortest spacing.
                 a waiting frame at cycle 96.
R3.10  Minor     The documents disagreed on when the FFT branch stops,     Wording aligned; the channelizer numerics list both branch  Document change; unit-fft counts the gated edges of both
                 the two-tone power gap, the channelizer's branch          requests, and fill frames request neither bin path.         branches.
                 requests and fill frames.
=====  ========  ========================================================  ==========================================================  ==========================================================

4 Speed grade of 150 MHz
========================

The 150 MHz grade runs the released chip with a 6.667 ns core clock. A
reading of the grade's plan, given the requirements, the plan, both grades'
limits and the released chip's documents and records, found the frame
schedule, FIFO depths, resets, BIST, the link rate, the SRAM read budget,
the Gray-pointer bounds and IR drop sound at 150 MHz, and the three faults
of the following table. Runs are those of the grade closure record.

=====  ========  ========================================================  ==========================================================  ==========================================================
No.    Severity  Failing case                                              Fix or reason for none                                      Covered by
=====  ========  ========================================================  ==========================================================  ==========================================================
S1     Serious   Re-closure sized from the sign-off slack alone (+0.476 -  The grade is closed with its fill. Its ECO aims setup 0.20  make fill-timing, strict, on the grade's final layout in
                 0.605 = -0.13 ns). The sign-off does not see the metal    ns beyond zero, and the fill timing reads both sign-off     make signoff (F8 on K3: +0.198 ns setup floating, +0.131
                 fill, which cost 0.158 ns on the worst path of E2 in the  modes with their case analysis. The fill timing now leaves  ns grounded); the sign-off slack check on K3 with its
                 flow's extraction (F6), so a grade closed to a small      out the parasitics of the nets between a port, its bond     grounded fill (F9); rows with and without fill in the runs
                 positive sign-off slack passes the sign-off and fails     pad and its pad, as the sign-off's extraction does (the     table.
                 once filled.                                              layout tool's put 1.6 pF of pad metal on each).
S2     Moderate  The channelizer and capture branches are open in every    The ratios are measured on the grade's placed trial and on  make power on the placement of K1 (68.4%, 8.2%) and on the
                 cycle of the capture, so they take 120 edges per frame    its routed layout against the grade's own full load. The    final layout K3 (68.7%, 6.3% of 25.48 mW); the power-
                 against 110, about +0.55 mW on full load and two tones.   grade's flow adds no repair beyond timing, and its ECO      ratios step of make signoff for the grade.
                 Closure upsizing on these shared branches could take two  sizes cells only. No RTL change was needed.
                 tones over 70%.
S3     Low       STATUS_PERIOD counts core cycles. N = 134 gives 997.8 us  The interface specification, section 4.3, and the           Document change; no run covers the interval.
                 on release 1.0 and 914.8 us on the grade, and no bench    integration notes, section 3, give the interval per grade
                 run exercises the interval, so a host tuned for one       in cycles and microseconds and tell the host to program N
                 grade gets the other interval.                            for its grade.
=====  ========  ========================================================  ==========================================================  ==========================================================

5 Spare cells
=============

Release 1.2 adds spare cells to the final layouts of both grades by an ECO
on each signed-off database. A reading of the spare-cell plan, given the
requirements, the plan, both grades' limits, the released project and the
sign-off command's notes on frozen layouts, found the idle power of tied
spares negligible (about 0.25 uW of leakage against 1.53 mW) and the cell
ceiling sound, and the four faults of the following table. Runs are those
of the spare-cell record.

=====  ========  ========================================================  ==========================================================  ==========================================================
No.    Severity  Failing case                                              Fix or reason for none                                      Covered by
=====  ========  ========================================================  ==========================================================  ==========================================================
SC1    Serious   A spare flip-flop whose clock pin is tied to a constant   The sign-off's constrained, structure and equivalence       Runs V1 and V2 of those three checks on the first spare
                 is an unclocked register to check_setup. The flow's       checks ran first on a spare database. With the clock pins   database; the flow's constraint check in the final stage
                 constraint check excused only rst_n and open scan         open (V1) the structure and constrained checks failed on    of each spare level (152 pins excused), seen to fail on a
                 inputs, so about 128 clock pins and their data, scan and  190 and 152 pins. With every clock pin tied low (V2) all    spare flip-flop renamed out of its spare name.  
                 reset pins would stop the ECO before it writes a          three passed, so the clocks stay tied: no clock power and
                 database, and the sign-off's constrained check runs       no change to any tree. The flow's check excuses pins of
                 check_setup too.                                          spare cells alone, by name, and prints their count.     
SC2    Serious   The grade had +0.035 ns with grounded fill in the         Every other net is held as special wiring in a scratch      The frozen check's nets_rerouted of 342, the spares' own
                 sign-off's timing (F9), while make signoff's fill step    session, only the spares' tie nets are routed, and their    nets, as a goal of both spare levels; make fill-slack, a
                 uses the flow's extraction (+0.131 ns, F8). A reroute     wiring is spliced into the patched DEF. No cell is          strict step of make signoff for dufur_150_spare.
                 that costs between the two passes make signoff and        resized. The sign-off's slack check with the grounded fill
                 leaves the filled grade negative. The router moves        in the DEF is a strict step of make signoff for the
                 neighbouring wires and clock trunks, and the plan's only  grade's spare level.
                 lever, resizing, contradicted its frozen sizes.
SC3    Moderate  The floorplan targets' scan rules want scan enable from   Both rules leave out spare cells and print their            The floorplan-targets step of each spare level in make
                 the pad on every scan flip-flop and clock gate and every  count, and the targets run on each spare layout, so that    signoff.
                 scan flip-flop on a chain. About 128 spare flip-flops     the clusters' keep-outs are checked.
                 and 32 clock gates with tied scan enables fail both, and
                 the targets are the only check of the clusters'
                 keep-outs.
SC4    Low       The budget was misstated: the standard-cell area outside  A grid of about 180 um. The core's 1,708.8 um side takes    make spare-figures on each spare layout: cluster count,
                 halos and channels is about 2.07 mm2, so a 200 um grid    10 points at 170.9 um, and points that can move towards     spare area and the worst distance from a standard cell to
                 gives about 52 clusters, not 70; 70 clusters of 280 um2   free rows near the macros are kept, so 76 clusters hold     its nearest cluster.
                 take 1.9% of the placed cell area and add 0.67 points     1,368 cells and 21,305 um2 (1.9% of the placed standard
                 of utilization; the worst distance on a 200 um grid is    cells). The worst distance is 276 um on release 1.0 and
                 200 um, not 150.                                          270 um on the grade, from cells in the routing channels
                                                                           between the bottom macros, where no cluster may go.
=====  ========  ========================================================  ==========================================================  ==========================================================

6 Open covers
=============

Covers that have not been run at the time of writing are listed in the
README's table of results.
