// Reference rows for the LMS engine's MACs.
//
// Each MAC cycle takes five consecutive samples out of two consecutive rows
// of the line's reference capture, held in the window registers, and the
// next cycle starts four samples later. When the window moves on to the next
// row, that row is read three cycles ahead and shifted in behind. One cycle in
// three needs no row, and the last such cycle of a tap group reads the first
// row of the next group into the prefetch register, so at a group start the
// window takes the prefetched row and a newly read one in the same cycle.
module lms_reference_reader (
  input  logic                 clk_h,
  input  logic                 reset,
  input  logic                 prefetch,
  input  logic [1:0]           prefetch_line,
  input  logic [6:0]           prefetch_row,
  input  logic                 cycle_valid,
  input  logic [1:0]           cycle_line,
  input  logic [5:0]           cycle_index,
  input  logic [6:0]           group_row,
  input  logic [2:0]           group_slot,
  input  logic                 last_group,
  output logic [3:0]           read_enable,
  output logic [3:0][6:0]      read_address,
  input  logic [3:0][63:0]     read_data,
  output logic [4:0][9:0]      reference_operand
);

  logic        first;
  logic        advance;
  logic [2:0]  slot;
  logic [2:0]  slot_now;
  logic [6:0]  row;
  logic [6:0]  row_now;
  logic [6:0]  next_group_row;
  logic        window_read;
  logic        group_read;
  logic        window_fill_0;
  logic        window_fill_1;
  logic        window_first_0;
  logic        window_first_1;
  logic [1:0]  window_line_0;
  logic [1:0]  window_line_1;
  logic        prefetch_fill_0;
  logic        prefetch_fill_1;
  logic [1:0]  prefetch_line_0;
  logic [1:0]  prefetch_line_1;
  logic        operand_valid_0;
  logic        operand_valid_1;
  logic        operand_valid_2;
  logic [2:0]  operand_slot_0;
  logic [2:0]  operand_slot_1;
  logic [2:0]  operand_slot_2;
  logic [59:0] window_low;
  logic [59:0] window_high;
  logic [59:0] prefetch_row_data;
  logic [59:0] window_read_data;
  logic [59:0] prefetch_read_data;
  logic [99:0] window;
  logic [5:0][49:0] window_choices;
  logic [49:0] window_samples;

  // position of this cycle's first sample
  // A window that starts at slot s of a row is followed by one that starts
  // four samples later, in the same row while s + 4 < 6 and in the next row
  // otherwise.
  assign first = (cycle_index == 6'd0);
  assign advance = !first && (slot >= 3'd2);
  assign slot_now = first ? group_slot : (advance ? slot - 3'd2 : slot + 3'd4);
  assign row_now = first ? group_row : row + 7'(advance);
  assign next_group_row = (group_slot == 3'd0) ? group_row : group_row + 7'd1;

  always_ff @(posedge clk_h) begin
    if (cycle_valid) begin
      slot <= slot_now;
      row <= row_now;
    end
  end

  // row reads
  // Of any three cycles exactly one needs no new row, so the last three
  // cycles of a group always leave a read for the next group's first row.
  assign window_read = cycle_valid && (first || advance);
  assign group_read = cycle_valid && !window_read && (cycle_index >= 6'd61) && !last_group;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      read_enable <= '0;
      read_address <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        read_enable[line] <= 1'b0;
        if (prefetch && prefetch_line == 2'(line)) begin
          read_enable[line] <= 1'b1;
          read_address[line] <= prefetch_row;
        end else if (window_read && cycle_line == 2'(line)) begin
          read_enable[line] <= 1'b1;
          read_address[line] <= row_now + 7'd1;
        end else if (group_read && cycle_line == 2'(line)) begin
          read_enable[line] <= 1'b1;
          read_address[line] <= next_group_row;
        end
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      window_fill_0 <= 1'b0;
      window_fill_1 <= 1'b0;
      prefetch_fill_0 <= 1'b0;
      prefetch_fill_1 <= 1'b0;
      operand_valid_0 <= 1'b0;
      operand_valid_1 <= 1'b0;
      operand_valid_2 <= 1'b0;
    end else begin
      window_fill_0 <= window_read;
      window_fill_1 <= window_fill_0;
      prefetch_fill_0 <= prefetch || group_read;
      prefetch_fill_1 <= prefetch_fill_0;
      operand_valid_0 <= cycle_valid;
      operand_valid_1 <= operand_valid_0;
      operand_valid_2 <= operand_valid_1;
    end
  end

  always_ff @(posedge clk_h) begin
    window_first_0 <= first;
    window_first_1 <= window_first_0;
    window_line_0 <= cycle_line;
    window_line_1 <= window_line_0;
    prefetch_line_0 <= prefetch ? prefetch_line : cycle_line;
    prefetch_line_1 <= prefetch_line_0;
    operand_slot_0 <= slot_now;
    operand_slot_1 <= operand_slot_0;
    operand_slot_2 <= operand_slot_1;
  end

  // window and prefetch registers
  assign window_read_data = 60'(read_data[window_line_1]);
  assign prefetch_read_data = 60'(read_data[prefetch_line_1]);

  always_ff @(posedge clk_h) begin
    if (window_fill_1) begin
      window_low <= window_first_1 ? prefetch_row_data : window_high;
      window_high <= window_read_data;
    end
    if (prefetch_fill_1) begin
      prefetch_row_data <= prefetch_read_data;
    end
  end

  // operands
  // Five samples from slot s reach at most slot 3 of the second row. MAC j
  // takes the sample j places before the newest of the five.
  assign window = {window_high[39:0], window_low};

  for (genvar slot_start = 0; slot_start < 6; slot_start++) begin : g_window
    assign window_choices[slot_start] = window[10 * slot_start +: 50];
  end

  assign window_samples = window_choices[operand_slot_2];

  always_ff @(posedge clk_h) begin
    if (operand_valid_2) begin
      for (int j = 0; j < 5; j++) begin
        reference_operand[j] <= window_samples[10 * (4 - j) +: 10];
      end
    end
  end

  // The checks start at the first reset, since the state before it is
  // arbitrary. The flag is for the checks only and has an initial value so
  // that a simulation from random register contents starts it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // read checks
  a_one_read_a_line: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
    !prefetch || !((window_read || group_read) && cycle_line == prefetch_line));

  a_prefetch_kept: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
    !prefetch || (!prefetch_fill_0 && !prefetch_fill_1 && !group_read));

endmodule
