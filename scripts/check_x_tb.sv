// Four-state check of the RTL top: no unknown control output after both resets
`timescale 1ns/1ps

module check_x_tb;

  localparam realtime HALF_PERIOD = 0.472;
  localparam int RESET_START = 8;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 7000;

  logic        clk_os = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [47:0] in_adc = '0;
  logic [39:0] in_ref = '0;
  logic [3:0]  in_strobe = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [63:0] out_data;
  logic [3:0]  out_valid;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [18:0] scan_out;

  gomphrena_ec dut (
    .clk_os    (clk_os),
    .div_sync  (1'b0),
    .in_adc    (in_adc),
    .in_ref    (in_ref),
    .in_strobe (in_strobe),
    .out_data  (out_data),
    .out_valid (out_valid),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (19'd0),
    .scan_out  (scan_out)
  );

  // partitions' outputs and the coefficient ports, as seen at the top
  wire [3:0] line_valid = {dut.u_line3.out_valid, dut.u_line2.out_valid,
                           dut.u_line1.out_valid, dut.u_line0.out_valid};
  wire [3:0][15:0] line_data = {dut.u_line3.out_data, dut.u_line2.out_data,
                                dut.u_line1.out_data, dut.u_line0.out_data};
  wire [3:0] coef_valid = dut.coef_valid;
  wire [3:0] coef_last = dut.coef_last;

  always #(HALF_PERIOD) clk_os = !clk_os;
  always #5 clk_cfg = !clk_cfg;

  // converter data and resets
  // rst_n is high for some cycles first, so that its assertion loads the
  // dividers.
  int cycle = 0;
  logic checking = 1'b0;
  int errors = 0;
  int accesses = 0;

  always @(posedge clk_os) begin
    cycle <= cycle + 1;
    #0.1;
    rst_n <= !(cycle >= RESET_START && cycle < RESET_START + RESET_CYCLES);
    for (int line = 0; line < 4; line++) begin
      in_strobe[line] <= (cycle % 5) == line;
      in_adc[12*line +: 12] <= 12'($urandom);
      in_ref[10*line +: 10] <= 10'($urandom);
    end
  end

  initial begin
    #(RESET_START * 2 * HALF_PERIOD);
    rst_cfg_n = 1'b0;
    #30 rst_cfg_n = 1'b1;
  end

  // register accesses after the resets
  task automatic access(logic write, logic [7:0] address, logic [31:0] data);
    int waited;
    logic complete;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 200) begin
      @(posedge clk_cfg);
      waited++;
    end
    complete = cfg_ack === 1'b1;
    #1 cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 200) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (!complete || cfg_ack !== 1'b0) begin
      $display("ERROR access to %h: no complete handshake", address);
      errors++;
    end
    accesses++;
  endtask

  initial begin
    wait (checking);
    access(1'b0, 8'h00, '0);
    access(1'b1, 8'h04, 32'h0000_000F);
    access(1'b1, 8'h08, 32'h0000_000A);
    access(1'b1, 8'h0C, 32'h0000_0042);
    access(1'b1, 8'h10, 32'h0012_3456);
    access(1'b0, 8'h10, '0);
    access(1'b0, 8'h20, '0);
    access(1'b0, 8'h2C, '0);
    access(1'b0, 8'h40, '0);
  end

  // checks
  // Sampled in the middle of each clk_os cycle once both resets are over.
  int outputs [4];
  int line_outputs [4];
  int loads [4];
  int acknowledges = 0;
  logic [3:0] out_valid_seen = '0;
  logic [3:0] line_valid_seen = '0;
  logic [3:0] coef_last_seen = '0;

  task automatic unknown(string name, string value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  always @(negedge clk_os) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) unknown("cfg_ack", $sformatf("%b", cfg_ack));
      if ($isunknown(cfg_rdata)) unknown("cfg_rdata", $sformatf("%h", cfg_rdata));
      if ($isunknown(out_valid)) unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(line_valid)) unknown("partition out_valid", $sformatf("%b", line_valid));
      if ($isunknown(coef_valid)) unknown("coef_valid", $sformatf("%b", coef_valid));
      if ($isunknown(coef_last)) unknown("coef_last", $sformatf("%b", coef_last));
      acknowledges += int'(cfg_ack === 1'b1);
      for (int line = 0; line < 4; line++) begin
        if (out_valid[line] === 1'b1) begin
          outputs[line] += int'(!out_valid_seen[line]);
          if ($isunknown(out_data[16*line +: 16])) begin
            unknown($sformatf("out_data of line %0d", line), $sformatf("%h", out_data[16*line +: 16]));
          end
        end
        if (line_valid[line] === 1'b1) begin
          line_outputs[line] += int'(!line_valid_seen[line]);
          if ($isunknown(line_data[line])) begin
            unknown($sformatf("partition %0d out_data", line), $sformatf("%h", line_data[line]));
          end
        end
        if (coef_valid[line] === 1'b1) begin
          if ($isunknown(dut.coef_addr[line]) || $isunknown(dut.coef_data[line])) begin
            unknown($sformatf("coefficient word of line %0d", line),
                    $sformatf("%h %h", dut.coef_addr[line], dut.coef_data[line]));
          end
          loads[line] += int'(coef_last[line] === 1'b1 && !coef_last_seen[line]);
        end
      end
      out_valid_seen <= out_valid;
      line_valid_seen <= line_valid;
      coef_last_seen <= coef_last;
    end
  end

  initial begin
    wait (cycle == RESET_START + RESET_CYCLES + 1);
    checking = 1'b1;
    wait (cycle == RUN_CYCLES);

    // Each output must have been seen, or the check proves nothing.
    for (int line = 0; line < 4; line++) begin
      $display("line %0d: %0d outputs, %0d partition outputs, %0d coefficient loads", line, outputs[line],
               line_outputs[line], loads[line]);
      if (outputs[line] == 0 || line_outputs[line] == 0 || loads[line] == 0) begin
        $display("ERROR line %0d: an output never became valid", line);
        errors++;
      end
    end
    $display("%0d register accesses, cfg_ack high in %0d clk_os samples", accesses, acknowledges);
    if (accesses < 9 || acknowledges == 0) begin
      $display("ERROR register accesses not finished");
      errors++;
    end
    if (errors == 0) begin
      $display("X PASS");
    end else begin
      $display("X FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
