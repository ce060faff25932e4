.. ----------------------------------------------------------------
.. interface.rst: ports, registers and behaviour of Sobralia-SIC
.. ----------------------------------------------------------------

=====================================
Sobralia-SIC Interface Specification
=====================================

1 Design
========

Sobralia-SIC receives the transmit samples of a full-duplex Wi-Fi access point over four 8b/10b lanes, forwards them to the
DAC path, and uses their even samples as a 20 Msps reference for a frequency-domain canceller. Every hop of 880 core cycles
(128 reference samples) one shared 256-point transform engine transforms the reference window, the residual window returned
by the receive path, and the weighted reference spectrum back to time. The last 128 samples of that inverse transform are the
cancellation samples sent to the receive path. An adaptation loop estimates the remaining leakage per bin, fits it onto the
four delay taps of the analog canceller, and updates the digital weights so that weights and taps together match the
estimate.

This document states what is seen at the ports and registers, fully enough to verify from. All core-domain cycle numbers
count core_clk rising edges. Bit fields are written high to low. Every signed value is two's complement.

2 Ports
=======

2.1 Port list
-------------

The ports of the top module ``sobralia`` are listed below. All are single-bit or packed vectors.

====================================  =====  =====  =========  ==================================================
Port                                  Dir    Width  Clock      Function
====================================  =====  =====  =========  ==================================================
``core_clk``                          in     1                 core clock, 137.5 MHz
``core_rst_n``                        in     1      async      core reset, active low
``lane_sysref``                       in     1      core_clk   multiframe phase reference, one-cycle pulse
``lane_clk0`` to ``lane_clk3``        in     1                 recovered lane clocks, 20 MHz
``lane0_rst_n`` to ``lane3_rst_n``    in     1      async      lane resets, active low
``lane0_data`` to ``lane3_data``      in     20     lane_clkN  10b character pairs, bit 19 received first
``res_i``, ``res_q``                  in     12     core_clk   residual sample, signed
``res_valid``                         in     1      core_clk   residual sample strobe
``canc_i``, ``canc_q``                out    16     core_clk   cancellation sample, signed
``canc_valid``                        out    1      core_clk   cancellation sample strobe
``dac_i``, ``dac_q``                  out    16     core_clk   transmit sample to the DAC path, signed
``dac_valid``                         out    1      core_clk   transmit sample strobe
``acan_tap0`` to ``acan_tap3``        out    20     core_clk   analog canceller tap words
``acan_strobe``                       out    1      core_clk   tap words changed, one-cycle pulse
``ring_clk``                          in     1                 register ring clock, 10 MHz
``ring_rst_n``                        in     1      async      ring reset, active low
``ring_in_data``                      in     8      ring_clk   ring bytes in
``ring_in_frame``                     in     1      ring_clk   ring frame marker in
``ring_out_data``                     out    8      ring_clk   ring bytes out
``ring_out_frame``                    out    1      ring_clk   ring frame marker out
``scan_en``                           in     1                 scan shift enable
``test_mode``                         in     1                 test mode, static
``scan_in``                           in     13                scan chain inputs
``scan_out``                          out    13                scan chain outputs
====================================  =====  =====  =========  ==================================================

Every output is driven by a register of its clock domain, except ``scan_out`` in shift mode. In functional mode
(``test_mode`` = 0, ``scan_en`` = 0) ``scan_out`` is 0.

2.2 Core-clock streams
----------------------

``dac_valid`` is high for one cycle for each transmit sample, 16 times in every 55 cycles while the link runs (section 3.5),
and ``dac_i``, ``dac_q`` hold that sample in the same cycle. While the link is stopped ``dac_valid`` stays low and
``dac_i``, ``dac_q`` are 0.

``lane_sysref``, ``res_i``, ``res_q`` and ``res_valid`` are sampled on core_clk and may change up to 3.6 ns after its
rising edge at the block's pins. ``res_valid`` marks one residual sample in ``res_i``, ``res_q``. The receive path delivers at most one sample in any six
consecutive cycles, at 20 Msps on average. A sample that comes while capture is paused (section 5.2) is not stored.

