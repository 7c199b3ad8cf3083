// Age tick divider on ref_clk and the epoch counter on clk.
module age_tick (
  input  logic        clk,
  input  logic        rst_n,           // clk domain, synchronous
  input  logic        ref_rst_clk_n,   // ref_clk reset as seen in the clk domain
  input  logic        ref_clk,
  input  logic        ref_rst_n,       // ref_clk domain, synchronous
  input  logic [23:0] cfg_age_div,
  input  logic        cfg_age_write,
  output logic [7:0]  epoch
);

  // RELOAD REQUEST
  // The setting crosses in a four-phase handshake. held_age_div changes only while both request
  // and acknowledge are low, so it is stable whenever the ref_clk side can take it. A write made
  // while a request is open leaves pending set, and the newest setting goes out after the
  // acknowledgement. rst_n leaves an open request to finish, because dropping it could change
  // held_age_div while the ref_clk side is still taking it.
  logic        request;
  logic        pending;
  logic        wanted;
  logic        launch;
  logic        acknowledge;           // ref_clk domain
  logic        acknowledge_sync;
  logic [23:0] held_age_div;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign wanted = pending || cfg_age_write;
  assign launch = rst_n && ref_rst_clk_n && wanted && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n || !ref_rst_clk_n) begin
      pending <= 1'b1;
    end else begin
      pending <= wanted && !launch;
    end
  end

  always_ff @(posedge clk) begin
    if (!ref_rst_clk_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      held_age_div <= cfg_age_div;
    end
  end

  // REF_CLK DOMAIN
  // Nothing is counted after ref_rst_n until a setting has come through the handshake.
  logic        request_sync;
  logic        load;
  logic        loaded;
  logic [23:0] divider;
  logic [23:0] count;
  logic        terminal;
  logic        toggle;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (ref_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign load = request_sync && !acknowledge;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      acknowledge <= 1'b0;
      loaded      <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      loaded      <= loaded || load;
    end
  end

  // The count runs down from the divider, so a divider of 0 or 1 ticks every cycle.
  always_ff @(posedge ref_clk) begin
    if (ref_rst_n && load) begin
      divider <= held_age_div;
    end
  end

  assign terminal = count[23:1] == 23'd0;

  always_ff @(posedge ref_clk) begin
    if (ref_rst_n && load) begin
      count <= held_age_div;
    end else if (terminal) begin
      count <= divider;
    end else begin
      count <= count - 24'd1;
    end
  end

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      toggle <= 1'b0;
    end else if (terminal && loaded && !load) begin
      toggle <= !toggle;
    end
  end

  // CLK DOMAIN
  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] hold;
  logic       sent;
  logic       armed;

  sync_2ff #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // A reset of either domain can flip the toggle, so changes are ignored during it and 3 cycles after.
  always_ff @(posedge clk) begin
    if (!rst_n || !ref_rst_clk_n) begin
      hold <= 2'd3;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  // After rst_n the epoch waits until the reset setting is acknowledged, so no tick of the old
  // divider is counted. The last toggle before the load is at least one ref_clk cycle older than
  // the acknowledgement and passes an equal synchronizer, so it has been seen before arming.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent  <= 1'b0;
      armed <= 1'b0;
    end else begin
      sent  <= sent || launch;
      armed <= armed || (sent && request && acknowledge_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 8'd0;
    end else if (toggle_sync != toggle_seen && hold == 2'd0 && armed) begin
      epoch <= epoch + 8'd1;
    end
  end

endmodule
