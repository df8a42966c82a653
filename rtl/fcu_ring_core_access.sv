// Core-domain half of a ring node, doing one register access per request.
module fcu_ring_core_access (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        request,
  input  logic [1:0]  request_op,
  input  logic [8:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        core_available,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        reg_valid,
  output logic [1:0]  reg_op,
  output logic [8:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,                             // access issued, waiting for reg_done
    CORE_ACKNOWLEDGE                       // response held until the request falls
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        request_previous;
  logic        pending;
  logic        start;
  logic        finish;

  // REQUEST EDGE
  fcu_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request counts when it rises while the core is ready or busy with an
  // earlier access. The previous value resets to 1, so a request still high
  // from before a core reset is never taken as new.
  assign start  = core_state == CORE_IDLE && pending && core_ready;
  assign finish = core_state == CORE_BUSY && reg_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_previous <= 1'b1;
      pending          <= 1'b0;
    end else begin
      request_previous <= request_sync;

      if (!request_sync) begin
        pending <= 1'b0;
      end else if (!request_previous && (core_ready || core_state != CORE_IDLE)) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
    end
  end

  // ACCESS SEQUENCE
  // A request that falls and rises again during an access belongs to a ring
  // that was reset meanwhile. The access in progress then completes without an
  // acknowledge, and the new request is served after it. Only a request that
  // was already high at the previous edge takes the acknowledge, because a
  // rise in the finishing cycle sets pending only at this edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state     <= CORE_IDLE;
      acknowledge    <= 1'b0;
      core_available <= 1'b0;
      reg_valid      <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (finish) begin
            if (request_sync && request_previous && !pending) begin
              core_state  <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase

      // An access in progress or waiting keeps the node available, so that a
      // core which drops its ready while it serves an access does not fail it.
      core_available <= core_ready || pending || core_state != CORE_IDLE;
      reg_valid      <= start;
    end
  end

  // ACCESS FIELDS
  logic command_clk;
  logic response_clk;

  fcu_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    reg_op         <= request_op;
    reg_address    <= request_address;
    reg_write_data <= request_data;
  end

  fcu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= reg_error;
    response_data  <= reg_read_data;
  end

endmodule