``canc_valid`` is high for one cycle eight times in every 55 cycles, at the output cadence of section 4.6, from the first
strobe of the first output block (section 4.6) onwards, and ``canc_i``, ``canc_q`` hold the sample in the same cycle. Before
that strobe ``canc_valid`` is low, also at the earlier cadence strobes and whether or not the link runs.

``acan_tap0`` to ``acan_tap3`` hold the tap words. Each word is ``{re[9:0], im[9:0]}``, signed, with a value of
word / 128 (a full scale of plus and minus four). ``acan_strobe`` is high for one cycle in the cycle in which any tap
word is updated (by a loop's step, or by the apply of a fold or correction), also when the rounded words come out
unchanged. The words hold their value at all other times.

3 Link Receive
==============

3.1 Link parameters
-------------------

The link follows JESD204B subclass 1 with the parameters below. Scrambling is off.

==========================  ========================================================
Parameter                   Value
==========================  ========================================================
Lanes (L)                   4
Converters (M)              2 (I and Q), 16 bits each
Octets per frame (F)        1
Frames per multiframe (K)   32, so a multiframe is 16 lane words (800 ns)
Lane rate                   400 Mbaud, 20 bits per lane_clkN cycle
Octet order                 lane 0 I[15:8], lane 1 I[7:0], lane 2 Q[15:8], lane 3 Q[7:0]
==========================  ========================================================

Each lane word carries two 10b characters. Bits [19:10] hold the earlier character and bits [9:0] the later one, each with
bit a of the 8b/10b code in its highest bit (``{a,b,c,d,e,i,f,g,h,j}``). Frame n of a lane is octet n of the stream, so the
two octets of one word are two consecutive samples, the earlier in bits [19:10].

3.2 Lane receiver
-----------------

Each lane runs in its own lane_clkN domain. The recovered word boundary is arbitrary, so the receiver searches the last 40
received bits for the K28.5 code group (0011111010 or 1100000101) at all 20 bit offsets and locks the offset at which it
finds one. Its states are listed below.

=============  ===================================================================================================
State          Behaviour
=============  ===================================================================================================
SEARCH         looks for a comma at any offset. A comma found locks that offset and enters CGS.
CGS            counts consecutive /K/ (K28.5) characters at the locked offset. Four in a row end code-group sync.
               The first /R/ (K28.0) after that starts ILAS. Any other character before that /R/ clears the
               count, so the lane needs four more /K/ before an /R/ starts ILAS. If /R/ is the later character
               of a word, the receiver moves its offset by one character, so that every later word starts on an
               even frame. A character that the move passes over is not checked, and it flips the running
               disparity if it holds an even number of ones, as an unbalanced code group does.
ILAS           the four initial lane alignment multiframes. Each starts with /R/ and ends with /A/ (K28.3). The
               word that follows the first /A/ is the first word written to the elastic buffer. After the fourth
               /A/ the lane enters DATA.
DATA           user data. /F/ (K28.7) and /A/ are restored to the octet that they replace (section 3.3).
=============  ===================================================================================================

A word with both characters equal to /K/ in ILAS or DATA means that the transmitter has restarted the link, and the lane
returns to CGS. Four consecutive words with a code or disparity error return the lane to SEARCH. The lane is *active* from
the first buffer write of an ILAS until it leaves ILAS or DATA. The lane writes every word to its elastic buffer while
active, one word per lane_clkN cycle, each with a flag that tells whether the word is in DATA.

Each 10b character is checked for an invalid code and for a running disparity error. Each error increments a 16-bit
saturating error count of that lane (register LANE_ERRn). The count seen in LANE_ERRn steps by at most one per
lane_clkN cycle, so after words with two errors it lags the errors found by one per such word until it catches up.

3.3 Character replacement
-------------------------

The transmitter replaces a data octet that equals the octet of the previous frame on the same lane by a control character:
/A/ if the frame ends a multiframe, /F/ otherwise. It never replaces two frames in a row. In DATA the receiver replaces each
/F/ or /A/ by the last octet that it delivered on that lane, so the delivered stream equals the transmitted data.

3.4 Elastic buffer and release
------------------------------

Each lane has an elastic buffer of 16 words. The write side runs on lane_clkN and the read side on core_clk. Each side keeps
a five-bit pointer in binary and Gray code and reads the other side's Gray pointer through a two-stage synchronizer. A write
to a full buffer is dropped and sets the lane's overflow flag. A read from an empty buffer sets the lane's underflow flag
and stops the link.

A free-running multiframe counter in the core domain counts 0 to 109 (one multiframe). A ``lane_sysref`` pulse sets the
counter so that it reads 0 in the cycle after the pulse. The transmitter's multiframe follows the same signal, so the
counter has a fixed phase against the transmitted multiframes. A pulse that arrives when the counter would have read 0 in
the next cycle anyway changes nothing, so a periodic ``lane_sysref`` at a multiple of the multiframe period is allowed.
A pulse that moves the phase also sets the multiframe index of section 4.1 to 0. Firmware aligns the counter before it
enables the link and adaptation.

The link is released in the cycle in which the multiframe counter equals RELEASE (a value above 109 acts as 109),
provided that

* a ``lane_sysref`` pulse has been seen since the core reset,
* CONTROL.link_enable is 1,
* all four lanes are active and each buffer holds at least one word.

From release the read side reads one word from all four buffers together, eight times in every 55 cycles, in the cycles
whose count from release, taken modulo 55, is 0, 6, 13, 20, 27, 34, 41 or 48. If at the first RELEASE phase after the first
lane became active another lane is still inactive or empty, that lane is late: STATUS.late_lane is set, the link is not
released, and it waits for a new ILAS on every lane as after a stop. The link waits in the same way when CONTROL.link_enable
is 0, or no ``lane_sysref`` pulse has been seen since the core reset, at that phase with every lane active. STATUS.late_lane
is set only for a late lane. The words of the waiting lanes are discarded and no overflow is reported. A lane that was
inactive at that phase and becomes active before the next RELEASE phase belongs to the same ILAS, so its words are
discarded too. A lane whose buffer overflows before a release also waits for a new ILAS, and the link is not released at
the next phase, which sets STATUS.late_lane. The other lanes can then report an overflow as well. Waiting for a later
phase would overflow the earliest lane's buffer and move the latency by a multiframe.
Firmware sets RELEASE so that every lane has arrived before it and the earliest has buffered no more than 12 words. The
block has no SYNC~ output, so firmware has the transmitter send CGS and a new ILAS after a stop or a late lane, which
STATUS shows.

While ILAS words are read, no sample is produced. Each read DATA word gives two samples. The link stops (no more samples)
when a lane becomes inactive, when a lane reset or the core reset is asserted, when a buffer underflows, when
CONTROL.link_enable is 0, or when the four lanes disagree on the DATA flag of a word read together. A sample that is due
on the DAC path in the cycle in which the stop is seen is still sent, and no later one. After a stop, and after
a core reset, a lane takes part in the next release only once it has been inactive and become active again, that is with a
new ILAS. Until then the read side discards the words of that lane, one word per cycle, so that its Gray pointer never
moves by more than one step.

3.5 DAC path and reference
--------------------------

The first sample of a DATA word read in cycle r is sent on ``dac_i``, ``dac_q`` with ``dac_valid`` in cycle r + 3, and the
second in cycle r + 6. Counted from release modulo 55, the samples therefore leave in the cycles below, at least three
cycles apart, and the latency from the transmitter's octet to ``dac_valid`` is fixed once the release phase is fixed.

=============  ==========================================
Sample         Cycles from release, modulo 55
=============  ==========================================
first (2m)     3, 9, 16, 23, 30, 37, 44, 51
second (2m+1)  6, 12, 19, 26, 33, 40, 47, 54
=============  ==========================================

The first sample of each word is the reference. It is written to the reference window in the cycle of its ``dac_valid``.
While the link is stopped no reference sample is written and the cancellation samples are sent as 0.

The block counts the reference samples written since the last release. The count stops at 256, and a stop or a core reset
clears it. A frame 1 window is fresh if the count has reached 256 at its snapshot (section 4.4), that is if the 256th
reference sample since the release was written before the snapshot cycle. The output block of a hop is sent with its
samples at 0 (``canc_valid`` still high at its strobes) unless the frame 1 window of that hop was fresh and the link has
not stopped since that snapshot. No cancellation sample sent after a release is therefore computed from reference samples
of before that release. After a release the first block that can carry nonzero samples is the block of the first hop
whose frame 1 snapshot comes after the 256th reference sample written since the release.

A loop starts only while the link runs (STATUS.link_running), and its reference hop must have a fresh frame 1 window
(section 5.2). A loop that has started when the link stops keeps to its steps. Its fold or correction and their apply
complete. If it has not had its reference hop yet, it waits for the first hop after a new release that meets both the
SETTLE rule and the fresh-window rule. If it is past its reference hop, it completes with its residual hop as usual, since
its reference and the residual aligned with it were both taken while the transmitter ran. After that no loop starts until
the link runs again, and LOOPS, the weights and the taps keep their values. A stop and a loop start that come within a few
cycles of each other may take effect in either order, so that loop either does not start or starts and completes as above.

4 Transform Engine and Output
=============================

4.1 Hop grid
------------

A hop is 880 cycles, eight multiframes. A three-bit multiframe index counts the wraps of the multiframe counter and is set
to 0 by a ``lane_sysref`` pulse that moves the phase. The hop cycle is 110 times the index plus the counter. Hops run from
the first hop cycle 0 after the memory clear that follows the core reset (section 7), whether or not the link runs. A
phase change lets the frames already started complete, and the next hop starts at the next hop cycle 0. The cancellation
strobes and samples of the two hops after a pulse that moves the phase are free.

4.2 Transform arithmetic
------------------------

The engine computes a 256-point decimation-in-frequency radix-2\ :sup:`2` transform on 16-bit complex samples. The same
arithmetic is used in the pipelined hardware and in the reference model. For a frame x[0..255] it runs four stage pairs
p = 0 to 3, with block length L = 256 / 4\ :sup:`p`. In each block of L consecutive samples, with indices n counted from
the block start:

1. First butterfly: for n < L/2, u[n] = x[n] + x[n + L/2] and u[n + L/2] = x[n] - x[n + L/2], each scaled by
   rs(v, 1) (section 4.3).
2. Rotation: for 3L/4 <= n < L, u[n] is multiplied by -j in a forward transform and by +j in an inverse one, with
   saturation of the negated part.
3. Second butterfly: for each half h = 0, 1 and n < L/4, with a = hL/2 + n and b = a + L/4, v[a] = u[a] + u[b] and
   v[b] = u[a] - u[b], each saturated to 16 bits.
4. Twiddle, for p = 0 to 2: v[hL/2 + rL/4 + n] is multiplied by W\ :sub:`L`\ :sup:`n(h + 2r)`, with
   W\ :sub:`L` = exp(-j 2 pi / L) in a forward and its conjugate in an inverse transform. The factor is taken from a table of
   256 entries, tw[e] = (round(16384 cos(2 pi e / 256)), round(-16384 sin(2 pi e / 256))), at index e = n(h + 2r) 256 / L,
   conjugated for the inverse. The complex product is (ar wr - ai wi) + j(ar wi + ai wr), computed exactly and then scaled
   by rs(v, 14).

After the fourth pair, output position j of the frame holds bin bitrev8(j) of a forward transform, or time sample
bitrev8(j) of an inverse one. A forward transform gives X[k] = (1/16) sum x[n] exp(-j 2 pi n k / 256) and an inverse one
x[n] = (1/16) sum X[k] exp(+j 2 pi n k / 256), both up to rounding and saturation, so a white input keeps its RMS level.

4.3 Rounding
------------

rs(v, s) adds 2\ :sup:`s-1` to v, shifts it right arithmetically by s bits and saturates the result to 16 bits signed.
rs(v, 0) is the saturation alone.
Saturation to w bits clamps to the range -2\ :sup:`w-1` to 2\ :sup:`w-1` - 1. Every rounding in the block uses rs with the
shift and width stated at that point, called rs(v, s, w) where w is not 16.

4.4 Frames in a hop
-------------------

Each hop carries three frames through the engine in the order below. The engine accepts at most one input sample per cycle.
Sample writes to the single-port windows have priority over engine reads, so an engine read that meets a sample write waits
one cycle. The engine pipeline advances sample by sample and carries gaps between frames, and the outputs of a frame
emerge while the next frame enters.

=====  ==================  ========================================================================================
Order  Frame               Input
=====  ==================  ========================================================================================
1      reference, forward  the 256 newest reference samples, oldest first, starting at hop cycle 0
2      residual, forward   128 zeros, then the 128 newest residual samples, oldest first, right after frame 1
3      weighted, inverse   Y[k] for k = 0 to 255 from ref_bins, once every Y write of the hop is done
=====  ==================  ========================================================================================

A frame's window is taken at its snapshot, the cycle of its first memory read: for frame 1 the first cycle from hop
cycle 0 without a reference write, for frame 2 the first cycle after its 128 zeros without a residual write. The window is
made of the samples written before that cycle. While the adaptation loop holds res_window (section 5), frame 2 takes 256
zeros and reads nothing. Firmware and the bench see the result of frame 3 of hop h as the output block that starts at
CANC_OFFSET in hop h + 1 (section 4.6).

The span from the first input of frame 1 to the last input of frame 3 is at most 880 cycles with every stall included,
and register HOP_SPAN holds the longest span seen since reset.

4.5 Bin multiply
----------------

Each bin X[k] of frame 1 is multiplied by the weight W[k]: Y[k] = rs(W[k] X[k], 13), computed as an exact complex product
(weights in Q2.13, samples in Q15). Y[k] is written to the high half of ref_bins word k. In the reference hop of a loop,
X[k] is written to the low half in the same write.

4.6 Cancellation output
-----------------------

The time samples 128 to 255 of frame 3 are the output block. They are stored in out_buf, in one of two halves that
alternate from hop to hop. The output cadence is eight strobes in every 55 cycles, in the cycles in which the multiframe
counter, taken modulo 55, is 2, 9, 16, 23, 30, 37, 44 or 51. The block of frame 3 of hop h is sent at the 128 cadence strobes
that start with the first strobe at or after hop cycle CANC_OFFSET of hop h + 1, sample 128 first. The first output block
is that of the first hop after the core reset (section 4.1). CANC_OFFSET must be at least 400, so that the block is
complete before it is sent, and a smaller value acts as 400. A value above 879 acts as 879. After a write to CANC_OFFSET
the strobes and samples are free until the second block start after it, and later blocks start at the new offset. While
CONTROL.canc_enable is 0 the samples are sent as 0, and so are those of a block whose frame 1 window was not fresh
(section 3.5). The latency from a reference sample to the cancellation sample made from it is therefore fixed by
CANC_OFFSET and the release phase.

5 Adaptation Loop
=================

5.1 Settings
------------

Firmware writes the loop settings (LOOP, MU, SXX_FLOOR, ENERGY_MIN, DELTA, THETA0 to THETA3, P) and then writes COMMIT.
At its start a loop takes the registers' values if a commit is pending, and clears the pending flag. Otherwise it keeps the
set of the previous loop. While a commit is pending the register file refuses writes to the settings, so the set that a
loop takes is exactly the set at the write to COMMIT and is never half written. The first loop after a core reset waits for
the first COMMIT.

5.2 One loop
------------

While CONTROL.adapt_enable is 1 loops run one after the other. When adapt_enable is cleared, the loop in progress
completes and no further loop starts. A loop runs as follows.

1. Start. A loop starts only while the link runs (section 3.5), so a commit that is pending while the link is stopped
   is taken only after the link runs again. The loop takes the settings (section 5.1). If THETA changes, a fold runs
   first (section 5.4). Then, if THETA, P or DELTA changed, or if LOOPS is a multiple of 16 (the first loop after a core
   reset included), a correction runs (section 5.4). The first loop after a core reset compares its settings with the
   reset values, so a THETA other than 0 runs a fold first.
2. Reference hop h. It is the first hop that starts at least SETTLE hops after the last change of weights or taps (the
   in-use point of the previous loop, or of the weights of this loop's fold or correction, which is the first output-path
   read of hop m + 1) and whose frame 1 window is fresh (section 3.5). Its frame 1 writes X\ :sub:`h`\ [k] into the low
   half of ref_bins.
3. Residual hop c = h + D (a D of 0 acts as 1). Residual capture into res_window, which runs between loops, stops at the snapshot of frame 2 of
   hop c. The cycle in which the last residual sample of that window was accepted at the port is t0. The frame's output
   E\ :sub:`c`\ [k] is written to res_window at address k.
4. Estimator. For every bin, with X = X\ :sub:`h`\ [k] and E = E\ :sub:`c`\ [k]:

   * Pxe = conj(X) E and Pxx = \|X\|\ :sup:`2`, exact.
   * Sxe = Sxe + rs(rs(Pxe, 11, 20) - Sxe, LAMBDA, 20) for each part, and Sxx = Sxx + rs(rs(Pxx, 7, 24) - Sxx,
     LAMBDA, 24). Sxx is a 24-bit signed value that never goes negative. The sums are saturated to their width.
   * The spectra word holds {Sxe.re[19:0], Sxe.im[19:0], Sxx[23:0]}.

   The reference energy of the loop is the sum of rs(Pxx, 15, 32) over all bins. If it is below ENERGY_MIN the loop ends
   here. Such a loop changes no weights or taps, counts in LOOPS and leaves RECURSION as it was.
5. Update dH. dH[k] = 0 where Sxx < SXX_FLOOR. Otherwise dH[k] = rs(Sxe G, 15) per part, with the gain
   G = rs(MU R, 15, 25) and R = floor(2\ :sup:`31` / Sxx), which fits in 24 bits because SXX_FLOOR is at least 256 (a
   smaller SXX_FLOOR acts as 256). dH is in Q2.13 and equals MU / 65536 times Sxe / Sxx, so MU is the loop's step as an
   unsigned fraction of 65536.
6. Projection. b\ :sub:`t` = rs(sum over k of conj(A[k, t]) dH[k], 14, 24) for t = 0 to 3, with the steering values of
   section 5.3. b is in Q13.
7. Step. da\ :sub:`t` = rs(sum over j of P[t, j] b\ :sub:`j`, 18) in Q2.13, and the new taps are a'\ :sub:`t` =
   sat16(a\ :sub:`t` + da\ :sub:`t`). The tap words change to a' with ``acan_strobe`` as soon as the step is done.
8. Reconstruction. For every bin, W[k] = sat16(W[k] + dH[k] - rs(sum over t of A[k, t] da\ :sub:`t`, 14, 18)) by
   read-modify-write of the weights, and Sxe[k] of the spectra word is replaced by Sxe - rs(MU Sxe, 16, 20) per part.
   The reconstruction pauses while the output path reads the weights (frame 1 of a hop). The new weights are *in use* at
   the first output-path read after the last weight write.

The recursion delay of a loop is the number of cycles from t0 to the later of the first read of the new weights and the
tap strobe. Register RECURSION holds the longest recursion delay of any loop since reset. Residual capture resumes when the
estimator has read the last E.

5.3 Steering values
-------------------

A[k, t] = exp(-j phi) with phi = THETA\ :sub:`t` k\ :sub:`s` modulo 1024 (1024 is a full turn), where k\ :sub:`s` is the
signed bin index (k for k < 128, k - 256 otherwise). The value is read from a quarter-wave table
c[i] = round(16384 cos(2 pi i / 1024)) for i = 0 to 256, with q = phi[9:8] and i = phi[7:0]:

======  ===============  ===============
q       cos(phi)         sin(phi)
======  ===============  ===============
0       c[i]             c[256 - i]
1       -c[256 - i]      c[i]
2       -c[i]            -c[256 - i]
3       c[256 - i]       -c[i]
======  ===============  ===============

A[k, t] is (cos(phi), -sin(phi)) in Q14.

5.4 Fold and correction
-----------------------

A fold keeps the total response when THETA changes. With the old steering it computes dW[k] = rs(sum over t of
A[k, t] a\ :sub:`t`, 14) and the new taps a' = 0. A correction restores the fit after rounding or a change of P or DELTA.
It computes g\ :sub:`t` = rs(sum over k of conj(A[k, t]) W[k], 14, 24) - rs(DELTA a\ :sub:`t`, 8, 24), then
da = rs(P g, 18) as in step 7, dW[k] = -rs(sum over t of A[k, t] da\ :sub:`t`, 14) and a' = sat16(a + da).

Both are atomic for the output, because their change is as large as the taps' whole share of the leakage. dW is first
written to res_window, with residual capture paused. The taps change to a' with ``acan_strobe`` in the cycle after the
``dac_valid`` of the first reference sample written after frame 1's snapshot in a hop m (two cycles after frame 1's
last read, at hop cycle 257, if no reference sample is written in hop m because the link is stopped). A sample written at hop cycle 0 belongs to frame 1's window, so it is not that
sample. In the gap after the output path's weight reads of hop m, every weight is updated as W[k] = sat16(W[k] + dW[k]),
so that frame 1 of hop m + 1, which holds the first block sent with the new taps, is the first to read the new weights.
Hop m is the first hop that starts after dW is complete. Residual capture resumes after the update.

