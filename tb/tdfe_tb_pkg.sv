`timescale 1ns/1ps

package tdfe_tb_pkg;

  // REGISTER MAP
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_CTRL           = 7'h01;
  localparam logic [6:0] REG_STATUS         = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] REG_PASSES         = 7'h05;
  localparam logic [6:0] REG_TAPS           = 7'h06;
  localparam logic [6:0] REG_RLS            = 7'h07;
  localparam logic [6:0] REG_LLR_SCALE      = 7'h08;
  localparam logic [6:0] REG_FRAMES_DROPPED = 7'h09;
  localparam logic [6:0] REG_BLOCKS_DONE    = 7'h0A;
  localparam logic [6:0] REG_MEM_ADDR       = 7'h0B;
  localparam logic [6:0] REG_MEM_DATA_HI    = 7'h0C;
  localparam logic [6:0] REG_MEM_DATA_LO    = 7'h0D;
  localparam logic [6:0] REG_SCRATCH        = 7'h0E;

  localparam logic [15:0] CHIP_ID = 16'h7DFE;

  // CTRL BITS
  localparam logic [15:0] CTRL_ENABLE   = 16'h0001;
  localparam logic [15:0] CTRL_RST_CORE = 16'h0002;
  localparam logic [15:0] CTRL_RST_IO   = 16'h0004;

  // IRQ BITS
  localparam logic [15:0] IRQ_DONE    = 16'h0001;
  localparam logic [15:0] IRQ_PASS    = 16'h0002;
  localparam logic [15:0] IRQ_ABORT   = 16'h0004;
  localparam logic [15:0] IRQ_OVERRUN = 16'h0008;
  localparam logic [15:0] IRQ_SHORT   = 16'h0010;
  localparam logic [15:0] IRQ_DROPPED = 16'h0020;
  localparam logic [15:0] IRQ_MEMERR  = 16'h0040;
  localparam logic [15:0] IRQ_ALL     = 16'h007F;

  // STATUS.STATE CODES
  localparam int STATE_IDLE    = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_APRIORI = 2;
  localparam int STATE_RUNNING = 3;
  localparam int STATE_DRAIN   = 4;
  localparam int STATE_RESET   = 5;

  // REGISTER RESET VALUES AND WRITABLE BITS
  // STATUS.LANES reads 1 at two lanes
  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      REG_ID:        return CHIP_ID;
      REG_STATUS:    return 16'h0100;
      REG_PASSES:    return 16'h0003;
      REG_TAPS:      return 16'h0808;
      REG_RLS:       return 16'hFC06;
      REG_LLR_SCALE: return 16'h4014;
      default:       return 16'h0000;
    endcase
  endfunction

  // Bits that read back as written; CTRL soft-reset bits and MEM_ADDR side effects are left out
  function automatic logic [15:0] plain_mask(input logic [6:0] address);
    case (address)
      REG_IRQ_ENABLE: return 16'h007F;
      REG_PASSES:     return 16'h0003;
      REG_TAPS:       return 16'h3F3F;
      REG_RLS:        return 16'hFF0F;
      REG_LLR_SCALE:  return 16'hFF1F;
      REG_MEM_ADDR:   return 16'h07FF;
      REG_SCRATCH:    return 16'hFFFF;
      default:        return 16'h0000;
    endcase
  endfunction

  // RLS RECURSION
  // Kept by the checker that the testbench's own RTL runs bind into tdfe_rls; the sign-off's
  // runs leave it unbound.
  bit rls_check_bound = 1'b0;
  int rls_recursions = 0;
  int rls_recursion_max = 0;

  // BLOCK SIZES
  localparam int SYMBOLS      = 512;
  localparam int LLRS         = 1024;
  localparam int FRAME_BYTES  = 8192;
  localparam int OUT_FIFO     = 16;

  // RESET TIMING FROM THE INTERFACE
  localparam int RST_N_MIN_IO   = 16;  // rst_n low, io_clk cycles
  localparam int OPEN_AFTER_IO  = 12;  // ports open after rst_n rises
  localparam int SOFT_RESET_IO  = 16;  // soft reset length

  // LLR ARITHMETIC
  function automatic logic [7:0] sat8(input int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  function automatic int signed8(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  // Decoder rule: training symbols keep their pass-1 LLRs, others get twice the extrinsic LLR
  function automatic logic [7:0] decoder_llr(input logic pilot, input logic [7:0] first, input logic [7:0] extrinsic);
    if (pilot)
      return first;
    return sat8(2 * signed8(extrinsic));
  endfunction

  function automatic string register_name(input logic [6:0] address);
    case (address)
      REG_ID:             return "ID";
      REG_CTRL:           return "CTRL";
      REG_STATUS:         return "STATUS";
      REG_IRQ_STATUS:     return "IRQ_STATUS";
      REG_IRQ_ENABLE:     return "IRQ_ENABLE";
      REG_PASSES:         return "PASSES";
      REG_TAPS:           return "TAPS";
      REG_RLS:            return "RLS";
      REG_LLR_SCALE:      return "LLR_SCALE";
      REG_FRAMES_DROPPED: return "FRAMES_DROPPED";
      REG_BLOCKS_DONE:    return "BLOCKS_DONE";
      REG_MEM_ADDR:       return "MEM_ADDR";
      REG_MEM_DATA_HI:    return "MEM_DATA_HI";
      REG_MEM_DATA_LO:    return "MEM_DATA_LO";
      REG_SCRATCH:        return "SCRATCH";
      default:            return $sformatf("0x%02h", address);
    endcase
  endfunction

endpackage
