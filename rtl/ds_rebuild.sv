// Downstream restore of the inner destination, IPv6 fields, and the late punt reasons.
module ds_rebuild
  import header_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [127:0] cfg_aftr,
  input  logic [7:0]   cfg_hop_limit,

  input  logic         hold_push,
  input  ds_entry_t    hold_entry,
  output logic         hold_full,

  input  logic         count_start,
  input  logic [12:0]  count_remainder,
  input  logic [1:0]   count_quotient,
  input  logic         count_inexact,
  output logic         count_free,
  output logic         count_free_next,

  output logic         ds_lk_valid,
  input  logic         ds_lk_ready,
  output logic [2:0]   ds_lk_addr,
  output logic [9:0]   ds_lk_slot,
  output logic [7:0]   ds_lk_proto,

  input  logic         ds_res_valid,
  output logic         ds_res_ready,
  input  logic         ds_res_ok,
  input  logic [127:0] ds_res_tunnel,
  input  logic [31:0]  ds_res_inner,
  input  logic [15:0]  ds_res_port,

  output logic         ds_out_valid,
  input  logic         ds_out_ready,
  output logic [537:0] ds_out_data,

  input  logic         plan_free,
  output logic         plan_load,
  output logic [15:0]  plan_id,
  output logic [15:0]  plan_length,
  output logic [12:0]  plan_unit,

  output logic         punt_valid,
  output logic [3:0]   punt_reason,
  output logic [511:0] punt_word,
  input  logic         punt_start,
  input  logic         punt_done,

  output logic         ds_sent
);

  // HOLD FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  ds_entry_t        head;                 // address and slot are used at issue only
  /* verilator lint_on UNUSEDSIGNAL */
  logic             head_valid;
  logic             head_counted;
  logic [5:0]       head_quotient;
  logic             head_inexact;
  logic             head_too_many;
  logic             pop;
  logic [DEPTH-1:0] tail_select;
  logic             issue_valid;
  logic [3:0]       issue_reason;
  logic             issue_advance;
  logic             count_write;
  logic [DEPTH-1:0] count_target;
  logic [5:0]       count_result;
  logic             count_result_inexact;

  ds_hold #(
    .DEPTH (DEPTH)
  ) u_hold (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .push           (hold_push),
    .push_entry     (hold_entry),
    .push_counted   (~count_start),
    .full           (hold_full),
    .tail_select    (tail_select),
    .count_write    (count_write),
    .count_target   (count_target),
    .count_quotient (count_result),
    .count_inexact  (count_result_inexact),
    .issue_valid    (issue_valid),
    .issue_reason   (issue_reason),
    .issue_addr     (ds_lk_addr),
    .issue_slot     (ds_lk_slot),
    .issue_proto    (ds_lk_proto),
    .issue_advance  (issue_advance),
    .head_valid     (head_valid),
    .head           (head),
    .head_counted   (head_counted),
    .head_quotient  (head_quotient),
    .head_inexact   (head_inexact),
    .head_too_many  (head_too_many),
    .pop            (pop)
  );

  // FRAGMENT COUNT
  frag_count #(
    .DEPTH (DEPTH)
  ) u_count (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .start           (count_start),
    .start_remainder (count_remainder),
    .start_quotient  (count_quotient),
    .start_unit      (hold_entry.frag_unit),
    .start_inexact   (count_inexact),
    .start_target    (tail_select),
    .count_free      (count_free),
    .count_free_next (count_free_next),
    .write_valid     (count_write),
    .write_target    (count_target),
    .write_quotient  (count_result),
    .write_inexact   (count_result_inexact)
  );

  // LOOKUP ISSUE
  // Headers already punted at parse skip the lookup but keep their place in the FIFO.
  assign ds_lk_valid   = issue_valid & (issue_reason == 4'd0);
  assign issue_advance = issue_valid & ((issue_reason != 4'd0) | ds_lk_ready);

  // RESULT QUEUE
  // Results are taken into two registers here before they are used, so that the result bus
  // from the binding control crosses the spine from flop to flop and the outcome below sees
  // only local flops. ds_res_ready is a flop, and a result can be taken every cycle. The
  // address and port are also reduced to the two terms of the L4 delta as they are taken.
  typedef struct packed {
    logic         ok;
    logic [127:0] tunnel;
    logic [31:0]  inner;
    logic [15:0]  port;
    logic [31:0]  l4_pair;
  } result_t;

  result_t      result_entry [2];
  logic         result_write;
  logic         result_read;
  logic [3:0]   read_copy;
  logic [1:0]   result_count;
  logic [1:0]   result_count_next;
  logic         result_full;
  logic         result_valid;
  logic         result_accept;
  logic         result_ok;
  logic [127:0] result_tunnel;
  logic [31:0]  result_inner;
  logic [15:0]  result_port;
  logic [31:0]  result_l4_pair;
  logic         result_used;

  assign ds_res_ready      = ~result_full;
  assign result_accept     = ds_res_valid & ~result_full;
  assign result_count_next = result_count + 2'(result_accept) - 2'(result_used);
  assign result_ok         = result_entry[result_read].ok;
  assign result_inner      = result_entry[read_copy[0]].inner;
  assign result_port       = result_entry[read_copy[1]].port;
  assign result_l4_pair    = result_entry[read_copy[1]].l4_pair;
  assign result_tunnel     = {result_entry[read_copy[2]].tunnel[127:64], result_entry[read_copy[3]].tunnel[63:0]};

  for (genvar i = 0; i < 2; i++) begin : g_result
    logic    entry_clk;
    result_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_accept & (result_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {ds_res_ok, ds_res_tunnel, ds_res_inner, ds_res_port,
                ones_csa(ds_res_inner[31:16], ds_res_inner[15:0], ds_res_port)};
    end

    assign result_entry[i] = value;
  end

  // OUTCOME
  // Headers punted at parse leave in order without a result. A header that was looked up
  // is decided once its result and its fragment count are both there.
  logic       early;
  logic       too_many;
  logic       punting;
  logic       decided;
  logic [3:0] outcome;
  logic       out_free;
  logic       out_load;

  assign early    = (head.reason != 4'd0);
  assign too_many = head_too_many;
  assign decided  = head_valid & head_counted & ~punting & (early | result_valid);

  always_comb begin
    if (early) begin
      outcome = head.reason;
    end else if (!result_ok) begin
      outcome = 4'd10;
    end else if (head.need_frag && head.header[110]) begin
      outcome = 4'd11;
    end else if (head.need_frag && too_many) begin
      outcome = 4'd12;
    end else begin
      outcome = 4'd0;
    end
  end

  assign out_load    = decided & (outcome == 4'd0) & out_free & (~head.need_frag | plan_free);
  assign punt_valid  = decided & (outcome != 4'd0);
  assign punt_reason = outcome;
  assign result_used = ~early & (out_load | punt_start);
  assign pop         = out_load | punt_done;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_count <= 2'd0;
      result_full  <= 1'b0;
      result_valid <= 1'b0;
      result_write <= 1'b0;
      result_read  <= 1'b0;
      punting      <= 1'b0;
    end else begin
      result_count <= result_count_next;
      result_full  <= result_count_next == 2'd2;
      result_valid <= result_count_next != 2'd0;
      if (result_accept) begin
        result_write <= ~result_write;
      end
      if (result_used) begin
        result_read <= ~result_read;
      end
      if (punt_start) begin
        punting <= 1'b1;
      end else if (punt_done) begin
        punting <= 1'b0;
      end
    end
  end

  // The read pointer has copies for the inner address, the port and each half of the tunnel
  // source, so that the terms reach the sums through short select trees. They are kept apart
  // in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_copy <= 4'd0;
    end else if (result_used) begin
      read_copy <= ~read_copy;
    end
  end

  // FRAGMENT PLAN
  assign plan_load   = out_load & head.need_frag;
  assign plan_id     = head.id;
  assign plan_length = head.header[143:128];
  assign plan_unit   = head.frag_unit;

  // REWRITE
  // The terms of the held header were summed at parse, so that the result only goes through
  // the last carry-save level and one end-around-carry addition.
  logic [31:0]  ip_terms;
  logic [31:0]  l4_terms;
  logic [183:0] key;
  logic [19:0]  flow_label;
  logic [5:0]   fragments;

  assign ip_terms = ones_csa(head.ip_sum, result_inner[31:16], result_inner[15:0]);
  assign l4_terms = ones_csa(head.l4_sum, result_l4_pair[31:16], result_l4_pair[15:0]);
  assign key      = {result_tunnel, result_inner, result_port, head.header[87:80]};

  always_comb begin
    flow_label = {16'd0, key[183:180]};
    for (int i = 0; i < 9; i++) begin
      flow_label = flow_label ^ key[20*i +: 20];
    end
  end

  assign fragments = head.need_frag ? head_quotient + {5'd0, head_inexact} : 6'd0;

  // OUTPUT STAGE
  // Two entries, written in turn and read in turn. The decision sees only whether an entry is
  // free, which is taken from flops, and a word is written into the free entry without regard
  // to ds_out_ready, so that ds_out_ready steers nothing but the read side's flops: the read
  // pointer, the two valid flags, ds_out_valid and ds_sent. The port shows the entry under the
  // read pointer. Version and IHL, MF and the fragment offset are constants after the checks,
  // the protocol is kept as its UDP bit, and the TOS and the total length are held once. The
  // AFTR address and the hop limit are taken from the configuration as the word is written.
  typedef struct packed {
    logic [15:0]  id;
    logic [7:0]   tos;
    logic [19:0]  flow_label;
    logic [15:0]  total_length;
    logic [127:0] tunnel;
    logic [15:0]  ident;
    logic [1:0]   flags;
    logic [7:0]   ttl;
    logic         udp;
    logic [15:0]  checksum;
    logic [31:0]  source;
    logic [31:0]  inner;
    logic [15:0]  source_port;
    logic [15:0]  port;
    logic [15:0]  l4_delta;
    logic [5:0]   fragments;
  } out_word_t;

  out_word_t    word;
  // Packed, so that synthesis keeps them as registers, not a memory.
  out_word_t [1:0]          entry_word;
  logic [1:0][7:0]          entry_hop_limit;
  logic [1:0][127:0]        entry_aftr;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_open;
  logic [1:0]   entry_clk;
  logic         write_pointer;
  logic         read_pointer;
  logic         port_take;
  out_word_t    out_word;
  logic [7:0]   out_hop_limit;
  logic [127:0] out_aftr;

  assign word.id           = head.id;
  assign word.tos          = head.header[151:144];
  assign word.flow_label   = flow_label;
  assign word.total_length = head.header[143:128];
  assign word.tunnel       = result_tunnel;
  assign word.ident        = head.header[127:112];
  assign word.flags        = head.header[111:110];
  assign word.ttl          = head.header[95:88] - 8'd1;
  assign word.udp          = head.header[84];
  assign word.checksum     = ~ones_add(ip_terms[31:16], ip_terms[15:0]);
  assign word.source       = head.header[63:32];
  assign word.inner        = result_inner;
  assign word.source_port  = head.source_port;
  assign word.port         = result_port;
  assign word.l4_delta     = ones_add(l4_terms[31:16], l4_terms[15:0]);
  assign word.fragments    = fragments;

  assign out_free  = ~(entry_valid[0] & entry_valid[1]);
  assign port_take = ds_out_valid & ds_out_ready;

  // Each entry's gate opens on a superset of its writes, taken from flops: a word waits and the
  // write pointer is on the entry, which is then free. An extra write takes a word that no valid
  // cycle shows.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_open[k] = head_valid & (write_pointer == 1'(k)) & ~entry_valid[k];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_open[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry_word[k]      <= word;
      entry_hop_limit[k] <= cfg_hop_limit;
      entry_aftr[k]      <= cfg_aftr;
    end
  end

  assign out_word      = read_pointer ? entry_word[1] : entry_word[0];
  assign out_hop_limit = read_pointer ? entry_hop_limit[1] : entry_hop_limit[0];
  assign out_aftr      = read_pointer ? entry_aftr[1] : entry_aftr[0];

  assign ds_out_data = {out_word.tos, out_word.flow_label, out_word.total_length, out_hop_limit, out_aftr,
                        out_word.tunnel, 8'h45, out_word.tos, out_word.total_length, out_word.ident,
                        out_word.flags, 14'd0, out_word.ttl, 3'd0, out_word.udp, 1'b0, ~out_word.udp,
                        ~out_word.udp, out_word.udp, out_word.checksum, out_word.source, out_word.inner,
                        out_word.source_port, out_word.port, out_word.l4_delta, out_word.fragments,
                        out_word.id};

  // The count of sent headers follows the handshake one cycle late, so that ds_out_ready
  // reaches only flops at the port.
  logic [1:0] entry_valid_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_valid_next[k] = (entry_valid[k] & ~(port_take & (read_pointer == 1'(k))))
                            | (out_load & (write_pointer == 1'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ds_out_valid  <= 1'b0;
      ds_sent       <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ out_load;
      read_pointer  <= read_pointer ^ port_take;
      ds_out_valid  <= entry_valid_next[0] | entry_valid_next[1];
      ds_sent       <= port_take;
    end
  end

  // PUNTED WORD
  // The sideband and payload bits of the input word are not kept, and read as zero.
  assign punt_word = {head.id, 144'd0, head.header, head.source_port, head.destination_port, 160'd0};

endmodule
