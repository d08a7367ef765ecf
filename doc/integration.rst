Lofoten-TDFE integration notes
==============================

Lofoten-TDFE sits on the sonar board between the acoustic front end, which drives its sample port, and the FPGA that runs the channel decoder, which exchanges LLRs with it and configures it over SPI. It comes in a QFN-56 package with 14 pads a side, on a 2,487 um square die in IHP SG13G2. These notes collect what the board and its test need: supplies, power-up, clocks, timing at the pins, scan test and the views we hand over. The pins themselves, the registers and the block sequence are in the interface document, and the position of every bond pad is in the Lofoten-TDFE bond map.

Release 1.1 (ECO 1, commit c0b9d44) is release 1.0's layout with four gates added, so that the decoder never receives an extrinsic LLR of -128 (8'h80), which it reads as an erasure. Its pins, bond pads, clock tree and timing at the pins are those of release 1.0. Unless another run is named, figures come from the release 1.0 sign-off run of 13:46 on commit 4ea7004 (``make signoff`` on a clean clone, verdict SIGNOFF OPEN, in the run record Sign-off: release 1.0), and the run of 19:47 on commit c0b9d44, which signed off both releases side by side, gave the same figures for each to within 1 ps (the record on ECO 1). Release 2.0 is the 125 MHz speed grade of the same chip: release 1.1's function, pins, bond pads, modes and board budgets, with core_clk at 8.00 ns and a layout of its own. Release 2.1 is a low-power build of release 2.0, and release 2.2 is release 2.1 with three repairs at the interface and the RLS recursion back to 24 cycles, laid out anew; it replaces releases 2.0 and 2.1, with the same pins, bond pads, modes and board budgets (the releases document). Releases 1.0 to 2.1 break the three interface rules that release 2.2 mends: a second SPI read with core_clk stopped, the drain between passes and a frame after an overrun (the interface document gives release 2.2's behaviour). Where the figures of releases 2.1 and 2.2 differ from release 1.1's they are given for them by name. Nothing in these notes has been measured on silicon.

Supplies
--------

The core runs from VDD and the pad ring's drivers and receivers from IOVDD. The sign-off timed the chip at the kit's corners, which give the supply ranges that were checked:

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - timed from (slow corner, 125 C) to (fast corner, -40 C)
   * - VDD, core
     - 1.2 V
     - 1.08 V to 1.32 V
   * - IOVDD, pad ring
     - 3.3 V
     - 3.0 V to 3.6 V

Every side has one VDD/VSS pair and one IOVDD/IOVSS pair, on adjacent pins:

.. list-table::
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 6
     - 7
     - 8
     - 9
   * - south
     - 18
     - 19
     - 24
     - 25
   * - east
     - 34
     - 35
     - 36
     - 37
   * - north
     - 48
     - 49
     - 50
     - 51

The core takes its supply from all four VDD/VSS pairs through a ring on the two top metals, so every pair must be bonded and connected on the board. The same holds for the four IOVDD/IOVSS pairs, which feed the pad ring's own supply rails.

The chip draws 41.8 mW in the workload, of which 12.7 mW is clock power. That is the sign-off's power check on the routed netlist with extracted parasitics, in the functional mode at the sign-off's typical corner (1.2 V, 25 C), with core_clk at 115 MHz and the activity of the testbench's workload. Glitches are not counted. The static IR drop at that power is 4.4 mV (0.37% of VDD), with VDD and VSS fed at the four core supply pads. The pads' own current is left out of that analysis.

The layout adds almost no decoupling. Its rows are filled with plain fill cells, with a single decap cell among them, so every supply needs its decoupling on the board, next to each adjacent pin pair. Only static IR drop was analysed, so the documents give no capacitance value. The current steps at the clock edges (12.0 mW of clock power at 115 MHz) were not simulated.

Release 2.2, the 125 MHz part, draws 38.15 mW over the workload run at 8.00 ns, 52.38 mW while a block runs and 3.26 mW while idle between blocks with the SPI read-out running, each by the sign-off's power check over that window of the workload run (release run of 08:02 on 2026-12-27, commit c83eaed, and its two window runs, the record of release 2.2). For a 100 ms packet the mean is 11.36 mW. Leakage is 0.062 mW, and the static IR drop at the workload's power is 5.0 mV (0.42% of VDD). Its rows hold 49,122 sg13g2_decap_8 and 12,189 sg13g2_decap_4, about 1.96 nF. Release 2.1's figures follow.

