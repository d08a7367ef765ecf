Lofoten-TDFE specification
==========================

Lofoten-TDFE is a four-channel turbo decision-feedback equalizer with RLS channel tracking for an underwater acoustic modem receiver. It sits on the sonar board between the acoustic front end and the FPGA that runs the channel decoder. Each block of 512 QPSK symbols from four hydrophones is equalized over one to four turbo passes. After every pass the chip sends extrinsic LLRs to the decoder and takes a-priori LLRs back. The chip is built flat in IHP SG13G2 with nine 512x32 SRAMs in a QFN-56 package, and runs its core at 115 MHz (8.70 ns).

The pins, registers and the block sequence seen from outside are in the Lofoten-TDFE interface document. This document covers the algorithm and its number formats, the units and their schedule, the memories, clocks and resets, the floorplan and test.

Algorithm
---------

Notation
~~~~~~~~

All arithmetic is on two's-complement integers and is exact unless a rounding or saturation is written. Complex values are pairs (I, Q) and every rounding or saturation acts on each part.

- rshr(v, s) is floor((v + 2^(s-1)) / 2^s) for s >= 1, and v for s = 0 (round half up).
- scale(v, k) is v * 2^k for k >= 0 and rshr(v, -k) for k < 0.
- satN(v) clamps v to [-2^(N-1), 2^(N-1) - 1].
- conj(a) * b = (aI bI + aQ bQ, aI bQ - aQ bI) and a * b = (aI bI - aQ bQ, aI bQ + aQ bI).

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - real value
   * - sample y
     - 16-bit I and Q
     - y / 2^15
   * - soft mean x
     - 8-bit I and Q, in [-64, 64]
     - x / 64
   * - soft variance v
     - 16-bit unsigned, in [0, 8192]
     - v / 4096, the sum of both parts' variances
   * - tap h, error e, cancelled sample z
     - 16-bit I and Q
     - value / 2^15, in units of y
   * - P entry p, channel exponent E
     - 16-bit I and Q mantissa, 7-bit signed exponent
     - p * 2^(E - 14)
   * - P x, written pi
     - 16-bit I and Q
     - pi * 2^(E - 13)
   * - gain k, gain exponent K
     - 16-bit I and Q, K = E - 13 - eg
     - k * 2^K
   * - gamma
     - 48-bit unsigned G24 with 24 fraction bits
     - G24 / 2^24
   * - LLR
     - 8-bit signed
     - LLR / 8

Soft-symbol mapper
~~~~~~~~~~~~~~~~~~

Each symbol gets two LLRs, LI then LQ. A positive LLR favours the bit 0, which maps to +1 on its axis. The mean of each part is ``sign(L) * f(abs(L))``, with ``abs(L)`` of -128 taken as 128, and f a piecewise-linear fit to 64 tanh(a/16):

.. list-table::
   :header-rows: 1

   * - a = \|L\|
     - f(a)
   * - 0 to 7
     - (7a) >> 1
   * - 8 to 15
     - 28 + ((5(a - 8)) >> 1)
   * - 16 to 31
     - 48 + ((3(a - 16)) >> 2)
   * - 32 to 63
     - 60 + ((a - 32) >> 3)
   * - 64 and above
     - 64

The variance is v = 8192 - xI^2 - xQ^2. It is 0 exactly when both LLRs have a magnitude of 64 or more, and such a symbol counts as known in pass 1. The soft memory word of symbol n is {xI[7:0], xQ[7:0], v[15:0]}.

Taps
~~~~

Each channel c uses 16 of the 64 candidate delays d = 0 to 63 in each pass, in ascending order as taps j = 0 to 15. Tap j at symbol n reads the soft symbol S[n + CURSOR - d_j], which is 0 outside 0 to 511. The tap at d = CURSOR is the main tap, with index jm; delays below CURSOR look at later symbols.

- Pass 1 uses the window d = w to w + 15 on every channel, with w = min(max(WINDOW, CURSOR - 15), CURSOR, 48).
- Each later pass keeps CURSOR and adds the 15 other delays of the largest energy in the previous pass's profile of that channel, ties going to the smaller delay.

Pass start
~~~~~~~~~~

