// Public port allocator: bitmap of ports in use and a pool of free ports per address.
module port_alloc #(
  parameter int POOL = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        idle,

  // POOL VIEW FOR THE ISSUE POINT
  output logic [7:0]  pool_ready,     // a port can be taken now
  output logic [7:0]  pool_coming,    // pool empty, but a refill is possible or in flight
  output logic [79:0] pool_head,      // next port slot of each address
  input  logic        take_go,        // a lookup of take_addr goes, and takes a port if one is ready
  input  logic [2:0]  take_addr,
  input  logic        wait_valid,
  input  logic [2:0]  wait_addr,

  // PORTS GIVEN BACK BY LOOKUPS THAT DID NOT INSERT
  input  logic [7:0]  give_to,        // one-hot give_addr, zero with no give-back
  input  logic [2:0]  give_addr,
  input  logic [9:0]  give_slot,
  output logic [7:0]  give_open,      // a give-back of the address is taken now

  // PORTS FREED BY AGE-OUT REPORTS
  input  logic        free_valid,
  input  logic [2:0]  free_addr,
  input  logic [9:0]  free_slot,
  output logic        free_room
);

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_CAPTURE,
    STAGE_SEARCH,
    STAGE_WRITE
  } stage_t;

  localparam int PW = $clog2(POOL);

  // POOLS
  logic [PW-1:0] pool_read [8];
  logic [PW:0]   pool_count [8];
  logic [1:0]    reserved [8];     // ports of a refill under way still to land
  logic [7:0]    has_free;         // the bitmap may still have a free port for the address
  logic [3:0]    next_row [8];     // row the next refill reads
  logic [3:0]    misses [8];       // rows found full in a row since the last free port

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      pool_ready[a]  = pool_count[a] != '0;
      pool_coming[a] = pool_count[a] == '0 && (has_free[a] || reserved[a] != 2'd0);
    end
  end

  // FREE FIFOS (0: age-out frees, 1: give-backs with a full pool)
  logic [12:0] fifo_data [2][2];
  logic        fifo_read [2];
  logic        fifo_write [2];
  logic [1:0]  fifo_count [2];

  // ENGINE
  stage_t      stage;
  logic        op_want;
  logic        op_refill;
  logic        op_urgent;
  logic        op_fifo;
  logic [6:0]  op_row;
  logic [5:0]  op_bit;
  logic        clearing;
  logic [6:0]  clear_row;
  logic [2:0]  refill_next;
  logic [5:0]  found_bit;
  logic [5:0]  found_high;
  logic        found;
  logic        found_two;
  logic        second_valid;
  logic [2:0]  second_addr;
  logic [9:0]  second_slot;
  logic        row_full;
  logic        refill_done;
  logic        landing;

  assign refill_done = stage == STAGE_WRITE && op_refill;
  assign landing     = (refill_done && found) || second_valid;

  // GIVE-BACK ROUTE
  // A give-back waits the cycle a refill lands on its address, so a pool takes one port a cycle.
  // Its outcome for each address is worked out from registers and sent to the reorder buffer,
  // which selects it by the address of each of its entries, so no ready returns on give_addr.
  // The give-back comes one-hot by address (give_to), which keeps the address compare off the
  // pool's write enables (31.8 ps short after run top-35's tree).
  logic [2:0] land_addr;
  logic [9:0] land_slot;
  logic [7:0] land_match;
  logic [7:0] pool_room;       // room for a give-back beside the ports still to land
  logic [7:0] pool_open;       // a give-back goes to the pool
  logic [7:0] fifo_open;       // a give-back goes to the FIFO
  logic [7:0] give_here;
  logic       give_to_fifo;

  assign land_addr = second_valid ? second_addr : op_row[6:4];
  assign land_slot = second_valid ? second_slot : {op_row[3:0], found_bit};

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      land_match[a] = landing && land_addr == 3'(a);
      pool_room[a]  = {1'b0, pool_count[a]} + (PW+2)'(reserved[a]) < (PW+2)'(POOL);
      pool_open[a]  = pool_room[a] && !land_match[a];
      give_open[a]  = !land_match[a] && (pool_room[a] || fifo_count[1] != 2'd2);
      fifo_open[a]  = give_open[a] && !pool_room[a];
      give_here[a]  = give_to[a] && pool_open[a];
    end
  end

  assign give_to_fifo = (give_to & fifo_open) != '0;
  assign free_room    = fifo_count[0] != 2'd2;

  // OP CHOICE
  // An address that holds a lookup is refilled first, then frees are written, then the pools are
  // topped up in turn, leaving room for a give-back in the cycle the refill starts. A refill reads
  // the row after the last one it filled, so the rows of an address are tried in turn, and an
  // address is taken as exhausted once all 16 rows were found full since its last free port.
  //
  // The choice is taken into the op registers a cycle before the op starts, so the bitmap's
  // address comes from registers. They follow the choice in idle cycles and in the write cycle.
  // An address under refill is never chosen then, and a stale row of an address just freed costs
  // one more row read. The pool is checked again at the start, since a give-back can land between.
  // The waiting lookup is registered first because its address comes late from the issue point,
  // so a lookup that has gone meanwhile can only cause a refill that a top-up would also make.
  logic        waiting;
  logic [2:0]  waiting_addr;
  logic        urgent;
  logic        low;
  logic [2:0]  low_addr;
  logic        choice_want;
  logic        choice_refill;
  logic [2:0]  choice_addr;
  logic        choice_fifo;
  logic [12:0] choice_free;
  logic [6:0]  choice_row;
  logic        room;
  logic        start;
  logic        op_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    waiting_addr <= wait_addr;
  end

  assign urgent = waiting && pool_count[waiting_addr] == '0 && reserved[waiting_addr] == 2'd0 && has_free[waiting_addr];

  always_comb begin
    low      = 1'b0;
    low_addr = refill_next;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] a;
      a = refill_next + 3'(k);
      if (has_free[a] && reserved[a] == 2'd0 && pool_count[a] < (PW+1)'(POOL - 1)) begin
        low      = 1'b1;
        low_addr = a;
      end
    end
  end

  assign choice_fifo = fifo_count[0] == 2'd0;
  assign choice_free = fifo_data[choice_fifo][fifo_read[choice_fifo]];

  always_comb begin
    choice_want   = 1'b1;
    choice_refill = 1'b1;
    choice_addr   = low_addr;
    if (urgent) begin
      choice_addr = waiting_addr;
    end else if (fifo_count[0] != 2'd0 || fifo_count[1] != 2'd0) begin
      choice_refill = 1'b0;
    end else if (!low) begin
      choice_want = 1'b0;
    end
  end

  assign choice_row = choice_refill ? {choice_addr, next_row[choice_addr]} : choice_free[12:6];

  assign room    = !op_refill || pool_count[op_row[6:4]] < (PW+1)'(POOL - 1);
  assign start   = !clearing && stage == STAGE_IDLE && op_want && room;
  assign op_load = stage == STAGE_WRITE || (stage == STAGE_IDLE && !start);

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      stage <= STAGE_IDLE;
    end else begin
      case (stage)
        STAGE_IDLE:    stage <= start ? STAGE_CAPTURE : STAGE_IDLE;
        STAGE_CAPTURE: stage <= STAGE_SEARCH;
        STAGE_SEARCH:  stage <= STAGE_WRITE;
        default:       stage <= STAGE_IDLE;
      endcase
    end
  end

  logic op_clk;

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_want   <= choice_want;
    op_refill <= choice_refill;
    op_urgent <= urgent;
    op_fifo   <= choice_fifo;
    op_row    <= choice_row;
    op_bit    <= choice_free[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_next <= 3'd0;
    end else if (start && op_refill && !op_urgent) begin
      refill_next <= op_row[6:4] + 3'd1;
    end
  end

  // ROW UPDATE
  // The row read at the start is taken into a register as it is, searched from there in the next
  // cycle, and written back with the port set or cleared in the cycle after. Ops do not overlap,
  // so the row search and the pools never see a row twice at once. A refill takes the lowest free
  // port of the row.
  logic [63:0] row_data;
  logic [63:0] row;
  logic [63:0] row_write;
  logic [63:0] set_mask;
  logic [63:0] clear_mask;
  logic [5:0]  lowest_index;
  logic [7:0]  group_free;
  logic [2:0]  first_in_group [8];
  logic [2:0]  first_group;
  logic [2:0]  last_in_group [8];
  logic [2:0]  last_group;
  logic [5:0]  highest_index;
  logic        row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (stage == STAGE_CAPTURE || clearing || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= (clearing || !rst_n) ? 64'd0 : row_data;
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g]     = row[8*g +: 8] != 8'hFF;
      first_in_group[g] = 3'd0;
      last_in_group[g]  = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (!row[8*g + i]) begin
          first_in_group[g] = 3'(i);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (!row[8*g + i]) begin
          last_in_group[g] = 3'(i);
        end
      end
    end
    first_group = 3'd0;
    last_group  = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 3'(g);
      end
    end
    for (int g = 0; g < 8; g++) begin
      if (group_free[g]) begin
        last_group = 3'(g);
      end
    end
    lowest_index  = {first_group, first_in_group[first_group]};
    highest_index = {last_group, last_in_group[last_group]};
  end

  always_ff @(posedge clk) begin
    if (stage == STAGE_SEARCH) begin
      found_bit  <= lowest_index;
      found_high <= highest_index;
      found      <= group_free != 8'd0;
      found_two  <= reserved[op_row[6:4]] == 2'd2 && lowest_index != highest_index;
    end
  end

  assign set_mask   = stage == STAGE_WRITE && op_refill && found
                      ? (64'd1 << found_bit) | (found_two ? 64'd1 << found_high : 64'd0) : 64'd0;
  assign clear_mask = op_refill ? 64'd0 : 64'd1 << op_bit;
  assign row_write  = (row | set_mask) & ~clear_mask;
  assign row_full   = row_write == 64'hFFFF_FFFF_FFFF_FFFF;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= refill_done && found && found_two;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_done) begin
      second_addr <= op_row[6:4];
      second_slot <= {op_row[3:0], found_high};
    end
  end

  // BITMAP MACRO
  // A chosen op reads its row in every idle cycle until it starts, so the enable needs no start.
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_data;

  // A clear writes zero whatever the row register holds. After a FLUSH the register still held the
  // last op's row in the first clear cycle, and row 0 of the bitmap took it (ports 0 to 63 of
  // address 0 lost in the top bench's pool run).
  assign sram_ce   = clearing || stage == STAGE_WRITE || (stage == STAGE_IDLE && op_want);
  assign sram_we   = clearing || stage == STAGE_WRITE;
  assign sram_addr = clearing ? clear_row : op_row;
  assign sram_data = clearing ? 64'd0 : row_write;

  sram_128x64 u_bitmap (
    .rd_out  (row_data),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_data),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  // CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      clearing  <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing;

  // ROW SEARCH
  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      if (!rst_n || clearing) begin
        has_free[a] <= 1'b1;
        next_row[a] <= 4'd0;
        misses[a]   <= 4'd0;
      end else if (stage == STAGE_WRITE && op_row[6:4] == 3'(a)) begin
        if (!op_refill) begin
          has_free[a] <= 1'b1;
          next_row[a] <= op_row[3:0];
          misses[a]   <= 4'd0;
        end else if (found) begin
          misses[a] <= 4'd0;
          if (row_full) begin
            next_row[a] <= op_row[3:0] + 4'd1;
          end
        end else begin
          next_row[a] <= op_row[3:0] + 4'd1;
          misses[a]   <= misses[a] + 4'd1;
          if (misses[a] == 4'd15) begin
            has_free[a] <= 1'b0;
          end
        end
      end
    end
  end

  // FREE FIFOS
  logic        fifo_push [2];
  logic        fifo_pop [2];
  logic [12:0] fifo_in [2];

  assign fifo_push[0] = free_valid;
  assign fifo_in[0]   = {free_addr, free_slot};
  assign fifo_push[1] = give_to_fifo;
  assign fifo_in[1]   = {give_addr, give_slot};

  for (genvar f = 0; f < 2; f++) begin : g_fifo
    assign fifo_pop[f] = start && !op_refill && op_fifo == 1'(f);

    always_ff @(posedge clk) begin
      if (!rst_n || clearing) begin
        fifo_read[f]  <= 1'b0;
        fifo_write[f] <= 1'b0;
        fifo_count[f] <= 2'd0;
      end else begin
        if (fifo_push[f]) begin
          fifo_write[f] <= !fifo_write[f];
        end
        if (fifo_pop[f]) begin
          fifo_read[f] <= !fifo_read[f];
        end
        if (fifo_push[f] && !fifo_pop[f]) begin
          fifo_count[f] <= fifo_count[f] + 2'd1;
        end else if (fifo_pop[f] && !fifo_push[f]) begin
          fifo_count[f] <= fifo_count[f] - 2'd1;
        end
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic        gated_clk;
      logic [12:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_push[f] && fifo_write[f] == 1'(i)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= fifo_in[f];
      end

      assign fifo_data[f][i] = value;
    end
  end

  // POOL UPDATE
  // Per address and cycle: one take at the head and one push at the tail.
  for (genvar a = 0; a < 8; a++) begin : g_pool
    logic          take_here;
    logic          push;
    logic [9:0]    push_slot;
    logic [PW-1:0] tail;
    logic [9:0]    slots [POOL];

    assign take_here = take_go && take_addr == 3'(a) && pool_count[a] != '0;
    assign push      = land_match[a] || give_here[a];
    assign push_slot = land_match[a] ? land_slot : give_slot;
    assign tail      = pool_read[a] + pool_count[a][PW-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n || clearing) begin
        pool_read[a]  <= '0;
        pool_count[a] <= '0;
        reserved[a]   <= 2'd0;
      end else begin
        if (take_here) begin
          pool_read[a] <= pool_read[a] + PW'(1);
        end
        if (push && !take_here) begin
          pool_count[a] <= pool_count[a] + (PW+1)'(1);
        end else if (take_here && !push) begin
          pool_count[a] <= pool_count[a] - (PW+1)'(1);
        end
        if (start && op_refill && op_row[6:4] == 3'(a)) begin
          reserved[a] <= pool_count[a] < (PW+1)'(POOL - 2) ? 2'd2 : 2'd1;
        end else if (refill_done && op_row[6:4] == 3'(a)) begin
          reserved[a] <= 2'(found && found_two);
        end else if (second_valid && second_addr == 3'(a)) begin
          reserved[a] <= 2'd0;
        end
      end
    end

    for (genvar s = 0; s < POOL; s++) begin : g_slot
      logic       gated_clk;
      logic [9:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && tail == PW'(s)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= push_slot;
      end

      assign slots[s] = value;
    end

    assign pool_head[10*a +: 10] = slots[pool_read[a]];
  end

  assign idle = stage == STAGE_IDLE && !clearing && !second_valid;

endmodule
