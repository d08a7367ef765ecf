// Core side of the reset handshake that closes the ports before any FIFO enters reset.
module tdfe_reset_ctrl (
  input  logic clk,
  input  logic rst_chip,
  input  logic start_core,
  input  logic start_io,
  input  logic io_ack,
  input  logic io_open,
  output logic io_req,
  output logic core_ready,
  output logic rst_ctl,
  output logic rst_dp,
  output logic busy,
  output logic done
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_REQUEST,
    S_HOLD,
    S_RELEASE,
    S_OPEN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] hold_count;
  logic       core_kind;
  logic       core_kind_next;
  logic       ack_sync;
  logic       open_sync;

  // SYNCHRONIZERS
  tdfe_sync #(.WIDTH(2)) u_io_sync (
    .clk (clk),
    .d   ({io_open, io_ack}),
    .q   ({open_sync, ack_sync})
  );

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (start_core | start_io) begin
          state_next = S_REQUEST;
        end
      end
      S_REQUEST: begin
        if (ack_sync) begin
          state_next = S_HOLD;
        end
      end
      S_HOLD: begin
        if (hold_count == 2'd3) begin
          state_next = S_RELEASE;
        end
      end
      S_RELEASE: begin
        if (!ack_sync) begin
          state_next = S_OPEN;
        end
      end
      S_OPEN: begin
        if (open_sync) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase

    // rst_n keeps the request up and enters the resets only once the io side has closed the ports.
    if (rst_chip) begin
      if (state == S_HOLD || ack_sync) begin
        state_next = S_HOLD;
      end else begin
        state_next = S_REQUEST;
      end
    end
  end

  always_comb begin
    core_kind_next = core_kind;
    if (rst_chip) begin
      core_kind_next = 1'b1;
    end else if (state == S_IDLE && (start_core | start_io)) begin
      core_kind_next = start_core;
    end
  end

  // STATE AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    state      <= state_next;
    core_kind  <= core_kind_next;
    io_req     <= (state_next == S_REQUEST) | (state_next == S_HOLD);
    rst_ctl    <= (state_next == S_HOLD) | (state_next == S_RELEASE);
    rst_dp     <= ((state_next == S_HOLD) | (state_next == S_RELEASE)) & core_kind_next;
    core_ready <= (state_next == S_OPEN) | (state_next == S_IDLE);
    done       <= ~rst_chip & (state == S_OPEN) & open_sync;
  end

  // HOLD COUNTER
  always_ff @(posedge clk) begin
    if (state != S_HOLD) begin
      hold_count <= 2'd0;
    end else if (hold_count != 2'd3) begin
      hold_count <= hold_count + 2'd1;
    end
  end

  assign busy = (state != S_IDLE);

endmodule