5.5 Formats
-----------

Every stored word and its format is listed below.

=============  ========================  ============================================================
Memory         Word                      Format
=============  ========================  ============================================================
ref_window     {x.re[15:0], x.im[15:0]}  reference sample, Q15
res_window     {e.re[15:0], e.im[15:0]}  residual sample (res_i and res_q shifted left by 4), Q15
res_window     {E.re, E.im} or dW        E in Q15 for the estimator, dW in Q2.13 for a fold or correction
weights        {W.re[15:0], W.im[15:0]}  weight, Q2.13
ref_bins       {Y.re, Y.im, X.re, X.im}  each 16 bits, Q15
spectra        {Sxe.re, Sxe.im, Sxx}     20, 20 and 24 bits
out_buf        {y.re[15:0], y.im[15:0]}  cancellation sample, Q15
fft_dl0 to 2   {v.re[15:0], v.im[15:0]}  engine delay-line sample
=============  ========================  ============================================================

Registers: THETA in units of 1/1024 turn (10 bits; one step is 1/4 sample of delay, 12.5 ns, so the analog taps must lie
at least that far apart), P in Q18 (16 bits per part, so every entry must lie within plus and minus 0.125, which holds for
any steering when DELTA is at least 8), DELTA unsigned Q8.8, MU an unsigned fraction of 65536, taps a in Q2.13 internally
and sent as rs(a, 6, 10).

