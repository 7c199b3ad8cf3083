// Issue point: lookup register and hash, port reservation, the key bus, second lookups, flush and start-up.
module distributor
  import pipe_pkg::*;
  import nat_pkg::*;
#(
  parameter int  ENTRIES = 8,   // keys kept for second lookups and moves
  localparam int EW      = $clog2(ENTRIES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   mode,
  input  logic [3:0]   in_service,

  // UPSTREAM LOOKUPS
  input  logic         us_lk_valid,
  output logic         us_lk_ready,
  input  logic [183:0] us_lk_key,

  // PORT POOLS
  input  logic [7:0]   pool_ready,
  input  logic [7:0]   pool_coming,
  input  logic [79:0]  pool_head,
  output logic         take_go,         // a port of address take_addr is taken if its pool has one
  output logic [2:0]   take_addr,
  output logic         wait_valid,
  output logic [2:0]   wait_addr,

  // UPSTREAM REORDER BUFFER
  input  logic         alloc_ready,
  input  logic [3:0]   alloc_index,
  output logic         alloc_valid,
  output logic         alloc_held,
  output logic [9:0]   alloc_slot,
  output logic [2:0]   alloc_addr,

  // PIPE RESPONSES
  input  logic [3:0]   reply_valid,
  input  reply_t [3:0] reply,

  // DOWNSTREAM READS
  input  logic         read_valid,
  input  logic [1:0]   read_pipe,
  output logic         read_grant,

  // MOVES
  input  logic         move_valid,
  input  logic [1:0]   move_pipe,
  input  command_t     move_command,
  output logic         move_grant,
  output logic         move_out_grant,   // move_grant of a MOVE_OUT, from its short terms alone
  input  logic [EW-1:0] move_entry,
  input  logic         move_ready,
  input  logic [ENTRIES-1:0] move_done,
  output logic         move_start,
  output logic [EW-1:0] move_start_entry,
  output logic [2:0]   move_addr,
  output logic [9:0]   move_slot,
  output logic [1:0]   move_old,
  output logic [1:0]   move_way,
  output logic [7:0]   move_row,
  output logic         move_displaced,
  output logic [13*ENTRIES-1:0] entry_location,
  input  logic [ENTRIES-1:0] entry_conflict,
  input  logic [51:0]  age_location,
  output logic [3:0]   age_hold,
  output logic         move_active,

  // QUEUES
  input  logic [3:0]   queue_empty,
  input  logic [3:0]   queue_open,
  input  logic [3:0]   queue_vacant,
  input  logic [3:0]   queue_busy,
  input  logic [3:0]   req_ready,
  output logic [3:0]   offer,
  output logic [3:0]   offer_read,
  output command_t     bus_command [4],   // one for each queue
  output logic [183:0] bus_key [4],       // one copy for each queue

  // FLUSH AND START-UP
  input  logic         cfg_flush,
  input  logic         us_quiet,
  input  logic         ds_quiet,
  input  logic         move_busy,
  input  logic         map_idle,
  input  logic         bitmap_idle,
  input  logic         map_clearing,
  input  logic         bitmap_clearing,
  output logic         clear_start,
  output logic         flush_busy,
  output logic         init_done,
  output logic         enable
);

  // HASHES
  // Only bits 9:0 of the 16-bit fold are used (home pipe and row).
  function automatic logic [9:0] fold_key(logic [183:0] key);
    logic [191:0] padded;
    logic [9:0]   folded;
    padded = {8'd0, key};
    folded = 10'd0;
    for (int i = 0; i < 12; i++) begin
      folded = folded ^ padded[16*i +: 10];
    end
    return folded;
  endfunction

  function automatic logic [2:0] fold_tunnel(logic [127:0] tunnel);
    logic [2:0] folded;
    folded = 3'd0;
    for (int i = 0; i < 8; i++) begin
      folded = folded ^ tunnel[16*i +: 3];
    end
    return folded;
  endfunction

  logic flush_send;

  // LOOKUP REGISTER
  // The key is taken with its hash and its route, so that every issue decision starts from
  // registers. A mode change never meets a lookup in these registers, because the header path
  // applies a configuration word only with no upstream header in flight.
  logic         lk_valid;
  logic [183:0] lk_key;
  logic [7:0]   lk_row;
  logic [2:0]   lk_addr;
  logic         lk_taken;
  logic         lk_clk;
  logic [9:0]   hash;
  logic [1:0]   home;
  logic [1:0]   route_pipe;
  logic         route_probe;
  logic         route_displaced;
  logic [1:0]   us_pipe;
  logic         us_probe;
  logic         us_displaced;
  logic         lk_free;          // the lookup register loads at this edge
  logic         next_valid;
  logic [183:0] next_key;
  logic [7:0]   next_row;
  logic [2:0]   next_addr;
  logic [1:0]   next_pipe;
  logic         next_probe;
  logic         next_displaced;
  logic         next_clk;
  logic         later_valid;      // a third lookup waits behind the one in next
  logic [183:0] later_key;
  logic [7:0]   later_row;
  logic [2:0]   later_addr;
  logic [1:0]   later_pipe;
  logic         later_probe;
  logic         later_displaced;
  logic         later_clk;
  logic         next_hold;

  assign lk_free     = !lk_valid || lk_taken;
  assign us_lk_ready = !later_valid;
  assign hash        = fold_key(us_lk_key);
  assign home        = hash[1:0];

  always_comb begin
    route_pipe      = home;
    route_probe     = 1'b0;
    route_displaced = 1'b0;
    case (mode)
      MODE_HALF: begin
        route_pipe      = {1'b0, home[0]};
        route_displaced = home[1];
      end
      MODE_DRAIN: begin
        route_probe = home[1];
      end
      MODE_FILL: begin
        route_probe = home[1];
        if (home[1]) begin
          route_pipe = {1'b0, home[0]};
        end
      end
      default: begin
      end
    endcase
  end

  // The register's gate opens whenever a lookup waits to enter it, which is taken from flops
  // and the header path's valid, and the register keeps its lookup by its own select while
  // lk_free is low. lk_free comes late from the bus choice, so it reaches the registers' data
  // inputs, not a clock gate's enable ahead of them. With the gate closed the register is
  // empty in the next cycle, so a missed load holds nothing that counts.
  clock_gate u_lk_gate (
    .clk         (clk),
    .enable      (next_valid || us_lk_valid),
    .test_enable (test_enable),
    .gated_clk   (lk_clk)
  );

  always_ff @(posedge lk_clk) begin
    if (lk_free) begin
      lk_key       <= next_valid ? next_key : us_lk_key;
      lk_row       <= next_valid ? next_row : hash[9:2];
      lk_addr      <= next_valid ? next_addr : fold_tunnel(us_lk_key[183:56]);
      us_pipe      <= next_valid ? next_pipe : route_pipe;
      us_probe     <= next_valid ? next_probe : route_probe;
      us_displaced <= next_valid ? next_displaced : route_displaced;
    end
  end

  // NEXT LOOKUPS
  // Lookups that arrive while the register still holds the one before wait in two registers
  // behind it, so that a lookup may wait five cycles before the header input closes. A pipe can
  // hold its requests for two cycles while its inserts wait to commit. next loads from later
  // or the header path whenever a lookup waits to enter it, and holds by its select while the
  // lookup register keeps its own. later loads whenever it is empty.
  assign next_hold = next_valid && !lk_free;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_valid || us_lk_valid),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!next_hold) begin
      next_key       <= later_valid ? later_key : us_lk_key;
      next_row       <= later_valid ? later_row : hash[9:2];
      next_addr      <= later_valid ? later_addr : fold_tunnel(us_lk_key[183:56]);
      next_pipe      <= later_valid ? later_pipe : route_pipe;
      next_probe     <= later_valid ? later_probe : route_probe;
      next_displaced <= later_valid ? later_displaced : route_displaced;
    end
  end

  clock_gate u_later_gate (
    .clk         (clk),
    .enable      (!later_valid),
    .test_enable (test_enable),
    .gated_clk   (later_clk)
  );

  always_ff @(posedge later_clk) begin
    later_key       <= us_lk_key;
    later_row       <= hash[9:2];
    later_addr      <= fold_tunnel(us_lk_key[183:56]);
    later_pipe      <= route_pipe;
    later_probe     <= route_probe;
    later_displaced <= route_displaced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid    <= 1'b0;
      next_valid  <= 1'b0;
      later_valid <= 1'b0;
    end else begin
      lk_valid    <= !lk_free || next_valid || us_lk_valid;
      next_valid  <= lk_free ? next_valid && (later_valid || us_lk_valid) : next_valid || us_lk_valid;
      later_valid <= !lk_free && next_valid && (later_valid || us_lk_valid);
    end
  end

  // UPSTREAM CANDIDATE
  logic       us_take;
  logic       us_wait;
  logic       us_credit;
  logic       lk_claim;
  logic [9:0] us_slot;

  // A lookup waits while its pool is empty and a refill can still bring a port. With no free
  // port left at all it goes without one and may not insert. The lookup claims the key bus
  // before its pool is looked at, so that the bus choice stays short. A refill comes without
  // the bus, so the claim cannot hold it for ever.
  //
  // The header path offers a lookup at most every second cycle, so a lookup may wait one cycle
  // without slowing the input. A second lookup on another pipe goes beside it. In its first cycle
  // it leaves its pipe to a second lookup or a READ that waits there, and once it has waited it
  // takes the bus first.
  logic lk_aged;      // the lookup has waited a cycle
  logic read_ahead;   // a READ waits, and its queue can take it
  logic retry_first;  // a second lookup takes the bus from a new lookup
  logic read_first;   // a READ takes the lookup's pipe from a new lookup
  logic retry_want;   // a second lookup can take the bus
  logic side_want;    // a second lookup can go beside the upstream lookup

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_aged <= 1'b0;
    end else begin
      lk_aged <= !lk_free || next_valid;
    end
  end

  assign us_slot     = pool_head[10*lk_addr +: 10];
  assign us_take     = pool_ready[lk_addr];
  assign us_wait     = !us_take && pool_coming[lk_addr];
  assign retry_first = !lk_aged && retry_want && !side_want;
  assign read_first  = !lk_aged && read_ahead && read_pipe == us_pipe;
  assign lk_claim    = lk_valid && enable && alloc_ready && us_credit && !retry_first && !read_first;

  assign wait_valid = lk_valid && enable && us_wait;
  assign wait_addr  = lk_addr;

  // RETRY AND MOVE KEYS
  // A probe copies its key and its port into a free entry when it is issued, because the second
  // lookup or the move needs them again and responses cannot be held back. The probe response,
  // found by its reorder index, turns the entry into a second lookup (miss) or a move (hit).
  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_PROBE,
    ENTRY_RETRY,
    ENTRY_MOVE
  } entry_state_t;

  entry_state_t [ENTRIES-1:0] state;   // packed, since the flops of a memory lose their keep
  entry_state_t  state_next [ENTRIES];
  logic [183:0]  entry_key [ENTRIES];
  logic [7:0]    entry_row [ENTRIES];
  logic [3:0]    entry_index [ENTRIES];
  logic [1:0]    entry_old [ENTRIES];   // pipe the probe went to
  logic          entry_held [ENTRIES];
  logic [9:0]    entry_slot [ENTRIES];
  logic [2:0]    entry_addr [ENTRIES];
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_miss;
  logic [ENTRIES-1:0] retry_ready;
  logic [ENTRIES-1:0] move_here;
  logic [ENTRIES-1:0] move_finish;
  logic [9:0]    hit_slot [ENTRIES];
  logic [1:0]    hit_way [ENTRIES];
  logic          free_found;
  logic [EW-1:0] free_entry;
  logic [ENTRIES-1:0] retry_select;
  logic [ENTRIES-1:0] retry_taken;
  logic [1:0]    entry_pipe [ENTRIES];
  logic [3:0]    probe_reply;
  logic [3:0]    reply_hit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      probe_reply[p] = reply_valid[p] && reply[p].kind == KIND_RESULT && probe_tag(reply[p].tag);
      reply_hit[p]   = reply[p].hit;
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == ENTRY_FREE) begin
        free_found = 1'b1;
        free_entry = EW'(e);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         gated_clk;
    logic [183:0] stored_key;
    logic [7:0]   stored_row;
    logic [3:0]   stored_index;
    logic [1:0]   stored_old;
    logic         stored_held;
    logic [9:0]   stored_slot;
    logic [2:0]   stored_addr;

    // The first free entry takes every lookup, so that its enable comes from the entry states
    // alone. Its fields count only once a probe turns it to ENTRY_PROBE.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (state[e] == ENTRY_FREE && free_entry == EW'(e)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_key   <= lk_key;
      stored_row   <= lk_row;
      stored_index <= alloc_index;
      stored_old   <= us_pipe;
      stored_held  <= us_take;
      stored_slot  <= us_slot;
      stored_addr  <= lk_addr;
    end

    assign entry_key[e]   = stored_key;
    assign entry_row[e]   = stored_row;
    assign entry_index[e] = stored_index;
    assign entry_old[e]   = stored_old;
    assign entry_held[e]  = stored_held;
    assign entry_slot[e]  = stored_slot;
    assign entry_addr[e]  = stored_addr;

    // The probe went to the old home, whose responses come in order. A hit keeps the binding's
    // port and way for its move. Its address is the probe's, and the old home lies in pipes 2
    // and 3 exactly in DRAIN, where the new home takes the displaced flag.
    logic [1:0] lane;
    logic       hit_clk;
    logic [9:0] stored_hit_slot;
    logic [1:0] stored_hit_way;

    logic [3:0] answer;   // the response of each lane is this entry's probe

    // Every lane is compared in parallel and the old home only selects the outcome, so the tag
    // compare does not wait for the lane select.
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        answer[p] = entry_old[e] == 2'(p) && probe_reply[p] && reply[p].tag[3:0] == entry_index[e];
      end
    end

    assign lane          = entry_old[e];
    assign entry_hit[e]  = state[e] == ENTRY_PROBE && (answer & reply_hit) != 4'd0;
    assign entry_miss[e] = state[e] == ENTRY_PROBE && (answer & ~reply_hit) != 4'd0;

    assign retry_ready[e] = state[e] == ENTRY_RETRY;

    clock_gate u_hit_gate (
      .clk         (clk),
      .enable      (entry_hit[e]),
      .test_enable (test_enable),
      .gated_clk   (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      stored_hit_slot <= reply[lane].slot;
      stored_hit_way  <= reply[lane].way;
    end

    assign hit_slot[e] = stored_hit_slot;
    assign hit_way[e]  = stored_hit_way;
  end

  // A probe hit moves its binding. The moves wait in their entries and start in turn, the
  // lowest entry first, whenever the move sequencer can take one.
  logic [ENTRIES-1:0] moving;
  logic [ENTRIES-1:0] conflict_seen;
  logic [ENTRIES-1:0] move_stale;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      move_here[e] = move_ready && state[e] == ENTRY_MOVE && !moving[e] && !conflict_seen[e] && !earlier;
      earlier      = earlier || move_here[e];
    end
  end

  // A move that has not started is given up when an age-out report of its port waits, because
  // the report may be stale and meet the moved binding in the same way. The check is taken a
  // cycle early into a register, and in the cycle of the probe hit it looks at the port in the
  // response. The response's port is shown for the whole PROBE state rather than on the hit
  // alone, which keeps the hit off the location compare. The check counts only on a hit and in
  // MOVE, so the cycles in between show nothing that is used.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_location
    assign entry_location[13*e +: 13] = {entry_addr[e], state[e] == ENTRY_PROBE ? reply[entry_old[e]].slot
                                                                                 : hit_slot[e]};
  end

  always_ff @(posedge clk) begin
    conflict_seen <= entry_conflict;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      move_stale[e] = state[e] == ENTRY_MOVE && !moving[e] && conflict_seen[e];
    end
  end

  // A move that has not started also gives up its entry to an upstream probe that finds none
  // free, the last waiting move first. The header was answered by the probe hit, and the binding
  // moves at a later hit of its flow. Otherwise the moves that a mode write starts hold every
  // entry for hundreds of cycles and close the header input.
  logic [ENTRIES-1:0] move_yield;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      move_yield[e] = lk_valid && us_probe && !free_found && !found
                      && state[e] == ENTRY_MOVE && !moving[e] && !move_here[e];
      found         = found || move_yield[e];
    end
  end

  assign move_start = move_here != '0;

  always_comb begin
    move_start_entry = '0;
    move_addr        = '0;
    move_slot        = '0;
    move_old         = '0;
    move_way         = '0;
    move_row         = '0;
    move_displaced   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (move_here[e]) begin
        move_start_entry = EW'(e);
        move_addr        = entry_addr[e];
        move_slot        = hit_slot[e];
        move_old         = entry_old[e];
        move_way         = hit_way[e];
        move_row         = entry_row[e];
        move_displaced   = entry_old[e][1];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      move_finish[e] = state[e] == ENTRY_MOVE && move_done[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || flush_send || move_finish[e]) begin
        moving[e] <= 1'b0;
      end else if (move_here[e]) begin
        moving[e] <= 1'b1;
      end
    end
  end

  // Each event belongs to one state, so the late retry_taken only steers the RETRY branch.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = state[e];
      case (state[e])
        ENTRY_FREE: begin
          if (lk_taken && us_probe && free_entry == EW'(e)) begin
            state_next[e] = ENTRY_PROBE;
          end
        end
        ENTRY_PROBE: begin
          if (entry_miss[e]) begin
            state_next[e] = ENTRY_RETRY;
          end else if (entry_hit[e]) begin
            state_next[e] = entry_conflict[e] ? ENTRY_FREE : ENTRY_MOVE;
          end
        end
        ENTRY_RETRY: begin
          if (retry_taken[e]) begin
            state_next[e] = ENTRY_FREE;
          end
        end
        default: begin
          if (move_finish[e] || move_stale[e] || move_yield[e]) begin
            state_next[e] = ENTRY_FREE;
          end
        end
      endcase
      if (!rst_n || flush_send) begin
        state_next[e] = ENTRY_FREE;
      end
    end
  end

  // Kept apart from the copies of the key bus below.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      state[e] <= state_next[e];
    end
  end

  assign us_credit = !us_probe || free_found;

  // MOVES IN PROGRESS
  // A move holds its port from the probe hit. Age-out reports of that port wait, and a probe hit
  // whose port has a report waiting starts no move, so that a stale report can never meet a
  // later binding of the port in the same way. Mode steps are refused while a move is in
  // progress.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age_hold[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        age_hold[p] = age_hold[p]
                      || (state[e] == ENTRY_MOVE && {entry_addr[e], hit_slot[e]} == age_location[13*p +: 13]);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic any_move;
    any_move = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      any_move = any_move || state[e] == ENTRY_MOVE;
    end
    if (!rst_n) begin
      move_active <= 1'b0;
    end else begin
      move_active <= any_move || move_busy;
    end
  end

  // ISSUE
  // Up to three requests a cycle, to different pipes: a downstream READ, one request on the key
  // bus, and beside it a second lookup or a move. The key bus goes to an upstream lookup that has
  // waited first, then a second lookup, then a new upstream lookup, then a move, chosen from
  // registers alone. A move goes beside an upstream lookup when no second lookup can, and beside a
  // second lookup to a pipe where no other second lookup waits. A waiting upstream lookup and
  // second lookups win their pipes over a READ, and a READ wins over a new upstream lookup and
  // over moves. In FILL every lookup and READ goes to pipes 0 and 1, and with the moves first
  // the READs fell behind the downstream input. A request register takes an offer whenever its
  // spare is free, which is a flop, so the source knows at once that it is done.
  logic       read_go;
  logic       bus_open;
  logic [1:0] bus_pipe;
  logic       bus_lk;
  logic       bus_retry;
  logic       bus_move;
  logic       bus_side;     // a second lookup goes beside the upstream lookup
  logic       move_side;    // a move goes beside the upstream lookup
  logic       move_by;      // a move goes beside a second lookup on the bus
  logic [3:0] retry_here;   // a second lookup waits on the pipe
  logic       move_out;
  logic [1:0] retry_pipe;
  logic [ENTRIES-1:0] side_select;   // beside the upstream lookup, so off its pipe
  logic [ENTRIES-1:0] alone_select;
  logic [1:0]         side_pipe;
  logic [1:0]         alone_pipe;

  assign read_ahead = read_valid && queue_open[read_pipe];
  assign move_out   = move_command.op == OP_MOVE_OUT;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_pipe[e] = entry_old[e] ^ 2'd2;
    end
  end

  // PIPE COMPARE
  // Whether an entry's pipe differs from the upstream lookup's is registered from the next values
  // of both, following the loads of their gated registers, so the second-lookup choice starts
  // from flops. us_pipe counts even with the lookup register empty. A new lookup's pipe follows
  // from its home and the mode, so each entry's answer for every home is made ahead from flops,
  // and the key's hash only picks one of four (its path ran 26.7 ps short after run top-33's
  // tree).
  logic [ENTRIES-1:0] entry_off;   // entry_pipe differs from us_pipe
  logic               us_load;

  function automatic logic [1:0] mode_route(logic [1:0] home_pipe, logic [1:0] current_mode);
    return current_mode == MODE_HALF || (current_mode == MODE_FILL && home_pipe[1]) ? {1'b0, home_pipe[0]} : home_pipe;
  endfunction

  assign us_load = lk_free && (next_valid || us_lk_valid);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [1:0] pipe;
      logic [3:0] off_home;
      pipe = state[e] == ENTRY_FREE && free_entry == EW'(e) ? us_pipe ^ 2'd2 : entry_pipe[e];
      for (int h = 0; h < 4; h++) begin
        off_home[h] = pipe != mode_route(2'(h), mode);
      end
      if (!us_load) begin
        entry_off[e] <= pipe != us_pipe;
      end else if (next_valid) begin
        entry_off[e] <= pipe != next_pipe;
      end else begin
        entry_off[e] <= off_home[home];
      end
    end
  end

  // A second lookup off the upstream lookup's pipe is taken first whenever one waits, whether
  // it goes beside the lookup or alone, so that the choice does not wait for the lookup's claim.
  always_comb begin
    logic earlier;
    logic earlier_side;
    earlier      = 1'b0;
    earlier_side = 1'b0;
    alone_pipe   = '0;
    side_pipe    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alone_select[e] = retry_ready[e] && !earlier;
      side_select[e]  = retry_ready[e] && entry_off[e] && !earlier_side;
      if (alone_select[e]) begin
        alone_pipe = entry_pipe[e];
      end
      if (side_select[e]) begin
        side_pipe = entry_pipe[e];
      end
      earlier      = earlier || alone_select[e];
      earlier_side = earlier_side || side_select[e];
    end
    retry_want = earlier;
    side_want  = earlier_side;
  end

  assign retry_select = side_want ? side_select : alone_select;
  assign retry_pipe   = side_want ? side_pipe : alone_pipe;

  assign bus_lk    = lk_claim;
  assign bus_retry = !lk_claim && retry_want;
  assign bus_move  = !lk_claim && !retry_want && move_valid && !(move_out && read_ahead && read_pipe == move_pipe);
  assign bus_side  = lk_claim && side_want;
  assign move_side = lk_claim && !side_want && move_valid && move_pipe != us_pipe
                     && !(move_out && read_ahead && read_pipe == move_pipe);
  assign move_by   = bus_retry && move_valid && !retry_here[move_pipe]
                     && !(move_out && read_ahead && read_pipe == move_pipe);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      retry_here[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        retry_here[p] = retry_here[p] || (retry_ready[e] && entry_pipe[e] == 2'(p));
      end
    end
  end

  always_comb begin
    bus_pipe = move_pipe;
    if (bus_lk) begin
      bus_pipe = us_pipe;
    end else if (bus_retry) begin
      bus_pipe = retry_pipe;
    end
  end

  assign read_go    = read_ahead && !(bus_lk && us_pipe == read_pipe)
                      && !((bus_retry || bus_side) && retry_pipe == read_pipe);
  assign bus_open   = (bus_lk ? !us_wait : bus_retry || bus_move) && !(read_go && read_pipe == bus_pipe);

  // Per entry, since the select is one-hot. A second lookup beside the upstream lookup always
  // has the bus, and one alone has it unless the lookup claims it after waiting, so neither waits
  // for the claim. The queue's vacancy comes last.
  logic lk_ahead;   // a waiting lookup takes the bus before a second lookup alone

  assign lk_ahead = lk_valid && enable && alloc_ready && us_credit && lk_aged;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retry_taken[e] = (side_select[e] || (!side_want && alone_select[e] && !lk_ahead))
                       && queue_vacant[entry_pipe[e]];
    end
  end

  assign lk_taken   = bus_lk && !us_wait && queue_vacant[us_pipe];
  assign move_grant = (bus_move || move_side || move_by) && queue_vacant[move_pipe] && !(read_go && read_pipe == move_pipe);
  assign read_grant = read_go && queue_vacant[read_pipe];

  // A MOVE_OUT frees its key entry at the grant. A MOVE_OUT is offered only to a pipe that no
  // READ waits for, so its grant leaves out the READ choice.
  assign move_out_grant = move_out && (bus_move || move_side || move_by) && queue_vacant[move_pipe];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offer[p]      = (bus_open && bus_pipe == 2'(p)) || (read_go && read_pipe == 2'(p))
                      || (bus_side && retry_pipe == 2'(p)) || ((move_side || move_by) && move_pipe == 2'(p))
                      || (flush_send && in_service[p]);
      offer_read[p] = read_go && read_pipe == 2'(p);
    end
  end

  // KEY BUS
  // Each queue has its own key and command select, from its own copy of the entry states, so that
  // the select of one queue is placed beside it and loads no register of the others. A queue takes
  // a second lookup only from the first entry that waits on its pipe, which is the one chosen
  // whenever the choice falls on that pipe. The copies are kept, since synthesis would otherwise
  // merge them. While the upstream lookup claims the bus, every other queue is offered the second
  // lookup's command, or the move's when no second lookup waits off the lookup's pipe. Without the
  // claim, a queue where a second lookup waits is offered the bus word, and every other queue the
  // move's command. The move's key is then the one that such a queue selects.
  command_t retry_command;
  command_t lead_command;   // the key bus word

  for (genvar q = 0; q < 4; q++) begin : g_key
    entry_state_t [ENTRIES-1:0] copy;
    logic [ENTRIES-1:0] waiting;    // second lookups on this pipe
    logic [ENTRIES-1:0] select;
    logic               here;       // a second lookup waits on this pipe
    logic               want;
    logic               side;       // a second lookup can go beside the upstream lookup
    logic               credit;
    logic               claim;
    logic [183:0]       stored;

    // An entry's pipe is loaded only while the entry is free, so it holds for every entry that
    // waits in the next cycle.
    (* keep *)
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        copy[e]    <= state_next[e];
        waiting[e] <= state_next[e] == ENTRY_RETRY && (entry_old[e] ^ 2'd2) == 2'(q);
      end
    end

    always_comb begin
      logic found;
      here  = 1'b0;
      want  = 1'b0;
      side  = 1'b0;
      found = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        select[e] = waiting[e] && !here;
        here      = here || select[e];
        want      = want || copy[e] == ENTRY_RETRY;
        side      = side || (copy[e] == ENTRY_RETRY && entry_off[e]);
        found     = found || copy[e] == ENTRY_FREE;
      end
      credit = !us_probe || found;
    end

    assign claim = lk_valid && enable && alloc_ready && credit && !(!lk_aged && want && !side) && !read_first;

    always_comb begin
      stored = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (select[e] || (!here && move_entry == EW'(e))) begin
          stored = stored | entry_key[e];
        end
      end
    end

    assign bus_key[q]     = claim && us_pipe == 2'(q) ? lk_key : stored;
    assign bus_command[q] = claim ? (us_pipe == 2'(q) ? lead_command : side ? retry_command : move_command)
                            : here || flush_send ? lead_command : move_command;
  end

  always_comb begin
    retry_command           = '0;
    retry_command.op        = OP_LOOKUP;
    retry_command.refresh   = 1'b1;
    retry_command.displaced = mode == MODE_DRAIN;
    for (int e = 0; e < ENTRIES; e++) begin
      if (retry_select[e]) begin
        retry_command.insert   = entry_held[e];
        retry_command.tag      = {2'b00, entry_index[e]};
        retry_command.index    = entry_row[e];
        retry_command.pub_addr = entry_addr[e];
        retry_command.slot     = entry_slot[e];
      end
    end

    lead_command = move_command;
    if (flush_send) begin
      lead_command     = '0;
      lead_command.op  = OP_FLUSH;
      lead_command.tag = TAG_FLUSH;
    end else if (bus_lk) begin
      lead_command           = '0;
      lead_command.op        = OP_LOOKUP;
      lead_command.insert    = us_take && !us_probe;
      lead_command.refresh   = !us_probe;
      lead_command.displaced = us_displaced;
      lead_command.tag       = {1'b0, us_probe, alloc_index};
      lead_command.index     = lk_row;
      lead_command.pub_addr  = lk_addr;
      lead_command.slot      = us_slot;
    end else if (bus_retry) begin
      lead_command = retry_command;
    end
  end

  // UPSTREAM SIDE EFFECTS
  assign alloc_valid = lk_taken;
  assign alloc_held  = us_take;
  assign alloc_slot  = us_slot;
  assign alloc_addr  = lk_addr;
  assign take_go     = bus_lk && queue_vacant[us_pipe];
  assign take_addr   = lk_addr;

  // FLUSH
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SEND,
    FLUSH_WAIT
  } flush_state_t;

  flush_state_t flush_state;
  logic [3:0]   ack_wait;
  logic [3:0]   flush_ack;
  logic         quiet;
  logic         quiet_seen;
  logic         pipes_ready;
  logic         state_free;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flush_ack[p] = reply_valid[p] && reply[p].kind == KIND_ACK && reply[p].tag == TAG_FLUSH;
    end
  end

  assign quiet       = us_quiet && ds_quiet && !move_busy && state_free
                       && queue_busy == 4'd0 && queue_empty == 4'hF && map_idle && bitmap_idle;

  // Both are taken a cycle late, because their terms come from all over the block. Nothing new
  // starts while the flush waits, except engine ops that the flush clears anyway.
  always_ff @(posedge clk) begin
    pipes_ready <= (req_ready | ~in_service) == 4'hF;
    quiet_seen  <= quiet;
  end

  always_comb begin
    state_free = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      state_free = state_free && state[e] == ENTRY_FREE;
    end
  end
  assign flush_send  = flush_state == FLUSH_SEND;
  assign clear_start = flush_send;
  assign flush_busy  = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      ack_wait    <= 4'd0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (cfg_flush) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (quiet_seen) begin
            flush_state <= FLUSH_SEND;
          end
        end
        FLUSH_SEND: begin
          flush_state <= FLUSH_WAIT;
          ack_wait    <= in_service;
        end
        default: begin
          ack_wait <= ack_wait & ~flush_ack;
          if (ack_wait == 4'd0 && !map_clearing && !bitmap_clearing && pipes_ready) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // START-UP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (!map_clearing && !bitmap_clearing && pipes_ready) begin
      init_done <= 1'b1;
    end
  end

  assign enable = init_done && !flush_busy;

endmodule