Release 2.1, the low-power build of the 125 MHz part, draws 38.38 mW over the workload run at 8.00 ns (release 2.0: 43.88 mW), 52.77 mW while a block runs (release 2.0: 58.61 mW) and 3.02 mW while idle between blocks with the SPI read-out running (release 2.0: 7.85 mW), each by the sign-off's power check over that window of the workload run (release run of 17:38 on 2026-12-26, commit bb4a253, and its two window runs, the record of release 2.1's sign-off). For a 100 ms packet in which a block takes 16.5 ms, the mean is 0.165 of the block's power plus 0.835 of the idle power: 11.23 mW against release 2.0's 16.22 mW. Leakage is 0.063 mW, most of it in the decap cells, and the static IR drop at the workload's power is 4.8 mV (0.40% of VDD). While idle the sequencer, the combiner, the register file and the output FIFO's core side stop their clocks (the specification, section Low-power build), so the idle power is mostly the clock tree's root (1.68 mW) and the sample loader, which keeps its clock while idle (0.50 mW).

Release 2.1's rows are filled with the kit's decap cells where they fit: 49,754 sg13g2_decap_8 and 12,158 sg13g2_decap_4 over 720,000 um2. An AC run of their transistor netlists at 1.2 V and 25 C (``make decap-capacitance``) gives 35.5 fF and 17.9 fF, so the core has about 1.98 nF of on-die decoupling between VDD and VSS, which leaks about 0.044 mW at the typical corner. The clock tree's 9.3 mW at 125 MHz moves about 60 pC a cycle, which alone would shift VDD by about 30 mV on that capacitance, so the board still needs its own decoupling at each supply pair. The current steps at the clock edges were not simulated.

Power-up and reset
------------------

The documents give no order for raising VDD and IOVDD. rst_n must be held low while the supplies come up and the clocks start, and for at least 16 io_clk cycles (640 ns at 25 MHz) once core_clk and io_clk are both running. The reset inside the chip is synchronous, and rst_n reaches each clock domain through a two-flop synchronizer, so a reset given while a clock is stopped is not seen. During reset spi_cs_n should be high, which clears the SPI front end. test_mode and scan_en must be low whenever the chip runs on the board.

.. list-table::
   :header-rows: 1

   * - reset
     - acts on
     - length
     - first access after it
   * - rst_n low
     - everything, the register file included
     - at least 16 io_clk cycles with both clocks running
     - the ports open within 12 io_clk cycles after rst_n rises. The testbench starts its SPI configuration only after those 12 cycles, and we keep that order
   * - CTRL.RST_IO
     - the port logic on io_clk, the three crossing FIFOs and the block in progress
     - at most 16 io_clk cycles, CTRL.RST_IO reads 1 until it has ended
     - a new frame, starting with smp_first, once the bit reads 0. SPI stays usable throughout
   * - CTRL.RST_CORE
     - as RST_IO, and the datapath state on core_clk (tracker, tap selector, equalizer)
     - as RST_IO
     - as RST_IO
   * - spi_cs_n high
     - the SPI bit counter and shift register
     - at least 100 ns
     - the next SPI frame

Both soft resets keep the register file, IRQ_STATUS and the counters, and the interface document, section Resets, lists what else each keeps. A soft reset that finds a block in progress sets IRQ_STATUS.ABORT, and the decoder must drop every LLR of that block. All registers come out of rst_n at their reset values, so CTRL.ENABLE is clear and no frame is accepted until the host sets it. A read while rst_n is low returns 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - setup uncertainty
     - hold uncertainty
   * - core_clk
     - 15, south
     - 115 MHz (8.70 ns)
     - 0.261 ns
     - 0.05 ns
   * - core_clk, release 2.0
     - 15, south
     - 125 MHz (8.00 ns)
     - 0.240 ns
     - 0.05 ns
   * - io_clk
     - 16, south
     - 25 MHz (40 ns)
     - 1.2 ns
     - 0.05 ns
   * - spi_sclk
     - 20, south
     - up to 10 MHz (100 ns)
     - 3.0 ns
     - 0.05 ns

The three clocks are asynchronous to each other, and the board needs no phase relation between them. The uncertainties are the specification's, 3% of each period for setup, and they are the only allowance the timing makes for the clock sources. The jitter of each board clock must fit inside its figure. Every register takes the rising edge, but the constraints give each clock a 50% duty cycle, and the pulse widths at the flops and SRAM clock pins were checked against that half period. No other duty cycle was timed.

