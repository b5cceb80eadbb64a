// Position link receiver: port registers and the staging credit return.
module link_rx (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              scan_en,
  input              ready,
  input              pos_valid,
  input      [127:0] pos_data,
  output             pos_credit,
  input              entry_freed,
  output reg         word_valid,
  output reg [127:0] word_data
);

  localparam [9:0] STAGING_DEPTH = 10'd512;

  wire       gclk;
  reg        credit_out;
  reg        credit_seen;           // the router has seen a credit since reset
  reg  [9:0] credits_owed;

  wire       credit_send = ready & (credits_owed != 10'd0);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pos_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // PORT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pos_valid & credit_seen;
    end
  end

  always @(posedge gclk) begin
    word_data <= pos_data;
  end

  // CREDIT RETURN
  // The counter starts at the staging depth, so the 512 opening credits and
  // those of freed entries leave through the same one-per-cycle pulse. Words
  // are taken from the cycle after the first credit is on the port, because
  // a word sampled in that cycle was sent before the router saw the credit.
  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= STAGING_DEPTH;
      credit_out   <= 1'b0;
      credit_seen  <= 1'b0;
    end else begin
      credits_owed <= credits_owed - {9'd0, credit_send} + {9'd0, entry_freed};
      credit_out   <= credit_send;
      credit_seen  <= credit_seen | credit_out;
    end
  end

  assign pos_credit = credit_out & port_rst_n;

endmodule
