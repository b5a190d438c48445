// Asynchronous FIFO
module async_fifo #(
  parameter int WIDTH = 144
) (
  input  logic             clk_write,
  input  logic             rst_write,
  input  logic             write_hold,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_free,
  output logic             write_ready,

  input  logic             clk_read,
  input  logic             rst_read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  localparam logic [2:0] DEPTH = 3'd4;

  logic [WIDTH-1:0] storage [4];

  // write side
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_gray;
  logic [2:0] read_gray_seen;
  logic [2:0] used_next;
  logic [2:0] free_next;
  logic       write_accept;

  // read side
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_gray;
  logic [2:0] write_gray_seen;
  logic       head_load;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // take a push only while room was reported
  assign write_accept = write_valid & write_ready & ~write_hold & ~rst_write;
  assign write_pointer_next = write_pointer + {2'b00, write_accept};

  // read pointer in the write clock
  sync_2ff #(
    .WIDTH (3)
  ) u_sync_read (
    .clk (clk_write),
    .rst (rst_write),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Clamp the count at zero free. The read pointer jumps back when the read
  // side is reset, and its copy here can show any value until this side follows.
  assign used_next = write_pointer_next - from_gray(read_gray_seen);
  assign free_next = (used_next > DEPTH) ? 3'd0 : DEPTH - used_next;

  // write pointer
  always_ff @(posedge clk_write) begin
    if (rst_write) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // room after this cycle's push
  always_ff @(posedge clk_write) begin
    if (rst_write || write_hold) begin
      write_free <= '0;
      write_ready <= 1'b0;
    end else begin
      write_free <= free_next;
      write_ready <= free_next != 3'd0;
    end
  end

  // storage
  always_ff @(posedge clk_write) begin
    if (write_accept) begin
      storage[write_pointer[1:0]] <= write_data;
    end
  end

  // write pointer in the read clock
  sync_2ff #(
    .WIDTH (3)
  ) u_sync_write (
    .clk (clk_read),
    .rst (rst_read),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // refill the head when it is empty or popped
  assign head_load = (read_gray != write_gray_seen) & (~head_valid | head_pop);
  assign read_pointer_next = read_pointer + {2'b00, head_load};

  // read pointer and head flag
  always_ff @(posedge clk_read) begin
    if (rst_read) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      head_valid <= head_load | (head_valid & ~head_pop);
    end
  end

  // The head register loads only from an entry that the synchronised write
  // pointer has already passed, so the storage mux never feeds it while that
  // entry is being written in the other clock.
  always_ff @(posedge clk_read) begin
    if (head_load) begin
      head_data <= storage[read_pointer[1:0]];
    end
  end

endmodule