6 Register Ring
===============

6.1 Packets
-----------

The block is one node of a register ring. A packet is six bytes on consecutive ring_clk cycles with ``ring_in_frame`` high
for all six, and at least two idle cycles (frame low) between packets. Bytes are sent header first.

======  ==========================================================================
Byte    Content
======  ==========================================================================
0       header: [7:6] command (00 read, 01 write, 10 response), [5:0] hop count
1       register address
2 to 5  data[31:24], data[23:16], data[15:8], data[7:0]
======  ==========================================================================

A packet with a hop count other than 0, or with command 10 or 11, is forwarded unchanged except that the hop count of a
read or write request is decremented. A request with hop count 0 is for this node. A read returns the register value in bytes 2 to 5; a
write stores bytes 2 to 5. Either way the node forwards the packet with the response command and hop count 0. The node
receives a whole packet before it sends it on, and it keeps the order of packets.

The node holds one packet being received and one being sent. A packet that starts while the previous one is still waiting
for the core (section 6.2) is dropped and sets STATUS.ring_overrun. The master must therefore leave at least 16 ring_clk
cycles between the starts of any two packets.

6.2 Crossing to the core
------------------------

A request for this node is passed to the register file in the core domain by a four-phase request and acknowledge
handshake. The core copies the request in the cycle in which it sees the synchronized request rise, and executes the
write or read in one cycle two cycles later. A read returns the value of that cycle. A write from the ring
that clears a sticky status bit and a new event that sets the same bit in the same cycle leave the bit set, so that no event
is lost. A read of a register that the core updates over several cycles (RECURSION, HOP_SPAN, LOOPS) returns
the value of one cycle, never a mix.

