.. ----------------------------------------------------------------
.. design_review.rst: review findings on the plan and their fixes
.. ----------------------------------------------------------------

============================
Sobralia-SIC Design Review
============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a failing case. Findings R1 to R13 come from that
review. A second review of the fixed plan found cases S1 to S5. The plan was changed for every finding, and no
requirement was eased.

Each finding is listed below with its failing case, its severity, the fix and the run that covers it. Bench runs are
named by their plusarg, and section numbers refer to the Sobralia-SIC Plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Counted from the last accepted residual sample to the first read of the new weights, the recursion at
       FIT_MACS = 1 came to about 3,520 cycles, and the window's phase in the hop could add up to 880 more.
     - Serious
     - t0 is the cycle of the window's last accepted residual sample, and the delay ends at the first output-path read
       of the complete new weights or at the tap strobe. D and CANC_OFFSET fix the window's phase, and the projection
       reads no weights. FIT_MACS is 2, because at 1 the weights come into use two hops too late (section 6.3).
     - ``+test=workload``, ``+test=workload_far`` (recursion_cycles against 3,400)
   * - R2
     - Samples arrived while the engine read the same single-port window, so samples were lost or the conflict assertion
       fired in the first hop, and Y writes overlapped the first reads of the inverse transform.
     - Serious
     - A sample write wins and the engine read waits one cycle. Frame 3 starts after the last Y write and the read
       latency, and the hop schedule carries every stall (section 5).
     - conflict assertion in every run, ``+test=workload`` (hop_cycles against 880)
   * - R3
     - The 13,000 engine cells needed about 305,000 um\ :sup:`2` while the bands under the delay lines held about 77,000
       um\ :sup:`2` of rows, ref_window and out_buf stood 3.9 um apart, and 40 um channels with 20 um halos had no rows
       for the read-data registers.
     - Serious
     - Regions are sized from the synthesized cell area, and the engine takes the west half and the rows east of its
       stack. Halos are 40 um, every channel faced by macro pins keeps at least 60 um of rows, and ref_window ends
       at x = 1,080 and at least one halo west of out_buf.
     - ``make floorplan-check`` in CI, placed density per region at the first placement
   * - R4
     - At FIT_MACS = 2 one steering generator gave one value per cycle where the fused projection and the reconstruction
       need two, and the recursion fell back to about 3,150 cycles.
     - Serious
     - Each multiply-accumulate unit has its own sine and cosine generator.
     - ``+test=workload`` (recursion_cycles), ``+test=settings`` (taps against the model's fit)
   * - R5
     - Releasing the buffers on the latest lane made latency follow the lane skew, and two restarts with legal skews
       moved the release by 23 core cycles against a limit of one.
     - Serious
     - The buffers are released at the phase RELEASE of a free-running multiframe counter in the core domain, the first
       such phase at which every lane has delivered, and a lane that misses it sets STATUS.late_lane.
     - ``+test=restart`` (restart_spread_cycles against 1, late-lane case)
   * - R6
     - A lane reset cleared a Gray write pointer while the core sampled it, so the core read stale words and then saw 20
       words in a 16-word buffer. A ring reset under a toggle handshake looked like a new request and wrote 0 to address
       0.
     - Serious
     - The receiving side of each crossing is cleared by both domains' resets through synchronizers, the ring crossing
       is a four-phase handshake, a lane reset mutes the DAC path and the reference until a new release, and minimum
       reset lengths are specified.
     - ``+test=resets``
   * - R7
     - The projection relied on A\ :sup:`H` W = delta a, which rounding, random power-up weights and settings changes
       break. After P moved from delta = 25.6 to 256 the update was zero and the taps stayed at 0.909c instead of 0.5c.
     - Serious
     - The settings are latched per loop. A correction runs every 16 loops and after a change of P or DELTA, a fold runs
       before a change of THETA, and the weights, taps and spectra are cleared after a core reset.
     - ``+test=settings``, the bench on the netlists in sign-off
   * - R8
     - With the transmitter idle, Sxe and Sxx decayed together, dH kept its last value and the weights drifted by 27% in
       10 ms. The same happened in the 47 bins that a 20 MHz signal leaves empty, where Sxx fell to zero and overflowed
       the reciprocal.
     - Serious
     - Each applied bin's Sxe is scaled by 1 - MU, dH is 0 where Sxx is below SXX_FLOOR, and a loop whose reference
       energy is below ENERGY_MIN changes nothing.
     - ``+test=idle_gap``
   * - R9
     - Idle zero samples arrive as /F/ and /A/ characters, which would have been assembled as 0xFCFC and 0x7C7C and sent
       to the DAC path and the reference.
     - Serious
     - lane_rx restores a data-phase /F/ or /A/ to the octet that it replaces, and scrambling is off.
     - DAC check in every run, with bench lanes that apply character replacement
   * - R10
     - The SRAM data, mask and address inputs need about 1 ns of hold at the slow corner, which would take 500 to 900
       delay cells on about 520 inputs.
     - Minor
     - The first fix, an early macro clock of about 0.8 ns, was replaced after S5 by an advance inside the skew limit
       and reserved delay cells (section 8.2).
     - hold at both corners in sign-off, hold-buffer count in the run records
   * - R11
     - Metal5 is horizontal in the kit, so the clock trunk could not run north on it.
     - Minor
     - The trunk's vertical legs use Metal4 in the west column, where no macro blocks it.
     - project clock report (insertion and skew per clock, both corners)
   * - R12
     - About 1,150 tie cells for the unused SRAM inputs and the hold buffers put the design above the plan's total.
     - Minor
     - The cells are counted at the first synthesis, and FIT_MACS is 2 for the recursion (section 3).
     - ``make synth`` cell report in the run records
   * - R13
     - The hop table had no engine latency, which hid the overlaps of R2.
     - Minor
     - The hop schedule carries every latency as a symbol (section 5), and the interface specification states the stall
       rule.
     - conflict assertion in every run, hop_cycles
   * - S1
     - No port gave the multiframe counter its phase, so after a core reset the counter restarted at an arbitrary phase
       and the link latency changed (by 55 cycles in the worked case).
     - Serious
     - The ``lane_sysref`` input aligns the counter, and the transmitter's multiframe follows the same signal.
     - ``+test=restart``, with a core reset between restarts
   * - S2
     - A settings change folded the taps into the weights in place over more than one hop, so the analog canceller's
       share of the leakage reached the receive path uncancelled for whole hops.
     - Serious
     - Fold and correction are computed into res_window with capture paused and applied in the gap between two
       output-path reads of the weights, and the taps are strobed at the first sample of the block that first uses the
       new weights (section 6.2).
     - ``+test=settings``
   * - S3
     - A loop that started while firmware was loading P could latch a half-written fit matrix.
     - Serious
     - Settings take effect through COMMIT, and setting writes are refused while a commit is pending.
     - ``+test=settings`` (P written during adaptation, COMMIT last)
   * - S4
     - An asynchronous reset of one domain could race a write enable against its payload at a crossing and corrupt
       registers in a domain that kept running.
     - Serious
     - The foreign reset's assertion is synchronized and acts as a synchronous clear, the sender holds its pointers and
       payload after its reset asserts, and the minimum reset lengths cover that hold (section 2.2).
     - ``+test=resets``
   * - S5
     - The planned SRAM clock advance of 0.8 ns alone broke the core skew limit of 0.6 ns.
     - Serious
     - Every core_clk sink, macros included, stays within 0.6 ns, which allows an advance of about 0.3 ns at most. The
       remaining SRAM hold is met with delay cells whose area is reserved before the outline freezes (section 7.3).
     - project clock report, hold at both corners in sign-off

2 Not Reviewed
==============

The reviews estimated the core insertion delay at 2.3 to 3.2 ns without demonstrating the 2.7 ns target. They did not
cover scan stitching at the synchronizers, the SRAMs in shift mode, the elastic buffer depth, the bit widths of the
spectra word or the block's total cancellation latency. These stay among the plan's risks (section 12).
