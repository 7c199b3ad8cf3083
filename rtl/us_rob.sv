// Reorder buffer of upstream lookups: results in header order, port give-backs and map inserts.
module us_rob
  import pipe_pkg::*;
  import nat_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // ALLOCATION AT ISSUE
  output logic         alloc_ready,
  output logic [3:0]   alloc_index,
  input  logic         alloc_valid,
  input  logic         alloc_held,
  input  logic [9:0]   alloc_slot,
  input  logic [2:0]   alloc_addr,

  // PIPE RESPONSES
  input  logic [3:0]   reply_valid,
  input  reply_t [3:0] reply,

  // NEW BINDINGS TO THE REVERSE MAP
  output logic         insert_valid,
  output logic         insert_urgent,
  output logic [12:0]  insert_location,
  output pointer_t     insert_pointer,
  input  logic         insert_ready,

  // PORTS GIVEN BACK
  output logic [7:0]   give_to,       // one-hot give_addr, zero with no give-back
  output logic [2:0]   give_addr,
  output logic [9:0]   give_slot,
  input  logic [7:0]   give_open,     // a give-back of the address is taken

  // RESULTS TO THE HEADER PATH
  output logic         us_res_valid,
  input  logic         us_res_ready,
  output logic         us_res_ok,
  output logic [15:0]  us_res_pub_port,
  input  logic [127:0] port_base,

  output logic         empty
);

  localparam int IW = $clog2(DEPTH);

  // ENTRIES
  // A new binding keeps the port held at issue, so its result field holds the pointer of the new
  // entry for the map insert instead of the port.
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] ok;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] give;
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] fresh;
  logic [9:0]       held_slot [DEPTH];
  logic [2:0]       addr [DEPTH];
  logic [15:0]      base [DEPTH];     // port base of the address, taken at issue
  logic [11:0]      result [DEPTH];   // {pipe, way, row} of an insert, or the slot of a hit

  logic [IW-1:0]    tail;
  logic [DEPTH-1:0] tail_select;   // one-hot copy of tail
  logic [IW:0]      count;
  logic             retire;
  logic [DEPTH-1:0] give_taken;
  logic [DEPTH-1:0] give_taken_last;
  logic [DEPTH-1:0] insert_taken_last;
  logic [DEPTH-1:0] insert_taken;

  function automatic logic [IW-1:0] next_entry(logic [IW-1:0] entry);
    return entry == IW'(DEPTH - 1) ? '0 : entry + IW'(1);
  endfunction

  // The port base of the address is picked into a register at the allocation and reaches the
  // entry one cycle later, because the address comes late from the issue point.
  logic [15:0] alloc_base;

  always_ff @(posedge clk) begin
    alloc_base <= port_base[16*alloc_addr +: 16];
  end

  assign alloc_index = 4'(tail);
  assign alloc_ready = count != (IW+1)'(DEPTH) && (tail_select & (give | insert)) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail        <= '0;
      tail_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      if (alloc_valid) begin
        tail        <= next_entry(tail);
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
      count <= count + (IW+1)'(alloc_valid) - (IW+1)'(retire);
    end
  end

  // RESPONSE CAPTURE
  // A probe that missed is not final, since its second lookup answers under the same index.
  logic [3:0] final_lane;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      final_lane[p] = reply_valid[p] && reply[p].kind == KIND_RESULT && upstream_tag(reply[p].tag)
                      && !(probe_tag(reply[p].tag) && !reply[p].hit);
    end
  end

  // Each entry has one request in flight, so at most one lane answers it in a cycle.
  logic [11:0] lane_value [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_value[p] = reply[p].inserted ? {2'(p), reply[p].way, reply[p].index} : {2'd0, reply[p].slot};
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [3:0]  lane;
    logic        answer;
    logic        hit;
    logic        inserted;
    logic [11:0] value;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        lane[p] = final_lane[p] && reply[p].tag[3:0] == 4'(e);
      end
      answer   = lane != 4'd0;
      hit      = |(lane & {reply[3].hit, reply[2].hit, reply[1].hit, reply[0].hit});
      inserted = |(lane & {reply[3].inserted, reply[2].inserted, reply[1].inserted, reply[0].inserted});
      value    = ({12{lane[0]}} & lane_value[0]) | ({12{lane[1]}} & lane_value[1])
                 | ({12{lane[2]}} & lane_value[2]) | ({12{lane[3]}} & lane_value[3]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[e]   <= 1'b0;
        give[e]   <= 1'b0;
        insert[e] <= 1'b0;
      end else if (alloc_valid && tail_select[e]) begin
        done[e]   <= 1'b0;
        give[e]   <= 1'b0;
        insert[e] <= 1'b0;
      end else if (answer) begin
        done[e]   <= 1'b1;
        give[e]   <= held[e] && !inserted;
        insert[e] <= inserted;
      end else begin
        if (give_taken_last[e]) begin
          give[e] <= 1'b0;
        end
        if (insert_taken_last[e]) begin
          insert[e] <= 1'b0;
        end
      end
    end

    logic        alloc_clk;
    logic        answer_clk;
    logic        base_clk;
    logic        base_due;
    logic        entry_held;
    logic [9:0]  entry_slot;
    logic [2:0]  entry_addr;
    logic [15:0] entry_base;
    logic        entry_ok;
    logic        entry_fresh;
    logic [11:0] entry_result;

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_valid && tail_select[e]),
      .test_enable (test_enable),
      .gated_clk   (alloc_clk)
    );

    clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer),
      .test_enable (test_enable),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge alloc_clk) begin
      entry_held <= alloc_held;
      entry_slot <= alloc_slot;
      entry_addr <= alloc_addr;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_due <= 1'b0;
      end else begin
        base_due <= alloc_valid && tail_select[e];
      end
    end

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_due),
      .test_enable (test_enable),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      entry_base <= alloc_base;
    end

    always_ff @(posedge answer_clk) begin
      entry_ok     <= hit || inserted;
      entry_fresh  <= inserted;
      entry_result <= value;
    end

    assign held[e]      = entry_held;
    assign held_slot[e] = entry_slot;
    assign addr[e]      = entry_addr;
    assign base[e]      = entry_base;
    assign ok[e]        = entry_ok;
    assign fresh[e]     = entry_fresh;
    assign result[e]    = entry_result;
  end

  // INSERT AND GIVE-BACK PICKERS
  // The lowest entry with an insert, as a one-hot select, except that the head's insert goes
  // first, because the head cannot retire before its insert has started. Give-backs go oldest
  // first, from the tail round the ring, because the tail cannot be allocated again before its
  // port is given back, and a give-back to an address whose pool and FIFO are full can wait for
  // several map ops. The mask of entries at or above the tail is kept in a register, so that the
  // picker starts from flops.
  logic [DEPTH-1:0] insert_first;
  logic [DEPTH-1:0] give_first;
  logic [11:0]      insert_result;
  logic [2:0]       insert_addr;
  logic [9:0]       insert_slot;
  logic [DEPTH-1:0] give_offer;
  logic [DEPTH-1:0] give_older;    // at or above the tail, so allocated before the rest
  logic [DEPTH-1:0] tail_above;    // entries at or above the tail
  logic [DEPTH-1:0] head_select;   // one-hot, oldest entry
  logic             head_waits;

  always_ff @(posedge clk) begin
    if (!rst_n || (alloc_valid && tail_select[DEPTH-1])) begin
      tail_above <= '1;
    end else if (alloc_valid) begin
      tail_above <= tail_above << 1;
    end
  end

  assign head_waits   = (head_select & insert) != '0;
  assign insert_first = head_waits ? head_select : insert & ~(insert - DEPTH'(1));
  assign give_offer   = give & ~give_taken_last;
  assign give_older   = give_offer & tail_above;
  assign give_first   = give_older != '0 ? give_older & ~(give_older - DEPTH'(1))
                                         : give_offer & ~(give_offer - DEPTH'(1));

  always_comb begin
    insert_result = '0;
    insert_addr   = '0;
    insert_slot   = '0;
    give_addr     = '0;
    give_slot     = '0;
    give_to       = '0;
    for (int e = 0; e < DEPTH; e++) begin
      insert_result = insert_result | ({12{insert_first[e]}} & result[e]);
      insert_addr   = insert_addr | ({3{insert_first[e]}} & addr[e]);
      insert_slot   = insert_slot | ({10{insert_first[e]}} & held_slot[e]);
      give_addr     = give_addr | ({3{give_first[e]}} & addr[e]);
      give_slot     = give_slot | ({10{give_first[e]}} & held_slot[e]);
      give_to       = give_to | ({8{give_first[e]}} & (8'd1 << addr[e]));
    end
  end

  assign insert_valid    = insert != '0;
  assign insert_urgent   = count >= (IW+1)'(DEPTH - 4);
  assign insert_location = {insert_addr, insert_slot};
  assign insert_pointer  = {1'b1, insert_result};
  assign insert_taken    = insert_ready ? insert_first : '0;

  // TAKEN FLAGS
  // Both takes come late, so a take is registered and clears its flag one cycle later. The
  // give-back picker skips the flag meanwhile. The map engine starts ops at least two cycles
  // apart, so it never sees an insert again while its flag clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_taken_last   <= '0;
      insert_taken_last <= '0;
    end else begin
      give_taken_last   <= give_taken;
      insert_taken_last <= insert_taken;
    end
  end

  // The allocator's answer is selected by each entry's own address rather than returned on
  // give_addr, so the take does not wait for a round trip to the allocator.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      give_taken[e] = give_first[e] && give_open[addr[e]];
    end
  end

  // RESULTS
  // A new binding leaves only after its map insert has started. The result register drives the
  // header path, and the port number is formed on its way in from the port base that each entry
  // took at issue. The bases cannot change meanwhile, because a configuration word takes effect
  // only once every earlier upstream header has left. The head pointer is one-hot, which keeps
  // the select fanout low.
  logic             head_ready;
  logic             head_done;
  logic             head_insert;
  logic             head_ok;
  logic             head_fresh;
  logic [9:0]       head_held_slot;
  logic [9:0]       head_result;
  logic [15:0]      head_base;
  logic             out_valid;
  logic             out_ok;
  logic [15:0]      out_port;
  logic [9:0]       head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
    end else if (retire) begin
      head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  always_comb begin
    head_done      = |(head_select & done);
    head_insert    = |(head_select & insert & ~insert_taken_last);
    head_ok        = |(head_select & ok);
    head_fresh     = |(head_select & fresh);
    head_held_slot = '0;
    head_result    = '0;
    head_base      = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_held_slot = head_held_slot | ({10{head_select[e]}} & held_slot[e]);
      head_result    = head_result | ({10{head_select[e]}} & result[e][9:0]);
      head_base      = head_base | ({16{head_select[e]}} & base[e]);
    end
  end

  assign head_ready = count != '0 && head_done && !head_insert;
  assign retire     = head_ready && (!out_valid || us_res_ready);
  assign head_slot  = head_fresh ? head_held_slot : head_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (retire) begin
      out_valid <= 1'b1;
    end else if (us_res_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      out_ok   <= head_ok;
      out_port <= port_number(head_base, head_slot);
    end
  end

  assign us_res_valid    = out_valid;
  assign us_res_ok       = out_ok;
  assign us_res_pub_port = out_port;

  assign empty = count == '0 && give == '0 && insert == '0 && !out_valid;

endmodule