7 Resets
========

Each domain has its own asynchronous reset, which must stay asserted for at least the minimum length below, with every
clock running. Assertion clears the domain's logic at once, apart from the sending registers of its crossings. The release
is synchronized to the domain's clock in two stages, so the reset of a lane or the ring ends two of its clock cycles
after the port's release. The core reset passes one more register stage, which copies it to the regions of the block, so
it ends three core cycles after the release of ``core_rst_n``. At each crossing the receiving side is also cleared by the sending domain's reset, whose assertion and
release both pass a two-stage synchronizer of the receiving clock and act as a synchronous clear. The sending side holds
its Gray pointer, request and payload registers for a while after its reset asserts, so that the receiving side has
stopped before they change. A lane or the ring clears them on the third edge of its clock after the assertion, up to
three of its cycles later, and the core after 48 cycles. The minimum lengths cover that clear, the crossing's wires and
the receiving side's synchronizer (Sobralia-SIC Plan, section 2.2).

The effect of each reset alone, and its minimum length, are given below.

===============  ========  ======================================================================================
Reset            Minimum   Effect of this reset alone
===============  ========  ======================================================================================
``core_rst_n``   500 ns    clears the core: link stopped, registers to their reset values, loops stopped. After the
                           release the block clears weights, spectra and taps (256 cycles) before the first hop.
                           The lane and ring sides of the crossings are cleared too. Lanes keep their receiver
                           state, and the link waits for a new ILAS on every lane (section 3.4). The lanes' error
                           counts (LANE_ERRn) are cleared too. A request for this node whose response has not begun
                           when ``core_rst_n`` asserts is lost, with no response.