At the start of each pass, for each channel: h = 0, E = PINIT (clamped to -24 to 15), the pending normalization ns = 0, and the correlator sums C[d] = 0. P is set to 2^14 on the diagonal of enabled taps and 0 elsewhere. In pass 1 the taps with d < CURSOR are disabled: their rows and columns of P stay 0, so their gain and tap stay 0 for the whole pass. Pass 1 decides each symbol before the later symbols are known, so without this those taps see no input, their P diagonal grows by 1/lambda each symbol, and the shared exponent follows it. In the model the exponent ended 12 steps higher with every tap enabled (``model/test_review_cases.py``), which leaves the entries of the excited taps with a few bits each. In later passes every tap is enabled.

The same effect limits PINIT. Symbols outside the block read as 0, so a tap at a long delay sees no input for its first symbols of every pass while the taps that do see data settle near 2^-(m+1). With PINIT = 4 the mantissas of the excited entries fell to 5 to 20, P lost positive definiteness, and passes 2 to 4 diverged on both four-pass test cases (bit error rate 0.19 to 0.40 in passes 2 to 4, against 0.011 to 0.027 with PINIT = -4; ``model/check_model.py --pinit 4`` against the default run). The reset value is therefore -4, and PINIT should stay within a few steps of 2^-(m+1).

Symbol step
~~~~~~~~~~~

For symbol n = 0 to 511 the chip does the following. The regressor x_c of channel c holds the 16 soft means of its taps.

1. For each channel, with the taps left by symbol n - 1:

   - S_c = sum over j != jm of conj(h_j) * x_j
   - z_c = sat16(y_c[n] - rshr(S_c, 6))

2. Combining: U = sum over c of h_c,jm * z_c. For u = UI then u = UQ, w = rshr(sat16(rshr(u, SHIFT)) * GAIN, 6), and the two extrinsic LLRs are w clamped to [-127, 127] in revision 1.1. The range is symmetric and -128 (0x80) is never sent, because the board's decoder reads it as an erasure. Release 1.0 sends sat8(w), in [-128, 127].
3. Main symbol. In pass 1, x_main is the soft mean of S[n] if its variance is 0, and otherwise the decision (64 if UI >= 0 else -64, 64 if UQ >= 0 else -64). S[n] is then written as {x_main, v = 0}. In later passes x_main is the soft mean of S[n]. In every channel's regressor the main entry becomes x_main.
4. For each channel, in order 0 to 3:

   - e_c = sat16(z_c - rshr(conj(h_c,jm) * x_main, 6))
   - the RLS update below, with x_c and e_c
   - the correlator: for d = 0 to 63, with s the soft mean of S[n + CURSOR - d] after step 3, C_c[d] = sat16(C_c[d] + rshr(y_c[n] * conj(s), 14))

5. After symbols 63, 127, and so on to 511, snapshot k = n / 64 stores every h_c,j.

At the end of a pass the energy profile is computed as En_c[d] = C_c[d]I^2 + C_c[d]Q^2 (32-bit unsigned).

RLS update
~~~~~~~~~~

P is Hermitian and only its upper triangle (i <= j) is stored: P_ij = p_ij for i <= j and conj(p_ji) for i > j. With the channel's exponent E, pending normalization ns and lambda = 1 - 2^-m:

1. acc_i = sum over j of P_ij * x_j, and pi_i = sat16(rshr(acc_i, 7)).
2. g = sum over i of (xI_i piI_i + xQ_i piQ_i), or 0 if that is negative.
3. G24 = min(2^48 - 1, 2^24 - 2^(24-m) + scale(g, E + 5)).
4. Normalize: eg = floor(log2(G24)) - 24, which lies in -1 to 23, and mant = G24 >> (9 + eg), which lies in [2^15, 2^16).
5. Reciprocal: idx = mant[14:9], s0 = floor(2^22 / (129 + 2 idx)), t = (mant * s0) >> 15, r = (s0 * (2^16 - t)) >> 15. Then r is about 2^30 / mant.
6. Gain: k_i = sat16(rshr(pi_i * r, 15)) and K = E - 13 - eg.
7. Taps: h_j = sat16(h_j + scale(k_j * conj(e), K)).
8. P, for each stored entry i <= j:

   - q = p_ij - scale(k_i * conj(pi_j), K + 1)
   - q2 = q + rshr(q, m)
   - p_ij = sat16(scale(q2, -ns)), with the imaginary part set to 0 on the diagonal

9. Exponent: E = E + ns. Then, from the largest magnitude mx of any part of any new entry, ns = 1 if mx >= 2^14, -1 if 0 < mx < 2^13, and 0 otherwise, but never taking E above 63 or below -64.

