// Punt stream: configuration replies and punted headers as messages of 128-bit beats.
module punt_mux (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         reply_valid,
  output logic         reply_start,
  input  logic         reply_refused,
  input  logic [15:0]  reply_id,
  input  logic [15:0]  reply_addr,
  input  logic [63:0]  reply_data,

  input  logic         us_early_valid,
  input  logic [2:0]   us_early_reason,
  input  logic [511:0] us_early_word,
  output logic         us_early_done,

  input  logic         us_late_valid,
  input  logic [15:0]  us_late_id,
  output logic         us_late_start,

  input  logic         ds_punt_valid,
  input  logic [3:0]   ds_punt_reason,
  input  logic [511:0] ds_punt_word,
  output logic         ds_punt_start,
  output logic         ds_punt_done,

  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [127:0] punt_data,
  output logic         punt_last,

  output logic         us_punt_idle,
  output logic         punt_sent
);

  localparam logic [1:0] SOURCE_REPLY = 2'd0;
  localparam logic [1:0] SOURCE_US    = 2'd1;
  localparam logic [1:0] SOURCE_DS    = 2'd2;

  // STATE
  logic        busy;            // header message between descriptor and last beat
  logic [1:0]  source;
  logic [1:0]  beat;
  logic [23:0] sequence_number;
  logic        started;         // a message started at the last edge
  logic [1:0]  last_source;
  logic        skid_valid;
  logic        done;

  // ARBITRATION
  // Round robin over the three sources. Beats go on whenever the output skid is empty, which is
  // a flop, so no source handshake depends on punt_ready. Starts are at least two cycles apart,
  // so the sequence number can count the start a cycle late.
  logic       us_valid;
  logic       start;
  logic [1:0] pick;

  assign us_valid = us_early_valid | us_late_valid;
  assign start    = ~busy & ~skid_valid & ~done & ~started & (reply_valid | us_valid | ds_punt_valid);

  always_comb begin
    case (last_source)
      SOURCE_REPLY: pick = us_valid ? SOURCE_US : (ds_punt_valid ? SOURCE_DS : SOURCE_REPLY);
      SOURCE_US:    pick = ds_punt_valid ? SOURCE_DS : (reply_valid ? SOURCE_REPLY : SOURCE_US);
      default:      pick = reply_valid ? SOURCE_REPLY : (us_valid ? SOURCE_US : SOURCE_DS);
    endcase
  end

  // A configuration reply and an upstream punt after the lookup (reason 7) are sent as the
  // descriptor beat alone.
  logic single;

  assign single        = (pick == SOURCE_REPLY) | ((pick == SOURCE_US) & ~us_early_valid);
  assign reply_start   = start & (pick == SOURCE_REPLY);
  assign us_late_start = start & (pick == SOURCE_US) & ~us_early_valid;
  assign ds_punt_start = start & (pick == SOURCE_DS);

  // DESCRIPTOR
  logic [5:0]   descriptor_reason;
  logic [15:0]  descriptor_id;
  logic [127:0] descriptor;

  always_comb begin
    case (pick)
      SOURCE_REPLY: begin
        descriptor_reason = {5'd0, reply_refused};
        descriptor_id     = reply_id;
      end
      SOURCE_US: begin
        descriptor_reason = {3'd0, us_early_valid ? us_early_reason : 3'd7};
        descriptor_id     = us_early_valid ? us_early_word[511:496] : us_late_id;
      end
      default: begin
        descriptor_reason = {2'd0, ds_punt_reason};
        descriptor_id     = ds_punt_word[511:496];
      end
    endcase
  end

  assign descriptor = (pick == SOURCE_REPLY)
                      ? {pick, descriptor_reason, descriptor_id, reply_addr, reply_data, sequence_number}
                      : {pick, descriptor_reason, descriptor_id, 80'd0, sequence_number};

  // WORD BEATS
  logic         beat_load;
  logic         message_done;
  logic [511:0] word;
  logic [127:0] word_beat;

  assign beat_load    = busy & ~skid_valid;
  assign message_done = beat_load & (beat == 2'd3);

  assign word = (source == SOURCE_US) ? us_early_word : ds_punt_word;

  always_comb begin
    case (beat)
      2'd0:    word_beat = word[511:384];
      2'd1:    word_beat = word[383:256];
      2'd2:    word_beat = word[255:128];
      default: word_beat = word[127:0];
    endcase
  end

  // Done is reported one cycle after the last beat is loaded, and no message starts in that
  // cycle, while a source still offers the word it has just sent.
  logic [1:0] done_source;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done <= 1'b0;
    end else begin
      done <= message_done;
    end
  end

  always_ff @(posedge clk) begin
    done_source <= source;
  end

  assign us_early_done = done & (done_source == SOURCE_US);
  assign ds_punt_done  = done & (done_source == SOURCE_DS);
  assign punt_sent     = done | us_late_start;

  // OUTPUT REGISTER AND SKID
  // A beat goes straight to the output register when that is free, and otherwise waits in the
  // skid, so punt_ready steers only these registers. A start can only happen outside a message,
  // so the word is chosen by busy. Both gates open on registers and the port's ready alone, on a
  // superset of their loads: the skid whenever it is empty, the output register whenever its
  // word has gone. A word taken without a load is never marked valid.
  logic         out_load;
  logic [129:0] word_next;      // {upstream, last, data}
  logic [129:0] skid_word;
  logic         port_free;
  logic         port_upstream;  // the beat in the output register is upstream
  logic         skid_clk;
  logic         out_clk;

  assign out_load  = start | beat_load;
  assign word_next = busy ? {source == SOURCE_US, beat == 2'd3, word_beat}
                          : {pick == SOURCE_US, single, descriptor};
  assign port_free = ~punt_valid | punt_ready;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= word_next;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (port_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {port_upstream, punt_last, punt_data} <= skid_valid ? skid_word : word_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      punt_valid      <= 1'b0;
      skid_valid      <= 1'b0;
      busy            <= 1'b0;
      source          <= SOURCE_REPLY;
      beat            <= 2'd0;
      started         <= 1'b0;
      sequence_number <= 24'd0;
      last_source     <= SOURCE_REPLY;
    end else begin
      punt_valid <= skid_valid | out_load | (punt_valid & ~punt_ready);
      skid_valid <= ~port_free & (skid_valid | out_load);
      started    <= start;
      if (started) begin
        sequence_number <= sequence_number + 24'd1;
      end
      if (start) begin
        busy        <= ~single;
        source      <= pick;
        beat        <= 2'd0;
        last_source <= pick;
      end else if (beat_load) begin
        busy <= (beat != 2'd3);
        beat <= beat + 2'd1;
      end
    end
  end

  assign us_punt_idle = ~(busy & (source == SOURCE_US)) & ~(skid_valid & skid_word[129])
                        & ~(punt_valid & port_upstream) & ~(done & (done_source == SOURCE_US));

endmodule