``laneN_rst_n``  200 ns    lane N to SEARCH, its pointers and error count cleared. The link stops, the DAC path and
                           reference are muted, and the link waits for a new release.
``ring_rst_n``   400 ns    ring node idle, a packet in progress lost. A request already passed to the core either
                           completes or is not executed, never executed in part. Registers keep their values.
===============  ========  ======================================================================================

No port accepts a transfer while the logic behind it is in reset. An access in the first cycle after a reset has ended is
accepted as normal: a ring packet whose first byte comes in the third ring_clk cycle after ``ring_rst_n`` is released is
received, a residual sample in the fourth core_clk cycle after ``core_rst_n`` is released is treated as any other, and lane
words from the third lane_clkN cycle after ``laneN_rst_n`` is released are searched for a comma.

8 Registers
===========

Registers are 32 bits wide at word addresses of the ring. Unused bits read 0 and ignore writes. An address that is not
listed reads 0.

======  ===========  =====  ======================================================================  ==============
Addr    Name         Type   Fields                                                                  Reset
======  ===========  =====  ======================================================================  ==============
0x00    ID           RO     0x534F4231                                                              0x534F4231
0x01    CONTROL      RW     [0] link_enable, [1] adapt_enable, [2] canc_enable                      0x00000000
0x02    STATUS       RW1C   [0] link_running (RO), [1] late_lane, [2] ring_overrun,                 0x00000000
                            [7:4] lane code errors seen, [11:8] lane overflow, [15:12] lane
                            underflow, [19:16] lane active (RO), [20] loop_running (RO)