Step 8 divides by lambda to first order only, q(1 + 2^-m), which is a shift and an add. The mantissas stay between 2^13 and 2^15 - 1, since the diagonal grows by at most 1/lambda per symbol and the normalization acts one symbol later.

Pass sequencing and LLR exchange
--------------------------------

A block runs as a fixed sequence: the load, then for each pass an a-priori input, the pass and a drain. The interface document gives the steps as seen at the ports.

- Pass 1 takes a-priori LLRs too, which carry the training symbols. Without a phase reference the tracker starts from h = 0, the first decisions are a fixed point of the constellation, and the tracker then converges to the channel rotated by the angle between that point and the sent symbol. Three blocks in four would come out rotated by 90, 180 or 270 degrees with every LLR of the wrong sign, while the error stays small. Known symbols at the start of the block remove the ambiguity. The host chooses how many and where; the chip only sees that their variance is 0.
- The a-priori input of every pass writes all 512 soft words, so no pass reads soft symbols of an earlier block or of power-up.
- The symbols of pass p + 1 start only after the decoder has sent its 1,024 a-priori LLRs. The tap selection and P initialization of the pass overlap that input, since they use other memories.
- Extrinsic LLRs leave through the 16-entry output FIFO as they are made. When it is full the symbol step waits before it writes, so a stalled decoder slows the pass and loses nothing.
- After its last LLR has been written, a pass ends inside the chip with the last symbol's four channel updates, the snapshot after symbol 511 and the energy profile, which take 874, 128 and 518 core_clk cycles at two lanes. The sequencer then drains the pass, waiting until the output FIFO and output register are empty, which means the decoder has taken every extrinsic LLR of the pass. STATUS reads STATE 4 meanwhile, with PASS still on the finished pass.
- Every pass drains, not only the last, because the next pass's a-priori input may open only once the decoder holds the whole pass. The next pass then starts, PASS moves to it, and its a-priori input opens (llr_in_ready).
- The drain of the last pass ends the block. The sequencer returns to idle, IRQ_STATUS.DONE is set, BLOCKS_DONE counts the block, and a new frame is accepted. DONE comes at most 1,600 core_clk cycles after the last LLR was written, unless the decoder takes that LLR later.

Units and schedule
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - does
   * - pad ring and test muxes
     -
     - pads, clock muxes for test, scan-out muxes on the LLR output pads
   * - sample port and loader
     - io_clk, core_clk
     - byte capture and frame rules, packing to 32-bit I/Q words, 8-word crossing FIFO, writes the sample SRAMs
   * - LLR input and soft-symbol mapper
     - io_clk, core_clk
     - 8-entry crossing FIFO, LLR pairs to soft mean and variance, writes u_soft
   * - tap selector
     - core_clk
     - correlator over 64 delays into u_energy, energy profile at pass end, top-16 selection at pass start
   * - RLS tracker
     - core_clk
     - LANES complex MAC lanes, regressors, P store on u_p0 and u_p1 with one exponent per channel, gain unit (gamma, reciprocal, gain, error, tap update, tap registers), the cancelled samples z
   * - SIC combiner
     - core_clk
     - combines the four channels, scales the extrinsic LLRs, pass-1 slicer
   * - LLR output
     - core_clk, io_clk
     - 16-entry crossing FIFO, output registers at the east pads
   * - SPI and register file
     - spi_clk, core_clk
     - SPI front end with toggle handshakes, registers on core_clk, memory window, interrupt
   * - sequencer
     - core_clk
     - block and pass control, the symbol schedule, snapshots

A symbol runs in two phases. Phase A fetches the four samples and the 64 regressor entries, computes z on the lanes, combines, writes the two LLRs and, in pass 1, decides and writes the symbol. Phase B runs the four RLS updates one channel after the other while the correlator works through its 64 delays on the other memories.

