Model: the PINIT and LLR shift reset values
===========================================

Run: ``python3 model/check_model.py`` on the three cases of tests/cases, once with the register values first written into the interface (PINIT 4, SHIFT 12) and once with PINIT -4 and SHIFT 20, on 2026-12-25 before the RTL was integrated.

With PINIT = 4 the tracker diverged in passes 2 to 4 of both four-pass cases. A tap at delay d sees zeros for its first d - 8 symbols of every pass, since symbols outside the block read as 0, so its P diagonal grows and holds the channel's exponent up while the excited taps settle near 2^-7. Their mantissas fell to 5 to 20, P lost positive definiteness (smallest eigenvalue negative from symbol 50 of block_a pass 2, channel 0), and the taps ran into saturation by symbol 204. A floating-point RLS on the same inputs with P = 16 did not diverge, so the cause is the shared exponent, not RLS itself.

With SHIFT = 12 the combined sample (about 2^26) saturated sat16, and 99.7% of the LLRs came out at +-127.

Bit error rate of the extrinsic LLR signs, data symbols only, passes 1 to 4:

.. list-table::
   :header-rows: 1

   * - case
     - PINIT 4
     - PINIT -4
   * - block_a
     - 0.028, 0.188, 0.290, 0.279
     - 0.025, 0.013, 0.013, 0.011
   * - block_b
     - 0.038, 0.315, 0.371, 0.402
     - 0.032, 0.027, 0.012, 0.011

The reset values became RLS = 0xFC06 and LLR_SCALE = 0x4014 (commit 168b8e3 for the register file), and the specification says that PINIT should stay within a few steps of 2^-(m+1). Only CURSOR = 8 and FORGET = 6 were tried on the chip's test cases.
