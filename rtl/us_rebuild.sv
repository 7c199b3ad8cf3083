// Upstream rewrite to the public address and port, with the reason 7 punt.
module us_rebuild
  import header_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [255:0] cfg_pub_ip,

  input  logic         hold_push,
  input  us_entry_t    hold_entry,
  output logic         hold_full,
  output logic         hold_empty,

  input  logic         us_res_valid,
  output logic         us_res_ready,
  input  logic         us_res_ok,
  input  logic [15:0]  us_res_pub_port,

  output logic         us_out_valid,
  input  logic         us_out_ready,
  output logic [223:0] us_out_data,

  output logic         late_valid,
  output logic [15:0]  late_id,
  input  logic         late_start,

  output logic         us_sent,
  output logic         us_idle
);

  // HOLD FIFO
  us_held_t  head;
  logic      pop;

  us_hold #(
    .DEPTH (DEPTH)
  ) u_hold (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .push       (hold_push),
    .push_entry (hold_entry),
    .pop        (pop),
    .head       (head),
    .full       (hold_full),
    .empty      (hold_empty)
  );

  // RESULT SKID
  // A result is taken whenever the skid is empty, so that us_res_ready is a flop and never
  // waits for us_out_ready. It goes straight to the output register when that register is
  // free, and otherwise waits here. A refused lookup always waits here for its punt.
  logic        skid_valid;
  logic        skid_ok;
  logic [15:0] skid_port;
  logic        result_valid;
  logic        result_ok;
  logic [15:0] result_port;

  assign us_res_ready = ~skid_valid;
  assign result_valid = skid_valid | us_res_valid;
  assign result_ok    = skid_valid ? skid_ok : us_res_ok;
  assign result_port  = skid_valid ? skid_port : us_res_pub_port;

  // OUTCOME
  // A refused header leaves the hold one cycle after its punt has started, and is not offered
  // again in that cycle. The punt arbitration then reaches no register here.
  logic out_free;
  logic out_load;
  logic late_pop;

  assign out_load   = result_valid & result_ok & out_free;
  assign late_valid = skid_valid & ~skid_ok & ~late_pop;
  assign late_id    = head.fields.id;
  assign pop        = out_load | late_pop;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      late_pop <= 1'b0;
    end else begin
      late_pop <= late_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~pop;
    end else begin
      skid_valid <= us_res_valid & ~out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_ok   <= us_res_ok;
      skid_port <= us_res_pub_port;
    end
  end

  // REWRITE
  logic [31:0] public_ip;
  logic [15:0] l4_delta;

  assign public_ip = cfg_pub_ip[{head.fields.pub_index, 5'd0} +: 32];
  assign l4_delta  = ones_add(head.l4_partial, result_port);

  // OUTPUT REGISTER AND SKID
  // The outcome sees only whether the skid is empty, which is a flop, so us_out_ready steers
  // nothing but these two registers. Version and IHL, MF and the fragment offset are constants
  // after the checks, and the protocol is kept as its UDP bit.
  typedef struct packed {
    logic [15:0] id;
    logic [7:0]  tos;
    logic [15:0] total_length;
    logic [15:0] ident;
    logic [1:0]  flags;
    logic [7:0]  ttl;
    logic        udp;
    logic [15:0] checksum;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [15:0] l4_delta;
  } out_word_t;

  out_word_t word;
  out_word_t skid_word;
  out_word_t out_word;
  logic      out_skid_valid;
  logic      port_free;
  logic      port_load;
  logic      out_skid_clk;
  logic      out_clk;

  assign word.id               = head.fields.id;
  assign word.tos              = head.fields.tos;
  assign word.total_length     = head.fields.total_length;
  assign word.ident            = head.fields.ident;
  assign word.flags            = {head.fields.flag_reserved, head.fields.flag_df};
  assign word.ttl              = head.fields.ttl;
  assign word.udp              = head.fields.udp;
  assign word.checksum         = head.checksum;
  assign word.source           = public_ip;
  assign word.destination      = head.fields.destination;
  assign word.source_port      = result_port;
  assign word.destination_port = head.fields.destination_port;
  assign word.l4_delta         = l4_delta;

  assign out_free  = ~out_skid_valid;
  assign port_free = ~us_out_valid | us_out_ready;
  assign port_load = port_free & (out_skid_valid | out_load);

  clock_gate u_out_skid_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_skid_clk)
  );

  always_ff @(posedge out_skid_clk) begin
    skid_word <= word;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= out_skid_valid ? skid_word : word;
  end

  assign us_out_data = {8'h45, out_word.tos, out_word.total_length, out_word.ident, out_word.flags, 14'd0,
                        out_word.ttl, 3'd0, out_word.udp, 1'b0, ~out_word.udp, ~out_word.udp, out_word.udp,
                        out_word.checksum, out_word.source, out_word.destination, out_word.source_port,
                        out_word.destination_port, out_word.l4_delta, out_word.id};

  // The count of sent headers follows the handshake one cycle late, so that us_out_ready
  // reaches only flops at the port. The upstream side is idle only once the count is in.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      us_out_valid   <= 1'b0;
      out_skid_valid <= 1'b0;
      us_sent        <= 1'b0;
    end else begin
      us_out_valid   <= out_skid_valid | out_load | (us_out_valid & ~us_out_ready);
      out_skid_valid <= ~port_free & (out_skid_valid | out_load);
      us_sent        <= us_out_valid & us_out_ready;
    end
  end

  assign us_idle = hold_empty & ~out_skid_valid & ~us_out_valid & ~us_sent;

endmodule
