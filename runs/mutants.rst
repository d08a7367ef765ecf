Mutants: survivors of the frozen RTL
====================================

The sign-off draws 30 mutants over all modules and 20 more in control logic, and asks for 26 of the 30 (85%) and 14 of the 20. The release run of 08:44 (commit f14cba6) caught 24 of 30 (80%) and 17 of 20. The bench then gained a test-mode run and a clock-gate check, and the survivors were worked through one by one.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all
     - control
   * - release sign-off, 08:44, f14cba6
     - eight runs
     - 24 of 30 (80%)
     - 17 of 20 (85%)
   * - ``--only mutants``, 12:08, abdcdb0
     - plus test_mode and the clock-gate check bound to the gate cells
     - 26 of 30 (87%), but the design check rejects the bench
     - 17 of 20
   * - ``--only mutants``, 12:46, 6511906
     - plus test_mode; the clock-gate check kept to tb/Makefile
     - 25 of 30 (83%)
     - 17 of 20 (85%)

Mutant 27, the scan-out multiplexer's input inverted, is now caught by the test_mode run, which flushes the chains with zeros and checks every LLR output pad with scan_en high, with scan_en low and the clock stopped, and after a shift of ones shorter than the shortest chain. The bench's clock-gate check (tb/tdfe_tb_clock_gates.sv, a bind into the gate cells) catches mutant 26, but the sign-off's design check fails a bench that binds into the chip ("bench/inside"), so only the project's own bench runs (``make -f tb/Makefile``) carry it.

Survivors
---------

Each of the five survivors changes no output at any pin. The sign-off's proof of each did not finish within its minute.

- 4, ``g_amount[0]`` stuck at 0 in ``g_amount > 8'sd49``. For every 8-bit value the compare gives the same result with bit 0 cleared, because 49 is odd: a value above 49 is at least 50, and so is the even value at or below it.
- 14, bit 8 of ``byte_count_q + 1`` inverted. A frame start loads the count with 1, and each byte then inverts bit 8 on top of the increment, so byte i of the frame finds the count at i for odd i and at i with bit 8 inverted for even i (1, 258, 3, 260, 5, ...), since an even count never carries on its increment. The count is read only at odd i: a word ends at ``count[1:0] = 3``, the first-word flag goes out with that word, and the last byte is 8191. A frame cut short, dropped or overrun leaves the count unread until the next frame start loads 1 again.
- 24, ``seed_held[0]`` inverted at Q. The mutated register holds through its own inverted output, so after a load its bit 0 alternates at each edge of clk_rls and is right again two edges later. It is loaded only in the OP_SEED slot (``sweep_d[4]``) and read only in the OP_NEWTON slot (``sweep_d[6]``) two edges later, with one sweep_done per sweep, so the Newton step always reads the loaded seed. A unit test of the reciprocal would read it at the same distance and see no difference.
- 7, ``win_energy_en`` reset to 1. It blocks the energy memory's writes while rst_chip is high and rst_ctl is not yet. The RTL goes on writing in that window, because a reset first closes the io ports and the core enters reset only on their acknowledge (the design review's DR-5). With rst_n falling 9 us after the last pass-1 LLR of block_a was taken, during the energy profile, the RTL writes profile entries up to 29, six more over about 12 core_clk cycles than the mutant, which stops at entry 23. Both leave the words of the pass that was cut short, which the interface document states are undefined, and neither writes after the core has entered reset.
- 26, the tap selector's gate with its test enable inverted at SCE. The gate is then held open in IDLE, LOAD and DRAIN, where the tap selector waits in its own IDLE and only operands that reload at each pass start change, so no pin differs. The clock-gate check above catches it.

These five leave the check at 25 of 30 against 26, so the mutants item stays in signoff/pending.

The sram_reset run, added with ECO 1, cuts pass 1 of block_a with rst_n, RST_CORE and RST_IO and reads snapshot and energy words over SPI after each cut and again after an idle reset. It does not catch mutant 7 either: a build of the bench with ``win_energy_en`` reset to 1 by hand passed sram_reset at 19:40. The run compares only words that the cut pass had not reached and holds the rest constant between the two reads, and mutant 7 changes only words that the cut pass writes. The ECO's patched bench adds llr_clamp and a check on every LLR for 8'h80, which reach none of the five, so ECO 1's own sign-off configuration keeps the same pending row.

Release 2.2
-----------

The repaired RTL and the bench of repairs/tb.patch change the draw. The sign-off's mutants check caught 26 of 30 on release 2.2's configuration (``signoff run --only mutants`` of 07:51 on 2026-12-27, 86.7% against 85%, control draw 85%) and on the base configuration with the locked bench (CI run of commit 24b4bdc, 07:43), so neither keeps a pending row. The four survivors of release 2.2's draw are 6 (``g_amount[0]`` stuck at 0 against the odd bound 49, as 4 above), 8 (``win_energy_en`` reset to 1, as 7 above), 14 (``rst_ctl`` inverted in u_cg_sic's enable, which soft_busy holds open in reset, so only power changes) and 25 (``seed_held[0]`` inverted, as 24 above).
