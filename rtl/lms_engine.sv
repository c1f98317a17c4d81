// Block-LMS engine shared by the four lines.
//
// Whenever the previous update has had its 64 x MACS_PER_LINE cycles, the
// scheduler starts the next eligible line in round-robin order and takes a
// snapshot of its counts. The five MACs then correlate the line's 64 newest
// errors with the captured reference, one tap group of five at a time and the
// oldest group first, and the master port adds each group's scaled gradients
// to the masters and sends the new words. Every step sits at a fixed cycle
// after the start, so the last word always leaves 64 x MACS_PER_LINE + 16
// cycles after it.
module lms_engine
  import gomphrena_pkg::*;
(
  input  logic              clk_h,
  input  logic              reset,
  input  logic [3:0]        adapt_enable,
  input  logic [4:0]        step_shift,
  input  logic [3:0][15:0]  error_count,
  input  logic [3:0][17:0]  sample_count,
  input  logic [3:0][9:0]   reference_position,
  output logic [3:0]        error_read_enable,
  output logic [3:0][5:0]   error_read_address,
  input  logic [3:0][63:0]  error_read_data,
  output logic [3:0]        reference_read_enable,
  output logic [3:0][6:0]   reference_read_address,
  input  logic [3:0][63:0]  reference_read_data,
  output logic [3:0]        master_enable,
  output logic [3:0]        master_write,
  output logic [3:0][5:0]   master_address,
  output logic [3:0][27:0]  master_write_data,
  input  logic [3:0][27:0]  master_read_data,
  output logic [3:0]        coef_valid,
  output logic [3:0][5:0]   coef_addr,
  output logic [3:0][11:0]  coef_data,
  output logic [3:0]        coef_last,
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [1:0]        access_line,
  input  logic [5:0]        access_row,
  input  logic [23:0]       access_write_data,
  output logic              access_done,
  output logic [23:0]       access_read_data,
  output logic [3:0][15:0]  update_count,
  output logic [3:0]        window_valid,
  output logic [3:0]        busy
);

  localparam int UPDATE_CYCLES = 64 * MACS_PER_LINE;
  localparam int LAST_WORD_CYCLES = UPDATE_CYCLES + 16;

  // error_count at which E >= 63 + ceil((TAPS + 11) / 4)
  localparam int WINDOW_ERRORS = 64 + (TAPS + 14) / 4;

  // 4E minus the first sample of the oldest group
  localparam int FIRST_SAMPLE_LAG = 268 + 5 * (MACS_PER_LINE - 1);

  localparam int CAPTURE_SAMPLES = 768;

  logic [3:0][15:0]  error_margin;
  logic [3:0]        window_ready;
  logic [3:0]        eligible;
  logic [3:0][15:0]  next_ok_count;
  logic [1:0]        last_line;
  logic [9:0]        interval;
  logic              clearing;
  logic              engine_free;
  logic              start;
  logic [1:0]        start_line;
  logic [1:0]        candidate;
  logic [2:0]        start_pipe;
  logic              word_done;
  logic [1:0]        word_line;
  logic [9:0]        next_block;
  logic [15:0]       next_ok_count_value;

  logic [9:0]        start_errors;
  logic [11:0]       start_samples;
  logic [63:0]       error_row;
  logic [1:0]        update_line;
  logic [9:0]        update_errors;
  logic [11:0]       update_samples;
  logic [9:0]        update_position;
  logic              update_adapt;
  logic [4:0]        update_shift;
  logic [11:0]       sample_lag;
  logic [12:0]       first_position_raw;
  logic [9:0]        first_position;
  logic [6:0]        first_row;
  logic [2:0]        first_slot;
  logic [6:0]        update_row;
  logic [2:0]        update_slot;

  logic              issue_active;
  logic [1:0]        issue_line;
  logic [5:0]        issue_cycle;
  logic [5:0]        issue_base;
  logic [7:0]        issue_error;
  logic [7:0]        issue_first_error;
  logic [6:0]        issue_row;
  logic [2:0]        issue_slot;
  logic              issue_adapt;
  logic [4:0]        issue_shift;

  logic              read_valid;
  logic [1:0]        read_line;
  logic [7:0]        read_error;
  logic              read_first;
  logic              read_last;
  logic [5:0]        read_base;
  logic              read_adapt;
  logic [4:0]        read_shift;
  logic              stage0_valid;
  logic [1:0]        stage0_line;
  logic [1:0]        stage0_error_slot;
  logic              stage0_first;
  logic [5:0]        error_address;
  logic              stage1_valid;
  logic [1:0]        stage1_line;
  logic [1:0]        stage1_error_slot;
  logic              stage1_first;
  logic              stage2_first;
  logic [15:0]       error_operand;
  logic [4:0][9:0]   reference_operand;
  logic [4:0][31:0]  gradient;

  // eligibility
  for (genvar line = 0; line < 4; line++) begin : g_eligible
    assign error_margin[line] = error_count[line] - next_ok_count[line];
    assign window_ready[line] = window_valid[line] || (error_count[line] >= 16'(WINDOW_ERRORS));
    assign eligible[line] = window_ready[line] && !busy[line] && !error_margin[line][15];
  end

  // round-robin start
  assign engine_free = !clearing && (interval == 10'd0);

  always_comb begin
    start = 1'b0;
    start_line = last_line;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_line + 2'(step);
      if (engine_free && eligible[candidate]) begin
        start = 1'b1;
        start_line = candidate;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (reset) begin
      last_line <= 2'd3;
      interval <= '0;
      start_pipe <= '0;
    end else begin
      if (start) begin
        last_line <= start_line;
        interval <= 10'(UPDATE_CYCLES - 1);
      end else if (interval != 10'd0) begin
        interval <= interval - 10'd1;
      end
      start_pipe <= {start_pipe[1:0], start};
    end
  end

  // line status
  // next_ok_count is NEXT_OK + 1, the error count from which the line may
  // start again. It comes from the sample count R at the edge that sends the
  // last word, with S_cons the first multiple of 256 at or after R + 2.
  assign next_block = 10'((sample_count[word_line] + 18'd257) >> 8);
  assign next_ok_count_value = {next_block, 6'b000000} + 16'd71;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      busy <= '0;
      update_count <= '0;
      next_ok_count <= {4{16'd1}};
      window_valid <= '0;
    end else begin
      window_valid <= window_ready;
      for (int line = 0; line < 4; line++) begin
        if (word_done && word_line == 2'(line)) begin
          busy[line] <= 1'b0;
          update_count[line] <= update_count[line] + 16'd1;
          next_ok_count[line] <= next_ok_count_value;
        end else if (start && start_line == 2'(line)) begin
          busy[line] <= 1'b1;
        end
      end
    end
  end

  // snapshot at the start
  assign start_errors = 10'(error_count[start_line]);
  assign start_samples = 12'(sample_count[start_line]);

  always_ff @(posedge clk_h) begin
    if (start) begin
      update_line <= start_line;
      update_errors <= start_errors;
      update_samples <= start_samples;
      update_position <= reference_position[start_line];
      update_adapt <= adapt_enable[start_line];
      update_shift <= step_shift;
    end
  end

  // first reference row
  // The oldest sample of the oldest group is 4E - FIRST_SAMPLE_LAG, found
  // R - 4E + FIRST_SAMPLE_LAG positions behind the capture's write position.
  assign sample_lag = {update_errors, 2'b00} - update_samples - 12'd4;
  assign first_position_raw = 13'(update_position) + {sample_lag[11], sample_lag} - 13'(FIRST_SAMPLE_LAG);

  always_ff @(posedge clk_h) begin
    if (start_pipe[0]) begin
      if (first_position_raw[12]) begin
        first_position <= 10'(first_position_raw + 13'(CAPTURE_SAMPLES));
      end else begin
        first_position <= first_position_raw[9:0];
      end
    end
  end

  // Row and slot of the first position, with the division by 6 done as
  // (position / 2) x 683 / 2048, which is exact below 768.
  assign first_row = 7'((18'(first_position[9:1]) * 18'd683) >> 11);
  assign first_slot = 3'(first_position - 10'(first_row) * 10'd6);

  always_ff @(posedge clk_h) begin
    if (start_pipe[1]) begin
      update_row <= first_row;
      update_slot <= first_slot;
    end
  end

  // MAC cycle issue
  // The issue registers describe the next MAC cycle. The reference reader
  // acts on them three cycles before the cycle's operands are loaded, and
  // the error read one cycle later.
  always_ff @(posedge clk_h) begin
    if (reset) begin
      issue_active <= 1'b0;
    end else if (start_pipe[2]) begin
      issue_active <= 1'b1;
    end else if (issue_active && issue_cycle == 6'd63 && issue_base == 6'd0) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (start_pipe[2]) begin
      issue_line <= update_line;
      issue_cycle <= '0;
      issue_base <= 6'(TAPS - 5);
      issue_error <= update_errors[7:0] - 8'd64;
      issue_first_error <= update_errors[7:0] - 8'd64;
      issue_row <= update_row;
      issue_slot <= update_slot;
      issue_adapt <= update_adapt;
      issue_shift <= update_shift;
    end else if (issue_active) begin
      issue_cycle <= issue_cycle + 6'd1;
      if (issue_cycle == 6'd63) begin
        issue_error <= issue_first_error;
        issue_base <= issue_base - 6'd5;
        issue_row <= (issue_slot == 3'd0) ? issue_row : issue_row + 7'd1;
        issue_slot <= (issue_slot == 3'd0) ? 3'd5 : issue_slot - 3'd1;
      end else begin
        issue_error <= issue_error + 8'd1;
      end
    end
  end

  // MAC cycle tokens and error read
  always_ff @(posedge clk_h) begin
    if (reset) begin
      read_valid <= 1'b0;
      error_read_enable <= '0;
      error_address <= '0;
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      read_valid <= issue_active;
      error_read_enable <= read_valid ? (4'b0001 << read_line) : 4'b0000;
      if (read_valid) begin
        error_address <= read_error[7:2];
      end
      stage0_valid <= read_valid;
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    if (issue_active) begin
      read_line <= issue_line;
      read_error <= issue_error;
      read_first <= (issue_cycle == 6'd0);
      read_last <= (issue_cycle == 6'd63);
      read_base <= issue_base;
      read_adapt <= issue_adapt;
      read_shift <= issue_shift;
    end
  end

  always_ff @(posedge clk_h) begin
    if (read_valid) begin
      stage0_line <= read_line;
      stage0_error_slot <= read_error[1:0];
      stage0_first <= read_first;
    end
  end

  always_ff @(posedge clk_h) begin
    stage1_line <= stage0_line;
    stage1_error_slot <= stage0_error_slot;
    stage1_first <= stage0_first;
  end

  assign error_row = error_read_data[stage1_line];

  always_ff @(posedge clk_h) begin
    if (stage1_valid) begin
      error_operand <= error_row[16 * stage1_error_slot +: 16];
    end
    stage2_first <= stage1_first;
  end

  assign error_read_address = {4{error_address}};

  // reference rows
  lms_reference_reader u_reader (
    .clk_h             (clk_h),
    .reset             (reset),
    .prefetch          (start_pipe[1]),
    .prefetch_line     (update_line),
    .prefetch_row      (first_row),
    .cycle_valid       (issue_active),
    .cycle_line        (issue_line),
    .cycle_index       (issue_cycle),
    .group_row         (issue_row),
    .group_slot        (issue_slot),
    .last_group        (issue_base == 6'd0),
    .read_enable       (reference_read_enable),
    .read_address      (reference_read_address),
    .read_data         (reference_read_data),
    .reference_operand (reference_operand)
  );

  // MACs
  for (genvar j = 0; j < 5; j++) begin : g_mac
    lms_mac u_mac (
      .clk_h       (clk_h),
      .error       (error_operand),
      .reference   (reference_operand[j]),
      .first       (stage2_first),
      .accumulator (gradient[j])
    );
  end

  // masters and coefficient words
  lms_master_port u_master (
    .clk_h             (clk_h),
    .reset             (reset),
    .group_end         (read_valid && read_last),
    .group_line        (read_line),
    .group_base        (read_base),
    .group_adapt       (read_adapt),
    .group_shift       (read_shift),
    .gradient          (gradient),
    .master_enable     (master_enable),
    .master_write      (master_write),
    .master_address    (master_address),
    .master_write_data (master_write_data),
    .master_read_data  (master_read_data),
    .coef_valid        (coef_valid),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .coef_last         (coef_last),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_line       (access_line),
    .access_row        (access_row),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .clearing          (clearing),
    .word_done         (word_done),
    .word_line         (word_line)
  );

  // The checks start at the first reset, since the state before it is
  // arbitrary. The flag is for the checks only and has an initial value so
  // that a simulation from random register contents starts it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // schedule checks
  // The window must end before the newest sample and start at most 762
  // samples behind it.
  a_window_in_capture: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
    !start_pipe[0]
    || (int'(signed'(sample_lag)) <= 11 && int'(signed'(sample_lag)) >= FIRST_SAMPLE_LAG - 762));

  a_issue_back_to_back: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
    !start_pipe[2] || !issue_active || (issue_cycle == 6'd63 && issue_base == 6'd0));

  // clk_h edges since reset ended, for the last-word check below only: that
  // check looks LAST_WORD_CYCLES edges back, and must not look into the time
  // before reset, whose state is arbitrary
  logic [10:0] reset_age;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      reset_age <= '0;
    end else if (int'(reset_age) < LAST_WORD_CYCLES) begin
      reset_age <= reset_age + 11'd1;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_line_checks
    a_start_after_last_word: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
      !(start_pipe[0] && update_line == 2'(line)) || !$past(busy[line]));

    // A start that a reset abandoned has left busy low, so it expects no word.
    /* verilator lint_off TICKCOUNT */
    a_last_word_cycle: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
      int'(reset_age) < LAST_WORD_CYCLES
      || coef_last[line] == ($past(start_pipe[0] && update_line == 2'(line), LAST_WORD_CYCLES) && $past(busy[line])));
    /* verilator lint_on TICKCOUNT */

    a_word_after_write: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
      !coef_valid[line]
      || ($past(master_enable[line] && master_write[line], 2) && $past(master_address[line], 2) == coef_addr[line]));

    a_last_word_is_tap: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
      !coef_last[line] || (coef_valid[line] && coef_addr[line] == 6'd4));
  end

endmodule
