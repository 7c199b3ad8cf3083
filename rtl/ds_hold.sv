// In-order hold of downstream headers, with the lookup issue point between tail and head.
module ds_hold
  import header_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             push,
  input  ds_entry_t        push_entry,
  input  logic             push_counted,
  output logic             full,
  output logic [DEPTH-1:0] tail_select,

  input  logic             count_write,
  input  logic [DEPTH-1:0] count_target,
  input  logic [5:0]       count_quotient,
  input  logic             count_inexact,

  output logic             issue_valid,
  output logic [3:0]       issue_reason,
  output logic [2:0]       issue_addr,
  output logic [9:0]       issue_slot,
  output logic [7:0]       issue_proto,
  input  logic             issue_advance,

  output logic             head_valid,
  output ds_entry_t        head,
  output logic             head_counted,
  output logic [5:0]       head_quotient,
  output logic             head_inexact,
  output logic             head_too_many,
  input  logic             pop
);

  localparam int WIDTH      = $bits(ds_entry_t);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // POINTERS
  // Entries from head to issue have been issued (or need no lookup), entries from issue to
  // tail wait for issue. The pointers are one-hot, and the flags that the lookup request and
  // the outcome read are flops of their own.
  logic [DEPTH-1:0]      issue_select;
  logic [DEPTH-1:0]      head_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] issued;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] issued_next;

  always_comb begin
    count_next  = count;
    issued_next = issued;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
    if (issue_advance && !pop) begin
      issued_next = issued + 1'b1;
    end else if (pop && !issue_advance) begin
      issued_next = issued - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail_select  <= DEPTH'(1);
      issue_select <= DEPTH'(1);
      head_select  <= DEPTH'(1);
      count        <= '0;
      issued       <= '0;
      full         <= 1'b0;
      issue_valid  <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      if (push) begin
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
      if (issue_advance) begin
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
      end
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      count       <= count_next;
      issued      <= issued_next;
      full        <= (count_next == COUNT_BITS'(DEPTH));
      issue_valid <= (count_next != issued_next);
      head_valid  <= (issued_next != '0);
    end
  end

  // ENTRIES
  ds_entry_t entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      entry_clk;
    ds_entry_t value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // FRAGMENT COUNTS
  // Written at the push for headers that need no count, and by the divider bank otherwise.
  logic [DEPTH-1:0] counted;
  logic [5:0]       quotient [DEPTH];
  logic [DEPTH-1:0] inexact;

  for (genvar i = 0; i < DEPTH; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        counted[i] <= 1'b0;
      end else if (push && tail_select[i]) begin
        counted[i] <= push_counted;
      end else if (count_write && count_target[i]) begin
        counted[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (count_write && count_target[i]) begin
        quotient[i] <= count_quotient;
        inexact[i]  <= count_inexact;
      end
    end
  end

  // EARLY HEAD
  // The fields that the outcome and the rewrite need first are also held in a register of their
  // own, loaded every cycle from the entry that is the head after the edge, so that they do not
  // wait for the head read port. A push into that entry is seen a cycle later. That is soon
  // enough, because an entry is never issued, and so never a valid head, in the cycle of its
  // push. A fragment count written at the same edge is taken from the landed registers below.
  typedef struct packed {
    logic [15:0] ip_sum;
    logic [15:0] l4_sum;
    logic [3:0]  reason;
    logic        need_frag;
    logic        df;
    logic        unit_zero;   // no fragment size
    logic        counted;
    logic        overflow;    // more than 63 fragments
  } early_t;

  localparam int EARLY_WIDTH = $bits(early_t);

  logic [DEPTH-1:0]       next_select;
  logic [EARLY_WIDTH-1:0] early_entry [DEPTH];
  logic [EARLY_WIDTH-1:0] early_stay;
  logic [EARLY_WIDTH-1:0] early_next;
  early_t                 early_head;

  assign next_select = {head_select[DEPTH-2:0], head_select[DEPTH-1]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_early
    assign early_entry[i] = {entry[i].ip_sum, entry[i].l4_sum, entry[i].reason, entry[i].need_frag,
                             entry[i].header[110], entry[i].frag_unit == 13'd0, counted[i],
                             (quotient[i] == 6'd63) & inexact[i]};
  end

  always_comb begin
    early_stay = '0;
    early_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      early_stay = early_stay | (early_entry[i] & {EARLY_WIDTH{head_select[i]}});
      early_next = early_next | (early_entry[i] & {EARLY_WIDTH{next_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    early_head <= pop ? early_next : early_stay;
  end

  // LANDED COUNT
  // The count written at the last edge, kept with its target, so that the divider's result
  // reaches a register of its own rather than the early head through the read port.
  logic             landed_valid;
  logic [DEPTH-1:0] landed_target;
  logic             landed_overflow;
  logic             landed_head;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= count_write;
    end
  end

  always_ff @(posedge clk) begin
    landed_target   <= count_target;
    landed_overflow <= (count_quotient == 6'd63) & count_inexact;
  end

  assign landed_head = landed_valid & ((landed_target & head_select) != '0);

  // HEAD READ COPIES
  // The head select reads every bit of every entry, and one bit's load took 220 ps of buffers
  // after the tree of run top-33. Each quarter of the word is read through a copy of its own,
  // which always holds the same value. The copies are kept, since synthesis would otherwise
  // merge them.
  localparam int SLICE = (WIDTH + 3) / 4;

  logic [3:0][DEPTH-1:0] read_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_select <= {4{DEPTH'(1)}};
    end else if (pop) begin
      for (int c = 0; c < 4; c++) begin
        read_select[c] <= {read_select[c][DEPTH-2:0], read_select[c][DEPTH-1]};
      end
    end
  end

  // READ PORTS
  logic [WIDTH-1:0] head_bits;

  always_comb begin
    head_bits     = '0;
    head_quotient = '0;
    head_inexact  = 1'b0;
    issue_reason  = '0;
    issue_addr   = '0;
    issue_slot   = '0;
    issue_proto  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_bits     = head_bits | (entry[i] & {{(WIDTH - 3 * SLICE){read_select[3][i]}}, {SLICE{read_select[2][i]}},
                                                   {SLICE{read_select[1][i]}}, {SLICE{read_select[0][i]}}});
      head_quotient = head_quotient | (quotient[i] & {6{head_select[i]}});
      head_inexact  = head_inexact | (inexact[i] & head_select[i]);
      issue_reason = issue_reason | (entry[i].reason & {4{issue_select[i]}});
      issue_addr   = issue_addr | (entry[i].addr & {3{issue_select[i]}});
      issue_slot   = issue_slot | (entry[i].slot & {10{issue_select[i]}});
      issue_proto  = issue_proto | (entry[i].header[87:80] & {8{issue_select[i]}});
    end
  end

  always_comb begin
    head             = head_bits;
    head.ip_sum      = early_head.ip_sum;
    head.l4_sum      = early_head.l4_sum;
    head.reason      = early_head.reason;
    head.need_frag   = early_head.need_frag;
    head.header[110] = early_head.df;
  end

  assign head_counted  = early_head.counted | landed_head;
  assign head_too_many = early_head.unit_zero | (landed_head ? landed_overflow : early_head.overflow);

endmodule
