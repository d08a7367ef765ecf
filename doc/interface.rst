Lofoten-TDFE interface
======================

The chip takes a block of 512 QPSK symbols from four hydrophone channels on the sample port, equalizes it over one to four turbo passes, and exchanges LLRs with the channel decoder on two 8-bit valid/ready ports. The host configures and monitors it over SPI. This document gives everything that is seen at the pins and in the registers of release 2.2. Releases 1.0 to 2.1 differ from it in three places that the releases document lists (an SPI read with core_clk stopped, the drain between passes and a frame after an overrun). The algorithm and its number formats are in the Lofoten-TDFE specification.

Pins
----

Pins are numbered counter-clockwise from the top of the west side. Each side has 14 pads: one core VDD/VSS pair, one IOVDD/IOVSS pair and 10 signal pads.

.. list-table::
   :header-rows: 1

   * - pins
     - side, in order
     - pads
   * - 1-14
     - west, top to bottom
     - smp_valid, smp_first, smp_data[7], smp_data[6], smp_data[5], VDD, VSS, IOVDD, IOVSS, smp_data[4], smp_data[3], smp_data[2], smp_data[1], smp_data[0]
   * - 15-28
     - south, left to right
     - core_clk, io_clk, rst_n, VDD, VSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, IOVDD, IOVSS, irq, test_mode, scan_en
   * - 29-42
     - east, bottom to top
     - llr_out_data[0] to llr_out_data[4], VDD, VSS, IOVDD, IOVSS, llr_out_data[5], llr_out_data[6], llr_out_data[7], llr_out_valid, llr_out_ready
   * - 43-56
     - north, right to left
     - llr_in_ready, llr_in_valid, llr_in_data[7], llr_in_data[6], llr_in_data[5], VDD, VSS, IOVDD, IOVSS, llr_in_data[4] to llr_in_data[0]

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - core_clk
     - in
     -
     - core clock, 125 MHz in releases 2.0 to 2.2 and 115 MHz in releases 1.0 and 1.1; also the scan clock when test_mode is high
   * - io_clk
     - in
     -
     - 25 MHz port clock from the board
   * - rst_n
     - in
     - none
     - chip reset, active low
   * - smp_data[7:0]
     - in
     - io_clk
     - sample bytes
   * - smp_valid
     - in
     - io_clk
     - smp_data holds a byte
   * - smp_first
     - in
     - io_clk
     - with smp_valid, the first byte of a frame
   * - llr_in_data[7:0]
     - in
     - io_clk
     - a-priori LLR from the decoder; scan_in[7:0] when test_mode is high
   * - llr_in_valid
     - in
     - io_clk
     - llr_in_data holds an LLR
   * - llr_in_ready
     - out
     - io_clk
     - the chip takes an LLR at this edge if llr_in_valid is high
   * - llr_out_data[7:0]
     - out
     - io_clk
     - extrinsic LLR to the decoder; scan_out[7:0] when test_mode is high
   * - llr_out_valid
     - out
     - io_clk
     - llr_out_data holds an LLR
   * - llr_out_ready
     - in
     - io_clk
     - the decoder takes the LLR at this edge if llr_out_valid is high
   * - irq
     - out
     - io_clk
     - level interrupt, active high
   * - spi_sclk
     - in
     -
     - SPI clock, mode 0, up to 10 MHz
   * - spi_cs_n
     - in
     - spi_sclk
     - SPI chip select, active low
   * - spi_mosi
     - in
     - spi_sclk
     - SPI data in, sampled on the rising edge
   * - spi_miso
     - out
     - spi_sclk
     - SPI data out, launched on the rising edge
   * - test_mode
     - in
     - none
     - 0 in normal operation; 1 moves every clock onto core_clk and the scan ports onto the LLR pads
   * - scan_en
     - in
     - none
     - 0 in normal operation; 1 shifts the scan chains

The three clocks are asynchronous to each other. The board drives inputs valid from 20 ns after the rising edge of io_clk to 2 ns after the next one, and samples outputs 12 ns after the edge that launched them. SPI inputs and outputs have 45 ns of delay against spi_sclk.