Each RLS update is a P x sweep over the 136 stored entries of the channel (256 complex MACs, each off-diagonal entry used twice), the recursion, and an update sweep that reads, updates and writes back the 136 entries. The recursion takes at most 24 core_clk cycles. It starts at the edge at which the read data register of the u_p0 or u_p1 wrapper takes the last P entry that pi needs, which the tracker requested two edges earlier with the last command of the P x sweep. It ends at the edge at which the macro writes the first updated entry. The lanes' new entries drive the macros' write ports (port B) with no register between, through the saturation and a select with the registered INIT writes, and the wrapper passes them straight on, so the macro writes at the edge after the first entry update. At two lanes the RTL uses all 24 cycles, so none is spare: last MAC 5, gamma tail 5, reciprocal 4, first gain 3, first entry update 6 and macro write 1. The testbench's checker times every recursion to the macro's write and prints the largest of a run as the figure rls_recursion_cycles, which is 24 in every run that equalizes symbols (``make check-rls-recursion`` at 06:25 on 2026-12-27, commit 45b1a32). No long wire may take a stage inside the recursion, so the lanes and the gain unit sit between the two P SRAMs.

.. list-table::
   :header-rows: 1

   * - lanes
     - P x sweep
     - recursion
     - update sweep
     - per channel
     - per symbol, phase B
   * - 1
     - 256
     - 24
     - 136
     - 416
     - 1,664
   * - 2
     - 128
     - 24
     - 68
     - 220
     - 880
   * - 3
     - 86
     - 24
     - 68
     - 178
     - 712

The table sums the phases. The tracker's channel step at two lanes is 217 cycles, three fewer, because the update sweep's reads start 16 cycles after the P x sweep, before the recursion has ended. At three lanes the update sweep is bound by the two write ports. The correlator needs 512 u_energy cycles a symbol, which fits under phase B at every lane count. At the start of a pass, while the a-priori input runs, the tap selector clears the correlator sums in 256 cycles and then lists the taps of each channel in 64 cycles, after a 963-cycle sweep of the previous profile in later passes (512 cycles in all in pass 1, 4,364 in later passes). The symbol time is phase A plus phase B; the testbench's workload run measures it as the figure symbol_cycles (core_clk cycles of the four passes over 2,048 symbols).

Memories
--------

All nine memories are the kit's 512x32 SRAMs, one instance each behind a wrapper that ties A_DLY and B_DLY to 1 and the BIST ports and bit masks off. Each wrapper registers the read data beside the macro, so a read has two cycles of latency. On u_p0 and u_p1 port A only reads and port B only writes.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - words used
   * - u_sample0 to u_sample3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one channel's samples, I in [31:16], Q in [15:0]
     - 512
   * - u_soft
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - soft mean I and Q and variance per symbol
     - 512
   * - u_p0, u_p1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - half of each channel's P triangle, 68 entries a channel at 68c + index
     - 272
   * - u_snapshot
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8 snapshots a pass, 4 channels, 16 taps
     - 512
   * - u_energy
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - correlator sums (4 x 64) and energy profile (4 x 64)
     - 512

A read takes about 6.6 ns from the clock pin at the slow corner, so the register that takes the read data sits within about 50 um of the macro's pins, and its clock must not arrive before the macro's. Hold at the macro's inputs is 0.9 to 1.1 ns at the slow corner against a flop's 0.4 ns clock-to-output, which clock balance cannot cover. The macro clock pins are kept at zero skew to their flops, and one or two delay cells are budgeted on each of the 400 to 450 driven macro inputs, about 1 to 2% of the cell area.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - source
   * - core_clk
     - 8.70 ns
     - 0.261 ns
     - pad core_clk
   * - io_clk
     - 40 ns
     - 1.2 ns
     - pad io_clk, through the test clock mux
   * - spi_clk
     - 100 ns
     - 3.0 ns
     - pad spi_sclk, through the test clock mux

The three clocks are asynchronous. Hold uncertainty is 0.05 ns and on-chip variation 5% early and late. Every crossing goes through a two-flop synchronizer, a Gray-coded FIFO pointer, a toggle handshake or data held stable behind one of these.

Resets are synchronous. rst_n is synchronized into core_clk and io_clk by two-flop synchronizers. The SPI front end's bit counter and shift register are cleared while spi_cs_n is high, the one asynchronous clear in the design, because the SPI clock stops between frames; test_mode blocks that clear.

A reset first closes the io ports. The core side requests it, the io side enters reset and acknowledges, the core side holds its own reset for four cycles and drops the request, the io side leaves reset and drops the acknowledge, and only then does the core side leave reset and let the ports open. A crossing FIFO is therefore always reset on both sides together, and no port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - acts on
     - minimum length
   * - rst_n
     - everything on core_clk and io_clk, the register file included
     - 16 io_clk cycles with both clocks running
   * - CTRL.RST_IO
     - io port logic, the three FIFOs on both sides, and the block in progress (loader, mapper, sequencer, SIC and the control of tracker and tap selector return to idle)
     - none; it runs the handshake to its end once started
   * - CTRL.RST_CORE
     - as RST_IO, and the datapath values on core_clk (taps, regressors, exponents, tap delays)
     - as RST_IO
   * - spi_cs_n high
     - SPI bit counter and shift register
     - 100 ns

