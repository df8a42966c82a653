// Behaviour model of the 64 x 28 single-port state memory macro.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fcu_ram_fault::armed;

  logic [27:0] mem [0:63];

  // The hook is disarmed with a blocking write, so that only the first
  // instance to write the address at an edge takes the fault.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin : access
    logic [27:0] stored_word;

    if (ce_in) begin
      if (we_in) begin
        stored_word = wd_in;

        // Fault hook, one shot
        if (armed && addr_in == fcu_ram_fault::address[5:0]) begin
          stored_word[fcu_ram_fault::bit_index % 28] = ~wd_in[fcu_ram_fault::bit_index % 28];
          armed = 0;
        end

        mem[addr_in] <= stored_word;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