core_clk enters the south-west pad and reaches the flops and SRAM clock pins 2.04 to 2.25 ns after the pad cell's input. In release 2.0, the 125 MHz speed grade, it reaches them 2.06 to 2.41 ns after the pad cell's input at the slow corner, and io_clk its input capture flops after 1.47 ns at most (its clock report, doc/clock_report_125.txt, from the layout of 00:03 on 2026-12-26). io_clk and spi_sclk pass through the test clock muxes. io_clk reaches its input capture flops 1.66 ns after its pad at most. The chip's own insertion lies inside the port budgets below, so the board does not add it. spi_sclk idles low and may stop between frames. core_clk and io_clk must run whenever the chip is expected to work. A read returns 0 while core_clk is stopped, and the sample FIFO can overflow only then.

Board timing
------------

Every budget counts from the rising edge of the clock at the chip's own pin. The board must cover the trace delays and the skew between the clock at the chip and at the FPGA. The constraints of the functional mode give these budgets, and the release run met them at every corner.

.. list-table::
   :header-rows: 1

   * - ports
     - the board must
   * - smp_data[7:0], smp_valid, smp_first, llr_in_data[7:0], llr_in_valid, llr_out_ready
     - hold each input valid from 20 ns after a rising edge of io_clk to 2 ns after the next rising edge
   * - llr_in_ready, llr_out_data[7:0], llr_out_valid, irq
     - sample each output 12 ns or more after the io_clk edge that launched it, and at the next edge at the latest (0 ns of hold)
   * - spi_cs_n, spi_mosi
     - change each input 45 ns after a rising edge of spi_sclk, which the constraints take as both the earliest and the latest change
   * - spi_miso
     - sample it at the next rising edge of spi_sclk. It is valid at most 55 ns after the edge that launched it, which leaves the host 45 ns
   * - rst_n
     - nothing beyond its minimum length, since it is asynchronous
   * - test_mode, scan_en
     - tie them low

The chip's own needs at the pins are far smaller than these budgets. The Liberty models of the hand-off give them for each port against its clock, and the bounds below are taken over both corners and over every load and input slew in their tables (``make handoff`` at 14:41 on the release 1.0 layout, commit 4ea7004):

.. list-table::
   :header-rows: 1

   * - ports
     - setup
     - hold
     - clock-to-output
   * - io_clk inputs
     - 7.4 ns or less
     - 0.9 ns or less
     -
   * - io_clk outputs
     -
     -
     - 1.7 to 8.3 ns
   * - spi_cs_n, spi_mosi
     - 6.8 ns or less
     - 0.01 ns or less
     -
   * - spi_miso
     -
     -
     - 1.8 to 8.2 ns

A mode-0 host changes spi_mosi at the falling edge, 50 ns after the rising edge at 10 MHz, which is later than the 45 ns of the constraints. The chip needs the new bit only 6.8 ns before the next rising edge, so about 40 ns remain for the host's own output delay and the traces.

Every output pad is a 16 mA driver (sg13g2_IOPadOut16mA) and was timed with 10 pF on its pin. That load lies inside the pad's delay tables but above the Liberty's limits of 2.1 pF and 1.2 ns, so the constraints set 12 pF and 5 ns at the pad pins instead. The board should keep each output at 10 pF or less, which is what was timed, and never above 12 pF. The inputs were timed with the edges of a strong core buffer (sg13g2_buf_4) at each pad. The board's own edge rates were not modelled.

SPI runs in mode 0, with spi_sclk idle low. The chip samples spi_mosi on rising edges, and it launches spi_miso on rising edges too, half a period before a plain mode-0 target would. Each read bit is therefore on the wire from just after one rising edge until just after the next, and the host samples it at that next edge. The frame layout is that of the interface document, section SPI: a write is 24 clocks and a read 32 clocks, with data bit 15 sampled at edge 17 and bit 0 at edge 32. For a host's SPI controller this means:

- Mode 0 (CPOL 0, CPHA 0), MSB first, transfers of 3 bytes for a write and 4 bytes for a read. The register value arrives in the third and fourth bytes of a read, and the first two bytes read back 0.
- Sampling exactly on the rising edge. A controller option that delays sampling, or samples at the end of the bit time, must be off, because spi_miso changes right after each rising edge at the pin.
- A hold time at its sampling edge that, with the trace delays and the skew between its clock and the chip's, stays below the chip's fastest clock-to-output of 1.8 ns. The constraints give the host 0 ns of hold at the chip's pin, so a host that needs more is covered by this model figure alone, not by the sign-off.
- spi_cs_n high for at least 100 ns between frames.