The rst_n figure comes from the io side: two io_clk edges assert its synchronizer, one more edge resets the flops, and the rest is margin for the core side and for a slow io_clk start. A reset of the io side alone aborts the block, because the core cannot tell which LLRs in the flushed FIFOs were already counted. The sequencer returns to idle, sets IRQ_STATUS.ABORT and waits for the next frame, and the decoder sees the abort as an interrupt.

Clock gates are held open while their domain's reset is asserted, so every gated flop sees the reset.

The SPI front end moves each request into a holding register that nothing clears and flips a request toggle. A read does this at the 8th edge of its frame and a write at the 24th. The register file acts on a change of the synchronized toggle and answers by copying it to an acknowledge toggle, with the read data held beside it. In reset it answers every request at once with 0. At its own reset it takes the toggle's present value as already seen, so neither power-up nor reset gives a spurious write. The front end keeps at most one request outstanding, because a second flip before the first answer would make both requests look answered. While the synchronized acknowledge differs from the request, a frame issues no request, so a read sends 0 and a write is dropped. A read sends its answer only if it has come back by the 16th edge. While core_clk is stopped nothing is answered, so every read returns 0, the first write is held and acts when core_clk runs again, and later frames are refused until then.

Clock gating
~~~~~~~~~~~~

Four units run on gated copies of core_clk, each through the kit's latch-based gate cell (sg13g2_slgcp_1). A gate passes a rising edge of core_clk only when its enable, latched while core_clk is low, is high, or when scan_en is high. Each enable is the unit's own condition ORed with the core reset (rst_ctl), so that a gate is held open while its domain is in reset and every gated flop sees the reset (DR-3 in the Lofoten-TDFE design review).

.. list-table::
   :header-rows: 1

   * - gate
     - unit
     - open while
   * - u_cg_rls
     - RLS tracker
     - the sequencer is in a pass (any state but IDLE, LOAD and DRAIN), or rst_ctl
   * - u_cg_tapsel
     - tap selector
     - as u_cg_rls
   * - u_cg_load
     - sample loader
     - the sequencer is in IDLE or LOAD, the loader is busy or the sample FIFO holds a word, or rst_ctl
   * - u_cg_map
     - soft mapper
     - the sequencer is in PASS_START or PRIOR or finishing the mapper's last pair, the a-priori step starts, the mapper is busy, or rst_ctl

Synthesis adds about 810 gates of the same cell on register enables of 16 bits or more, each open while its register's enable is high. Their test enables are tied low in the synthesized netlist and join scan_en with the chains. The project's own testbench runs check the rule at every instance of the cell, and fail a run in which a gated clock rises while neither the latched enable nor the scan_en pin is high. The check is bound into the chip, so the sign-off's bench runs, which may only use the pins, leave it out. It acts in the RTL and in a netlist simulated with the gate cell as a module, and not where a gate-level simulation expands every cell into logic.

Test
----

The design has full scan with eight chains. In `shift` and in capture, test_mode is 1 and the test clock muxes move the io_clk and spi_clk trees onto the core_clk pad, so every flop runs on scan_clk at 40 ns. scan_in[7:0] come in on llr_in_data and scan_out[7:0] leave on llr_out_data through muxes behind the output flops. Clock gates pass the clock while scan_en is high. Chains are stitched by location after the first global placement, each within one region, with a lockup latch where a chain passes from one clock tree to another, and no chain ends on a synchronizer's first stage.

The capture cycle (test_mode 1, scan_en 0) is timed as a mode of its own. In it all trees run from the core_clk pad, so a path that is an asynchronous crossing in `func` becomes a timed path between trees of different insertion delay, and it must meet hold. In `shift` the functional inputs of the scan flops are not selected, so only this mode shows those paths.

Behind their muxes the io_clk and spi_clk trees are shorter than the core tree, which reaches the whole die. Buffers on each mux's test input bring both trees to within 0.2 ns of the core tree's mean insertion in the test modes, so that the port registers of shift and capture stay inside the sign-off's port skew and the paths between trees need few hold buffers. In `func` the test inputs are not selected and these buffers carry no clock.

