// 128 x 64 SRAM with one write and one read port, each on its own clock
module sod_sram_1r1w_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk     (wclk),
    .rclk     (rclk),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in (wmask),
    .wen_in   (wen),
    .ren_in   (ren),
    .rdata_out(rdata)
  );

endmodule
