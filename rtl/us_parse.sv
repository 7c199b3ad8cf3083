// Upstream input register, header checks and the lookup of good headers.
module us_parse
  import header_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         cfg_pace_half,
  input  logic [127:0] cfg_aftr,
  input  logic [255:0] cfg_pub_ip,

  input  logic         us_in_valid,
  output logic         us_in_ready,
  input  logic [511:0] us_in_data,

  output logic         us_lk_valid,
  input  logic         us_lk_ready,
  output logic [183:0] us_lk_key,

  output logic         hold_push,
  output us_entry_t    hold_entry,
  input  logic         hold_full,
  input  logic         hold_empty,

  output logic         cfg_word_valid,
  input  logic         cfg_word_ready,
  output logic [15:0]  cfg_word_id,
  output logic [7:0]   cfg_word_op,
  output logic [15:0]  cfg_word_addr,
  output logic [63:0]  cfg_word_data,

  output logic         early_valid,
  output logic [2:0]   early_reason,
  output logic [511:0] early_word,
  input  logic         early_done
);

  // INPUT CHECKS
  // The checks run on the input bus and are registered with the word, so that the lookup
  // request and the punt request both leave flops. Bit k fails the check of reason k + 1.
  logic [5:0] in_fail;

  assign in_fail[0] = (us_in_data[463:456] != 8'd4) || (us_in_data[319:192] != cfg_aftr);
  assign in_fail[1] = (us_in_data[191:184] != 8'h45);
  assign in_fail[2] = (us_in_data[119:112] != 8'd6) && (us_in_data[119:112] != 8'd17);
  assign in_fail[3] = (us_in_data[141:128] != 14'd0);
  assign in_fail[4] = (us_in_data[479:464] != us_in_data[175:160]);
  assign in_fail[5] = (us_in_data[127:121] == 7'd0);

  // PUBLIC ADDRESS
  // Every flow of a tunnel source uses the public address given by the source folded to
  // 16 bits, bits 2:0. Only the fold is taken on the input bus. The address is selected from
  // its register below, because fold and select together did not fit behind the input delay.
  logic [2:0] in_pub_index;

  always_comb begin
    in_pub_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      in_pub_index = in_pub_index ^ us_in_data[320 + 16*i +: 3];
    end
  end

  // INPUT REGISTER
  logic         word_valid;
  logic [511:0] word;
  logic [2:0]   pub_index;
  logic [5:0]   fail;
  logic         word_load;
  logic         word_leave;
  logic         word_valid_next;
  logic         word_clk;

  assign word_load = us_in_valid & us_in_ready;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word      <= us_in_data;
    pub_index <= in_pub_index;
    fail      <= in_fail;
  end

  // FIELDS
  logic [15:0]  id;
  logic         is_config;
  logic [127:0] tunnel_source;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [159:0] header;           // version, IHL and fragment fields are checked on the input bus
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  source_port;
  logic [7:0]   protocol;

  assign id            = word[511:496];
  assign is_config     = word[495];
  assign tunnel_source = word[447:320];
  assign header        = word[191:32];
  assign source_port   = word[31:16];
  assign protocol      = header[87:80];

  // PUNT REASON
  logic [2:0] reason;

  always_comb begin
    reason = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (fail[k]) begin
        reason = 3'(k + 1);
      end
    end
  end

  // WAITING REQUESTS
  // A good header waits for its lookup, a failed one for its punt. Only a new word sets the
  // flag, and the word leaves when its request is taken. The two kinds are told apart by the
  // registered checks, so that the checks on the input bus reach only flops.
  logic header_wait;
  logic lookup_wait;
  logic punt_wait;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      header_wait <= 1'b0;
    end else begin
      header_wait <= (word_load & ~us_in_data[495]) | (header_wait & ~hold_push & ~early_done);
    end
  end

  assign lookup_wait = header_wait & (fail == 6'd0);
  assign punt_wait   = header_wait & (fail != 6'd0);

  // LOOKUP
  assign us_lk_valid = lookup_wait & ~hold_full;
  assign us_lk_key   = {tunnel_source, header[63:32], source_port, protocol};
  assign hold_push   = us_lk_valid & us_lk_ready;

  // SUMS
  // The address and TTL change the IPv4 checksum completely here. The TTL decrement adds
  // 0xFEFF. The L4 delta gets the public port at the output. Both sums leave in carry-save
  // form and are added up in the hold, with the public address in the last two adder levels.
  logic [31:0] public_ip;
  logic [31:0] ip_first;
  logic [31:0] ip_header;
  logic [31:0] ip_high;
  logic [31:0] ip_terms;
  logic [31:0] l4_header;
  logic [31:0] l4_high;
  logic [31:0] l4_terms;

  assign public_ip = cfg_pub_ip[{pub_index, 5'd0} +: 32];

  assign ip_first  = ones_csa(~header[79:64], ~header[63:48], ~header[47:32]);
  assign ip_header = ones_csa(ip_first[31:16], ip_first[15:0], 16'hfeff);
  assign ip_high   = ones_csa(ip_header[31:16], ip_header[15:0], public_ip[31:16]);
  assign ip_terms  = ones_csa(ip_high[31:16], ip_high[15:0], public_ip[15:0]);

  assign l4_header = ones_csa(~header[63:48], ~header[47:32], ~source_port);
  assign l4_high   = ones_csa(l4_header[31:16], l4_header[15:0], public_ip[31:16]);
  assign l4_terms  = ones_csa(l4_high[31:16], l4_high[15:0], public_ip[15:0]);

  // HOLD ENTRY
  assign hold_entry.fields.id               = id;
  assign hold_entry.fields.tos              = header[151:144];
  assign hold_entry.fields.total_length     = header[143:128];
  assign hold_entry.fields.ident            = header[127:112];
  assign hold_entry.fields.flag_reserved    = header[111];
  assign hold_entry.fields.flag_df          = header[110];
  assign hold_entry.fields.ttl              = header[95:88] - 8'd1;
  assign hold_entry.fields.udp              = protocol[4];
  assign hold_entry.fields.pub_index        = pub_index;
  assign hold_entry.fields.destination      = header[31:0];
  assign hold_entry.fields.destination_port = word[15:0];
  assign hold_entry.checksum_terms          = ip_terms;
  assign hold_entry.l4_terms                = l4_terms;

  // PUNT AT PARSE
  // A punted header waits until every earlier header has its lookup result, so that the
  // upstream punt messages keep header order.
  assign early_valid  = punt_wait & hold_empty;
  assign early_reason = reason;
  assign early_word   = word;

  // CONFIGURATION WORD
  assign cfg_word_valid = word_valid & is_config;
  assign cfg_word_id    = id;
  assign cfg_word_op    = word[479:472];
  assign cfg_word_addr  = word[471:456];
  assign cfg_word_data  = word[455:392];

  // INPUT PACING
  // Ready is registered one cycle ahead. It is high at most one cycle in two (one in four in
  // HALF), and only when the input register is empty for the accepting edge.
  logic       ready;
  logic [2:0] since_ready;
  logic [2:0] since_ready_next;
  logic       slot_open;

  assign word_leave      = hold_push | early_done | cfg_word_ready;
  assign word_valid_next = word_load | (word_valid & ~word_leave);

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
      ready       <= 1'b0;
      since_ready <= 3'd4;
    end else begin
      word_valid  <= word_valid_next;
      ready       <= init_done & slot_open & ~word_valid_next;
      since_ready <= since_ready_next;
    end
  end

  // The reset is asserted asynchronously, so it also closes the port in its first cycle.
  assign us_in_ready = ready & rst_sync_n;

endmodule
