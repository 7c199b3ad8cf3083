// Moves of bindings from their old home to their new home in the DRAIN and FILL modes.
module move_seq
  import pipe_pkg::*;
  import nat_pkg::*;
#(
  parameter int  SLOTS   = 4,   // moves in progress at once, at most 8 (MOVE_OUT tags)
  parameter int  ENTRIES = 8,   // key store entries at the issue point
  localparam int EW      = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [3:0]         in_service,

  // PIPE RESPONSES
  input  logic [3:0]         reply_valid,
  input  reply_t [3:0]       reply,

  // START FROM A PROBE HIT (the key stays in its entry at the issue point)
  output logic               ready,
  input  logic               start,
  input  logic [EW-1:0]      start_entry,
  input  logic [2:0]         start_addr,
  input  logic [9:0]         start_slot,
  input  logic [1:0]         start_pipe,
  input  logic [1:0]         start_way,
  input  logic [7:0]         start_row,
  input  logic               start_displaced,

  // REQUESTS TO THE ISSUE POINT
  output logic               request_valid,
  output logic [1:0]         request_pipe,
  output logic [EW-1:0]      request_entry,
  output command_t           request,
  input  logic               request_grant,
  input  logic               out_grant,       // request_grant of a MOVE_OUT, with fewer terms

  // REVERSE MAP
  output logic               map_valid,
  output logic [12:0]        map_location,
  output pointer_t           map_pointer,
  output logic               map_counted,
  input  logic               map_ready,
  input  logic               map_written,

  // AGE-OUT REPORTS OF PORTS WHOSE MOVE_OUT IS UNANSWERED
  input  logic [51:0]        age_location,
  output logic [3:0]         age_hold,

  // DOWNSTREAM PROGRESS
  input  logic [2:0]         unresolved_now,
  input  logic [3:0]         reads_now,
  input  logic               resolve,
  input  logic               resolve_read,
  input  logic               answer,
  input  logic               port_seen,       // a lookup in flight may hold the old pointer of the port written

  // ENTRIES DONE: the move was given up, or has sent its MOVE_OUT
  output logic [ENTRIES-1:0] finish,
  output logic               busy
);

  localparam int SW = $clog2(SLOTS);

  // Moves take slots in the order they start, and each goes through its steps on its own:
  // MOVE_IN, its answer, the map write, the wait for the downstream reads that used the old
  // pointer, and MOVE_OUT. MOVE_INs go out in start order, and each new home answers its own in
  // order, so an answer belongs to the oldest move still waiting on that pipe. The maps are
  // written in start order, so that the MOVE_OUT of a second move of one key never comes before
  // the map write of the first. The reverse map ends each write before it takes the next, so a
  // write is offered while the one before it is still being written. A slot stays busy until its
  // MOVE_OUT is answered, and keeps age-out reports of its port waiting until then. Its MOVE_OUT
  // carries the slot number in the tag, so several may be unanswered at once.
  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_SEND_IN,
    SLOT_WAIT_IN,
    SLOT_MAP,
    SLOT_WAIT_MAP,
    SLOT_WAIT_READS,
    SLOT_SEND_OUT,
    SLOT_WAIT_OUT
  } slot_state_t;

  slot_state_t   state [SLOTS];
  logic [EW-1:0] entry [SLOTS];
  logic [2:0]    addr [SLOTS];
  logic [9:0]    slot [SLOTS];
  logic [1:0]    old_pipe [SLOTS];
  logic [1:0]    old_way [SLOTS];
  logic [7:0]    row [SLOTS];
  logic          displaced [SLOTS];
  logic [1:0]    new_way [SLOTS];
  logic          counted [SLOTS];
  logic [SW-1:0] head;
  logic [SW-1:0] tail;
  logic [SW:0]   count;
  logic          retire;

  assign ready = count != (SW+1)'(SLOTS);

  // RING ORDER
  // Position k is the k-th oldest slot.
  logic [SW-1:0] position [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      position[k] = head + SW'(k);
    end
  end

  // CHOICES
  // The oldest slot of each kind. A MOVE_OUT goes first, because it frees an entry. The request is
  // chosen a cycle ahead into a register, leaving out the slot whose request is taken at this
  // edge, so that the issue point sees only flops.
  logic          in_found [2];   // [1]: the registered request is taken at this edge
  logic [SW-1:0] in_slot [2];
  logic          out_found [2];
  logic [SW-1:0] out_slot [2];
  logic          drop_found;     // a MOVE_OUT whose old home has left service is not sent
  logic [SW-1:0] drop_slot;
  logic          map_found;
  logic [SW-1:0] map_slot;
  logic [SW-1:0] map_request_slot;   // slot of the offered map write
  logic [SLOTS-1:0] answered;    // the slot is the oldest waiting on the pipe that answers now
  logic          request_out;    // the registered request is a MOVE_OUT
  logic [SW-1:0] request_slot;
  logic          granted;
  logic          out_granted;
  logic          in_granted;
  logic          next_out [2];

  assign granted     = request_valid && request_grant;
  assign out_granted = granted && request_out;
  assign in_granted  = granted && !request_out;

  always_comb begin
    logic       map_blocked;
    logic [3:0] pipe_seen;
    in_found    = '{default: 1'b0};
    in_slot     = '{default: '0};
    out_found   = '{default: 1'b0};
    out_slot    = '{default: '0};
    drop_found  = 1'b0;
    drop_slot   = '0;
    map_found   = 1'b0;
    map_slot    = '0;
    map_blocked = 1'b0;
    pipe_seen   = 4'd0;
    answered    = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [SW-1:0] s;
      logic [1:0]    new_pipe;
      logic          taken_now;
      s        = position[k];
      new_pipe = old_pipe[s] ^ 2'd2;
      for (int c = 0; c < 2; c++) begin
        taken_now = c == 1 && request_slot == s;
        if (!in_found[c] && state[s] == SLOT_SEND_IN && !taken_now) begin
          in_found[c] = 1'b1;
          in_slot[c]  = s;
        end
        if (!out_found[c] && state[s] == SLOT_SEND_OUT && !taken_now && in_service[old_pipe[s]]) begin
          out_found[c] = 1'b1;
          out_slot[c]  = s;
        end
      end
      if (!drop_found && state[s] == SLOT_SEND_OUT && !in_service[old_pipe[s]]) begin
        drop_found = 1'b1;
        drop_slot  = s;
      end
      if (!map_blocked && state[s] == SLOT_MAP) begin
        map_found = 1'b1;
        map_slot  = s;
      end
      if (state[s] inside {SLOT_SEND_IN, SLOT_WAIT_IN, SLOT_MAP}) begin
        map_blocked = 1'b1;
      end
      if (state[s] == SLOT_WAIT_IN && !pipe_seen[new_pipe]) begin
        answered[s]         = 1'b1;
        pipe_seen[new_pipe] = 1'b1;
      end
    end
  end

  // REQUEST REGISTER
  // The next request is made ready both for the registered one kept and for it taken, because the
  // grant comes late from the issue point. The grant then only picks one of the two.
  logic          next_valid [2];
  logic [1:0]    next_pipe [2];
  logic [EW-1:0] next_entry [2];
  logic [SW-1:0] next_slot [2];
  command_t      next_request [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [SW-1:0] chosen;
      next_out[c]     = out_found[c];
      next_valid[c]   = out_found[c] || in_found[c];
      chosen          = next_out[c] ? out_slot[c] : in_slot[c];
      next_slot[c]    = chosen;
      next_entry[c]   = entry[chosen];
      next_request[c] = '0;
      if (next_out[c]) begin
        next_pipe[c]          = old_pipe[chosen];
        next_request[c].op    = OP_MOVE_OUT;
        next_request[c].tag   = TAG_MOVE_OUT | 6'(chosen);
        next_request[c].way   = old_way[chosen];
        next_request[c].index = row[chosen];
      end else begin
        next_pipe[c]              = old_pipe[chosen] ^ 2'd2;
        next_request[c].op        = OP_MOVE_IN;
        next_request[c].tag       = TAG_MOVE_IN;
        next_request[c].insert    = 1'b1;
        next_request[c].refresh   = 1'b1;
        next_request[c].displaced = displaced[chosen];
        next_request[c].index     = row[chosen];
        next_request[c].pub_addr  = addr[chosen];
        next_request[c].slot      = slot[chosen];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= next_valid[granted];
    end
  end

  always_ff @(posedge clk) begin
    request_out   <= next_out[granted];
    request_slot  <= next_slot[granted];
    request_entry <= next_entry[granted];
    request_pipe  <= next_pipe[granted];
    request       <= next_request[granted];
  end

  // MOVE_IN ANSWERS
  // A hit on an entry with another port means the key was bound afresh, so the move is dropped.
  logic [3:0] in_answer;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_answer[p] = reply_valid[p] && reply[p].kind == KIND_RESULT && reply[p].tag == TAG_MOVE_IN;
    end
  end

  // DOWNSTREAM READS WITH THE OLD POINTER
  // Taken when the map is written: lookups that read the map and are not yet checked, and READs
  // not yet answered. Checks resolve in order and READs answer in order, so the first resolves
  // and answers after that belong to the ones counted here. The counts follow the events a cycle
  // late, so that the READ grant, which comes from the pipes, only feeds a register. Only a
  // lookup of the moving port can hold the old pointer, so when none is in flight the counts
  // start at zero and MOVE_OUT follows the map write.
  logic       event_resolve;
  logic       event_read;
  logic       event_answer;
  logic [2:0] unresolved_start;
  logic [3:0] reads_start;

  assign unresolved_start = port_seen ? unresolved_now : '0;
  assign reads_start      = port_seen ? reads_now : '0;

  always_ff @(posedge clk) begin
    event_resolve <= resolve;
    event_read    <= resolve_read;
    event_answer  <= answer;
  end

  // SLOTS
  logic [SLOTS-1:0] given_up;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic          start_here;
    logic          out_answer;
    logic          start_clk;
    logic [1:0]    new_pipe;
    reply_t        in_reply;
    logic          taken;
    slot_state_t   slot_state;
    logic [EW-1:0] slot_entry;
    logic [2:0]    slot_addr;
    logic [9:0]    slot_port;
    logic [1:0]    slot_old_pipe;
    logic [1:0]    slot_old_way;
    logic [7:0]    slot_row;
    logic          slot_displaced;
    logic [1:0]    slot_new_way;
    logic          slot_counted;
    logic [2:0]    slot_unresolved;
    logic [3:0]    slot_reads;

    assign state[s]      = slot_state;
    assign entry[s]      = slot_entry;
    assign addr[s]       = slot_addr;
    assign slot[s]       = slot_port;
    assign old_pipe[s]   = slot_old_pipe;
    assign old_way[s]    = slot_old_way;
    assign row[s]        = slot_row;
    assign displaced[s]  = slot_displaced;
    assign new_way[s]    = slot_new_way;
    assign counted[s]    = slot_counted;

    assign start_here = start && tail == SW'(s);
    assign new_pipe   = slot_old_pipe ^ 2'd2;
    assign in_reply   = reply[new_pipe];
    assign taken      = in_reply.inserted || (in_reply.hit && in_reply.pub_addr == slot_addr && in_reply.slot == slot_port);

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_here),
      .test_enable (test_enable),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      slot_entry     <= start_entry;
      slot_addr      <= start_addr;
      slot_port      <= start_slot;
      slot_old_pipe  <= start_pipe;
      slot_old_way   <= start_way;
      slot_row       <= start_row;
      slot_displaced <= start_displaced;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state <= SLOT_FREE;
      end else begin
        case (slot_state)
          SLOT_FREE: begin
            if (start_here) begin
              slot_state <= SLOT_SEND_IN;
            end
          end
          SLOT_SEND_IN: begin
            if (in_granted && request_slot == SW'(s)) begin
              slot_state <= SLOT_WAIT_IN;
            end
          end
          SLOT_WAIT_IN: begin
            if (answered[s] && in_answer[new_pipe]) begin
              slot_state <= taken ? SLOT_MAP : SLOT_FREE;
            end
          end
          SLOT_MAP: begin
            if (map_ready && map_request_slot == SW'(s)) begin
              slot_state <= SLOT_WAIT_MAP;
            end
          end
          SLOT_WAIT_MAP: begin
            if (map_written) begin
              slot_state <= SLOT_WAIT_READS;
            end
          end
          SLOT_WAIT_READS: begin
            if (slot_unresolved == 3'd0 && slot_reads == 4'd0) begin
              slot_state <= SLOT_SEND_OUT;
            end
          end
          SLOT_SEND_OUT: begin
            if (out_granted && request_slot == SW'(s)) begin
              slot_state <= SLOT_WAIT_OUT;
            end else if (drop_found && drop_slot == SW'(s)) begin
              slot_state <= SLOT_FREE;
            end
          end
          default: begin
            if (out_answer) begin
              slot_state <= SLOT_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (slot_state == SLOT_WAIT_IN && answered[s] && in_answer[new_pipe]) begin
        slot_new_way <= in_reply.way;
        slot_counted <= in_reply.inserted;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_state == SLOT_WAIT_MAP && map_written) begin
        slot_unresolved <= unresolved_start;
        slot_reads      <= reads_start;
      end else begin
        if (event_resolve && slot_unresolved != 3'd0) begin
          slot_unresolved <= slot_unresolved - 3'd1;
        end
        slot_reads <= slot_reads + 4'(event_read && slot_unresolved != 3'd0) - 4'(event_answer && slot_reads != 4'd0);
      end
    end

    assign out_answer = reply_valid[slot_old_pipe] && reply[slot_old_pipe].kind == KIND_ACK
                        && reply[slot_old_pipe].tag == (TAG_MOVE_OUT | 6'(s));
    assign given_up[s] = slot_state == SLOT_WAIT_IN && answered[s] && in_answer[new_pipe] && !taken;
  end

  // RING
  // A slot is retired from the head once it is free again. Moves end roughly in start order, so
  // retiring only at the head costs little.
  assign retire = count != '0 && state[head] == SLOT_FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (start) begin
        tail <= tail + SW'(1);
      end
      if (retire) begin
        head <= head + SW'(1);
      end
      count <= count + (SW+1)'(start) - (SW+1)'(retire);
    end
  end

  // PORTS HELD UNTIL THE MOVE_OUT ANSWER
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age_hold[p] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        age_hold[p] = age_hold[p]
                      || (state[k] == SLOT_WAIT_OUT && {addr[k], slot[k]} == age_location[13*p +: 13]);
      end
    end
  end

  // ENTRIES DONE
  always_comb begin
    finish = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (given_up[s]) begin
        finish[entry[s]] = 1'b1;
      end
    end
    if (request_valid && out_grant) begin
      finish[entry[request_slot]] = 1'b1;
    end
    if (drop_found) begin
      finish[entry[drop_slot]] = 1'b1;
    end
  end

  // MAP WRITE
  // Offered from registers, because the reverse map puts the location on its SRAM address in the
  // cycle it takes it. A write taken at this edge is not offered again, and the slot behind it is
  // offered a cycle after it could be.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= map_found && !map_ready;
    end
  end

  always_ff @(posedge clk) begin
    map_request_slot <= map_slot;
    map_location     <= {addr[map_slot], slot[map_slot]};
    map_pointer      <= {1'b1, old_pipe[map_slot] ^ 2'd2, new_way[map_slot], row[map_slot]};
    map_counted      <= counted[map_slot];
  end

  assign busy = count != '0;

endmodule