Test
----

The chip has full scan with 8 chains. With test_mode high the test clock muxes put the io_clk and spi_clk trees on the core_clk pad, so every register runs from core_clk (pin 15). Chain i takes its scan input on llr_in_data[i] and drives its scan output on llr_out_data[i], through a mux behind the output flop. test_mode also blocks the clear of the SPI front end by spi_cs_n. scan_en high shifts the chains, and clock gates pass the clock while it is high.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in, pin
     - scan out, pin
     - registers
   * - 0
     - llr_in_data[0], 56
     - llr_out_data[0], 29
     - 1,330
   * - 1
     - llr_in_data[1], 55
     - llr_out_data[1], 30
     - 1,329
   * - 2
     - llr_in_data[2], 54
     - llr_out_data[2], 31
     - 1,330
   * - 3
     - llr_in_data[3], 53
     - llr_out_data[3], 32
     - 1,321
   * - 4
     - llr_in_data[4], 52
     - llr_out_data[4], 33
     - 1,330
   * - 5
     - llr_in_data[5], 47
     - llr_out_data[5], 38
     - 1,329
   * - 6
     - llr_in_data[6], 46
     - llr_out_data[6], 39
     - 1,330
   * - 7
     - llr_in_data[7], 45
     - llr_out_data[7], 40
     - 1,329

The chains hold 10,628 registers and 11 lockup latches, which add no shift cycle (scan stitching of the release run). Loading or unloading every chain takes 1,330 shift cycles, 53.2 us at the shift clock.

The shift clock is 25 MHz (40 ns) on core_clk, and the tester keeps the board's io_clk budgets against it at the pins: inputs valid from 20 ns after a rising edge to 2 ns after the next, outputs sampled 12 ns after the launching edge. Shift met setup by 2.037 ns at the slow corner and hold by 0.033 ns at the fast corner. The scan shift simulation of the routed netlist passed every chain with 0 mismatches.

The capture cycle (test_mode 1, scan_en 0) runs at the same 40 ns period with the same tester budgets, and is timed as a mode of its own. In it all three trees run from the core_clk pad, so paths that cross between asynchronous clocks in normal operation are timed with hold as well. Capture met setup by 2.037 ns and hold by 0.033 ns. scan_en and test_mode are constants in each mode's timing, so the switch of scan_en between shift and capture is not timed. The tester should therefore change it only while core_clk is held low, and leave it time to settle before the next rising edge. We have no figure for how long scan_en takes to reach every register.

The register order of each chain is written by the routing flow to build/flow/scan/chain_order.txt, for pattern generation. It is not part of the hand-off views.

Hand-off views
--------------

``make handoff`` collects the views in build/handoff. Every view comes from the routed layout of the release configuration. The target is not part of ``make signoff``. For release 1.0 it ran at 14:41 at commit 4ea7004 on the release layout, and every read-back passed. The Liberty models of that run are the model writer's own, without the mending described below.