0x03    RELEASE      RW     [6:0] release phase, 0 to 109                                           0x0000003C
0x04    CANC_OFFSET  RW     [9:0] hop cycle of the output block start, 400 to 879                   0x00000190
0x05    LOOP         RW     [3:0] D (1 to 15), [7:4] SETTLE (hops), [10:8] LAMBDA                   0x00000212
0x06    MU           RW     [15:0] step size, fraction of 65536                                     0x00008000
0x07    SXX_FLOOR    RW     [23:0]                                                                  0x00000100
0x08    ENERGY_MIN   RW     [31:0]                                                                  0x00000100
0x09    DELTA        RW     [15:0] regularization, unsigned Q8.8                                    0x00001000
0x0A    COMMIT       W      any write commits the settings; a read gives [0] commit pending         0x00000000
0x0C    THETA0       RW     [9:0] tap 0 phase step, 1/1024 turn                                     0x00000000
0x0D    THETA1       RW     [9:0]                                                                   0x00000000
0x0E    THETA2       RW     [9:0]                                                                   0x00000000
0x0F    THETA3       RW     [9:0]                                                                   0x00000000
0x10    P00 to P33   RW     0x10 + 4r + c: [31:16] re, [15:0] im, Q18                               0x00000000
0x20    TAP0 to 3    RO     0x20 + t: [19:0] tap word t as driven                                   0x00000000
0x24    LOOPS        RO     [31:0] loops completed                                                  0x00000000
0x25    RECURSION    RO     [15:0] longest recursion delay, cycles                                  0x00000000
0x26    HOP_SPAN     RO     [9:0] longest frame-1-to-frame-3 span, cycles                           0x00000000
0x28    LANE_ERRn    RO     0x28 + n: [15:0] lane n error count                                     0x00000000
======  ===========  =====  ======================================================================  ==============
