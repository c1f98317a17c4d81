// Error capture register and error count of one line
module top_error_capture (
  input  logic        clk_q,
  input  logic        reset_q,
  input  logic        line_valid,
  input  logic [15:0] line_data,
  output logic        capture_write,
  output logic [5:0]  capture_row,
  output logic [1:0]  capture_slot,
  output logic [15:0] capture_error,
  output logic [15:0] error_count
);

  // capture register, at the same edge as the output port register
  always_ff @(posedge clk_q) begin
    if (reset_q) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= line_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    capture_error <= line_data;
  end

  // Error p is written at row p[7:2], slot p[1:0], at the edge where the count
  // moves on to p+1.
  always_ff @(posedge clk_q) begin
    if (reset_q) begin
      error_count <= '0;
    end else if (capture_write) begin
      error_count <= error_count + 16'd1;
    end
  end

  assign capture_row = error_count[7:2];
  assign capture_slot = error_count[1:0];

  // Errors must reach the RAM within the specification's limit of 5 clk_q
  // cycles after the partition's output register takes them. The age counts
  // clk_q edges since the oldest unwritten error left the partition, for the
  // check alone. A valid seen here left one edge earlier.
  logic       error_pending;
  logic [2:0] error_age;

  always_ff @(posedge clk_q) begin
    if (reset_q) begin
      error_pending <= 1'b0;
    end else if (line_valid) begin
      error_pending <= 1'b1;
    end else if (capture_write) begin
      error_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (line_valid) begin
      error_age <= 3'd2;
    end else if (error_age != 3'd7) begin
      error_age <= error_age + 3'd1;
    end
  end

  // The checks start at the first reset, since the state before it is
  // arbitrary. The flag is for the checks only and has an initial value so
  // that a simulation from random register contents starts it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_q) begin
    if (reset_q) begin
      reset_seen <= 1'b1;
    end
  end

  error_capture_latency : assert property (
    @(posedge clk_q) disable iff (reset_q || !reset_seen)
    !error_pending || error_age < 3'd5 || capture_write
  );

endmodule
