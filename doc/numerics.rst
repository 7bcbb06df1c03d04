.. ============================================================================
.. numerics.rst
.. Fixed-point arithmetic of the datapath
.. ============================================================================

==============================
Dufur-PM datapath numerics
==============================

This document gives the arithmetic of every datapath unit exactly, so that
the reference model in model/ and the RTL agree bit for bit. The sample rate
is 40 MS/s, a frame holds 32 samples, and one bin is 1.25 MHz wide. Tone
offsets are given in bins from the bin center. Top-rated Doppler is an offset
of 0.45 bin (562.5 kHz), and the peak acceleration is 2e-4 bin per frame
squared (250 Hz per frame).

.. include:: numerics_channelizer.rst

.. include:: numerics_fft.rst

.. include:: numerics_loop.rst
