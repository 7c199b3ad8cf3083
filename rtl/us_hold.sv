// In-order hold of upstream header fields while their lookups are out.
module us_hold
  import header_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic      clk,
  input  logic      rst_sync_n,
  input  logic      scan_en,
  input  logic      push,
  input  us_entry_t push_entry,
  input  logic      pop,
  output us_held_t  head,
  output logic      full,
  output logic      empty
);

  localparam int WIDTH      = $bits(us_fields_t);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // POINTERS
  // Both pointers are one-hot, so that the write enables need no decoder and the head is
  // read through an AND-OR tree. Full and empty are flops of their own because the lookup
  // request and the punt request are gated by them.
  logic [DEPTH-1:0]      tail_select;
  logic [DEPTH-1:0]      head_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail_select <= DEPTH'(1);
      head_select <= DEPTH'(1);
      count       <= '0;
      full        <= 1'b0;
      empty       <= 1'b1;
    end else begin
      if (push) begin
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      count <= count_next;
      full  <= (count_next == COUNT_BITS'(DEPTH));
      empty <= (count_next == '0);
    end
  end

  // SUM STAGE
  // The sums of a pushed entry are registered at the push and written one cycle later, added
  // up on the way. Count, full and empty follow the push itself. The result of a lookup
  // returns many cycles after its push, so the head is never used before its sums are in.
  logic             sum_valid;
  logic [DEPTH-1:0] sum_select;
  logic             stage_clk;
  logic [2:0]       stage_index;
  logic [31:0]      stage_checksum;
  logic [31:0]      stage_l4;
  logic [31:0]      sums;              // {checksum, l4_partial}

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index    <= push_entry.fields.pub_index;
    stage_checksum <= push_entry.checksum_terms;
    stage_l4       <= push_entry.l4_terms;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= push;
    end
  end

  // The tail has moved on at the push, so the sums go to the entry before it.
  assign sum_select = {DEPTH{sum_valid}} & {tail_select[0], tail_select[DEPTH-1:1]};

  assign sums[31:16] = ~ones_add(stage_checksum[31:16], stage_checksum[15:0]);
  assign sums[15:0]  = ones_add(stage_l4[31:16], stage_l4[15:0]);

  // ENTRIES
  us_fields_t  entry [DEPTH];
  logic [31:0] entry_sums [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        sum_clk;
    us_fields_t  value;
    logic [31:0] value_sums;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry.fields;
    end

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_select[i]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value_sums <= sums;
    end

    assign entry[i]      = value;
    assign entry_sums[i] = value_sums;
  end

  // HEAD READ
  logic [WIDTH-1:0] head_bits;
  logic [15:0]      head_checksum;

  always_comb begin
    head_bits     = '0;
    head_checksum = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_bits     = head_bits | (entry[i] & {WIDTH{head_select[i]}});
      head_checksum = head_checksum | (entry_sums[i][31:16] & {16{head_select[i]}});
    end
  end

  // HEAD REGISTER
  // The address index and the L4 partial sum of the head also sit in a register, because the
  // output's address select and L4 adder are too slow behind the AND-OR read. A pop loads it
  // from the entry after the head. Sums that land on the new head are taken from the stage
  // instead, since they are not in the entry before the edge.
  logic [DEPTH-1:0] next_select;
  logic             sum_head;
  logic             sum_next;
  logic             head_load;
  logic             head_from_stage;
  logic [2:0]       next_index;
  logic [15:0]      next_l4;
  logic             head_clk;
  logic [2:0]       head_index;
  logic [15:0]      head_l4;

  assign next_select     = {head_select[DEPTH-2:0], head_select[DEPTH-1]};
  assign sum_head        = (sum_select & head_select) != '0;
  assign sum_next        = (sum_select & next_select) != '0;
  assign head_load       = pop | sum_head;
  assign head_from_stage = pop ? sum_next : sum_head;

  always_comb begin
    next_index = '0;
    next_l4    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_index = next_index | (entry[i].pub_index & {3{next_select[i]}});
      next_l4    = next_l4 | (entry_sums[i][15:0] & {16{next_select[i]}});
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_index <= head_from_stage ? stage_index : next_index;
    head_l4    <= head_from_stage ? sums[15:0] : next_l4;
  end

  always_comb begin
    head.fields           = head_bits;
    head.fields.pub_index = head_index;
    head.checksum         = head_checksum;
    head.l4_partial       = head_l4;
  end

endmodule