Every output comes straight from a flip-flop. On both LLR ports a transfer happens at a rising edge of io_clk where valid and ready are both high, and at no other time.

Resets
------

rst_n resets the whole chip, the register file included. It must be held low for at least 16 cycles of io_clk with core_clk and io_clk both running. The SPI front end needs no clock for its reset, because spi_cs_n high clears its bit counter and shift register.

A reset inside the chip always closes the ports first. While the logic behind a port is in reset, or is not yet out of it, llr_in_ready and llr_out_valid are low and sample bytes are dropped. Both sides of each clock-domain crossing FIFO are reset together, and the ports open again only once both sides have left reset. After rst_n rises the ports open within 12 io_clk cycles.

Two register bits give soft resets without the register file:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - rst_n
     - everything
     - nothing
   * - CTRL.RST_IO
     - port logic on io_clk, the three crossing FIFOs, the block in progress (loader, mapper, pass sequencer and equalizer return to idle)
     - register file, IRQ_STATUS, counters, channel and tap state of the tracker
   * - CTRL.RST_CORE
     - as RST_IO, and the whole datapath on core_clk: tracker, tap selector and equalizer state
     - register file, IRQ_STATUS, counters

No reset clears an SRAM. A reset first closes the ports, and the core_clk logic enters reset only once they have closed, so a pass in progress can go on writing its own words for a few core_clk cycles after rst_n falls or a soft reset starts. From the cycle in which the core_clk logic enters reset, no SRAM is written until the next frame starts loading or the next pass starts. A reset between blocks therefore leaves memories 0 and 1 of the memory window as they were, and RST_CORE and rst_n clear the tap delays of memory 2 (section Registers).

A soft reset that finds a block in progress sets IRQ_STATUS.ABORT. The LLRs that were accepted or queued for that block are lost, and the decoder must treat the block as abandoned. The chip then waits for the next frame that starts with smp_first. A soft reset takes at most 16 io_clk cycles, and CTRL reads its bit as 1 until it has ended. A write that would start a soft reset while one of either kind runs starts nothing, and only its ENABLE bit takes effect.

Block sequence
--------------

With CTRL.ENABLE set, the chip goes through these steps for each block:

1. Load. A frame of 8,192 bytes on the sample port fills the four sample memories.
2. A-priori input for pass 1. The chip raises llr_in_ready and takes exactly 1,024 LLRs, two for each symbol in symbol order (I then Q). For pass 1 these carry the training symbols: an LLR of magnitude 64 or more on both halves of a symbol marks that symbol as known, and any other value (0 is usual) leaves it to be decided.
3. Pass 1. The chip sends 1,024 extrinsic LLRs on the output port, two per symbol in symbol order. The pass then ends inside the chip with the last symbol's RLS update, the last snapshot and the energy profile. The chip waits until the output FIFO and output register are empty, so that every extrinsic LLR of the pass has been taken at llr_out, and only then starts the next pass.
4. For each further pass, up to PASSES.COUNT: the chip takes 1,024 a-priori LLRs from the decoder, sends 1,024 extrinsic LLRs, and ends and drains the pass as in step 3.
5. Done. Once the last LLR of the last pass has left the output port and the pass has ended inside the chip, IRQ_STATUS.DONE is set and the chip accepts the next frame. DONE is set at most 1,600 core_clk cycles after that LLR was written to the output FIFO or within 16 core_clk cycles of the io_clk edge that takes it at llr_out, whichever is later. From 3 io_clk cycles after DONE is set, a smp_first finds the chip idle.

IRQ_STATUS.PASS is set when the last LLR of a pass has been written to the output FIFO. While a pass drains, STATUS reads STATE 4 with PASS still on the finished pass. PASS moves to the next pass when that pass starts, as its a-priori input opens. llr_in_ready is high only in steps 2 and 4, and drops after the 1,024th LLR of the step has been taken, or earlier while the input FIFO is full. An LLR offered at any other time is not taken and has no effect.

