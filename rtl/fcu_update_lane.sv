// Update lane of one weight bank, rewriting single weight fields by read-modify-write.
module fcu_update_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cell_take,           // a cell leaves the input skid buffer
  input  logic [6:0]  cell_group,
  input  logic [3:0]  cell_bundle,
  input  logic [3:0]  cell_weight_low,     // destination 8 x group + bank
  input  logic [3:0]  cell_weight_high,    // destination 8 x group + bank + 4
  output logic        room,                // space for both entries of a cell
  output logic        idle,
  output logic        claim_due,
  input  logic        lookup_read,
  input  logic [7:0]  lookup_word,
  input  logic        fill_write,
  input  logic [7:0]  fill_word,
  input  logic [63:0] fill_data,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  localparam int         QUEUE_DEPTH  = 8;
  localparam logic [4:0] CLAIM_WAIT   = 5'd16;
  // lookup_ready registered at edge e lets the top accept at e + 1, and that
  // lookup reads its bank at e + 3. A claim of the 16th waited edge is
  // therefore signalled while the count shows 13.
  localparam logic [4:0] CLAIM_NOTICE = 5'd13;

  // QUEUE STATE
  logic [15:0] queue_entry [QUEUE_DEPTH];   // {word, bundle, weight}
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        queue_empty;

  // PIPELINE STATE
  logic        read_valid;                 // update read at the last edge
  logic [7:0]  read_word;
  logic [3:0]  read_bundle;
  logic [3:0]  read_weight;
  logic        merge_valid;
  logic        merge_hold;                 // both slots pending and a lookup on the port
  logic        merge_take;
  logic [7:0]  merge_word;
  logic [3:0]  merge_bundle;
  logic [3:0]  merge_weight;
  logic [63:0] read_data;
  logic [63:0] merge_data;

  // PENDING WRITES
  logic [7:0]  slot_word [2];
  logic [63:0] slot_data [2];
  logic [1:0]  slot_pending;               // waiting for the port
  logic [1:0]  slot_recent;                // written at the last edge
  logic        slot_newest;
  logic        load_slot;
  logic        write_slot;                 // oldest pending write
  logic        pending_any;

  // READ CANDIDATE
  logic        candidate_valid;
  logic [7:0]  candidate_word;
  logic [3:0]  candidate_bundle;
  logic [3:0]  candidate_weight;

  assign queue_empty      = queue_count == 4'd0;
  assign candidate_valid  = !queue_empty || cell_take;
  assign {candidate_word, candidate_bundle, candidate_weight} = queue_empty
      ? {cell_group, 1'b0, cell_bundle, cell_weight_low}
      : queue_entry[queue_head];

  // PORT ARBITRATION
  logic slot_write;
  logic direct_write;
  logic read_issue;

  assign pending_any  = slot_pending[0] || slot_pending[1];
  assign slot_write   = pending_any && !lookup_read;
  assign read_issue   = candidate_valid && !pending_any && !lookup_read;
  assign direct_write = merge_valid && !pending_any && !lookup_read && !read_issue;

  assign ram_ce = lookup_read || slot_write || direct_write || read_issue || fill_write;
  assign ram_we = slot_write || direct_write || fill_write;

  always_comb begin
    if (lookup_read) begin
      ram_address = lookup_word;
    end else if (slot_write) begin
      ram_address = slot_word[write_slot];
    end else if (direct_write) begin
      ram_address = merge_word;
    end else if (read_issue) begin
      ram_address = candidate_word;
    end else begin
      ram_address = fill_word;
    end
  end

  // The data select uses fill_write and not direct_write, whose read_issue
  // term carries every lane's room, to keep that cone off the merge path.
  always_comb begin
    if (slot_write) begin
      ram_write_data = slot_data[write_slot];
    end else if (fill_write) begin
      ram_write_data = fill_data;
    end else begin
      ram_write_data = merge_data;
    end
  end

  // QUEUE CONTROL
  logic       bypass;                      // first entry read straight from the cell
  logic       dequeue;
  logic [1:0] enqueue_count;

  assign bypass           = read_issue && queue_empty;
  assign dequeue          = read_issue && !queue_empty;
  assign enqueue_count    = !cell_take ? 2'd0 : bypass ? 2'd1 : 2'd2;
  assign queue_count_next = queue_count + 4'(enqueue_count) - 4'(dequeue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head  <= queue_head + 3'(dequeue);
      queue_tail  <= queue_tail + 3'(enqueue_count);
      queue_count <= queue_count_next;
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic        load_first;
    logic        load_second;
    logic        entry_clk;
    logic [15:0] entry;

    assign load_first  = cell_take && !bypass && queue_tail == 3'(i);
    assign load_second = cell_take && (bypass ? queue_tail == 3'(i) : queue_tail + 3'd1 == 3'(i));

    fcu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load_first || load_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {cell_group, load_second, cell_bundle, load_second ? cell_weight_high : cell_weight_low};
    end

    assign queue_entry[i] = entry;
  end

  // READ STAGE
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid  <= read_issue;
      merge_valid <= read_valid || merge_hold;
    end
  end

  fcu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word   <= candidate_word;
    read_bundle <= candidate_bundle;
    read_weight <= candidate_weight;
  end

  // READ REGISTER
  logic merge_clk;

  fcu_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    read_data    <= ram_read_data;
    merge_word   <= read_word;
    merge_bundle <= read_bundle;
    merge_weight <= read_weight;
  end

  // MERGE WITH FORWARDING
  // The word read can miss two older writes of the lane: a slot written at
  // the edge that opened this cycle, and a slot still pending, which the port
  // writes at the edge that ends it. The slots hold the two entries before
  // the merge, and consecutive entries differ in word bit 0, so at most one
  // slot matches and the select is an OR of the masked words.
  logic [1:0]  slot_match;
  logic [63:0] merge_base;

  assign slot_match[0] = (slot_pending[0] || slot_recent[0]) && slot_word[0] == merge_word;
  assign slot_match[1] = (slot_pending[1] || slot_recent[1]) && slot_word[1] == merge_word;
  assign merge_base    = ({64{slot_match[0]}} & slot_data[0])
                       | ({64{slot_match[1]}} & slot_data[1])
                       | ({64{slot_match == 2'b00}} & read_data);

  always_comb begin
    for (int field = 0; field < 16; field++)
      merge_data[4 * field +: 4] = merge_bundle == 4'(field) ? merge_weight : merge_base[4 * field +: 4];
  end

  // PENDING WRITE SLOTS
  // A merge result always loads the slot that is not the newest. With both
  // slots pending that slot is the oldest, so the merge completes only at an
  // edge that writes it, and holds its read register while a lookup takes
  // the port.
  assign load_slot  = !slot_newest;
  assign write_slot = slot_pending[load_slot] ? load_slot : slot_newest;
  assign merge_hold = merge_valid && slot_pending[0] && slot_pending[1] && lookup_read;
  assign merge_take = merge_valid && !merge_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 2'b00;
      slot_recent  <= 2'b00;
      slot_newest  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (merge_take && load_slot == 1'(s)) begin
          slot_pending[s] <= !direct_write;
        end else if (slot_write && write_slot == 1'(s)) begin
          slot_pending[s] <= 1'b0;
        end
        slot_recent[s] <= slot_write && write_slot == 1'(s);
      end

      if (merge_take) begin
        slot_newest <= load_slot;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic        slot_clk;
    logic [7:0]  held_word;
    logic [63:0] held_data;

    fcu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (merge_take && load_slot == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_word <= merge_word;
      held_data <= merge_data;
    end

    assign slot_word[s] = held_word;
    assign slot_data[s] = held_data;
  end

  // PORT AGING
  logic [4:0] wait_count;                  // edges the lane's next operation lost to lookups
  logic       lane_busy;

  assign lane_busy = pending_any || merge_valid || candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (lane_busy && lookup_read) begin
      wait_count <= wait_count + 5'd1;
    end else begin
      wait_count <= 5'd0;
    end
  end

  assign claim_due = wait_count == CLAIM_NOTICE;

  // LANE STATUS
  assign room = queue_count <= 4'(QUEUE_DEPTH - 2);
  assign idle = queue_empty && !read_valid && !merge_valid && !pending_any;

  // SIMULATION CHECKS
  // The checks wait until the reset has been low at an edge. Flops start
  // undefined, and the synchronized reset can read released before the port
  // reset has passed the synchronizer.
  logic reset_seen;
  logic merge_held;                        // the merge held at the last edge

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    merge_held <= merge_hold;
    if (rst_n && reset_seen) begin
      queue_overflow: assert (queue_count_next <= 4'(QUEUE_DEPTH));
      claim_missed:   assert (wait_count <= CLAIM_WAIT);
      slot_overrun:   assert (!merge_take || !slot_pending[load_slot] || (slot_write && write_slot == load_slot));
      double_match:   assert (!merge_valid || slot_match != 2'b11);
      slot0_pending:  assert (!(merge_take && slot_match[0] && slot_pending[0]) || (slot_write && write_slot == 1'b0));
      slot1_pending:  assert (!(merge_take && slot_match[1] && slot_pending[1]) || (slot_write && write_slot == 1'b1));
      hold_read_lost: assert (!merge_hold || !read_valid);
      fill_collision: assert (!fill_write || !(lookup_read || slot_write || direct_write || read_issue));

      // Forwarding points. The two slots never match together, so there is
      // no select between them to cover.
      slot0_forward:   cover (merge_take && slot_match[0]);
      slot1_forward:   cover (merge_take && slot_match[1]);
      pending_forward: cover (merge_take && |(slot_match & slot_pending));
      hold_release:    cover (merge_take && merge_held);
    end
  end

endmodule
