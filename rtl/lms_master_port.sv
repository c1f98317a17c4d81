// Master coefficient RAM ports and coefficient words of the LMS engine.
//
// After reset the four RAMs are cleared together, one row a cycle. At the
// end of each tap group the five masters of the group are read, the scaled
// gradients are added with saturation, the results are written back, and
// each new master goes out rounded to 12 bits on the line's coefficient port
// the cycle after its write. Register-port accesses use the line's RAM in
// the cycles that the sweep and the read-add-write leave free.
module lms_master_port (

  input  logic                     clk_h,
  input  logic                     reset,
  input  logic                     group_end,
  input  logic [1:0]               group_line,
  input  logic [5:0]               group_base,
  input  logic                     group_adapt,
  input  logic [4:0]               group_shift,
  input  logic [4:0][31:0]         gradient,
  output logic [3:0]               master_enable,
  output logic [3:0]               master_write,
  output logic [3:0][5:0]          master_address,
  output logic [3:0][27:0]         master_write_data,
  input  logic [3:0][27:0]         master_read_data,
  output logic [3:0]               coef_valid,
  output logic [3:0][5:0]          coef_addr,
  output logic [3:0][11:0]         coef_data,
  output logic [3:0]               coef_last,
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [1:0]               access_line,
  input  logic [5:0]               access_row,
  input  logic [23:0]              access_write_data,
  output logic                     access_done,
  output logic [23:0]              access_read_data,
  output logic                     clearing,
  output logic                     word_done,
  output logic [1:0]               word_line
);

  localparam logic [3:0] LAST_STEP = 4'd11;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ISSUED,
    ACCESS_RETURN,
    ACCESS_HOLD
  } access_state_t;

  logic [5:0]              clear_row;
  logic                    update_running;
  logic [3:0]              update_step;
  logic [1:0]              update_line;
  logic [5:0]              update_base;
  logic                    update_adapt;
  logic [4:0]              update_shift;
  logic                    op_read;
  logic                    op_write;
  logic [2:0]              op_tap;
  logic [5:0]              op_address;
  logic [4:0][23:0]        master_held;
  logic [3:0][31:0]        gradient_held;
  logic [31:0]             gradient_selected;
  logic [23:0]             update_read_data;
  logic [23:11]            update_write_data;
  logic [23:0]             access_return_data;
  logic [2:0]              scale_tap;
  logic [4:0][31:0]        gradient_choices;
  logic [23:0]             master_selected;
  logic [31:0]             gradient_scaled;
  logic [23:0]             master_operand;
  logic [24:0]             delta;
  logic signed [25:0]      sum;
  logic [23:0]             master_new;
  logic                    word_valid;
  logic [5:0]              word_address;
  logic [11:0]             word_data;
  logic                    word_last;
  access_state_t           access_state;
  logic [1:0]              access_line_held;
  logic                    access_free;
  logic                    access_issue;

  function automatic logic [23:0] saturate24(input logic signed [25:0] value);
    if (value[25:23] == {3{value[25]}}) begin
      return value[23:0];
    end else if (value[25]) begin
      return 24'h800000;
    end else begin
      return 24'h7FFFFF;
    end
  endfunction

  // (w + 2048) >>> 12, then clamped; only the positive end can overflow
  function automatic logic [11:0] round12(input logic [23:11] master);
    logic [12:0] rounded;
    rounded = {master[23], master[23:12]} + 13'(master[11]);
    if (rounded[12:11] == 2'b01) begin
      return 12'h7FF;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // clearing sweep
  always_ff @(posedge clk_h) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
      if (clear_row == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  // read-add-write steps
  // group_end comes with the reference read of a group's last MAC cycle and
  // step 0 follows it. Steps 0 to 4 read taps 0 to 4, the reads return at
  // steps 2 to 6, steps 4 to 8 scale the gradients, and steps 5 to 9 write
  // the taps back. Steps 6 to 10 round the written values and steps 7 to 11
  // send them.
  always_ff @(posedge clk_h) begin
    if (reset) begin
      update_running <= 1'b0;
      update_step <= '0;
    end else if (group_end) begin
      update_running <= 1'b1;
      update_step <= '0;
    end else if (update_running) begin
      update_running <= (update_step != LAST_STEP);
      update_step <= update_step + 4'd1;
    end
  end

  always_ff @(posedge clk_h) begin
    if (group_end) begin
      update_line <= group_line;
      update_base <= group_base;
      update_adapt <= group_adapt;
      update_shift <= group_shift;
    end
  end

  assign update_read_data = 24'(master_read_data[update_line]);
  assign update_write_data = 13'(master_write_data[update_line] >> 11);
  assign access_return_data = 24'(master_read_data[access_line_held]);

  assign op_read = update_running && (update_step <= 4'd4);
  assign op_write = update_running && (update_step >= 4'd5) && (update_step <= 4'd9);
  assign op_tap = op_read ? update_step[2:0] : 3'(update_step - 4'd5);
  assign op_address = update_base + 6'(op_tap);

  always_ff @(posedge clk_h) begin
    if (update_running && update_step >= 4'd2 && update_step <= 4'd6) begin
      master_held[3'(update_step - 4'd2)] <= update_read_data;
    end
  end

  // The accumulators restart for the next group at step 4, so all five
  // gradients are held there. In steps 4 to 8 one shifter scales the
  // gradient of the tap written in the next step, and that tap's master is
  // picked from the read values.
  always_ff @(posedge clk_h) begin
    if (update_running && update_step == 4'd4) begin
      gradient_held <= gradient[4:1];
    end
  end

  assign scale_tap = 3'(update_step - 4'd4);

  assign gradient_choices = {gradient_held, gradient[0]};
  assign gradient_selected = gradient_choices[scale_tap];
  assign master_selected = master_held[scale_tap];

  assign gradient_scaled = 32'(signed'(gradient_selected) >>> update_shift);

  // A delta beyond 25 bits saturates the sum either way, so it is clamped to
  // 25 bits to keep the adder short.
  always_ff @(posedge clk_h) begin
    if (update_running && update_step >= 4'd4 && update_step <= 4'd8) begin
      master_operand <= master_selected;
      if (!update_adapt) begin
        delta <= '0;
      end else if (gradient_scaled[31:24] == {8{gradient_scaled[31]}}) begin
        delta <= gradient_scaled[24:0];
      end else begin
        delta <= {gradient_scaled[31], {24{!gradient_scaled[31]}}};
      end
    end
  end

  assign sum = 26'(signed'(master_operand)) + 26'(signed'(delta));
  assign master_new = saturate24(sum);

  // RAM ports
  // The sweep and the read-add-write come first. An access waits while its
  // line is inside a read-add-write, so a master written through the
  // register port is never overwritten by a stale sum.
  assign access_free = !clearing && !((op_read || op_write) && update_line == access_line);
  assign access_issue = (access_state == ACCESS_IDLE) && access_valid && access_free;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      master_enable <= '0;
      master_write <= '0;
      master_address <= '0;
      master_write_data <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        if (clearing) begin
          master_enable[line] <= 1'b1;
          master_write[line] <= 1'b1;
          master_address[line] <= clear_row;
          master_write_data[line] <= '0;
        end else if ((op_read || op_write) && update_line == 2'(line)) begin
          master_enable[line] <= 1'b1;
          master_write[line] <= op_write;
          master_address[line] <= op_address;
          if (op_write) begin
            master_write_data[line] <= {4'b0000, master_new};
          end
        end else if (access_issue && access_line == 2'(line)) begin
          master_enable[line] <= 1'b1;
          master_write[line] <= access_write;
          master_address[line] <= access_row;
          master_write_data[line] <= {4'b0000, access_write_data};
        end else begin
          master_enable[line] <= 1'b0;
          master_write[line] <= 1'b0;
        end
      end
    end
  end

  // coefficient words
  always_ff @(posedge clk_h) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= update_running && (update_step >= 4'd6) && (update_step <= 4'd10);
      word_last <= update_running && (update_step == 4'd10) && (update_base == 6'd0);
    end
  end

  always_ff @(posedge clk_h) begin
    if (update_running && update_step >= 4'd6 && update_step <= 4'd10) begin
      word_line <= update_line;
      word_address <= update_base + 6'(update_step - 4'd6);
      word_data <= round12(update_write_data);
    end
  end

  assign word_done = word_valid && word_last;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      coef_valid <= '0;
      coef_last <= '0;
      coef_addr <= '0;
      coef_data <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        coef_valid[line] <= word_valid && word_line == 2'(line);
        coef_last[line] <= word_done && word_line == 2'(line);
        if (word_valid && word_line == 2'(line)) begin
          coef_addr[line] <= word_address;
          coef_data[line] <= word_data;
        end
      end
    end
  end

  // register-port access
  // A request that has fallen by the time its read data returns gets no
  // access_done, though a write has been made. After access_done a new access
  // is taken only once access_valid has been seen low, so a request held a
  // cycle longer is not carried out twice.
  always_ff @(posedge clk_h) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_issue) begin
            access_state <= ACCESS_ISSUED;
          end
        end
        ACCESS_ISSUED: begin
          access_state <= ACCESS_RETURN;
        end
        ACCESS_RETURN: begin
          access_done <= access_valid;
          access_read_data <= access_return_data;
          if (access_valid) begin
            access_state <= ACCESS_HOLD;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (!access_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_h) begin
    if (access_issue) begin
      access_line_held <= access_line;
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

  // port checks
  a_single_group: assert property (@(posedge clk_h) disable iff (reset || !reset_seen)
    !group_end || !update_running);

endmodule
