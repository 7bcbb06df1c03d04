.. ============================================================================
.. power.rst
.. Workload power and the datapath clock requests
.. ============================================================================

==========================================
Workload power and datapath clock requests
==========================================

1 Runs
======

Each run below changed the RTL, went through ``make place`` (synthesis to
detailed placement, 3 threads) and then ``make power`` on that placement
(three netlist simulations of the workload, two-tone and idle runs, then the
power analysis at the typical corner with the estimated clock tree). W0 is
the RTL as it stood, measured the same way on an earlier placement. Power is
standard-cell power with the clock tree in mW, and the ratios are of the
full-load figure of the same run.

===  ======================================  =========  =========  =====  =========  ====
Run  Change                                  Full load  Two tones  Idle   Two tones  Idle
===  ======================================  =========  =========  =====  =========  ====
W0   RTL as it stood                         28.99      23.22      3.80   80.1%      13.1%
W1   FFT clock only for its own work         29.17      22.89      4.28   78.5%      14.7%
W2   Canceller and tone clocks per bin       29.05      22.16      4.06   76.3%      14.0%
W3   FFT bin slots per bin, halves held      29.31      21.97      4.13   74.9%      14.1%
===  ======================================  =========  =========  =====  =========  ====

The two-tone limit of 70% is missed by every run, and the idle limit of 15%
is met by every run. Each unit below includes its own branch of the clock
tree. The open share is the fraction of core cycles in which the root gate's
enable is high in the two-tone run.

===  =========  =========  ==========  =========  ==========  ==========  =====
Run  FFT full   FFT two    FFT open    Tone full  Tone two    Tone open   Trunk
===  =========  =========  ==========  =========  ==========  ==========  =====
W0   6.82       5.14       100%        7.50       3.79        44.5%       1.85
W1   6.35       4.11       70.9%       7.61       3.93        44.5%       2.27
W2   6.54       4.21       70.9%       7.50       3.31        35.5%       2.05
W3   6.63       3.88       62.7%       7.59       3.35        35.5%       2.16
===  =========  =========  ==========  =========  ==========  ==========  =====

"Tone" is the canceller and tone loop together. The channelizer takes 8.0 to
8.2 mW in both workloads of every run. The trunk grew by 0.2 to 0.4 mW from
W0. Part of that is the FFT's tail counter, which W1 put on the trunk, and
part is the spread between placements, since W2 and W3 carry the same trunk
logic as W1 and read 2.05 and 2.16 mW. This growth is most of the rise of
the idle ratio.

2 Changes
=========

2.1 W1, FFT requests
--------------------

In W0 the FFT root gate was open in every cycle of both workloads: the
channelizer requested it for all 96 multiply-accumulate cycles, and fft_busy
held it from branch 0 to the last bin slot. The request now asks for the
edges that compute something. The channelizer's branch_request gives the edge
that takes each branch, and the next one for branches 16 to 31. The FFT's
fft_request covers the operations in its pipeline, every tail step on the FFT
path and the bin slots. On the direct-bin path the unit stops for the 26
cycles between its last direct step and its first slot. Its tail counter
therefore runs on the ungated trunk, which also drives fft_busy, now kept only
for the datapath-busy flag. The program ROM is held at its idle word on the
direct path, so that the bank read ports stop toggling, and the product sum
of the combine stage is held at zero outside rotations and splits. The FFT
fell by 1.03 mW at two tones and by 0.47 mW at full load, so the ratio moved
by 1.6 points only.

2.2 W2, canceller and tone loop requests
----------------------------------------

The canceller's request held both clocks from bin_first until the last tone
was issued, and bin_soon covered slots -3 to 16 whatever the enabled bins. The
FFT now raises bin_soon only in the two cycles before bin_first and each
written bin and in its cycle, and the canceller asks for its clock while a
tone whose bin is written waits for issue, instead of while any enabled tone
is not yet issued. The shared gate of the two units is open in 35.5% of the
cycles at two tones, against 44.5%, and 45.5% at full load.

2.3 W3, FFT bin slots and butterfly halves
------------------------------------------

On the direct path the tail request now covers the slot of bin_first and of
each written bin and the slot after it, which clears the strobes, instead of
all 18 slots. The inputs of the rounding halves of the butterfly are held at
zero outside butterfly writes, because on the direct path every direct step
toggled them and, through the write multiplexers, the data pins of all 16
working words. The FFT gate is open in 62.7% of the cycles at two tones and
the banks fell from 0.31 to 0.19 mW.

3 Cause of the remaining gap
============================

At two tones the channelizer, capture, packet interface, trunk, clock and
reset unit and memory wrappers take 14.7 mW, half of the full-load figure,
and do the same work in both workloads. The 70% limit leaves 5.8 mW for the
FFT, canceller and tone loop, which take 7.2 mW in W3. The FFT is the larger
part. Its direct path needs edges in every cycle from branch 16 to 31 plus
four, because two tones take two multiplier cycles per three-cycle branch
step. Its 30 multiplier cycles per frame are more than the 28 that the FFT
path takes for eight tones in odd bins, since that path skips every trivial
twiddle and splits only the four pairs in use. The canceller and tone loop
run about 27 cycles per tone, so two tones issued two cycles apart keep them
open for 39 cycles against 50 for eight.

Three levers remain that these runs did not take:

- Separate requests for the canceller and tone loop, so that the canceller
  stops between its state read and the phasor write. The clock and reset
  unit's bench holds both gates to one shared request.
- A second gate inside the FFT for the working words and split registers,
  which the direct path never uses. It needs scan_en at the FFT.
- Clock power of the packet interface's core side, on the ungated trunk in
  every workload.

Together they are estimated at 0.5 to 1 mW at two tones, which would not
reach 70% either, so the limit needs a change of the budget or of the
architecture.

4 Checks
========

Each run passed ``make unit-fft unit-chn unit-loop unit-infra unit-pkt``,
``make bench-verilator`` and ``make equiv`` on its own placement. The
four-state ``make bench-sim`` was run on W2 and W3, whose RTL contains W1,
but not on W1 alone. W3 ran the 11 cases that the bench now has, in both
simulators, the other runs the nine that it had then. Every case of every run
is bit for bit with the model. The synthesized netlist of W3 has 93.2% of its
flip-flops behind a clock gate.

Two mutated copies checked that the bench sees the requests. Without the
slot after each bin in the FFT request, two_tones and bist_refused failed on
the canceller's assertion that no tone waits at bin_first. Without the
canceller's term for a written tone that waits, every case passed, because
the issue order grants a ready tone in the cycle after the previous issue,
so issue_valid already holds the clock. The term is kept for a later issue
order that does not.

Not run: clock tree, routing and sign-off of these netlists. Placement
slack is read with ideal clocks, and the new trunk flip-flops in the FFT and
the gating paths of the new requests are not yet timed with a real tree.
Power is at the typical corner with the estimated tree, and the macros are
not in the totals.
