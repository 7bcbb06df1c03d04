.. ============================================================================
.. trial_synthesis.rst
.. First synthesis of the full RTL and the lane count
.. ============================================================================

===========================
Trial synthesis and LANES
===========================

1 Runs
======

The full RTL was synthesized at the slow corner with the flow's synthesis
script (``make synth``), once at LANES = 4 (run T1) and once with
dufur_core's LANES set to 3 (run T2), with registers kept and clock gating
requested. Cells were counted by unit with scripts/cell_count.py on each
netlist. Pads and macros are not counted. Buffers and inverters are counted
in the totals and listed apart.

2 Cells by unit
===============

The counts of both runs are given in the following table.

=========  ==============  ==============  =========  =============
Unit       Plan (LANES 4)  T1, LANES = 4   T2, LANES  T2 flip-flops
                                           = 3
=========  ==============  ==============  =========  =============
u_cap      800             1,400           1,408      341
u_chn      5,500           8,701           6,966      863
u_fft      8,000           14,719          14,643     1,905
u_cnl      5,000           19,492          19,613     2,175
u_tlp      5,500           15,529          15,547     1,351
u_pkt      4,500           7,758           7,014      1,565
u_mbist    2,000           698             701        51
u_crg      700             44              45         28
Other                      1,638           1,639
Total      32,000          69,979          67,576     8,642
=========  ==============  ==============  =========  =============

Buffers and inverters are 14,163 cells in T1 and 13,816 in T2. The area of
the standard cells and macros is 1.54 mm2 in T1 and 1.50 mm2 in T2, and the
worst slack that synthesis estimates before any repair is -1.24 ns and
-1.31 ns, on the channelizer's lane products and the tone loop's CORDIC.

3 Decision
==========

The lane count moves the size by about 1,200 cells a lane, while the
canceller and tone loop are 35,000 cells against 10,500 planned. No lane
count within 3 to 6 comes near 32,000 cells, and LANES = 3 comes nearest, so
the chip is built at LANES = 3. The macro plan of LANES = 4 serves LANES = 3
unchanged (two history macros, the 64-bit coefficient macro with 48 bits
used), so the review finding DR14 needs no new macro plan. The prototype
filter shrinks from 384 to 288 taps, and its stopband at 1.5 bins rises from
-96.5 dB to -90.8 dB, which the canceller's weight bound of 2^-13 covers.

The first estimate of about 32,000 cells is exceeded by a factor of 2.1,
and the planned size is corrected to about 54,000 cells at LANES = 3. The
canceller's bin buffer, weights and stored phasors (about 1,300
flip-flops) and the tone loop's CORDIC, pipelined to meet the 26-cycle
latency bound, account for most of the excess. Function is neither cut nor
padded to move the count. Without buffers and inverters T2 holds 53,760
cells, under the locked ceiling of 64,000 cells.

4 Leaf clock gates
==================

T1 and T2 inferred no leaf clock gate. Synthesis took every enable behind the
padded rst_n and the test bypass of the reset synchronizers as untimed, and
said that no enable could be taken (the message is quoted in the tool notes).
Timing rst_n and test_mode to clk_core for synthesis alone (run T3) brought 1,487 leaf gates for 7,066 bits, and
the enable multiplexers that the gates replace took the netlist from 67,645
to 53,825 cells. Gating the packet FIFO storage with an instantiated gate
(run T4) gives the counts in the following table, from scripts/cell_count.py
and scripts/gated_share.py on the netlist of T4.

=========  ======  =======  =====
Unit       Cells   Buffers  Flops
=========  ======  =======  =====
u_cap      1,363   414      341
u_chn      5,558   565      863
u_fft      11,084  1,396    1,905
u_cnl      15,470  2,025    2,175
u_tlp      12,607  1,310    1,351
u_pkt      5,898   1,412    1,565
u_mbist    661     94       51
u_crg      44      0        28
Other      823
Total      53,508  7,504    8,642
=========  ======  =======  =====

In T4, 93.2% of the 8,642 flip-flops are behind a root or leaf gate, against
the specification's 90%. T2 had 81.2% (root gates alone) and T3 87.8%. The
host-side registers of the packet interface outside the FIFO keep their
enable multiplexers, because a second clock on the reset pin during
synthesis removes every gate again.