A lockup latch opens on the falling clock edge, and the clock pads pass a falling edge about 0.65 ns later than a rising one at the slow corner. Each latch is therefore clocked from higher up its branch than the register that launches into it, from the net whose falling edge reaches it nearest that register's rising edge, so that the latches no longer set the skew of a mode. Delay cells are kept off the test clock path because they, too, slow the falling edge.

The testbench's RLS recursion checker is bound to tdfe_rls and acts in RTL runs only, because the netlists and the flattened design of the mutant runs have no tdfe_rls and Verilator ignores a bind to a missing module without a message. The sign-off counts a bind as reaching inside the design, so the checker is compiled only into the project's own bench runs (``make check-rls-recursion``) and not into the sign-off's.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 007ba4d, which registered the frame-accept flag ahead of its io_clk synchronizer. Every bench run passed on it, the sign-off's rtl, equiv and structure checks passed on its routed layout, and line and branch coverage were 98.1% and 97.7% (whole sign-off run of 06:27), so coverage runs in CI from there on. A later RTL change needs a reason from a report, a review or a failing test, and is recorded in runs/. rtl/ has changed once since, for release 2.2: the three interface repairs, each with a bench check that fails on release 2.1's RTL, and the removal of the tracker's P write register, which brings the RLS recursion counted to the macro's write back to 24 cycles (runs/, the record of release 2.2).

Size and lane count
-------------------

The plan expected about 31,000 cells at two lanes. The first synthesis gave 79,839 logic cells at two lanes: the registers were near the plan (9,479 flops), but the library has no enable flop, so every enabled bit costs a multiplexer, and the tap and regressor registers are read through wide multiplexers. Enables of 16 bits or more are now clock gates, which is also how the plan's "clock gating throughout" is met, and this removed about a fifth of the logic.

One lane comes nearest the plan's size, but its workload run measured 1,811 core_clk cycles a symbol, over the limit of 1,800. The lane count is therefore 2, the nearest setting that meets the limit. The corrected planned size is about 60,000 logic cells (buffers, ties, pads and macros aside) with about 10,600 flops and 810 clock gates (59,451, 10,628 and 814 in the CI run of commit 73ad9b3); the figures of each synthesis are in runs/. Three lanes would add about 10,000 cells for 8 cycles a symbol, since the update sweep is bound by the two write ports.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - macro orientation
   * - west column
     - u_sample0 to u_sample3 in two facing pairs, each lower macro MX and upper R0, with the sample write logic between each pair and the sample FIFO next to the west pads
     - MX, R0
   * - centre
     - u_p1 below and u_p0 above, with the lanes, P store and gain unit between their pin edges
     - MX, R0
   * - north band
     - u_energy, u_soft and u_snapshot along the north edge, pins down, with the tap selector, mapper and LLR input FIFO below them
     - R0
   * - east column
     - SIC combiner, LLR output FIFO, output registers at the east pads
     -
   * - south strip
     - SPI, register file, sequencer, reset synchronizers and clock roots next to the south-west pads
     -

The kit's SRAM pins all lie on the bottom edge on Metal2 and the macros block Metal1 to Metal4, so only R0 and MX are used and the pins face the logic that uses them. A 120 um gap separates the west column from the P memories. Where the macros face each other across it, it is kept for wires by a soft blockage, since the sample read buses turn east there past the corner of u_p1.

Utilization is the standard-cell area of the scan netlist over the core area less the macros' area. The outline was fixed at RTL freeze from the scan netlist of the frozen RTL: 1,191,212 um2 of cells after the scan swap and 859,340 um2 of SRAM need a square core of 1,776.6 um at 52% (51.9% once the side is put on the row grid). Each side adds 320 um of pad ring (70 um seal-ring offset, 70 um bond pad, 180 um pad cell) and 35 um for the core supply ring, so the die is 2,487 um square (6.19 mm2).

The core_clk tree starts at the south-west pad, runs as a trunk to the centre of the core and is balanced from there, with every SRAM clock pin in the same skew group as the flops that capture its read data. io_clk has three branches, to the west sample port, the north LLR input and the east LLR output, and is not balanced against core_clk; its input capture flops are kept at 2.0 ns of insertion or less and the east output flops get their own branch.