LLRs on both ports are 8-bit two's complement. In revision 1.1 the extrinsic LLRs lie in -127 to +127, symmetric about 0, and -128 (0x80) is never sent, because the board's decoder reads it as an erasure. Release 1.0 sends extrinsic LLRs in -128 to +127.

The output port may stall for any number of cycles. While the output FIFO (16 LLRs) is full the equalizer waits, so no LLR is lost or sent twice. The decoder must take all 1,024 LLRs of a pass before it can send the next pass's a-priori LLRs, because the chip opens that input only once the pass has drained.

Sample port
-----------

A frame is 8,192 bytes: for each symbol n from 0 to 511, for each channel c from 0 to 3, the four bytes I[15:8], I[7:0], Q[15:8], Q[7:0] of the channel's complex sample (two's complement). smp_first is high with the first byte only. Bytes are taken at every io_clk edge where smp_valid is high, and may come with gaps.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - smp_first while the chip is idle and CTRL.ENABLE is set
     - the frame is loaded
   * - smp_first while a block is being processed (from the end of its load until DONE), or while the chip is idle with CTRL.ENABLE clear
     - the whole frame is discarded, up to the next smp_first; FRAMES_DROPPED counts it and IRQ_STATUS.DROPPED is set
   * - smp_first during the load of a frame, whatever CTRL.ENABLE
     - the loaded part is discarded, IRQ_STATUS.SHORT is set, and the new frame is loaded in its place
   * - bytes without a started frame
     - discarded and not counted
   * - a byte that finds the sample FIFO full
     - the frame is discarded from there to the next smp_first, IRQ_STATUS.OVERRUN is set, and the chip returns to idle (once core_clk runs, if it is stopped). The next smp_first is judged like any other, so one that comes before the chip is idle is refused and counted
   * - bytes while a reset is in progress or before the ports have opened
     - discarded and not counted

The front end should hold each frame until IRQ_STATUS.DONE of the previous block. The FIFO cannot overflow while core_clk runs, since the core side takes a word every cycle and the port brings one every four io_clk cycles.

SPI
---

SPI runs in mode 0 (clock idle low). The chip samples spi_mosi on rising edges of spi_sclk and launches spi_miso on rising edges too, half a period earlier than a plain mode-0 device, which changes it on the falling edge. The master samples each read data bit at the next rising edge, as in plain mode 0, so the bit stands for a whole period before it is sampled and for the chip's clock-to-output after. A frame starts with spi_cs_n falling and begins with a command byte, most significant bit first.

.. list-table::
   :header-rows: 1

   * - frame
     - rising edges
     - content
   * - write
     - 24
     - command byte (bit 7 = 1, bits 6:0 = address), then 16 data bits, MSB first
   * - read
     - 32
     - command byte (bit 7 = 0, bits 6:0 = address), then 8 turnaround edges, then 16 edges on which spi_miso carries the data, MSB first

In a read, data bit 15 is launched at rising edge 16 and sampled by the master at edge 17; bit 0 is sampled at edge 32. spi_miso is 0 outside the data bits. A write takes effect when its 24th edge has been seen; edges after the 24th are ignored until spi_cs_n rises. A frame cut short (spi_cs_n high before its last edge) has no effect, except that a read whose command byte was complete has performed its register read, which has no side effect. spi_cs_n must be high for at least 100 ns between frames. A read returns 0 if core_clk is stopped or rst_n is low.

The SPI front end has at most one request outstanding to the register file. A read issues its request at its 8th edge and a write at its 24th. A frame that finds the previous request still unanswered at that edge issues none, and such a read returns 0 and such a write has no effect. While core_clk is stopped no request is answered, so every read returns 0. The first frame after core_clk stops still issues its request, so a write made then takes effect when core_clk runs again, and every later frame is refused in the same way until then.

Registers
---------

