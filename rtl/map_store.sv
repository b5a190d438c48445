// Connection map copies
module map_store
  import fgu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     rd_valid,
  input  logic                     rd_copy,
  input  logic [10:0]              rd_addr,
  output logic [2*MAP_ENTRY_W-1:0] rd_data,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic                     cfg_standby,
  input  logic [10:0]              cfg_addr,
  input  logic [2*MAP_ENTRY_W-1:0] cfg_wdata,
  output logic                     cfg_grant,
  output logic [2*MAP_ENTRY_W-1:0] cfg_rdata,

  input  logic                     swap_done,
  output logic                     active
);

  localparam int DATA_W = 2 * MAP_ENTRY_W;

  logic             cfg_copy;
  logic             rd_copy_last;
  logic             cfg_copy_last;
  logic [1:0]       reader_hit;
  logic [1:0]       cfg_hit;
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][10:0] ram_addr;
  logic [38:0]      ram_wdata;
  logic [1:0][38:0] ram_rdata;

  // give the reader priority
  // A configuration access waits only while the reader uses the same copy.
  always_comb begin
    cfg_copy = active ^ cfg_standby;
    cfg_grant = cfg_valid && !(rd_valid && rd_copy == cfg_copy);
    ram_wdata = {(39 - DATA_W)'(0), cfg_wdata};
    for (int c = 0; c < 2; c++) begin
      reader_hit[c] = rd_valid && rd_copy == 1'(c);
      cfg_hit[c] = cfg_grant && cfg_copy == 1'(c);
      ram_ce[c] = reader_hit[c] || cfg_hit[c];
      ram_we[c] = cfg_hit[c] && cfg_write;
      ram_addr[c] = reader_hit[c] ? rd_addr : cfg_addr;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_copy
    sram_2048x39 u_ram (
      .clk   (clk),
      .ce    (ram_ce[c]),
      .we    (ram_we[c]),
      .addr  (ram_addr[c]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[c])
    );
  end

  // return read data from the copy that was read
  always_ff @(posedge clk) begin
    rd_copy_last <= rd_copy;
    cfg_copy_last <= cfg_copy;
  end

  assign rd_data = rd_copy_last ? ram_rdata[1][DATA_W-1:0] : ram_rdata[0][DATA_W-1:0];
  assign cfg_rdata = cfg_copy_last ? ram_rdata[1][DATA_W-1:0] : ram_rdata[0][DATA_W-1:0];

  // switch copies
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (swap_done) begin
      active <= ~active;
    end
  end

endmodule