The views of release 2.2 come from its routed database, with ``make lp-handoff``, into build/handoff_g125lp, with constraints/func_125.sdc handed over as func.sdc. They were written at 07:49 on 2026-12-27 by the targets of commit c2ece35 from a build whose routed database, DEF, netlist and chip GDS equal release 2.2's release run byte for byte (runs/release-2.2.sha256); every read-back passed and every bad case failed, with IOVDD 3.00 V and 3.60 V in the mended models. Its bond map is doc/bond_map_125lp.rst, the same pins as release 1.0's (``make lp-check-same-pins``), and its clock report doc/clock_report_125lp.txt. The views of release 2.1 were written the same way at 18:07 on 2026-12-26 by the targets of commit 55a7574, from a build equal to its release run byte for byte (runs/release-2.1.sha256). The views of release 2.0 come from its own routed database, with ``make g125-handoff``, into build/handoff_g125, with its functional constraints at 8.00 ns handed over as func.sdc. They were written at 01:07 on 2026-12-26 by the targets of commit 4fce7ba from the layout of 00:03, which the clean-checkout sign-off run rebuilt byte for byte (the record of release 2.0's sign-off); every read-back passed and every bad case failed, with IOVDD 3.00 V and 3.60 V and a max_transition of 2.82 ns on the slow outputs. The views of release 1.1 come from the ECO's database, with ``make eco-handoff``, into build/handoff_eco1. It ran at 20:02 in the clone of commit c0b9d44 that ran ``make signoff`` at 19:47. Every read-back passed and every bad case failed, and the models carry the mending below (IOVDD 3.00 V and 3.60 V, and a max_transition of 2.82 ns on the slow outputs).

``make handoff-views`` writes and reads back the same views without rebuilding anything, from the routed database and files named by variables whose defaults are the build's own: HANDOFF_DB (the routed .odb), HANDOFF_DEF, HANDOFF_NETLIST, HANDOFF_GDS (the chip with seal ring and fill), HANDOFF_SPEF_DIR (which must hold 6_final_slow.spef and 6_final_fast.spef), HANDOFF_DIR for the views and HANDOFF_WORK for the work folder. ``make handoff`` runs it after the GDS and extraction steps, and ``make handoff-cases`` runs the bad cases of the read-back on the views as they stand.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner and parasitics
     - made by
   * - lofoten_tdfe.gds
     - the chip with seal ring and metal fill
     - none
     - ``make chip-gds``: the routing flow's GDS, to which flow/metal_fill.py adds seal ring and fill. The sign-off's DRC and LVS ran on it
   * - lofoten_tdfe.lef
     - abstract of the whole die, 2,487 um square: 44 pins on TopMetal2 at the bond pads (the 40 signals, and the four supply nets with a port at each of their bond pads), and every metal layer blocked over the die
     - none
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database (flow/handoff.tcl)
   * - lofoten_tdfe_slow.lib
     - timing model of the functional mode: setup and hold at the inputs, clock-to-output at the outputs, clock pins with their limits
     - slow corner (cells and SRAMs at 1.08 V and 125 C, pads at 3.0 V), the slow corner's parasitics
     - ``write_timing_model`` with propagated clocks after reading the functional mode's constraints (func.sdc and scan_inputs.sdc) and the slow SPEF below, with only that corner's libraries loaded (flow/handoff.tcl), then mended in IOVDD and the outputs' max_transition
   * - lofoten_tdfe_fast.lib
     - as the slow model
     - fast corner (cells at 1.32 V and -40 C, SRAMs at -55 C, pads at 3.6 V), the fast corner's parasitics
     - as the slow model, in a session of its own
   * - lofoten_tdfe.v
     - routed netlist with scan flops, lockup latches, clock trees and hold buffers
     - none
     - the routing flow's finishing step
   * - lofoten_tdfe_slow.spef, lofoten_tdfe_fast.spef
     - parasitics of every routed net; the 40 bond-pad nets, which have no wire, are left to their pin loads
     - one extraction with the platform's extraction rules and the technology LEF's wire resistance, its capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, as the sign-off scales it
     - flow/route_extract.tcl on the routed database
   * - func.sdc, shift.sdc, capture.sdc, scan_inputs.sdc, functional_inputs.sdc
     - the constraints of the three modes
     - the specification's periods and uncertainties, 5% OCV
     - copied from constraints/. func and capture take scan_inputs.sdc beside them, shift takes functional_inputs.sdc

The Liberty models carry the flow's one extraction at both corners, while the sign-off extracts each corner afresh, so the models are close to the signed-off timing without being the same.

The model writer leaves out every exception given with ``-to`` or ``-through``. The two that reach ports are therefore given again in a form it keeps. rst_n is taken out as a false path from the port, because it reaches only the first stages of the two reset synchronizers, whose bound holds inside the chip. The scan flops' SCD checks are cut, because no register selects its scan input in functional operation. The models thus have no arc at rst_n and none from llr_in_data against core_clk. With the SCD path gone, llr_in_data[3] no longer needs 1.2 ns of hold against io_clk, and no io_clk input needs more than 0.6 ns. The remaining exceptions give no port an arc, as the read-back below shows.

The output pads drive the board's 10 pF, which lies inside their delay tables but above their own Liberty limits (2.1 pF at the slow corner, 6.5 pF at the fast one). The sign-off holds the pad pins to the constraints' limits instead, so the model session reads a copy of the kit's I/O Liberty, written to build/flow/handoff at run time, in which the output pad's pin carries 12 pF and 5 ns. Every output of both models has a max_capacitance of 12 pF.

The model writer leaves two faults in each model, which none of its commands changes. It gives every supply the voltage of the first library's operating conditions, so IOVDD gets the core voltage (1.08 V in the slow model, 1.32 V in the fast one). Neither ``set_voltage``, ``set_operating_conditions``, ``set_pvt``, a power domain nor the order of the libraries moved it. It also gives every output a max_transition of 2.5074 ns of its own, which neither the pad's limit nor the constraints' 5 ns moves, and which lies below the slew that the slow model's own tables reach at the board's 10 pF.

``make handoff`` therefore mends each model right after the writer, with scripts/mend_handoff_liberty.py:

- IOVDD takes the voltage of the corner's I/O Liberty (sg13g2_io_slow_1p08V_3p0V_125C and sg13g2_io_fast_1p32V_3p6V_m40C), which the script reads from that library. The models have no operating conditions, and their pg_pins name the voltage without giving a value, so the voltage_map line is the only one that changes.
- An output whose max_transition is below the worst transition of its own rise and fall transition tables at the set_load of func.sdc gets that transition, rounded up to the next 10 ps. Each table is interpolated linearly along its load axis, and the worst of its input transitions is taken. An output whose max_capacitance is below the board load would get the board load, which neither model needs.

The script fails if a table does not reach the board load, and if any line other than these differs from the writer's model. The writer's model is kept in the work folder (build/flow/handoff/lofoten_tdfe_slow.raw.lib and lofoten_tdfe_fast.raw.lib), and the hand-off folder holds only the mended one. We ran ``make handoff-views`` and then ``make handoff-cases`` at 18:13, with the HANDOFF variables naming release 1.0's routed database, DEF, netlist, chip GDS and corner SPEF. The models that the writer produced in that run are byte for byte those of the 14:41 hand-off, and every read-back passed on the mended models:

.. list-table::
   :header-rows: 1

   * - model
     - IOVDD, written and mended
     - max_transition, written and mended
     - worst transition at 10 pF
     - lines changed
   * - slow
     - 1.08 V, 3.00 V
     - 2.5074 ns, 2.82 ns on all 12 outputs
     - 2.8118 ns (llr_out_data[1])
     - 13
   * - fast
     - 1.32 V, 3.60 V
     - 2.5074 ns, kept
     - 1.2979 ns
     - 1

The mended limit covers the board's 10 pF with less than 10 ps to spare at the slow corner. An output loaded beyond 10 pF, even within the 12 pF of max_capacitance, exceeds it (the slow tables give 3.32 ns at their 12 pF point), so a slew check at the outputs flags such a board.

The read-back of the Liberty models holds every supply, IOVDD included, against the voltage map of the corner's I/O Liberty and fails on any difference. It fails on any output whose max_capacitance is below the board load of the functional constraints, and on any output whose max_transition is below the worst transition of its tables at that load, which the read-back works out for itself. A further read-back reads the routed netlist under func.sdc and scan_inputs.sdc, and fails on a setup or hold arc that these exclude or bound, and on a port and clock that they time without an arc in the model. It compares which arcs exist, not their values, so an arc that the sign-off times on one path and bounds on another takes the worse of both in the model.

``make check-handoff-cases`` shows each read-back failing on a bad input. For the models these are a wrong VDD, the writer's own fast model with IOVDD at 1.32 V, irq with the pad's own max_capacitance of 2.09528 pF, irq with the writer's max_transition of 2.5074 ns, and a scan-in pad timed against core_clk. The mending must also stop on a board load of 20 pF, beyond the tables' 15 pF. The check on lines other than the mended ones has no bad case, because it guards the script's own edits.

What stays open
---------------

Neither release is signed off. Two items stay open in the sign-off's pending list of each:

- The mutation score is 83% (25 of 30 mutants caught) against 85%, in both releases. The survivors change no output at any pin, or only words that the interface document leaves undefined.
- The sign-off's top-layer check counts the TopMetal2 pins of the 40 signal bond pads as signal routing above Metal5. ``make check-signal-layers`` shows that no routed wire of a signal net lies above Metal5, and stands in for it.

The release run also left these unchecked:

- antenna rules at the inputs of the bond pads and of the 16 mA output pads, whose LEF gives no antenna area
- the crossing search in shift, and glitch power
- the pads' own current in the IR analysis, and any dynamic IR drop
- the 684 Pad.fR markers where a bond pad meets its I/O cell, which the sign-off counts as inside black boxes

For the board the documents do not yet give a supply sequence for VDD and IOVDD, the use of the package's exposed pad if it has one, decoupling values, the settling time of scan_en, or timing at any duty cycle other than 50%. The Liberty models handed over for release 1.0 at 14:41 still carry the writer's IOVDD and max_transition. Release 1.1's views carry the mended ones.
