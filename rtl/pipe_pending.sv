// Pending-write table of the binding pipe with its forwarding compare and select.
module pipe_pending
  import pipe_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  age_window_t     window,

  input  logic [7:0]      look_index,
  input  logic [183:0]    look_key,
  output logic [WAYS-1:0] overlay,
  output fields_t         overlay_fields [WAYS],
  output logic [WAYS-1:0] overlay_hit,
  output logic [WAYS-1:0] overlay_expired,
  input  logic [WAYS-1:0] key_select,
  output logic [183:0]    select_key,

  input  logic            write,
  input  logic [1:0]      write_way,
  input  logic [7:0]      write_index,
  input  entry_t          write_entry,
  input  logic            write_insert,
  input  logic            drop,

  output logic            last_valid,
  output logic [1:0]      last_way,
  output entry_t          last_entry,

  input  logic            commit,
  output logic            used_any,
  output logic [1:0]      commit_way,
  output logic [7:0]      commit_index,
  output entry_t          commit_entry,
  output logic            commit_key_new,
  output logic [2:0]      free_count
);

  localparam int ENTRIES = 4;

  logic   [ENTRIES-1:0] pend_used;
  logic   [1:0]         slot_way     [ENTRIES];
  logic   [7:0]         slot_index   [ENTRIES];
  logic   [ENTRIES-1:0] slot_key_new;
  entry_t               slot_entry   [ENTRIES];
  logic                 pend_last_valid;
  logic   [1:0]         pend_last_slot;
  logic   [1:0]         pend_last_way;

  logic   [ENTRIES-1:0] row_match;
  logic   [ENTRIES-1:0] key_match;
  logic   [ENTRIES-1:0] slot_expired;
  logic   [WAYS-1:0]    way_match    [ENTRIES];
  logic   [ENTRIES-1:0] slot_key_select;

  logic   [ENTRIES-1:0] merge;
  logic   [ENTRIES-1:0] first_free;
  logic   [ENTRIES-1:0] target;
  logic   [ENTRIES-1:0] load;
  logic   [1:0]         target_slot;
  logic   [ENTRIES-1:0] commit_slot;
  logic   [1:0]         commit_number;
  logic   [ENTRIES-1:0] retire;
  logic   [ENTRIES-1:0] gated_clk;

  // FORWARDING COMPARE
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_match[e]    = pend_used[e] && slot_index[e] == look_index;
      key_match[e]    = slot_entry[e].key == look_key;
      slot_expired[e] = slot_entry[e].valid && stamp_expired(window, slot_entry[e].stamp);
      for (int w = 0; w < WAYS; w++) begin
        way_match[e][w] = row_match[e] && slot_way[e] == 2'(w);
      end
    end
  end

  // OVERLAY ON THE SRAM ROW
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      overlay[w]         = 1'b0;
      overlay_fields[w]  = '0;
      overlay_hit[w]     = 1'b0;
      overlay_expired[w] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        overlay[w]         = overlay[w] | way_match[e][w];
        overlay_fields[w]  = overlay_fields[w] | ({FIELD_BITS{way_match[e][w]}} & entry_fields(slot_entry[e]));
        overlay_hit[w]     = overlay_hit[w] | (way_match[e][w] & slot_entry[e].valid & key_match[e]);
        overlay_expired[w] = overlay_expired[w] | (way_match[e][w] & slot_expired[e]);
      end
    end
  end

  // FORWARDED KEY SELECT
  always_comb begin
    select_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      slot_key_select[e] = |(key_select & way_match[e]);
      select_key         = select_key | ({184{slot_key_select[e]}} & slot_entry[e].key);
    end
  end

  // MERGE OR ALLOCATE
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      merge[e]      = pend_used[e] && slot_index[e] == write_index && slot_way[e] == write_way;
      first_free[e] = !pend_used[e] && !taken;
      taken         = taken | !pend_used[e];
    end
    target = (|merge) ? merge : first_free;
    load   = {ENTRIES{write}} & target;
    target_slot = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (target[e]) begin
        target_slot = 2'(e);
      end
    end
  end

  // COMMIT SELECT
  always_comb begin
    logic taken;
    taken         = 1'b0;
    commit_number = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      commit_slot[e] = pend_used[e] && !taken;
      if (pend_used[e] && !taken) begin
        commit_number = 2'(e);
      end
      taken = taken | pend_used[e];
    end
    retire = {ENTRIES{commit}} & commit_slot;
  end

  assign used_any       = |pend_used;
  assign commit_way     = slot_way[commit_number];
  assign commit_index   = slot_index[commit_number];
  assign commit_entry   = slot_entry[commit_number];
  assign commit_key_new = slot_key_new[commit_number];

  always_comb begin
    free_count = 3'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + {2'd0, !pend_used[e]};
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      pend_used       <= '0;
      pend_last_valid <= 1'b0;
    end else begin
      pend_used       <= (pend_used & ~retire) | load;
      pend_last_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    pend_last_slot <= target_slot;
    pend_last_way  <= write_way;
  end

  assign last_valid = pend_last_valid;
  assign last_way   = pend_last_way;
  assign last_entry = slot_entry[pend_last_slot];

  // ENTRY DATA
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic   [1:0] pend_way;
    logic   [7:0] pend_index;
    logic         pend_key_new;
    entry_t       pend_entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[e])
    );

    always_ff @(posedge gated_clk[e]) begin
      pend_way     <= write_way;
      pend_index   <= write_index;
      pend_entry   <= write_entry;
      pend_key_new <= write_insert | (pend_used[e] & pend_key_new & !retire[e]);
    end

    assign slot_way[e]     = pend_way;
    assign slot_index[e]   = pend_index;
    assign slot_key_new[e] = pend_key_new;
    assign slot_entry[e]   = pend_entry;
  end

  // CHECKS
  // With the test enable high every gated register loads at each edge, so the checks hold only in
  // functional operation. They start once rst_n has been low, because at the top the pipe's rst_n is
  // a register of its own, which can come up released before the table has been cleared.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !test_enable) begin
      assert (!(write && !(|merge) && &pend_used));
      for (int e = 0; e < ENTRIES; e++) begin
        for (int f = e + 1; f < ENTRIES; f++) begin
          assert (!(pend_used[e] && pend_used[f] && slot_index[e] == slot_index[f] && slot_way[e] == slot_way[f]));
        end
      end
    end
  end

endmodule
