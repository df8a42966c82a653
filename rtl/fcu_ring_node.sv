// Configuration ring node with its crossing into the core domain.
module fcu_ring_node (
  input  logic [2:0]  node_id,             // static strap
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_data,
  // Core domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic        reg_valid,
  output logic [1:0]  reg_op,
  output logic [8:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  localparam logic [1:0] OP_READ      = 2'd0;
  localparam logic [1:0] OP_RESERVED  = 2'd3;
  localparam logic [1:0] STATUS_OK    = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [2:0] {
    RING_IDLE,                             // dropping flits until a header
    RING_FORWARD,                          // passing a packet for another node
    RING_COLLECT,                          // holding a packet for this node
    RING_START,                            // waiting for the previous acknowledge to fall
    RING_WAIT,                             // request raised, waiting for the acknowledge
    RING_EMIT                              // sending the three held flits
  } ring_state_t;

  ring_state_t ring_state;
  ring_state_t ring_state_next;
  logic        data_index;                 // next data flit: 0 low half, 1 high half
  logic [1:0]  emit_index;
  logic [15:0] header;
  logic [15:0] data_low;
  logic [15:0] data_high;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_available;
  logic        core_available_sync;
  logic        response_error;
  logic [31:0] response_data;

  // FLIT DECODE
  logic in_header;
  logic in_data_flit;
  logic header_match;
  logic receiving;
  logic forward;
  logic emitting;

  assign in_header    = in_valid && in_first;
  assign in_data_flit = in_valid && !in_first;
  assign header_match = in_data[13:11] == node_id;
  assign receiving    = ring_state == RING_IDLE || ring_state == RING_FORWARD || ring_state == RING_COLLECT;
  assign forward      = receiving && ((in_header && !header_match) || (in_data_flit && ring_state == RING_FORWARD));
  assign emitting     = ring_state == RING_EMIT;

  // ACCESS DECISIONS
  logic reject;
  logic raise_request;
  logic acknowledged;
  logic lost_core;
  logic complete;

  assign reject        = ring_state == RING_START && (header[15:14] == OP_RESERVED || !core_available_sync);
  assign raise_request = ring_state == RING_START && !reject && !acknowledge_sync;
  assign acknowledged  = ring_state == RING_WAIT && acknowledge_sync;
  assign lost_core     = ring_state == RING_WAIT && !acknowledge_sync && !core_available_sync;
  assign complete      = acknowledged || lost_core;

  // RING STATE
  always_comb begin
    ring_state_next = ring_state;
    case (ring_state)
      RING_IDLE, RING_FORWARD, RING_COLLECT: begin
        if (in_header && header_match) begin
          ring_state_next = RING_COLLECT;
        end else if (in_header) begin
          ring_state_next = RING_FORWARD;
        end else if (in_data_flit && data_index) begin
          if (ring_state == RING_COLLECT) begin
            ring_state_next = RING_START;
          end else begin
            ring_state_next = RING_IDLE;
          end
        end
      end
      RING_START: begin
        if (reject) begin
          ring_state_next = RING_EMIT;
        end else if (raise_request) begin
          ring_state_next = RING_WAIT;
        end
      end
      RING_WAIT: begin
        if (complete) begin
          ring_state_next = RING_EMIT;
        end
      end
      RING_EMIT: begin
        if (emit_index == 2'd2) begin
          ring_state_next = RING_IDLE;
        end
      end
      default: begin
        ring_state_next = RING_IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      data_index <= 1'b0;
      emit_index <= 2'd0;
      request    <= 1'b0;
    end else begin
      ring_state <= ring_state_next;

      if (in_header && receiving) begin
        data_index <= 1'b0;
      end else if (in_data_flit && (ring_state == RING_FORWARD || ring_state == RING_COLLECT)) begin
        data_index <= !data_index;
      end

      if (emitting) begin
        emit_index <= emit_index + 2'd1;
      end else begin
        emit_index <= 2'd0;
      end

      if (raise_request) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
    end
  end

  // HELD PACKET
  logic header_load;
  logic status_load;
  logic data_low_load;
  logic data_high_load;
  logic read_return;
  logic [1:0] status;
  logic header_clk;
  logic data_low_clk;
  logic data_high_clk;

  assign header_load    = receiving && in_header && header_match;
  assign status_load    = reject || complete;
  assign data_low_load  = ring_state == RING_COLLECT && in_data_flit && !data_index;
  assign data_high_load = ring_state == RING_COLLECT && in_data_flit && data_index;
  assign read_return    = acknowledged && !response_error && header[15:14] == OP_READ;
  assign status         = acknowledged && !response_error ? STATUS_OK : STATUS_ERROR;

  fcu_clock_gate u_header_gate (
    .clk       (ring_clk),
    .enable    (header_load || status_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  fcu_clock_gate u_data_low_gate (
    .clk       (ring_clk),
    .enable    (data_low_load || read_return),
    .scan_en   (scan_en),
    .gated_clk (data_low_clk)
  );

  fcu_clock_gate u_data_high_gate (
    .clk       (ring_clk),
    .enable    (data_high_load || read_return),
    .scan_en   (scan_en),
    .gated_clk (data_high_clk)
  );

  always_ff @(posedge header_clk) begin
    if (status_load) begin
      header[10:9] <= status;
    end else begin
      header <= in_data;
    end
  end

  always_ff @(posedge data_low_clk) begin
    data_low <= read_return ? response_data[15:0] : in_data;
  end

  always_ff @(posedge data_high_clk) begin
    data_high <= read_return ? response_data[31:16] : in_data;
  end

  // OUTPUT FLIT
  logic [15:0] emit_data;
  logic        out_load;
  logic        out_clk;

  always_comb begin
    case (emit_index)
      2'd0:    emit_data = header;
      2'd1:    emit_data = data_low;
      default: emit_data = data_high;
    endcase
  end

  assign out_load = forward || emitting || !ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= forward || emitting;
      out_first <= forward ? in_first : emitting && emit_index == 2'd0;
    end
  end

  fcu_clock_gate u_out_gate (
    .clk       (ring_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!ring_rst_n) begin
      out_data <= 16'd0;
    end else begin
      out_data <= forward ? in_data : emit_data;
    end
  end

  // DOMAIN CROSSING
  fcu_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  fcu_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_available_sync (
    .clk (ring_clk),
    .d   (core_available),
    .q   (core_available_sync)
  );

  fcu_ring_core_access u_core_access (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .request         (request),
    .request_op      (header[15:14]),
    .request_address (header[8:0]),
    .request_data    ({data_high, data_low}),
    .acknowledge     (acknowledge),
    .core_available  (core_available),
    .response_error  (response_error),
    .response_data   (response_data),
    .reg_valid       (reg_valid),
    .reg_op          (reg_op),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_done        (reg_done),
    .reg_error       (reg_error),
    .reg_read_data   (reg_read_data)
  );

endmodule
