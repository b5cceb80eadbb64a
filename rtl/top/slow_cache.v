// Slow-shell cache: one 256x128 bank per tile, each word {slow force x, y, z, slow density}.
module slow_cache (
  input          clk,
  input  [3:0]   ce,
  input  [3:0]   we,
  input  [31:0]  addr,
  input  [511:0] wdata,
  output [511:0] rdata
);

  ram_256x128 u_cache_ram0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[7:0]),
    .wdata (wdata[127:0]),
    .rdata (rdata[127:0])
  );

  ram_256x128 u_cache_ram1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[15:8]),
    .wdata (wdata[255:128]),
    .rdata (rdata[255:128])
  );

  ram_256x128 u_cache_ram2 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[23:16]),
    .wdata (wdata[383:256]),
    .rdata (rdata[383:256])
  );

  ram_256x128 u_cache_ram3 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[31:24]),
    .wdata (wdata[511:384]),
    .rdata (rdata[511:384])
  );

endmodule
