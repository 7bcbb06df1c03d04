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

3 Open covers
=============

Covers that have not been run at the time of writing are listed in the
README's table of results.