Registers are 16 bits wide at 7-bit addresses. Unused bits read 0 and ignore writes, and addresses not listed (0x0F to 0x7F) read 0 and ignore writes. A write to a read-only register (access R) is ignored. No bit is write-only: every writable bit reads back as written, except the soft-reset bits of CTRL, which read 1 only while their reset runs, and the bits of IRQ_STATUS, which a write of 1 clears. Every register takes the reset value given when rst_n is low, and the soft resets leave the register file as it is. STATUS shows the state of the chip rather than a stored value, and its reset value is that of an idle two-lane chip.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0x7DFE
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - [0] ENABLE: accept new frames while idle. A block that is loading or running goes on when it is cleared. Every write to CTRL sets it from bit 0. [1] RST_CORE and [2] RST_IO: a write of 1 starts a soft reset, a write of 0 has no effect, and each reads 1 while its reset runs
   * - 0x02
     - STATUS
     - R
     - 0x0100
     - [2:0] STATE: 0 idle, 1 loading, 2 a-priori input, 3 pass running, 4 draining the output FIFO after a pass, 5 soft reset running. [4:3] PASS: pass number minus 1 of the pass in progress or draining. It moves on as the next pass's a-priori input opens, is kept after the block until the next frame has loaded, and is cleared by every reset. [9:8] LANES: lane count minus 1, which is 1 in this chip
   * - 0x03
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - [6:0] event bits, listed below. A write of 1 clears a bit and a write of 0 leaves it
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0000
     - same bits as IRQ_STATUS; irq = OR of IRQ_STATUS AND IRQ_ENABLE
   * - 0x05
     - PASSES
     - RW
     - 0x0003
     - [1:0] COUNT: number of passes minus 1
   * - 0x06
     - TAPS
     - RW
     - 0x0808
     - [5:0] CURSOR: delay of the main tap, 0 to 63. [13:8] WINDOW: first delay of the pass-1 tap window
   * - 0x07
     - RLS
     - RW
     - 0xFC06
     - [3:0] FORGET: m, with lambda = 1 - 2^-m, 2 to 10 (other values read back as written and act as the nearest). [15:8] PINIT: signed exponent e of the initial P = 2^e I, acting as -24 to 15
   * - 0x08
     - LLR_SCALE
     - RW
     - 0x4014
     - [4:0] SHIFT: right shift of the combined sample. [15:8] GAIN: unsigned gain, 64 = 1.0
   * - 0x09
     - FRAMES_DROPPED
     - R
     - 0x0000
     - frames refused at their smp_first, saturating at 0xFFFF
   * - 0x0A
     - BLOCKS_DONE
     - R
     - 0x0000
     - blocks completed, wrapping
   * - 0x0B
     - MEM_ADDR
     - RW
     - 0x0000
     - [8:0] address, [10:9] memory: 0 snapshot, 1 energy, 2 tap delays. A write while the chip is idle starts a read into MEM_DATA
   * - 0x0C
     - MEM_DATA_HI
     - R
     - 0x0000
     - bits 31:16 of the last memory read
   * - 0x0D
     - MEM_DATA_LO
     - R
     - 0x0000
     - bits 15:0 of the last memory read
   * - 0x0E
     - SCRATCH
     - RW
     - 0x0000
     - free for the host

Each bit of IRQ_STATUS is set by one event:

.. list-table::
   :header-rows: 1

   * - IRQ_STATUS bit
     - name
     - set when
   * - 0
     - DONE
     - the last LLR of a block has left the output port and the last pass has ended inside the chip (section Block sequence)
   * - 1
     - PASS
     - the last LLR of a pass has been written to the output FIFO
   * - 2
     - ABORT
     - a soft reset starts while a block is in progress (STATUS.STATE 1 to 4)
   * - 3
     - OVERRUN
     - a sample byte finds the sample FIFO full
   * - 4
     - SHORT
     - smp_first comes during the load of a frame
   * - 5
     - DROPPED
     - a frame is refused at its smp_first (section Sample port) and counted in FRAMES_DROPPED
   * - 6
     - MEMERR
     - MEM_ADDR is written while a block is in progress (STATUS.STATE 1 to 4)

