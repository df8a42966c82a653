// Packs tile level beats into broadcast cells, two tiles at a time in round-robin order.
module fcu_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   beat_valid,
  output logic [3:0]   beat_ready,
  input  logic [255:0] beat_data,          // tile t at bits 64t+63:64t
  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [127:0] cell_data
);

  logic [3:0] pointer;                     // one-hot, tile with first choice

  // TILES AHEAD IN ROUND-ROBIN ORDER
  // Tile t is granted first when no tile from the pointer up to t has a beat,
  // and second when exactly one has. The sums of products are written per
  // pointer value, so that no rotation sits in the path to the selects.
  function automatic logic [3:0] tiles_ahead(int first, int tile);
    logic [3:0] mask;
    logic       reached;
    mask    = '0;
    reached = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if ((first + k) % 4 == tile) begin
        reached = 1'b1;
      end
      if (!reached) begin
        mask[(first + k) % 4] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [3:0] grant_first;
  logic [3:0] grant_second;

  always_comb begin
    grant_first  = '0;
    grant_second = '0;
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 4; p++) begin
        logic [3:0] ahead;
        ahead = beat_valid & tiles_ahead(p, t);
        if (pointer[p] && beat_valid[t] && ahead == 4'd0) begin
          grant_first[t] = 1'b1;
        end
        if (pointer[p] && beat_valid[t] && ahead != 4'd0 && (ahead & (ahead - 4'd1)) == 4'd0) begin
          grant_second[t] = 1'b1;
        end
      end
    end
  end

  // BEAT SELECT
  logic [63:0] beat_first;
  logic [63:0] beat_second;
  logic [1:0]  tile_first;
  logic [1:0]  tile_second;

  always_comb begin
    beat_first  = '0;
    beat_second = '0;
    tile_first  = '0;
    tile_second = '0;
    for (int t = 0; t < 4; t++) begin
      beat_first  = beat_first  | ({64{grant_first[t]}}  & beat_data[64*t +: 64]);
      beat_second = beat_second | ({64{grant_second[t]}} & beat_data[64*t +: 64]);
      tile_first  = tile_first  | ({2{grant_first[t]}}  & 2'(t));
      tile_second = tile_second | ({2{grant_second[t]}} & 2'(t));
    end
  end

  // SLOT FORMAT
  // A level slot is {changed, queue, level, 4'b0}. A cell slot is
  // {valid, tile, queue, level, 2'b0}, and an unchanged slot stays all zero.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (beat_first[16*i + 15]) begin
        cell_data[16*i +: 16] = {1'b1, tile_first, beat_first[16*i + 4 +: 11], 2'b00};
      end else begin
        cell_data[16*i +: 16] = '0;
      end

      if (beat_second[16*i + 15]) begin
        cell_data[64 + 16*i +: 16] = {1'b1, tile_second, beat_second[16*i + 4 +: 11], 2'b00};
      end else begin
        cell_data[64 + 16*i +: 16] = '0;
      end
    end
  end

  // A tile sends a level beat only with a changed slot, so any waiting beat
  // makes a cell. The valid then skips the select, which keeps it off the
  // critical path into the station's clock gate.
  assign cell_valid = |beat_valid;

  // HANDSHAKE
  assign beat_ready = (grant_first | grant_second) & {4{cell_ready}};

  // POINTER UPDATE
  // The tile after the last one served gets first choice next.
  logic [3:0] grant_last;

  assign grant_last = |grant_second ? grant_second : grant_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'b0001;
    end else if (cell_valid && cell_ready) begin
      pointer <= {grant_last[2:0], grant_last[3]};
    end
  end

endmodule
