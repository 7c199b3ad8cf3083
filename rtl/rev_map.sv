// Reverse map from public address and port slot to the pipe, way and row of the binding.
module rev_map
  import pipe_pkg::*;
  import nat_pkg::*;
#(
  parameter int ENTRIES = 8   // moves waiting at the issue point
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear_start,
  output logic         clear_busy,
  output logic         idle,

  // DOWNSTREAM READ
  input  logic         ds_request,
  input  logic [12:0]  ds_location,     // {address, slot}
  input  logic         ds_urgent,       // the downstream input is full
  output logic         ds_grant,
  output pointer_t     ds_pointer,      // the cycle after the grant

  // NEW BINDINGS
  input  logic         insert_valid,
  input  logic         insert_urgent,   // the upstream reorder buffer is nearly full
  input  logic [12:0]  insert_location,
  input  pointer_t     insert_pointer,
  output logic         insert_ready,

  // MOVED BINDINGS
  input  logic         move_valid,
  input  logic [12:0]  move_location,
  input  pointer_t     move_pointer,
  input  logic         move_counted,    // the move inserted a new entry
  output logic         move_ready,
  output logic         move_written,

  // AGE-OUT REPORTS
  output logic [51:0]  age_location,    // port of the report of each pipe
  input  logic [3:0]   age_hold,        // that port is in a move
  input  logic [13*ENTRIES-1:0] entry_location,  // ports of the moves waiting at the issue point
  output logic [ENTRIES-1:0] entry_conflict,    // a report of that port waits

  input  logic [3:0]   age_push,
  input  logic [3:0]   move_insert,     // the reply is a MOVE_IN result that inserted
  input  reply_t [3:0] age_report,
  output logic [3:0]   throttle,
  output logic         free_valid,
  output logic [2:0]   free_addr,
  output logic [9:0]   free_slot,
  input  logic         free_room,

  output logic         count_insert,
  output logic         count_age
);

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_CAPTURE,
    STAGE_WRITE
  } stage_t;

  // AGE-OUT REPORTS
  // Two reports per pipe. The request registers pace the sweep so that a pipe has at most two
  // reports outstanding: one that the top holds, and one of a visit made in the cycle before
  // the first report could stop the sweep. The head of each pipe's pair is the one looked at.
  logic [22:0] age_head [4];
  logic [3:0]  age_valid;
  logic [3:0]  age_pop;
  logic [3:0]  age_dead;
  logic [22:0] age_back [4];
  logic [3:0]  back_valid;
  logic [3:0]  back_dead;
  logic        clearing;
  logic        free_now;
  logic [12:0] op_location;

  for (genvar p = 0; p < 4; p++) begin : g_age
    logic        head_take;    // the head is free or popped at this edge
    logic        head_load;
    logic        back_load;
    logic        head_clk;
    logic        back_clk;
    logic [22:0] report;
    logic [22:0] head_value;
    logic [22:0] back_value;

    assign report    = {age_report[p].pub_addr, age_report[p].slot, age_report[p].way, age_report[p].index};
    assign head_take = !age_valid[p] || age_pop[p];
    // The head's gate opens whenever a report is there to load, and the register keeps its value
    // while the head is neither free nor popped. The engine's pop comes late (-138.1 ps at SS on
    // this enable after the tree of run top-22), so it reaches only the data pins.
    assign head_load = back_valid[p] || age_push[p];
    // The back register takes every report, since a push never meets a full pair that is not
    // popped (see the assertion below). So its enable does not wait for the engine's pop.
    assign back_load = age_push[p];

    always_ff @(posedge clk) begin
      if (!rst_n || clearing) begin
        age_valid[p]  <= 1'b0;
        back_valid[p] <= 1'b0;
      end else begin
        age_valid[p]  <= !head_take || back_valid[p] || age_push[p];
        back_valid[p] <= head_take ? back_valid[p] && age_push[p] : back_valid[p] || age_push[p];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    clock_gate u_back_gate (
      .clk         (clk),
      .enable      (back_load),
      .test_enable (test_enable),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_take) begin
        head_value <= back_valid[p] ? back_value : report;
      end
    end

    always_ff @(posedge back_clk) begin
      back_value <= report;
    end

    assign age_head[p] = head_value;
    assign age_back[p] = back_value;
    assign throttle[p] = age_valid[p] || age_push[p];

    // Once a report has freed a port, the other reports of that port still waiting are dead.
    // They still pass the engine, so that they are counted, but never free anything.
    logic push_dead;
    logic head_freed;
    logic back_freed;

    assign push_dead  = free_now && report[22:10] == op_location;
    assign head_freed = free_now && age_valid[p] && head_value[22:10] == op_location;
    assign back_freed = free_now && back_valid[p] && back_value[22:10] == op_location;

    // A MOVE_IN that inserts a binding into this pipe also kills the waiting reports of its port.
    // Such a report belongs to an entry that a second move of the flow may have just put back
    // into the same way, and it would then match the map. The new entry's own report can only
    // come after the result, because the pipe answers in order. Moves of one flow all insert
    // into one pipe, so only the reports of that pipe are compared.
    logic head_killed;
    logic back_killed;

    assign head_killed = move_insert[p] && age_valid[p] && head_value[22:10] == report[22:10];
    assign back_killed = move_insert[p] && back_valid[p] && back_value[22:10] == report[22:10];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_dead[p]  <= 1'b0;
        back_dead[p] <= 1'b0;
      end else begin
        if (head_load) begin
          age_dead[p] <= back_valid[p] ? back_dead[p] || back_freed || back_killed : push_dead;
        end else if (head_freed || head_killed) begin
          age_dead[p] <= 1'b1;
        end
        if (back_load) begin
          back_dead[p] <= push_dead;
        end else if (back_freed || back_killed) begin
          back_dead[p] <= 1'b1;
        end
      end
    end

    // The pacing leaves no room for a third report.
    always_ff @(posedge clk) begin
      if (rst_n && !clearing) begin
        assert (!(age_push[p] && !head_take && back_valid[p]));
      end
    end
  end

  // OP CHOICE
  // New bindings first, then moves, then age-outs in turn. A new binding holds the head of the
  // upstream reorder buffer, so it goes ahead of the moves, and a move that has waited behind
  // fifteen new bindings in a row goes next. A new binding's port comes from the pool and a moved
  // binding's port stays bound, so the two never write one location and their order is free. An
  // age-out waits while a move of its port has not yet written the map, so that the port is never
  // freed under the moved binding.
  stage_t       stage;
  logic         op_set;
  logic         op_move;
  logic         op_counted;
  logic         op_dead;
  pointer_t     op_pointer;
  logic [1:0]   age_next;
  logic         age_found;
  logic [1:0]   age_pipe;
  logic         want;
  logic         want_set;
  logic [12:0]  want_location;
  pointer_t     want_pointer;
  logic         start;
  logic         open;         // an op may start in this cycle
  logic         match;
  logic         write_now;
  logic         take_move;
  logic         ds_first;
  logic [3:0]   insert_run;   // new bindings taken in a row while a move waits

  // The reports are visited in turn, one pipe a cycle, so the choice starts from a register. A
  // report of a port in a move waits until the MOVE_OUT has been answered, because until then
  // the port is held by the other entry of the move. The move check is made for all four reports
  // at once, so that it does not wait for the choice.
  for (genvar p = 0; p < 4; p++) begin : g_location
    assign age_location[13*p +: 13] = age_head[p][22:10];
  end

  assign age_found = age_valid[age_next] && (age_dead[age_next] || !age_hold[age_next]);
  assign age_pipe     = age_next;

  // No move starts while a report of its port waits here, is taken in this cycle or is in the
  // engine.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [12:0] location;
      location          = entry_location[13*e +: 13];
      entry_conflict[e] = stage != STAGE_IDLE && !op_set && op_location == location;
      for (int q = 0; q < 4; q++) begin
        entry_conflict[e] = entry_conflict[e] || (age_valid[q] && age_head[q][22:10] == location)
                            || (back_valid[q] && age_back[q][22:10] == location)
                            || (age_push[q] && {age_report[q].pub_addr, age_report[q].slot} == location);
      end
    end
  end

  assign take_move = move_valid && (!insert_valid || insert_run == 4'd15);

  always_comb begin
    want_set      = move_valid || insert_valid;
    want          = want_set || (age_found && free_room);
    want_location = age_head[age_pipe][22:10];
    want_pointer  = {1'b1, age_pipe, age_head[age_pipe][9:8], age_head[age_pipe][7:0]};
    if (take_move) begin
      want_location = move_location;
      want_pointer  = move_pointer;
    end else if (insert_valid) begin
      want_location = insert_location;
      want_pointer  = insert_pointer;
    end
  end

  // The engine reads in its start cycle and the downstream path in any cycle, from a macro that
  // is neither read by the engine nor written. An op can start in the write cycle of the one
  // before, unless that one writes the macro that the new op reads, so that ops on alternate
  // macros take two cycles each. Where both want one macro the engine goes first, because the
  // downstream read finds it free in the next cycle or the one after, unless the downstream
  // input is full while the upstream reorder buffer is not nearly full.
  assign open     = stage == STAGE_IDLE
                    || (stage == STAGE_WRITE && !(write_now && want_location[4] == op_location[4]));
  assign ds_first = ds_urgent && !insert_urgent;
  assign start    = !clearing && open && want
                    && !(ds_request && ds_first && ds_location[4] == want_location[4]);
  assign ds_grant = ds_request && !clearing && !(start && ds_location[4] == want_location[4])
                    && !(stage == STAGE_WRITE && ds_location[4] == op_location[4]);

  assign move_ready   = start && take_move;
  assign insert_ready = start && !take_move && insert_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_run <= 4'd0;
    end else if (start && move_valid) begin
      insert_run <= take_move ? 4'd0 : insert_run + 4'd1;
    end
  end

  always_comb begin
    age_pop = 4'd0;
    if (start && !want_set) begin
      age_pop[age_pipe] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      stage <= STAGE_IDLE;
    end else begin
      case (stage)
        STAGE_IDLE:    stage <= start ? STAGE_CAPTURE : STAGE_IDLE;
        STAGE_CAPTURE: stage <= STAGE_WRITE;
        default:       stage <= start ? STAGE_CAPTURE : STAGE_IDLE;
      endcase
    end
  end

  logic op_clk;

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_set      <= want_set;
    op_move     <= take_move;
    op_counted  <= take_move ? move_counted : 1'b1;
    op_dead     <= age_dead[age_pipe];
    op_location <= want_location;
    op_pointer  <= want_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_next <= 2'd0;
    end else if (!(age_found && free_room && stage != STAGE_CAPTURE)) begin
      age_next <= age_next + 2'd1;
    end
  end

  // MACROS
  // Location {address, slot}: bit 4 picks the macro, bits 12:5 the row, bits 3:0 the entry.
  // The engine and the downstream path can read the two macros in one cycle, so each has an
  // entry select of its own.
  logic [255:0] read_word [2];
  logic [255:0] write_word;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   address [2];
  logic [7:0]   clear_row;
  logic         read_macro;
  logic [3:0]   read_entry;
  logic         ds_macro;
  logic [3:0]   ds_entry;
  logic [12:0]  current;
  logic [12:0]  ds_word;

  always_ff @(posedge clk) begin
    if (start) begin
      read_macro <= want_location[4];
      read_entry <= want_location[3:0];
    end
    if (ds_grant) begin
      ds_macro <= ds_location[4];
      ds_entry <= ds_location[3:0];
    end
  end

  always_comb begin
    current = '0;
    ds_word = '0;
    for (int e = 0; e < 16; e++) begin
      current = current | ({13{!read_macro && read_entry == 4'(e)}} & read_word[0][16*e + 3 +: 13])
                        | ({13{read_macro && read_entry == 4'(e)}} & read_word[1][16*e + 3 +: 13]);
      ds_word = ds_word | ({13{!ds_macro && ds_entry == 4'(e)}} & read_word[0][16*e + 3 +: 13])
                        | ({13{ds_macro && ds_entry == 4'(e)}} & read_word[1][16*e + 3 +: 13]);
    end
  end

  assign ds_pointer = ds_word;

  // READ-MODIFY-WRITE
  // The row read at the start is taken into a register with the new entry in place, and written
  // back two cycles after the read. No op reads that macro between, since an op starts in the
  // write cycle of the one before only on the other macro, and a downstream read sees the row
  // either before or after the write. The register is zeroed for
  // the clear.
  logic         zero;
  logic         rmw_clk;
  logic [15:0]  replacement;

  assign zero        = !rst_n || clear_start || clearing;
  assign replacement = op_set ? {op_pointer, 3'b000} : 16'd0;

  clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (stage == STAGE_CAPTURE || zero),
    .test_enable (test_enable),
    .gated_clk   (rmw_clk)
  );

  // The register is kept inverted, because the kit's flops have an inverting output only and it
  // drives the macro inputs without logic between.
  logic [255:0] write_word_n;

  always_ff @(posedge rmw_clk) begin
    for (int e = 0; e < 16; e++) begin
      logic keep;
      logic put;
      keep = !zero && op_location[3:0] != 4'(e);
      put  = !zero && op_location[3:0] == 4'(e);
      write_word_n[16*e +: 16] <= ~(({16{keep && !op_location[4]}} & read_word[0][16*e +: 16])
                                    | ({16{keep && op_location[4]}} & read_word[1][16*e +: 16])
                                    | ({16{put}} & replacement));
    end
  end

  assign write_word = ~write_word_n;

  always_ff @(posedge clk) begin
    if (stage == STAGE_CAPTURE) begin
      match <= current == op_pointer;
    end
  end

  assign write_now = stage == STAGE_WRITE && (op_set || (match && !op_dead));
  assign free_now  = stage == STAGE_WRITE && !op_set && match && !op_dead;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ce[m]      = 1'b0;
      we[m]      = 1'b0;
      address[m] = ds_location[12:5];
      if (clearing) begin
        ce[m]      = 1'b1;
        we[m]      = 1'b1;
        address[m] = clear_row;
      end else if (write_now && op_location[4] == 1'(m)) begin
        ce[m]      = 1'b1;
        we[m]      = 1'b1;
        address[m] = op_location[12:5];
      end else if (start && want_location[4] == 1'(m)) begin
        ce[m]      = 1'b1;
        address[m] = want_location[12:5];
      end else if (ds_grant && ds_location[4] == 1'(m)) begin
        ce[m]      = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x256 u_map (
      .rd_out  (read_word[m]),
      .addr_in (address[m]),
      .we_in   (we[m]),
      .wd_in   (write_word),
      .clk     (clk),
      .ce_in   (ce[m])
    );
  end

  // CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;
  assign idle       = stage == STAGE_IDLE && !clearing;

  // RESULTS
  assign move_written = write_now && op_move;
  assign free_valid   = free_now;
  assign free_addr    = op_location[12:10];
  assign free_slot    = op_location[9:0];
  assign count_insert = write_now && op_set && op_counted;
  assign count_age    = start && !want_set;

endmodule
