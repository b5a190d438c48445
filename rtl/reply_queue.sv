// Reply queue
module reply_queue
  import fgu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                result_valid,
  input  logic [RESULT_W-1:0] result_data,
  output logic                result_pop,

  output logic                cfg_valid,
  output logic                cfg_clear,
  output logic [7:0]          cfg_client,
  input  logic                cfg_done,
  input  logic [31:0]         cfg_rdata,

  output logic                reply_valid,
  output logic [63:0]         reply_data,
  input  logic                reply_take
);

  logic [REPLY_DEPTH-1:0][63:0] store;
  logic [2:0]                   write_index;
  logic [2:0]                   read_index;
  logic [3:0]                   count;
  logic [1:0]                   action;
  logic                         room;
  logic                         table_access;
  logic                         push;
  logic [63:0]                  reply_next;

  assign action = result_data[65:64];
  assign room = count != 4'(REPLY_DEPTH);
  assign table_access = action == ACT_CLEAR_CLIENT || action == ACT_READ_CLIENT;

  // finish client-table actions before the reply is queued
  assign cfg_valid = result_valid & room & table_access;
  assign cfg_clear = action == ACT_CLEAR_CLIENT;
  assign cfg_client = result_data[73:66];

  assign push = result_valid & room & (~table_access | cfg_done);
  assign result_pop = push;

  // put the count word into the data field of a read
  assign reply_next = (action == ACT_READ_CLIENT) ? {result_data[63:32], cfg_rdata} : result_data[63:0];

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + {2'b00, push};
      read_index <= read_index + {2'b00, reply_take};
      count <= count + {3'b000, push} - {3'b000, reply_take};
    end
  end

  // storage and head
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= reply_next;
    end
  end

  assign reply_valid = count != 4'd0;
  assign reply_data = store[read_index];

endmodule