Each IRQ_STATUS bit, STATUS field and counter shows its event within 16 core_clk cycles, and a write acts within 16 core_clk cycles of its 24th rising edge. An event at a port counts from the io_clk edge that carries it, and the start of a frame that is loaded (STATE 1, SHORT) from its fourth byte, when its first word reaches the core. DONE has its own bound, given in section Block sequence. irq follows IRQ_STATUS and IRQ_ENABLE within 5 io_clk cycles. After a soft-reset write the ports close within 8 io_clk cycles of its 24th edge. A new CTRL.ENABLE applies to every smp_first that comes 5 io_clk cycles or more after the 24th edge of its write. Frames refused while core_clk is stopped are counted once it runs again, as one frame if their number is odd and none if it is even.

TAPS, RLS, LLR_SCALE and PASSES are read by the chip when a frame starts loading, so a write during a block acts from the next block. A CURSOR above 63 cannot be written. The pass-1 window is 16 consecutive delays starting at WINDOW, moved just far enough to hold CURSOR and to end at delay 63 or below.

Memory window. A write to MEM_ADDR while the chip is idle reads the addressed word into MEM_DATA_HI and MEM_DATA_LO within 8 core_clk cycles. A write while a block is in progress leaves MEM_DATA unchanged and sets IRQ_STATUS.MEMERR, although MEM_ADDR still takes the new value. Memory 3, and addresses of memory 2 with bits [8:6] not 0, read as 0. The three memories are:

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - word
   * - 0, snapshot
     - {k[2:0], c[1:0], j[3:0]}: snapshot k (after symbol 64k+63) of the last pass, channel c, tap j
     - {h I[15:0], h Q[15:0]}
   * - 1, energy
     - {0, c, d}: correlator sum of the last pass; {1, c, d}: energy profile of the last pass
     - sum: {I[15:0], Q[15:0]}; energy: 32-bit unsigned
   * - 2, tap delays
     - {c[1:0], j[3:0]}
     - [5:0] delay of tap j of channel c in the last pass, [8] set for the main tap

"The last pass" is the last one that ran to its end. A pass chooses its tap delays and clears its correlator sums when its a-priori input starts (STATE 2). The sums are cleared within its first 260 core_clk cycles, and the delays are chosen one channel after the other within its first 4,400 (520 in pass 1). RST_IO in that time leaves memory 2 with the new delays on some channels and the previous pass's on the others, and one channel may hold some of each, with bit 8 on a tap other than the main one. RST_IO from then until the pass ends leaves memory 2 with that pass's delays. After any reset or abort from the start of a pass's a-priori input, memories 0 and 1 are not defined until the next pass ends. After RST_CORE or rst_n, memory 2 reads 0, with bit 8 set for tap 0 of each channel.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - the chip sets an IRQ_STATUS bit in the cycle that a W1C write clears it
     - the bit stays set
   * - a register read while the chip updates it (STATUS, counters, IRQ_STATUS)
     - the old or the new value; the order is free
   * - a configuration write during a block
     - the block keeps the values it started with
   * - two soft-reset bits written together
     - one reset runs with both effects (as RST_CORE)
   * - a soft reset while rst_n is low
     - lost: the register file is in reset
   * - a soft reset in mid-transfer on any port
     - a transfer completed before the port closed counts as taken and is then lost with the block; none completes after
   * - LLR input while a pass is running or draining, or after the 1,024th LLR of a step
     - not taken (llr_in_ready is low)
   * - a write that clears CTRL.ENABLE from 5 io_clk cycles before a smp_first until the frame's first word reaches the core (its fourth byte)
     - the frame is loaded, or refused and counted, or taken at the port with no block run, in which case STATE stays 0 and nothing is counted or set
   * - sample data while a block is processed
     - the frame is discarded and counted (see Sample port)
   * - memory window read during a block
     - refused, MEMERR set
   * - MEM_ADDR written again before the previous read ended
     - the later address is read; MEM_DATA ends up holding it
