// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic stable;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      stable <= 1'b1;
    end else begin
      meta <= 1'b0;
      stable <= meta;
    end
  end

  // Bypass the flops in test mode so that the tester drives the reset
  // directly and the synchronizer adds no cycles to scan patterns.
  assign rst = test_mode ? !rst_n : stable;

endmodule
