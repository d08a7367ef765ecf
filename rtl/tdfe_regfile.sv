// Register file on core_clk, reached from the SPI front end by toggle handshakes.
module tdfe_regfile #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // SPI HANDSHAKE
  input  logic         spi_req_toggle,
  input  logic         spi_req_write,
  input  logic [6:0]   spi_req_addr,
  input  logic [15:0]  spi_req_data,
  output logic         spi_ack_toggle,
  output logic [15:0]  spi_ack_data,

  // CONFIGURATION
  output logic         cfg_enable,
  output logic [1:0]   cfg_passes,
  output logic [5:0]   cfg_cursor,
  output logic [5:0]   cfg_window,
  output logic [3:0]   cfg_forget,
  output logic [7:0]   cfg_pinit,
  output logic [4:0]   cfg_shift,
  output logic [7:0]   cfg_gain,

  // SOFT RESETS
  output logic         soft_start_core,
  output logic         soft_start_io,
  input  logic         soft_busy,
  input  logic         soft_done,

  // STATUS AND EVENTS
  input  logic [2:0]   seq_state,
  input  logic [1:0]   seq_pass,
  input  logic         seq_idle,
  input  logic         pass_done,
  input  logic         block_done,
  input  logic         short_event,
  input  logic         overrun_toggle,
  output logic         overrun_pulse,
  input  logic         dropped_toggle,

  // MEMORY WINDOW
  output logic         win_snap_en,
  output logic         win_energy_en,
  output logic [8:0]   win_addr,
  input  logic [31:0]  snap_rdata,
  input  logic [31:0]  energy_rdata,
  output logic [5:0]   win_tap_idx,
  input  logic [8:0]   tap_rd_word,

  output logic         irq_level
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE  = 7'h04;
  localparam logic [6:0] ADDR_PASSES      = 7'h05;
  localparam logic [6:0] ADDR_TAPS        = 7'h06;
  localparam logic [6:0] ADDR_RLS         = 7'h07;
  localparam logic [6:0] ADDR_LLR_SCALE   = 7'h08;
  localparam logic [6:0] ADDR_DROPPED     = 7'h09;
  localparam logic [6:0] ADDR_BLOCKS      = 7'h0A;
  localparam logic [6:0] ADDR_MEM_ADDR    = 7'h0B;
  localparam logic [6:0] ADDR_MEM_DATA_HI = 7'h0C;
  localparam logic [6:0] ADDR_MEM_DATA_LO = 7'h0D;
  localparam logic [6:0] ADDR_SCRATCH     = 7'h0E;

  localparam logic [15:0] CHIP_ID = 16'h7DFE;
  localparam logic [1:0]  LANE_FIELD = 2'(LANES - 1);

  // EVENT SYNCHRONIZERS
  logic req_sync;
  logic overrun_sync;
  logic dropped_sync;
  logic req_seen;
  logic overrun_seen;
  logic dropped_seen;

  tdfe_sync #(.WIDTH(3)) u_toggle_sync (
    .clk (clk),
    .d   ({dropped_toggle, overrun_toggle, spi_req_toggle}),
    .q   ({dropped_sync, overrun_sync, req_sync})
  );

  // A toggle's value at reset counts as already seen, so neither power-up nor reset makes an event.
  always_ff @(posedge clk) begin
    req_seen     <= req_sync;
    overrun_seen <= overrun_sync;
    dropped_seen <= dropped_sync;
  end

  logic access;
  logic write_access;
  logic read_access;
  logic overrun_event;
  logic dropped_event;

  assign access        = ~rst & (req_sync != req_seen);
  assign write_access  = access & spi_req_write;
  assign read_access   = access & ~spi_req_write;
  assign overrun_event = ~rst & (overrun_sync != overrun_seen);
  assign overrun_pulse = overrun_event;
  assign dropped_event = ~rst & (dropped_sync != dropped_seen);

  logic write_ctrl;
  logic write_irq_status;
  logic write_mem_addr;

  assign write_ctrl       = write_access & (spi_req_addr == ADDR_CTRL);
  assign write_irq_status = write_access & (spi_req_addr == ADDR_IRQ_STATUS);
  assign write_mem_addr   = write_access & (spi_req_addr == ADDR_MEM_ADDR);

  // CONFIGURATION REGISTERS
  logic        enable_q;
  logic [6:0]  irq_enable_q;
  logic [1:0]  passes_q;
  logic [5:0]  cursor_q;
  logic [5:0]  window_q;
  logic [3:0]  forget_q;
  logic [7:0]  pinit_q;
  logic [4:0]  shift_q;
  logic [7:0]  gain_q;
  logic [10:0] mem_addr_q;
  logic [15:0] scratch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      irq_enable_q <= 7'd0;
      passes_q     <= 2'd3;
      cursor_q     <= 6'd8;
      window_q     <= 6'd8;
      forget_q     <= 4'd6;
      pinit_q      <= 8'hFC;
      shift_q      <= 5'd20;
      gain_q       <= 8'd64;
      mem_addr_q   <= 11'd0;
      scratch_q    <= 16'd0;
    end else if (write_access) begin
      case (spi_req_addr)
        ADDR_CTRL: begin
          enable_q <= spi_req_data[0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_q <= spi_req_data[6:0];
        end
        ADDR_PASSES: begin
          passes_q <= spi_req_data[1:0];
        end
        ADDR_TAPS: begin
          cursor_q <= spi_req_data[5:0];
          window_q <= spi_req_data[13:8];
        end
        ADDR_RLS: begin
          forget_q <= spi_req_data[3:0];
          pinit_q  <= spi_req_data[15:8];
        end
        ADDR_LLR_SCALE: begin
          shift_q <= spi_req_data[4:0];
          gain_q  <= spi_req_data[15:8];
        end
        ADDR_MEM_ADDR: begin
          mem_addr_q <= spi_req_data[10:0];
        end
        ADDR_SCRATCH: begin
          scratch_q <= spi_req_data;
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_passes = passes_q;
  assign cfg_cursor = cursor_q;
  assign cfg_window = window_q;
  assign cfg_pinit  = pinit_q;
  assign cfg_shift  = shift_q;
  assign cfg_gain   = gain_q;

  // FORGET acts as the nearest value in 2 to 10
  always_comb begin
    if (forget_q < 4'd2) begin
      cfg_forget = 4'd2;
    end else if (forget_q > 4'd10) begin
      cfg_forget = 4'd10;
    end else begin
      cfg_forget = forget_q;
    end
  end

  // SOFT RESETS
  logic run_core_q;
  logic run_io_q;
  logic soft_accept;
  logic abort_set;

  assign soft_accept = write_ctrl & (spi_req_data[1] | spi_req_data[2])
                     & ~soft_busy & ~run_core_q & ~run_io_q;
  assign abort_set   = soft_accept & ~seq_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_core_q      <= 1'b0;
      run_io_q        <= 1'b0;
      soft_start_core <= 1'b0;
      soft_start_io   <= 1'b0;
    end else begin
      soft_start_core <= soft_accept & spi_req_data[1];
      soft_start_io   <= soft_accept & ~spi_req_data[1];
      if (soft_accept) begin
        run_core_q <= spi_req_data[1];
        run_io_q   <= spi_req_data[2];
      end else if (soft_done) begin
        run_core_q <= 1'b0;
        run_io_q   <= 1'b0;
      end
    end
  end

  // MEMORY WINDOW
  logic        win_start;
  logic        memerr_set;
  logic [2:0]  win_stage;
  logic [1:0]  win_select;
  logic [31:0] mem_data_q;
  logic [31:0] tap_word;

  assign win_start  = write_mem_addr & seq_idle;
  assign memerr_set = write_mem_addr & ~seq_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_snap_en   <= 1'b0;
      win_energy_en <= 1'b0;
      win_addr      <= 9'd0;
      win_select    <= 2'd0;
      win_stage     <= 3'd0;
    end else begin
      win_snap_en   <= win_start & (spi_req_data[10:9] == 2'd0);
      win_energy_en <= win_start & (spi_req_data[10:9] == 2'd1);
      if (win_start) begin
        win_addr   <= spi_req_data[8:0];
        win_select <= spi_req_data[10:9];
      end
      win_stage <= {win_stage[1:0], win_start};
    end
  end

  // tap delays come from the tap selector through the sequencer while it is idle
  assign win_tap_idx = win_addr[5:0];
  assign tap_word    = (win_addr[8:6] == 3'd0) ? {23'd0, tap_rd_word} : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_data_q <= 32'd0;
    end else if (win_stage[2]) begin
      case (win_select)
        2'd0: begin
          mem_data_q <= snap_rdata;
        end
        2'd1: begin
          mem_data_q <= energy_rdata;
        end
        2'd2: begin
          mem_data_q <= tap_word;
        end
        default: begin
          mem_data_q <= 32'd0;
        end
      endcase
    end
  end

  // INTERRUPTS
  logic [6:0] irq_status_q;
  logic [6:0] irq_set;
  logic [6:0] irq_clear;

  assign irq_set   = {memerr_set, dropped_event, short_event, overrun_event, abort_set,
                      pass_done, block_done};
  assign irq_clear = write_irq_status ? spi_req_data[6:0] : 7'd0;

  // A bit set in the cycle of its W1C write stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= 7'd0;
      irq_level    <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_level    <= |(irq_status_q & irq_enable_q);
    end
  end

  // COUNTERS
  logic [15:0] frames_dropped_q;
  logic [15:0] blocks_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_dropped_q <= 16'd0;
      blocks_done_q    <= 16'd0;
    end else begin
      if (dropped_event && frames_dropped_q != 16'hFFFF) begin
        frames_dropped_q <= frames_dropped_q + 16'd1;
      end
      if (block_done) begin
        blocks_done_q <= blocks_done_q + 16'd1;
      end
    end
  end

  // READ MULTIPLEXER
  logic [15:0] read_value;
  logic [2:0]  state_field;

  assign state_field = soft_busy ? 3'd5 : seq_state;

  always_comb begin
    read_value = 16'd0;
    case (spi_req_addr)
      ADDR_ID: begin
        read_value = CHIP_ID;
      end
      ADDR_CTRL: begin
        read_value = {13'd0, run_io_q, run_core_q, enable_q};
      end
      ADDR_STATUS: begin
        read_value = {6'd0, LANE_FIELD, 3'd0, seq_pass, state_field};
      end
      ADDR_IRQ_STATUS: begin
        read_value = {9'd0, irq_status_q};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {9'd0, irq_enable_q};
      end
      ADDR_PASSES: begin
        read_value = {14'd0, passes_q};
      end
      ADDR_TAPS: begin
        read_value = {2'd0, window_q, 2'd0, cursor_q};
      end
      ADDR_RLS: begin
        read_value = {pinit_q, 4'd0, forget_q};
      end
      ADDR_LLR_SCALE: begin
        read_value = {gain_q, 3'd0, shift_q};
      end
      ADDR_DROPPED: begin
        read_value = frames_dropped_q;
      end
      ADDR_BLOCKS: begin
        read_value = blocks_done_q;
      end
      ADDR_MEM_ADDR: begin
        read_value = {5'd0, mem_addr_q};
      end
      ADDR_MEM_DATA_HI: begin
        read_value = mem_data_q[31:16];
      end
      ADDR_MEM_DATA_LO: begin
        read_value = mem_data_q[15:0];
      end
      ADDR_SCRATCH: begin
        read_value = scratch_q;
      end
      default: begin
        read_value = 16'd0;
      end
    endcase
  end

  // SPI ACKNOWLEDGE
  // In reset the acknowledge follows the request with data 0, so a read during rst_n returns 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      spi_ack_toggle <= req_sync;
      spi_ack_data   <= 16'd0;
    end else if (access) begin
      spi_ack_toggle <= req_sync;
      if (read_access) begin
        spi_ack_data <= read_value;
      end
    end
  end

endmodule
