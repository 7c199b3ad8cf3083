  // OUTPUT TRACE
  // Every output, every cycle, for comparison with the reference run.
  int    trace;
  int    cycle = 0;
  string phase = "power_on";

  initial begin
    trace = $fopen("outputs.txt", "w");
    $fdisplay(trace, "cycle phase us_in_ready ds_in_ready us_out_valid us_out_data ds_out_valid ds_out_data frag_valid frag_data thru_out_valid thru_out_data punt_valid punt_data punt_last scan_out");
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    $fdisplay(trace, "%0d %s %b %b %b %b %b %b %b %b %b %b %b %b %b %b", cycle, phase, us_in_ready, ds_in_ready,
              us_out_valid, us_out_data, ds_out_valid, ds_out_data, frag_valid, frag_data, thru_out_valid,
              thru_out_data, punt_valid, punt_data, punt_last, scan_out);
  end
