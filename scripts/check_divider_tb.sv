// Divider alignment testbench for the zero-delay final netlists
`timescale 1ns/1ps

module check_divider_tb;

  localparam realtime HALF_PERIOD = 0.472;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int DIVIDERS = 5;
  localparam int MAX_EVENTS = 8;

  logic        clk_os = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_cfg_n = 1'b0;
  logic        div_sync = 1'b0;
  logic [47:0] in_adc = '0;
  logic [39:0] in_ref = '0;
  logic [3:0]  in_strobe = '0;
  logic [63:0] out_data;
  logic [3:0]  out_valid;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [18:0] scan_out;

  gomphrena_ec dut (
    .clk_os    (clk_os),
    .div_sync  (div_sync),
    .in_adc    (in_adc),
    .in_ref    (in_ref),
    .in_strobe (in_strobe),
    .out_data  (out_data),
    .out_valid (out_valid),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (19'd0),
    .scan_out  (scan_out)
  );

  // divided clocks: bit 0 is the top's divider, bits 1 to 4 lines 0 to 3
  // The final netlists are flat, so each divider's output is read at the
  // output pin of its clock mux cell, ahead of the clock tree's buffers.
  wire [DIVIDERS-1:0] clk_h = {dut.u_line3.\u_divider/u_mux_h/u_ao .Y, dut.u_line2.\u_divider/u_mux_h/u_ao .Y,
                               dut.u_line1.\u_divider/u_mux_h/u_ao .Y, dut.u_line0.\u_divider/u_mux_h/u_ao .Y,
                               dut.\u_divider/u_mux_h/u_ao .Y};
  wire [DIVIDERS-1:0] clk_q = {dut.u_line3.\u_divider/u_mux_q/u_ao .Y, dut.u_line2.\u_divider/u_mux_q/u_ao .Y,
                               dut.u_line1.\u_divider/u_mux_q/u_ao .Y, dut.u_line0.\u_divider/u_mux_q/u_ao .Y,
                               dut.\u_divider/u_mux_q/u_ao .Y};

  // schedule
  // Each event is a div_sync pulse (kind 0) or the assertion of rst_n
  // (kind 1) at the cycle where the pin is sampled. rst_n is released
  // RESET_CYCLES later.
  localparam int RESET_CYCLES = 28;

  string scenario;
  int    event_count;
  int    event_kind [MAX_EVENTS];
  int    event_cycle [MAX_EVENTS];
  int    load_edge [MAX_EVENTS];
  int    last_cycle;
  int    upset_cycle;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "sync";
    end
    if (scenario == "sync") begin
      // from power-up state to div_sync, then realignments and resets in traffic
      event_kind = '{0, 0, 1, 0, 1, 0, 0, 0};
      event_cycle = '{21, 40, 61, 151, 232, 0, 0, 0};
      event_count = 5;
      upset_cycle = 32;
      last_cycle = 320;
    end else if (scenario == "reset") begin
      // from power-up state to the first rst_n assertion
      event_kind = '{1, 0, 1, 0, 0, 0, 0, 0};
      event_cycle = '{10, 97, 143, 203, 0, 0, 0, 0};
      event_count = 4;
      upset_cycle = 130;
      last_cycle = 260;
    end else begin
      $display("DIVIDER FAIL unknown scenario %s", scenario);
      $finish;
    end
    // Loads: s+3 after div_sync, a+4 after the assertion of rst_n.
    for (int i = 0; i < event_count; i++) begin
      load_edge[i] = event_cycle[i] + (event_kind[i] == 0 ? 3 : 4);
    end
  end

  function automatic logic reset_asserted(int cycle);
    for (int i = 0; i < event_count; i++) begin
      if (event_kind[i] == 1 && cycle >= event_cycle[i] && cycle < event_cycle[i] + RESET_CYCLES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic sync_pulse(int cycle);
    for (int i = 0; i < event_count; i++) begin
      if (event_kind[i] == 0 && cycle == event_cycle[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // clk_cfg and its reset
  always #5 clk_cfg = !clk_cfg;

  initial begin
    #40 rst_cfg_n = 1'b1;
  end

  // clk_os, inputs and checks
  // Inputs for cycle c are driven 100 ps after edge c-1. The divided clocks
  // are read in the middle of each clk_os phase: high in the high phase
  // means a rising edge at that clk_os edge.
  int edge_index = -1;
  int errors = 0;
  int checked = 0;
  int rises_h [DIVIDERS];
  int rises_q [DIVIDERS];

  for (genvar d = 0; d < DIVIDERS; d++) begin : g_count
    always @(posedge clk_h[d]) rises_h[d]++;
    always @(posedge clk_q[d]) rises_q[d]++;
  end

  task automatic drive(int cycle);
    rst_n = !reset_asserted(cycle);
    div_sync = sync_pulse(cycle);
    for (int line = 0; line < 4; line++) begin
      in_strobe[line] = (cycle % 5) == line;
      in_adc[12*line +: 12] = 12'($urandom);
      in_ref[10*line +: 10] = 10'($urandom);
    end
  endtask

  function automatic int effective_load(int cycle);
    int latest = -1;
    for (int i = 0; i < event_count; i++) begin
      if (load_edge[i] < cycle && load_edge[i] > latest) begin
        latest = load_edge[i];
      end
    end
    if (upset_cycle < cycle && upset_cycle >= latest) begin
      return -1;
    end
    return latest;
  endfunction

  // Phase upset
  // Power-up states seldom leave the dividers apart, because stray load
  // pulses from the reset and load registers align them in the first cycles.
  // Each divider's phase register is therefore set to its own state once,
  // so that one realignment starts from dividers that are out of phase.
  task automatic upset_phases();
    dut.\u_divider/phase[0]_reg .IQN = 1'b0;
    dut.\u_divider/phase[1]_reg .IQN = 1'b0;
    dut.u_line0.\u_divider/phase[0]_reg .IQN = 1'b1;
    dut.u_line0.\u_divider/phase[1]_reg .IQN = 1'b0;
    dut.u_line1.\u_divider/phase[0]_reg .IQN = 1'b0;
    dut.u_line1.\u_divider/phase[1]_reg .IQN = 1'b1;
    dut.u_line2.\u_divider/phase[0]_reg .IQN = 1'b1;
    dut.u_line2.\u_divider/phase[1]_reg .IQN = 1'b1;
    dut.u_line3.\u_divider/phase[0]_reg .IQN = 1'b1;
    dut.u_line3.\u_divider/phase[1]_reg .IQN = 1'b0;
  endtask

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_index, text);
    end
  endtask

  // An event's window ends at the next event or at the upset.
  function automatic int window_end(int index);
    int last = index + 1 < event_count ? event_cycle[index + 1] : last_cycle;
    if (upset_cycle > event_cycle[index] && upset_cycle < last) begin
      last = upset_cycle;
    end
    return last;
  endfunction

  // first edge from which all five dividers agree, for each event
  int agree_from [MAX_EVENTS];
  int apart_before [MAX_EVENTS];

  task automatic check_high_phase();
    int load = effective_load(edge_index);
    logic expect_h = load >= 0 && ((edge_index - load) % 2) == 0;
    logic expect_q = load >= 0 && ((edge_index - load) % 4) == 0;
    logic agree = (clk_h == '0 || clk_h == '1) && (clk_q == '0 || clk_q == '1);

    for (int i = 0; i < event_count; i++) begin
      if (!agree && edge_index > event_cycle[i] - 8 && edge_index <= event_cycle[i]) begin
        apart_before[i]++;
      end
      if (edge_index > event_cycle[i] && edge_index <= window_end(i)) begin
        if (!agree) begin
          agree_from[i] = -1;
        end else if (agree_from[i] < 0) begin
          agree_from[i] = edge_index;
        end
      end
    end

    if (load >= 0) begin
      checked++;
      for (int d = 0; d < DIVIDERS; d++) begin
        if (clk_h[d] !== expect_h || rises_h[d] != int'(expect_h)) begin
          report($sformatf("divider %0d clk_h %b with %0d rises, expected %b (load at %0d)",
                           d, clk_h[d], rises_h[d], expect_h, load));
        end
        if (clk_q[d] !== expect_q || rises_q[d] != int'(expect_q)) begin
          report($sformatf("divider %0d clk_q %b with %0d rises, expected %b (load at %0d)",
                           d, clk_q[d], rises_q[d], expect_q, load));
        end
      end
    end

    for (int d = 0; d < DIVIDERS; d++) begin
      rises_h[d] = 0;
      rises_q[d] = 0;
    end
  endtask

  initial begin
    for (int i = 0; i < MAX_EVENTS; i++) begin
      agree_from[i] = -1;
      apart_before[i] = 0;
    end
    #0 drive(0);
    #(HALF_PERIOD);
    forever begin
      clk_os = 1'b1;
      edge_index++;

      #(DRIVE_DELAY);
      drive(edge_index + 1);

      #(HALF_PERIOD / 2 - DRIVE_DELAY);
      check_high_phase();

      #(HALF_PERIOD / 2);
      clk_os = 1'b0;

      #(HALF_PERIOD / 2);
      if (effective_load(edge_index) >= 0 && (clk_h !== '0 || clk_q !== '0)) begin
        report($sformatf("divided clock high in the low phase: clk_h %b clk_q %b", clk_h, clk_q));
      end
      if (edge_index == upset_cycle) begin
        upset_phases();
      end
      if (edge_index == last_cycle) begin
        finish_run();
      end
      #(HALF_PERIOD / 2);
    end
  end

  task automatic finish_run();
    int limit;
    for (int i = 0; i < event_count; i++) begin
      $display("%s sampled at edge %0d: out of phase at %0d of the 8 edges before, loaded at %0d, %s",
               event_kind[i] == 0 ? "div_sync" : "rst_n low", event_cycle[i], apart_before[i], load_edge[i],
               agree_from[i] < 0 ? "never all five in phase after"
                                 : $sformatf("all five in phase from edge %0d (sample edge + %0d)",
                                             agree_from[i], agree_from[i] - event_cycle[i]));
      // The requirement's four cycles after div_sync, the specified load edge after rst_n
      limit = event_kind[i] == 0 ? 4 : load_edge[i] + 1 - event_cycle[i];
      if (agree_from[i] < 0 || agree_from[i] - event_cycle[i] > limit) begin
        errors++;
        $display("ERROR dividers not in phase within %0d clk_os cycles of edge %0d", limit, event_cycle[i]);
      end
    end
    $display("scenario %s: %0d edges checked against the specified edges, %0d errors", scenario, checked, errors);
    if (errors == 0) begin
      $display("DIVIDER PASS");
    end else begin
      $display("DIVIDER FAIL");
    end
    $finish;
  endtask

endmodule
