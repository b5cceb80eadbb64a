// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // Scan controls the reset directly in test mode. The selection is built from kit cells so that
  // synthesis cannot merge it into other logic: with test_mode at 0 the AND-OR gate blocks the raw
  // reset, which a crossing or DFT check can see from the cell alone.
  wire functional;

  (* keep *)
  INVx2_ASAP7_75t_L u_bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  (* keep *)
  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