The power grid feeds the core from the four core supply pad pairs through a ring on TopMetal1 and TopMetal2, with straps on TopMetal1 (vertical) and TopMetal2 (horizontal) and Metal5 straps across every SRAM's Metal4 supply pins. Wide TopMetal2 lines keep 5 um apart where they run side by side for over 50 um. Signals route on Metal1 to Metal5.

Speed grade: 125 MHz (release 2.0)
----------------------------------

Release 2.0 is a speed grade of the same chip: release 1.1's function (revision 1.1, with ECO 1's symmetric extrinsic LLRs) with core_clk at 8.00 ns (125 MHz). The package, pins, die and core outline, the nine SRAMs, the modes, the scan chains, io_clk, spi_clk and the board timing are those of releases 1.0 and 1.1. It is synthesized from the patched RTL at 8.00 ns and laid out anew from release 1.0's floorplan; releases 1.0 and 1.1 remain buildable byte for byte.

Its constraints follow from the rules above, applied to the new period, not copied from release 1.0's settings:

.. list-table::
   :header-rows: 1

   * - mode
     - what changes
     - figure
   * - func
     - core_clk period
     - 8.00 ns
   * - func
     - setup uncertainty, 3% of the period as for every clock
     - 0.240 ns (hold 0.05 ns)
   * - func
     - bound on every crossing and on rst_n into its synchronizers, one core_clk period with clock latency left out, so that a word settles before the signal that qualifies it is seen
     - 8.00 ns
   * - func
     - io_clk, spi_clk, port budgets, board load, derates, case analysis
     - unchanged
   * - shift, capture
     - every tree on the core_clk pad at the tester's 40 ns, the tester's budgets
     - unchanged, the same files as releases 1.0 and 1.1

With 1,007 core_clk cycles a symbol at two lanes (the bench at 8.00 ns), a block of four passes takes 2,048 x 1,007 x 8.00 ns, about 16.5 ms. The RLS recursion keeps its 24 cycles: no stage is added.

The SRAM reads are the longest paths at 8.00 ns: the 2P macro's read (6.56 to 6.69 ns from the clock pin at the slow corner) is about 0.17 ns slower than the 1P macro's. In release 2.0's tree each SRAM's clock pins hang on the net that feeds its read-data registers' clock gate, so that macro and registers share the tree down to the last buffers and little of the 5% derate falls on the part they do not share. Buffers between that net and the macro then set how far the macro is clocked ahead of its registers: 0.17 ns for u_p0 and u_p1, 0.05 ns for the 1P macros, never behind them. The macro inputs give up that advance easily, since their data and address pins have negative setup and each comes from a register through at most one gate, except port B of u_p0 and u_p1, which the lanes' saturation and the INIT select drive, and it adds to hold at those inputs. Lockup latches, which open on the falling edge, hang as near their launching registers' arrival as the tree allows, so that the skew over every sink, latches included, stays within 0.6 ns in every mode.

Low-power build (release 2.1)
-----------------------------

Release 2.1 is a low-power build of release 2.0: the same function, clocks, constraints, package, pins, outline, SRAMs, modes and scan chains, laid out anew to draw less power for the same work. It replaces release 2.0 as the 125 MHz part, and release 2.0 remains buildable byte for byte. Its RTL is release 1.1's with lowpower/rtl.patch applied to the copy, as ECO 1's patch is applied to release 1.0's RTL.

