// Register stage beside one pair tile for its reset, load, command and register buses.
module tile_port (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              ld_valid,
  input      [127:0] ld_data,
  input              cmd_valid,
  input      [83:0]  cmd_data,
  output reg         cmd_credit,
  input              cfg_valid,
  input              cfg_write,
  input      [3:0]   cfg_addr,
  input      [31:0]  cfg_wdata,
  output reg         cfg_ack,
  output reg [31:0]  cfg_rdata,
  output reg         tile_rst_n,
  output reg         tile_ld_valid,
  output reg [127:0] tile_ld_data,
  output reg         tile_cmd_valid,
  output     [127:0] tile_cmd_data,
  input              tile_cmd_credit,
  output reg         tile_cfg_valid,
  output reg         tile_cfg_write,
  output reg [3:0]   tile_cfg_addr,
  output reg [31:0]  tile_cfg_wdata,
  input              tile_cfg_ack,
  input      [31:0]  tile_cfg_rdata
);

  wire       gclk;
  reg [83:0] cmd_word;              // command bits 127:44, the rest is reserved

  assign tile_cmd_data = {cmd_word, 44'd0};

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ld_valid | cmd_valid | cfg_valid | tile_cfg_ack),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // TILE RESET
  always @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // VALIDS AND RETURNS
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_ld_valid  <= 1'b0;
      tile_cmd_valid <= 1'b0;
      tile_cfg_valid <= 1'b0;
      cmd_credit     <= 1'b0;
      cfg_ack        <= 1'b0;
    end else begin
      tile_ld_valid  <= ld_valid;
      tile_cmd_valid <= cmd_valid;
      tile_cfg_valid <= cfg_valid;
      cmd_credit     <= tile_cmd_credit;
      cfg_ack        <= tile_cfg_ack;
    end
  end

  // DATA
  always @(posedge gclk) begin
    if (ld_valid) begin
      tile_ld_data <= ld_data;
    end
    if (cmd_valid) begin
      cmd_word <= cmd_data;
    end
    if (cfg_valid) begin
      tile_cfg_write <= cfg_write;
      tile_cfg_addr  <= cfg_addr;
      tile_cfg_wdata <= cfg_wdata;
    end
    if (tile_cfg_ack) begin
      cfg_rdata <= tile_cfg_rdata;
    end
  end

endmodule
