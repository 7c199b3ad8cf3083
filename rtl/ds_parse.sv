// Downstream input register, header checks, public address match and fragment count.
module ds_parse
  import header_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         cfg_pace_half,
  input  logic [255:0] cfg_pub_ip,
  input  logic [127:0] cfg_pub_base,
  input  logic [15:0]  cfg_mtu,
  input  logic [12:0]  cfg_frag_unit,

  input  logic         ds_in_valid,
  output logic         ds_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] ds_in_data,        // sideband and payload bits ignored
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         hold_push,
  output ds_entry_t    hold_entry,
  input  logic         hold_full,

  output logic         count_start,
  output logic [12:0]  count_remainder,
  output logic [1:0]   count_quotient,
  output logic         count_inexact,
  input  logic         count_free,
  input  logic         count_free_next
);

  // BYTE-WISE ONE'S-COMPLEMENT ADDITION
  // byte_sums adds the two words of a carry-save pair byte by byte and returns {high all ones,
  // low all ones, high byte sum, low byte sum}. A byte sum is all ones exactly when the bytes
  // are complements, so those flags need no carry. join_bytes turns the result into the
  // one's-complement sum of the pair exactly as ones_add does. The carry out of the low byte
  // and the end-around carry never both step the high byte, because a low byte sum with a carry
  // is at most 0x1FE.
  function automatic logic [19:0] byte_sums(input logic [31:0] terms);
    logic [8:0] low;
    logic [8:0] high;
    low  = {1'b0, terms[23:16]} + {1'b0, terms[7:0]};
    high = {1'b0, terms[31:24]} + {1'b0, terms[15:8]};
    return {(terms[31:24] ^ terms[15:8]) == 8'hff, (terms[23:16] ^ terms[7:0]) == 8'hff, high, low};
  endfunction

  function automatic logic [15:0] join_bytes(input logic [19:0] sums);
    logic [8:0] low;
    logic [8:0] high;
    logic       carry_out;
    logic       low_wrap;
    low       = sums[8:0];
    high      = sums[17:9];
    carry_out = high[8] | (sums[19] & low[8]);
    low_wrap  = carry_out & sums[18];
    return {high[7:0] + {7'd0, low[8] | low_wrap}, low[7:0] + {7'd0, carry_out}};
  endfunction

  // INPUT REGISTER
  // Only the id, the IPv4 header and the ports are kept. The sideband and payload bits of the
  // word are ignored.
  logic         word_valid;
  logic         word_second;     // second cycle of the checks
  logic [15:0]  id;
  logic [159:0] header;
  logic [15:0]  source_port;
  logic [15:0]  destination_port;
  logic         word_load;
  logic         word_clk;

  assign word_load = ds_in_valid & ds_in_ready;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    id               <= ds_in_data[511:496];
    header           <= ds_in_data[351:192];
    source_port      <= ds_in_data[191:176];
    destination_port <= ds_in_data[175:160];
  end

  // FIRST CYCLE: PUBLIC ADDRESS COMPARES
  // The port is in range of a base when its top six bits equal those of the base and its low ten
  // bits are not below the base's, or when its top bits are one more and its low bits are below.
  // The low bits are compared in two halves of five here, and the hit is formed in the second
  // cycle, so that no carry runs wider than five bits before the check register.
  typedef struct packed {
    logic       address_same;
    logic       high_same;     // port bits 15:10
    logic       high_next;
    logic       upper_same;    // port bits 9:5
    logic       upper_below;
    logic       lower_below;   // port bits 4:0
    logic [9:0] slot;
  } compare_t;

  compare_t address_compare [8];

  for (genvar a = 0; a < 8; a++) begin : g_public
    logic [15:0] base;

    assign base                            = cfg_pub_base[16*a +: 16];
    assign address_compare[a].address_same = header[31:0] == cfg_pub_ip[32*a +: 32];
    assign address_compare[a].high_same    = destination_port[15:10] == base[15:10];
    assign address_compare[a].high_next    = {1'b0, destination_port[15:10]} == {1'b0, base[15:10]} + 7'd1;
    assign address_compare[a].upper_same   = destination_port[9:5] == base[9:5];
    assign address_compare[a].upper_below  = destination_port[9:5] < base[9:5];
    assign address_compare[a].lower_below  = destination_port[4:0] < base[4:0];
    assign address_compare[a].slot         = destination_port[9:0] - base[9:0];
  end

  // FIRST CYCLE: FRAGMENT SIZE AND FIRST QUOTIENT BIT
  // A fragment carries unit x 8 bytes. The fragment count is ceil(length / (8 x unit)), found
  // from (length / 8) / unit by restoring division, one quotient bit a cycle. Bits 5 and 4
  // are found here, bits 3 to 0 in the divider bank after the push.
  logic [15:0] total_length;
  logic        need_frag;
  logic [13:0] first_step;

  assign total_length = header[143:128];
  assign need_frag    = ({1'b0, total_length} + 17'd40) > {1'b0, cfg_mtu};
  assign first_step   = divide_step(total_length[15:3], {1'b0, cfg_frag_unit, 5'd0});

  // FIRST CYCLE: SUM TERMS
  // The terms of the rewrite that come from the header alone are reduced to two here: the old
  // checksum, the old destination address and port, which the binding replaces, and 0xFEFF for
  // the TTL decrement. The two are then added byte by byte, and the bytes are joined with the
  // end-around carry in the second cycle, so that no carry chain spans the whole word in a cycle.
  logic [31:0] ip_first;
  logic [31:0] ip_terms;
  logic [31:0] l4_terms;
  logic [19:0] ip_bytes;
  logic [19:0] l4_bytes;

  assign ip_first = ones_csa(~header[79:64], ~header[31:16], ~header[15:0]);
  assign ip_terms = ones_csa(ip_first[31:16], ip_first[15:0], 16'hfeff);
  assign l4_terms = ones_csa(~header[31:16], ~header[15:0], ~destination_port);
  assign ip_bytes = byte_sums(ip_terms);
  assign l4_bytes = byte_sums(l4_terms);

  // CHECK REGISTER
  // Loaded every cycle from the stable input register, so it holds the first-cycle results in
  // the second cycle, taken from one snapshot of the configuration.
  compare_t    check_compare [8];
  logic        check_need;
  logic [12:0] check_unit;
  logic [13:0] check_step;
  logic [19:0] check_ip_bytes;
  logic [19:0] check_l4_bytes;

  always_ff @(posedge clk) begin
    check_compare  <= address_compare;
    check_need     <= need_frag;
    check_unit     <= cfg_frag_unit;
    check_step     <= first_step;
    check_ip_bytes <= ip_bytes;
    check_l4_bytes <= l4_bytes;
  end

  // SECOND CYCLE: LOWEST MATCHING ADDRESS
  logic [7:0] check_hit;
  logic       check_match;
  logic [2:0] check_addr;
  logic [9:0] check_slot;

  for (genvar a = 0; a < 8; a++) begin : g_hit
    logic low_below;

    assign low_below    = check_compare[a].upper_below
                          | (check_compare[a].upper_same & check_compare[a].lower_below);
    assign check_hit[a] = check_compare[a].address_same
                          & ((check_compare[a].high_same & ~low_below) | (check_compare[a].high_next & low_below));
  end

  assign check_match = |check_hit;

  always_comb begin
    check_addr = 3'd0;
    check_slot = check_compare[0].slot;
    for (int a = 7; a >= 0; a--) begin
      if (check_hit[a]) begin
        check_addr = 3'(a);
        check_slot = check_compare[a].slot;
      end
    end
  end

  // SECOND CYCLE: SECOND QUOTIENT BIT
  logic [13:0] second_step;

  assign second_step = divide_step(check_step[12:0], {2'd0, check_unit, 4'd0});

  // SECOND CYCLE: REASON
  logic [3:0] reason;

  always_comb begin
    if (header[159:156] != 4'd4 || header[155:152] != 4'd5) begin
      reason = 4'd2;
    end else if (header[87:80] != 8'd6 && header[87:80] != 8'd17) begin
      reason = 4'd3;
    end else if (header[109] || header[108:96] != 13'd0) begin
      reason = 4'd4;
    end else if (header[95:88] < 8'd2) begin
      reason = 4'd6;
    end else if (!check_match) begin
      reason = 4'd9;
    end else begin
      reason = 4'd0;
    end
  end

  // PUSH
  // A header that will be fragmented needs a divider for its count. Headers with a punt
  // reason or DF set never use the count.
  logic needs_count;

  assign needs_count = check_need & ~header[110] & (reason == 4'd0);
  assign hold_push   = word_valid & word_second & ~hold_full & (~needs_count | count_free);
  assign count_start = hold_push & needs_count;

  assign hold_entry.id               = id;
  assign hold_entry.header           = header;
  assign hold_entry.source_port      = source_port;
  assign hold_entry.destination_port = destination_port;
  assign hold_entry.ip_sum           = join_bytes(check_ip_bytes);
  assign hold_entry.l4_sum           = join_bytes(check_l4_bytes);
  assign hold_entry.reason           = reason;
  assign hold_entry.addr             = check_addr;
  assign hold_entry.slot             = check_slot;
  assign hold_entry.need_frag        = check_need;
  assign hold_entry.frag_unit        = check_unit;

  assign count_remainder = second_step[12:0];
  assign count_quotient  = {check_step[13], second_step[13]};
  assign count_inexact   = (total_length[2:0] != 3'd0);

  // INPUT PACING
  // Ready is registered one cycle ahead. It opens for the edge at which a word in its second
  // cycle leaves. The FIFO is not full then if it is not full now, because only this unit
  // pushes and no push happens in a first cycle, and count_free_next promises a divider.
  logic       ready;
  logic [2:0] since_ready;
  logic [2:0] since_ready_next;
  logic       slot_open;
  logic       word_valid_next;
  logic       word_second_next;

  assign word_valid_next  = word_load | (word_valid & ~hold_push);
  assign word_second_next = word_valid & ~word_load & (~word_second | ~hold_push);

  always_comb begin
    if (ready) begin
      since_ready_next = 3'd1;
    end else if (since_ready == 3'd4) begin
      since_ready_next = 3'd4;
    end else begin
      since_ready_next = since_ready + 3'd1;
    end
  end

  assign slot_open = cfg_pace_half ? (since_ready_next == 3'd4) : (since_ready_next >= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      word_valid  <= 1'b0;
      word_second <= 1'b0;
      ready       <= 1'b0;
      since_ready <= 3'd4;
    end else begin
      word_valid  <= word_valid_next;
      word_second <= word_second_next;
      ready       <= init_done & slot_open
                     & (~word_valid_next | (word_second_next & ~hold_full & count_free_next));
      since_ready <= since_ready_next;
    end
  end

  assign ds_in_ready = ready & rst_sync_n;

endmodule