Power is judged over the workload run and over a packet. In use a block takes 16.5 ms of each 100 ms packet and the chip idles for the rest, so the packet mean is 0.165 of the power in the block window (the frame's first sample byte to DONE) plus 0.835 of the power in the idle window (the SPI read-out of 616 memory words after DONE). Both windows are measured by the sign-off's power check on the workload run's activity, at the times the workload run gives (block 22.2 us to 16.895 ms, idle to 22.610 ms).

Idle clock gates
~~~~~~~~~~~~~~~~

Four unit clock gates stop registers that have no work while the sequencer is idle. Each is a tdfe_clock_gate with scan_en as its test enable, and each is held open while its domain is in reset. No register takes a different value at any edge, so the ports, registers, resets and interrupt behave as in releases 1.1 and 2.0, and the RLS recursion keeps its 24 cycles.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open while
   * - u_cg_seq
     - the sequencer, but accept_frame and tap_delay_read
     - the state is not IDLE, block_done, load_started, rst_ctl
   * - u_cg_sic
     - the combiner
     - the sequencer is not idle, the loader is busy, the reset handshake runs, rst_ctl
   * - u_cg_llr_out
     - the core_clk side of the LLR output FIFO
     - the sequencer is not idle, the reset handshake runs, rst_ctl
   * - u_cg_regs
     - the register file, but its toggle synchronizer
     - an SPI access, an overrun, drop or short-frame event, pass_done, block_done, soft_done, a soft reset start on either clock, a memory window read in flight, irq_level not yet following its inputs, rst_chip

accept_frame follows CTRL.ENABLE and tap_delay_read follows the memory window while idle, so both stay on core_clk, as does the register file's toggle synchronizer, so that an SPI access is seen, and opens the gate, while it is shut. A frame start with CTRL.ENABLE just cleared copies LLR_SCALE into the combiner's operands while the sequencer stays idle, and the combiner's product_kind moves on the first edge after a reset, so u_cg_sic's load and reset terms are needed. The SRAMs keep their clocks: a macro clocked without an access takes no power in its model.

Clock gating, tree and sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gates every register enable of eight bits or more whose gate saves power at its duty in the workload's block window. A gate costs about 0.022 pJ a cycle at its clock pin and 0.018 pJ in each open cycle, and saves about 0.025 pJ a cycle at each flop clock pin that it stops (typical corner), so a gate over N flops with enable duty d pays while 0.025 N (1 - d) exceeds 0.022 + 0.018 d. The io_clk and spi_clk registers stay without gates, as in release 2.0, since a gate on io_clk adds a level ahead of the input capture registers, whose insertion is capped at 2.0 ns.

The clock tree is built from 2x to 16x buffers at a slew aim of 0.3 ns at the registers, where release 2.0 used 16x buffers throughout. io_clk keeps 16x buffers. Branches of core_clk that the tree leaves more than 0.12 ns ahead of the latest get delay buffers, and each SRAM then shares its read-data registers' branch with the advance of release 2.0. After the tree's repairs, cells on paths with more than 0.3 ns of setup slack are taken down in size. The rows are filled with the kit's decap cells where they fit, before detailed routing.

Interface repairs (release 2.2)
-------------------------------

Release 2.2 is release 2.1 with three repairs at the interface and the RLS recursion brought back to 24 cycles, laid out anew. Its clocks, constraints, package, pins, outline, SRAMs, modes, scan chains, clock gating and decap fill are release 2.1's. It replaces release 2.1 as the 125 MHz part.

- The SPI front end keeps at most one request outstanding (section Clocks and resets), so a read while core_clk is stopped returns 0 every time.
- Every pass drains its output before the next pass opens its a-priori input (section Pass sequencing and LLR exchange).
- An overrun ends the port's hold on the frame. While the overrun's words still fill the sample FIFO the port refuses every frame, and once core_clk runs the loader drops every word in the FIFO, a first word included, and ends any load in progress. An overrun can only happen with core_clk stopped, so all those words belong to the broken frame or to one that it cut short. The chip then returns to idle, and the next smp_first is judged by CTRL.ENABLE.
- The tracker's P write register is gone (section Units and schedule). Port B of u_p0 and u_p1 now takes the lanes' saturation and the INIT select, with about 1.3 ns to spare at 8.00 ns in synthesis.

The layout keeps release 2.1's floorplan, tree settings and repairs, with five changes that the record of release 2.2 in runs/ derives from the failed layouts:

- The test clock muxes are placed at the core's edge beside their clock pads before the tree is built. Global placement put them at their registers' centre, up to 1.2 mm from the core_clk root, and the test clock delay, which works from placement estimates, then fell short by about 0.9 ns in the routed layout.
- Partial keep-outs at the east corners of u_sample0 and u_sample1, where their channel opens, keep the regressor's multiplexers from gathering there.
- Global placement is timing driven, which keeps the RLS regressor registers between the P memories next to the lanes that read them.
- Before the tree, the nets behind test_mode and scan_en, which every mode holds constant and no repair therefore sees, are repaired for slew with both ports set free. The moved test clock muxes had stretched the test muxes' select net to 4.0 ns of slew.
- The repairs after the tree fix hold at the SRAM inputs to 0.25 ns and elsewhere to 0.1 ns. Placement estimates overstate the loader's wires to the sample memories, whose routed hold came out up to 0.19 ns below the estimate, and a 0.25 ns margin everywhere would cost 12.5% of the cell area in hold buffers.
