`timescale 1ns/1ps

// Self-checking top-level testbench of gomphrena_ec, run with +test=NAME
module gomphrena_ec_tb;

  localparam int LINES = 4;
  localparam int SAMPLE_WORDS = 131072;
  localparam int EXPECT_WORDS = 32768;
  localparam int EVENT_WORDS = 1024;
  localparam int ACCESS_LIMIT = 2048;
  localparam longint END_MARGIN = 4096;
  localparam int MISSING_SHOWN = 8;
  localparam int RULE_ERRORS_SHOWN = 20;

  // Sample 0 is the first strobe whose pin cycle is 17 or more after the
  // cycle in which rst_n is released (partition reset ends 19 edges later,
  // and a strobe reaches the partition two edges after the pin).
  localparam longint FIRST_SAMPLE_DELAY = 17;

  // rst_n sampled low at cycle a loads the dividers at a+4, so the partition's
  // clk_q reset register takes it by a+8 and stage 2 is cleared by a+12. Its
  // output register follows two clk_q edges later and the top's port register
  // three, so the pins show the reset state from edge a+24, which the checks
  // see at cycle a+25.
  localparam longint RESET_AT_PINS = 25;

  // Ports
  logic        clk_os;
  logic        clk_cfg;
  logic        rst_n;
  logic        rst_cfg_n;
  logic        div_sync;
  logic [47:0] in_adc;
  logic [39:0] in_ref;
  logic [3:0]  in_strobe;
  logic [63:0] out_data;
  logic [3:0]  out_valid;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  gomphrena_ec dut (
    .clk_os    (clk_os),
    .clk_cfg   (clk_cfg),
    .rst_n     (rst_n),
    .rst_cfg_n (rst_cfg_n),
    .div_sync  (div_sync),
    .in_adc    (in_adc),
    .in_ref    (in_ref),
    .in_strobe (in_strobe),
    .out_data  (out_data),
    .out_valid (out_valid),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The host drops its request the moment rst_cfg_n falls, because the
  // access is abandoned then, and only notices it at its next clk_cfg edge.
  logic host_req;
  assign cfg_req = host_req & rst_cfg_n;

  // Case data
  string test_name;
  string case_dir;
  real   period_ns;

  logic [39:0] sample_words [LINES * SAMPLE_WORDS];
  logic [19:0] expect_words [LINES * EXPECT_WORDS];
  logic [35:0] event_words [EVENT_WORDS];
  logic [31:0] access_words [5 * ACCESS_LIMIT];

  int     event_count;
  int     access_count;
  longint end_cycle;
  int     errors;
  int     rule_errors;

  // Line state
  int     sample_index [LINES];
  longint strobe_cycle [LINES];
  int     expect_index [LINES];
  int     outputs_seen [LINES];
  int     outputs_total [LINES];
  int     samples_taken [LINES];
  logic   last_valid [LINES];
  logic [15:0] held_data [LINES];
  int     valid_length [LINES];
  longint figure_first [LINES];
  longint figure_last [LINES];
  int     figure_count [LINES];

  // Run state
  longint os_cycle;
  int     event_index;
  int     segment;
  bit     watching;
  longint release_cycle;
  longint rst_n_high_since;
  bit     finished;
  longint reset_shown_from;
  bit     showing_reset [LINES];

  // Divider phase as the specification predicts it from div_sync and rst_n
  int     phase;
  bit     phase_known;
  bit     load_due [16];
  bit     load_unsure [16];
  bit     last_was_q_edge;
  bit     last_edge_known;

  // Register host
  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_LOW} host_state_t;
  host_state_t host_state;
  longint cfg_cycle;
  int     access_index;
  int     accesses_cancelled;
  longint access_started;
  bit     cfg_checking;
  bit     cfg_reset_seen;
  int     cfg_high_edges;
  logic   req_before;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  // Port rule errors tend to repeat every cycle, so only the first few are printed
  task automatic rule_error(string text);
    if (rule_errors < RULE_ERRORS_SHOWN)
      $display("ERROR %s", text);
    rule_errors++;
    errors++;
  endtask

  task automatic case_error(string text);
    $display("ERROR case %s: %s", test_name, text);
    errors++;
  endtask

  // Case loading and checking

  task automatic load_case();
    string path;
    bit    found;

    for (int i = 0; i < LINES * SAMPLE_WORDS; i++)
      sample_words[i] = '1;
    for (int i = 0; i < LINES * EXPECT_WORDS; i++)
      expect_words[i] = 20'he0000;
    for (int i = 0; i < EVENT_WORDS; i++)
      event_words[i] = '0;
    for (int i = 0; i < 5 * ACCESS_LIMIT; i++)
      access_words[i] = '0;

    for (int line = 0; line < LINES; line++) begin
      path = case_file($sformatf("line%0d.hex", line));
      if (!file_exists(path)) begin
        case_error({"cannot read ", path});
        continue;
      end
      $readmemh(path, sample_words, line * SAMPLE_WORDS);

      path = case_file($sformatf("expect%0d.hex", line));
      if (!file_exists(path)) begin
        case_error({"cannot read ", path});
        continue;
      end
      $readmemh(path, expect_words, line * EXPECT_WORDS);
    end

    path = case_file("events.hex");
    if (file_exists(path))
      $readmemh(path, event_words);
    else
      case_error({"cannot read ", path});

    path = case_file("cfg.hex");
    if (file_exists(path))
      $readmemh(path, access_words);
    else
      case_error({"cannot read ", path});

    // samples: a gap of zero ends the list, strobes at least 5 cycles apart
    for (int line = 0; line < LINES; line++) begin
      found = 0;
      for (int i = 0; i < SAMPLE_WORDS; i++) begin
        if (sample_words[line * SAMPLE_WORDS + i][39:24] == 0) begin
          found = 1;
          break;
        end
        if (i > 0 && sample_words[line * SAMPLE_WORDS + i][39:24] < 5)
          case_error($sformatf("line%0d.hex word %0d has a gap under 5 cycles", line, i));
      end
      if (!found)
        case_error($sformatf("line%0d.hex has no end within %0d words", line, SAMPLE_WORDS));
    end

    // expected outputs: kinds 0, 1 and 2, ended by kind 15
    for (int line = 0; line < LINES; line++) begin
      found = 0;
      for (int i = 0; i < EXPECT_WORDS; i++) begin
        logic [3:0] kind;
        kind = expect_words[line * EXPECT_WORDS + i][19:16];
        if (kind == 4'd15) begin
          found = 1;
          break;
        end
        if (kind > 4'd2) begin
          case_error($sformatf("expect%0d.hex word %0d has kind %0d", line, i, kind));
          break;
        end
      end
      if (!found)
        case_error($sformatf("expect%0d.hex has no end within %0d words", line, EXPECT_WORDS));
    end

    // events: in cycle order, ended by kind 15
    event_count = 0;
    end_cycle = -1;
    for (int i = 0; i < EVENT_WORDS; i++) begin
      logic [3:0] kind;
      kind = event_words[i][35:32];
      if (i > 0 && event_words[i][31:0] < event_words[i - 1][31:0])
        case_error($sformatf("events.hex word %0d is out of cycle order", i));
      if (kind == 4'd15) begin
        end_cycle = longint'(event_words[i][31:0]);
        break;
      end
      if (!(kind inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5})) begin
        case_error($sformatf("events.hex word %0d has kind %0d", i, kind));
        break;
      end
      event_count++;
    end
    if (end_cycle < 0)
      case_error("events.hex has no end of run");

    // register accesses: five words each, a cycle of all ones ends the list
    access_count = -1;
    for (int i = 0; i < ACCESS_LIMIT; i++) begin
      if (access_words[5 * i] == 32'hffff_ffff) begin
        access_count = i;
        break;
      end
      if (i > 0 && access_words[5 * i] < access_words[5 * (i - 1)])
        case_error($sformatf("cfg.hex access %0d is out of cycle order", i));
    end
    if (access_count < 0) begin
      case_error($sformatf("cfg.hex has no end within %0d accesses", ACCESS_LIMIT));
      access_count = 0;
    end
  endtask

  // Output checking

  task automatic close_segment(int line, bit at_end);
    int base;
    int missing;
    int shown_segment;
    logic [19:0] entry;

    base = line * EXPECT_WORDS;
    missing = 0;
    shown_segment = segment;

    // At the end of the run, segments that the run never reached are
    // checked too, since a reset missing from the run leaves them unread.
    forever begin
      entry = expect_words[base + expect_index[line]];
      if (entry[19:16] == 4'd15)
        break;
      if (entry[19:16] == 4'd2) begin
        expect_index[line]++;
        if (!at_end)
          break;
        shown_segment++;
        continue;
      end
      if (entry[19:16] == 4'd0) begin
        if (missing < MISSING_SHOWN)
          $display("ERROR line %0d segment %0d: missing output, entry %0d expected %h",
                   line, shown_segment, expect_index[line], entry[15:0]);
        missing++;
      end
      expect_index[line]++;
    end
    if (missing > 0) begin
      $display("ERROR line %0d: %0d expected outputs missing", line, missing);
      errors++;
    end
  endtask

  task automatic take_output(int line, logic [15:0] data, longint cycle);
    int position;
    logic [19:0] entry;

    position = line * EXPECT_WORDS + expect_index[line];
    entry = expect_words[position];
    outputs_seen[line]++;
    outputs_total[line]++;

    if (4 * outputs_seen[line] > samples_taken[line]) begin
      $display("ERROR line %0d segment %0d: output %0d at cycle %0d after only %0d samples",
               line, segment, outputs_seen[line] - 1, cycle, samples_taken[line]);
      errors++;
    end

    if (entry[19:16] == 4'd0 || entry[19:16] == 4'd1) begin
      if (entry[15:0] !== data) begin
        $display("ERROR line %0d segment %0d output %0d (entry %0d) at cycle %0d: expected %h got %h",
                 line, segment, outputs_seen[line] - 1, expect_index[line], cycle, entry[15:0], data);
        errors++;
      end
      expect_index[line]++;
    end else begin
      $display("ERROR line %0d segment %0d output %0d at cycle %0d: extra output %h",
               line, segment, outputs_seen[line] - 1, cycle, data);
      errors++;
    end

    // steady-state spacing over the second half of the run
    if (2 * cycle >= end_cycle) begin
      if (figure_count[line] == 0)
        figure_first[line] = cycle;
      figure_last[line] = cycle;
      figure_count[line]++;
    end
  endtask

  task automatic check_outputs(longint cycle);
    logic       valid;
    logic [15:0] data;

    if (reset_shown_from >= 0 && cycle >= reset_shown_from) begin
      for (int line = 0; line < LINES; line++)
        showing_reset[line] = 1;
      reset_shown_from = -1;
    end

    for (int line = 0; line < LINES; line++) begin
      valid = out_valid[line];
      data = out_data[16 * line +: 16];

      // In its reset state the datapath holds only zero samples, so out_data
      // reads zero until the first output after the reset.
      if (valid) begin
        showing_reset[line] = 0;
      end else if (showing_reset[line] && data !== '0) begin
        rule_error($sformatf("line %0d: out_data %h after rst_n and before the first output, at cycle %0d",
                             line, data, cycle));
        showing_reset[line] = 0;
      end

      if (watching) begin
        // out_valid is a clk_q register, so it may change only just after a
        // clk_q edge, and each pulse must end at the next one
        if (last_edge_known) begin
          if (valid !== last_valid[line] && !last_was_q_edge) begin
            rule_error($sformatf("line %0d: out_valid changed between clk_q edges at cycle %0d",
                                 line, cycle));
          end
          if (valid && last_valid[line] && last_was_q_edge) begin
            rule_error($sformatf("line %0d: out_valid high for more than one clk_q cycle at cycle %0d",
                                 line, cycle));
          end
        end else if (!valid && last_valid[line] && valid_length[line] != 4) begin
          rule_error($sformatf("line %0d: out_valid high for %0d clk_os cycles, ending at cycle %0d",
                               line, valid_length[line], cycle));
        end

        if (valid && last_valid[line] && data !== held_data[line]) begin
          rule_error($sformatf("line %0d: out_data changed while out_valid was high at cycle %0d",
                               line, cycle));
        end

        if (valid && !last_valid[line])
          take_output(line, data, cycle);
      end

      valid_length[line] = valid ? valid_length[line] + 1 : 0;
      last_valid[line] = valid;
      held_data[line] = data;
    end
  endtask

  task automatic advance_divider(longint cycle);
    int slot;

    slot = int'(cycle & 15);
    last_was_q_edge = phase_known && phase == 3;
    last_edge_known = phase_known;
    if (load_due[slot]) begin
      phase = 0;
      phase_known = 1;
    end else begin
      phase = (phase + 1) % 4;
    end
    if (load_unsure[slot])
      phase_known = 0;
    load_due[slot] = 0;
    load_unsure[slot] = 0;
  endtask

  // Input driving for one clk_os cycle

  task automatic apply_events(longint cycle);
    logic [3:0] kind;

    div_sync = 0;
    while (event_index < event_count && longint'(event_words[event_index][31:0]) == cycle) begin
      kind = event_words[event_index][35:32];
      case (kind)
        4'd1: begin
          // The dividers load four edges after a falling rst_n is sampled,
          // but only once the synchronizer has seen it high for four cycles.
          reset_shown_from = cycle + RESET_AT_PINS;
          if (rst_n) begin
            if (cycle - rst_n_high_since >= 4)
              load_due[int'((cycle + 4) & 15)] = 1;
            else
              load_unsure[int'((cycle + 4) & 15)] = 1;
          end
          rst_n = 0;
        end
        4'd2: begin
          if (watching) begin
            for (int line = 0; line < LINES; line++)
              close_segment(line, 0);
            segment++;
          end
          watching = 1;
          release_cycle = cycle;
          for (int line = 0; line < LINES; line++) begin
            outputs_seen[line] = 0;
            samples_taken[line] = 0;
            figure_count[line] = 0;
          end
          if (!rst_n)
            rst_n_high_since = cycle;
          rst_n = 1;
        end
        4'd3: begin
          div_sync = 1;
          load_due[int'((cycle + 3) & 15)] = 1;
        end
        4'd4: rst_cfg_n = 0;
        4'd5: rst_cfg_n = 1;
        default: ;
      endcase
      event_index++;
    end
  endtask

  task automatic apply_samples(longint cycle);
    logic [39:0] word;
    int position;

    for (int line = 0; line < LINES; line++) begin
      in_strobe[line] = 0;
      in_adc[12 * line +: 12] = '0;
      in_ref[10 * line +: 10] = '0;
      if (strobe_cycle[line] == cycle) begin
        position = line * SAMPLE_WORDS + sample_index[line];
        word = sample_words[position];
        in_strobe[line] = 1;
        in_adc[12 * line +: 12] = word[21:10];
        in_ref[10 * line +: 10] = word[9:0];
        if (watching && rst_n && cycle >= release_cycle + FIRST_SAMPLE_DELAY)
          samples_taken[line]++;
        sample_index[line]++;
        word = sample_words[position + 1];
        strobe_cycle[line] = word[39:24] == 0 ? -1 : cycle + longint'(word[39:24]);
      end
    end
  endtask

  // Register accesses

  function automatic bit access_due(longint cycle);
    return rst_cfg_n && host_state == HOST_IDLE && access_index < access_count
           && longint'(access_words[5 * access_index]) <= cycle;
  endfunction

  task automatic drive_access();
    host_req = 1;
    cfg_write = access_words[5 * access_index + 1][8];
    cfg_addr = access_words[5 * access_index + 1][7:0];
    cfg_wdata = access_words[5 * access_index + 2];
  endtask

  // End of run

  task automatic report_host();
    if (host_state == HOST_WAIT_ACK)
      $display("ERROR access %0d (address %h, write %0d) started at clk_cfg cycle %0d: no cfg_ack",
               access_index, access_words[5 * access_index + 1][7:0],
               access_words[5 * access_index + 1][8], access_started);
    else if (host_state == HOST_WAIT_LOW)
      $display("ERROR access %0d (address %h) started at clk_cfg cycle %0d: cfg_ack never fell",
               access_index, access_words[5 * access_index + 1][7:0], access_started);
    else if (access_index < access_count)
      $display("ERROR access %0d of %0d never started", access_index, access_count);
  endtask

  task automatic finish_run(bit timed_out);
    real spacing;
    real worst;

    if (timed_out) begin
      $display("ERROR watchdog: run not finished %0d cycles after the end cycle %0d",
               END_MARGIN, end_cycle);
      report_host();
      errors++;
    end

    for (int line = 0; line < LINES; line++)
      close_segment(line, 1);

    if (test_name == "workload") begin
      worst = 0.0;
      for (int line = 0; line < LINES; line++) begin
        if (figure_count[line] < 2) begin
          $display("ERROR line %0d: too few outputs in the second half to measure", line);
          errors++;
        end else begin
          spacing = real'(figure_last[line] - figure_first[line]) / real'(figure_count[line] - 1);
          if (spacing > worst)
            worst = spacing;
        end
      end
      $display("FIGURE os_cycles_per_output %0.3f", worst);
    end

    if (rule_errors > RULE_ERRORS_SHOWN)
      $display("ERROR %0d more port rule errors not shown", rule_errors - RULE_ERRORS_SHOWN);

    $display("test %s: outputs per line %0d %0d %0d %0d, %0d register accesses (%0d cancelled by rst_cfg_n), %0d errors",
             test_name, outputs_total[0], outputs_total[1], outputs_total[2], outputs_total[3],
             access_index, accesses_cancelled, errors);
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %s: %0d errors", test_name, errors);
    end
  endtask

  // Start

  initial begin
    clk_os = 0;
    clk_cfg = 0;
    rst_n = 1;
    rst_cfg_n = 1;
    div_sync = 0;
    in_adc = '0;
    in_ref = '0;
    in_strobe = '0;
    host_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    errors = 0;
    rule_errors = 0;
    os_cycle = -1;
    cfg_cycle = -1;
    event_index = 0;
    segment = 0;
    watching = 0;
    release_cycle = 0;
    rst_n_high_since = 0;
    finished = 0;
    reset_shown_from = -1;
    phase = 0;
    phase_known = 0;
    last_was_q_edge = 0;
    last_edge_known = 0;
    for (int i = 0; i < 16; i++) begin
      load_due[i] = 0;
      load_unsure[i] = 0;
    end
    host_state = HOST_IDLE;
    access_index = 0;
    accesses_cancelled = 0;
    access_started = 0;
    cfg_checking = 0;
    cfg_reset_seen = 0;
    cfg_high_edges = 0;
    req_before = 0;
    for (int line = 0; line < LINES; line++) begin
      sample_index[line] = 0;
      expect_index[line] = 0;
      outputs_seen[line] = 0;
      outputs_total[line] = 0;
      samples_taken[line] = 0;
      last_valid[line] = 0;
      held_data[line] = '0;
      showing_reset[line] = 0;
      valid_length[line] = 0;
      figure_first[line] = 0;
      figure_last[line] = 0;
      figure_count[line] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $fatal(1, "BENCH FAIL no test named");
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94354;
    case_dir = {"tests/cases/", test_name};

    load_case();
    if (errors > 0)
      $fatal(1, "BENCH FAIL %s: case cannot be run", test_name);

    for (int line = 0; line < LINES; line++) begin
      logic [15:0] gap;
      gap = sample_words[line * SAMPLE_WORDS][39:24];
      strobe_cycle[line] = gap == 0 ? -1 : longint'(gap);
    end

    // cycle 0 is driven at time 0
    apply_events(0);
    apply_samples(0);
    if (access_due(0)) begin
      host_state = HOST_WAIT_ACK;
      access_started = 0;
      drive_access();
    end

    fork
      forever #(period_ns / 2.0) clk_os = ~clk_os;
      forever #5 clk_cfg = ~clk_cfg;
    join_none
  end

  // clk_os: check what the edge samples, then drive the next cycle 100 ps later
  always @(posedge clk_os) begin
    os_cycle++;
    check_outputs(os_cycle);
    advance_divider(os_cycle);

    if (!finished) begin
      if (os_cycle >= end_cycle && access_index >= access_count && host_state == HOST_IDLE)
        finish_run(0);
      else if (os_cycle >= end_cycle + END_MARGIN)
        finish_run(1);
    end

    #0.1;
    apply_events(os_cycle + 1);
    apply_samples(os_cycle + 1);
  end

  // clk_cfg: register host and handshake rules
  always @(posedge clk_cfg) begin
    logic        ack;
    logic        req;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          raise;
    bit          drop;

    cfg_cycle++;
    ack = cfg_ack;
    req = cfg_req;
    rdata = cfg_rdata;
    raise = 0;
    drop = 0;

    // rst_cfg_n reaches the register block through its two-flop
    // synchronizer, so the port follows the rules from the second edge
    // after rst_cfg_n is seen high again.
    if (!rst_cfg_n) begin
      cfg_reset_seen = 1;
      cfg_high_edges = 0;
    end else if (cfg_reset_seen) begin
      if (cfg_high_edges >= 1)
        cfg_checking = 1;
      else
        cfg_high_edges++;
    end

    if (cfg_checking) begin
      if (ack && !req && !req_before) begin
        rule_error($sformatf("clk_cfg cycle %0d: cfg_ack high with cfg_req low for two cycles",
                             cfg_cycle));
      end
      if (!ack && rdata != 0) begin
        rule_error($sformatf("clk_cfg cycle %0d: cfg_rdata %h while cfg_ack is low",
                             cfg_cycle, rdata));
      end
    end
    req_before = req;

    if (!rst_cfg_n) begin
      if (host_state != HOST_IDLE) begin
        accesses_cancelled++;
        access_index++;
      end
      host_state = HOST_IDLE;
      drop = 1;
    end else begin
      case (host_state)
        HOST_WAIT_ACK: begin
          if (ack) begin
            expected = access_words[5 * access_index + 3];
            mask = access_words[5 * access_index + 4];
            if ((rdata & mask) != (expected & mask)) begin
              $display("ERROR access %0d read of %h at clk_cfg cycle %0d: expected %h got %h (mask %h)",
                       access_index, access_words[5 * access_index + 1][7:0], cfg_cycle,
                       expected, rdata, mask);
              errors++;
            end
            drop = 1;
            host_state = HOST_WAIT_LOW;
          end
        end
        HOST_WAIT_LOW: begin
          if (!ack) begin
            access_index++;
            host_state = HOST_IDLE;
          end
        end
        default: ;
      endcase

      if (!ack && access_due(cfg_cycle + 1)) begin
        raise = 1;
        host_state = HOST_WAIT_ACK;
        access_started = cfg_cycle + 1;
      end
    end

    #0.1;
    if (drop) begin
      host_req = 0;
      cfg_write = 0;
      cfg_addr = '0;
      cfg_wdata = '0;
    end
    if (raise)
      drive_access();
  end

endmodule
