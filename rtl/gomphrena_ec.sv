// Gomphrena-EC top level: four line partitions, their captures, the LMS
// engine and the register port.
//
// Converter data is registered at the pins and relayed to each partition,
// and the reference samples are captured as they pass the relay. Each
// partition's outputs go to the output pins and into its error capture, the
// engine adapts the master coefficients from both captures and loads the
// partitions' shadow coefficients, and the register block reaches the engine
// through a clk_cfg to clk_h handshake.
module gomphrena_ec
  import gomphrena_pkg::*;
(
  input  logic        clk_os,
  input  logic        div_sync,
  input  logic [47:0] in_adc,
  input  logic [39:0] in_ref,
  input  logic [3:0]  in_strobe,
  output logic [63:0] out_data,
  output logic [3:0]  out_valid,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  // The top's chains are stitched after synthesis, so these bits have no
  // load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out
);

  // The last coefficient word of an update must reach the shadow registers
  // within the specification's limit of TAPS/2 + 6 clk_h cycles after the
  // engine's last master write. A word seen here on the engine's coefficient
  // port registers is in the shadow register one clk_h edge later, and the
  // write age below is one edge behind the write.
  localparam int COEF_LATENCY_LIMIT = TAPS / 2 + 6;

  logic                  clk_h;
  logic                  clk_q;
  logic                  line_reset_n;
  logic                  line_divider_load;
  logic                  divider_load;
  logic                  reset_h;
  logic                  reset_q;

  logic [47:0]           port_adc;
  logic [39:0]           port_reference;
  logic [3:0]            port_strobe;
  logic [3:0][11:0]      relay_adc;
  logic [3:0][9:0]       relay_reference;
  logic [3:0]            relay_strobe;

  logic [3:0]            reference_write;
  logic [3:0][6:0]       reference_write_row;
  logic [3:0][2:0]       reference_write_slot;
  logic [3:0][9:0]       reference_write_sample;
  logic [3:0][17:0]      sample_count;
  logic [3:0][9:0]       reference_position;

  logic [3:0][15:0]      line_data;
  logic [3:0]            line_valid;
  logic [3:0]            error_write;
  logic [3:0][5:0]       error_write_row;
  logic [3:0][1:0]       error_write_slot;
  logic [3:0][15:0]      error_write_data;
  logic [3:0][15:0]      error_count;

  logic [3:0]            error_read_enable;
  logic [3:0][5:0]       error_read_address;
  logic [3:0][63:0]      error_read_data;
  logic [3:0]            reference_read_enable;
  logic [3:0][6:0]       reference_read_address;
  logic [3:0][63:0]      reference_read_data;
  logic [3:0]            master_enable;
  logic [3:0]            master_write;
  logic [3:0][5:0]       master_address;
  logic [3:0][27:0]      master_write_data;
  logic [3:0][27:0]      master_read_data;
  logic [3:0]            coef_valid;
  logic [3:0][5:0]       coef_addr;
  logic [3:0][11:0]      coef_data;
  logic [3:0]            coef_last;

  logic [3:0]            adapt_enable;
  logic [4:0]            step_shift;
  logic                  access_valid;
  logic                  access_write;
  logic [1:0]            access_line;
  logic [5:0]            access_row;
  logic [23:0]           access_write_data;
  logic                  access_done;
  logic [23:0]           access_read_data;
  logic [3:0][15:0]      update_count;
  logic [3:0]            window_valid;
  logic [3:0]            busy;

  logic                  cross_request;
  logic                  cross_copy;
  logic                  cross_status;
  logic                  cross_write;
  logic [1:0]            cross_line;
  logic [5:0]            cross_row;
  logic [23:0]           cross_write_data;
  logic [3:0]            cross_control;
  logic [4:0]            cross_step;
  logic                  cross_acknowledge;
  logic [23:0]           cross_read_data;

  // reset and divider load
  top_reset u_reset (
    .clk_os            (clk_os),
    .clk_h             (clk_h),
    .clk_q             (clk_q),
    .rst_n             (rst_n),
    .div_sync          (div_sync),
    .line_reset_n      (line_reset_n),
    .line_divider_load (line_divider_load),
    .divider_load      (divider_load),
    .reset_h           (reset_h),
    .reset_q           (reset_q)
  );

  clock_divider u_divider (
    .clk_os    (clk_os),
    .load      (divider_load),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_h     (clk_h),
    .clk_q     (clk_q)
  );

  // converter data
  top_input_registers u_inputs (
    .clk_os    (clk_os),
    .in_adc    (in_adc),
    .in_ref    (in_ref),
    .in_strobe (in_strobe),
    .adc       (port_adc),
    .reference (port_reference),
    .strobe    (port_strobe)
  );

  // line relays and reference capture writes
  top_line_relay u_relay0 (
    .clk_os             (clk_os),
    .line_reset_n       (line_reset_n),
    .port_adc           (port_adc[11:0]),
    .port_reference     (port_reference[9:0]),
    .port_strobe        (port_strobe[0]),
    .relay_adc          (relay_adc[0]),
    .relay_reference    (relay_reference[0]),
    .relay_strobe       (relay_strobe[0]),
    .capture_write      (reference_write[0]),
    .capture_row        (reference_write_row[0]),
    .capture_slot       (reference_write_slot[0]),
    .capture_sample     (reference_write_sample[0]),
    .sample_count       (sample_count[0]),
    .reference_position (reference_position[0])
  );

  top_line_relay u_relay1 (
    .clk_os             (clk_os),
    .line_reset_n       (line_reset_n),
    .port_adc           (port_adc[23:12]),
    .port_reference     (port_reference[19:10]),
    .port_strobe        (port_strobe[1]),
    .relay_adc          (relay_adc[1]),
    .relay_reference    (relay_reference[1]),
    .relay_strobe       (relay_strobe[1]),
    .capture_write      (reference_write[1]),
    .capture_row        (reference_write_row[1]),
    .capture_slot       (reference_write_slot[1]),
    .capture_sample     (reference_write_sample[1]),
    .sample_count       (sample_count[1]),
    .reference_position (reference_position[1])
  );

  top_line_relay u_relay2 (
    .clk_os             (clk_os),
    .line_reset_n       (line_reset_n),
    .port_adc           (port_adc[35:24]),
    .port_reference     (port_reference[29:20]),
    .port_strobe        (port_strobe[2]),
    .relay_adc          (relay_adc[2]),
    .relay_reference    (relay_reference[2]),
    .relay_strobe       (relay_strobe[2]),
    .capture_write      (reference_write[2]),
    .capture_row        (reference_write_row[2]),
    .capture_slot       (reference_write_slot[2]),
    .capture_sample     (reference_write_sample[2]),
    .sample_count       (sample_count[2]),
    .reference_position (reference_position[2])
  );

  top_line_relay u_relay3 (
    .clk_os             (clk_os),
    .line_reset_n       (line_reset_n),
    .port_adc           (port_adc[47:36]),
    .port_reference     (port_reference[39:30]),
    .port_strobe        (port_strobe[3]),
    .relay_adc          (relay_adc[3]),
    .relay_reference    (relay_reference[3]),
    .relay_strobe       (relay_strobe[3]),
    .capture_write      (reference_write[3]),
    .capture_row        (reference_write_row[3]),
    .capture_slot       (reference_write_slot[3]),
    .capture_sample     (reference_write_sample[3]),
    .sample_count       (sample_count[3]),
    .reference_position (reference_position[3])
  );

  // line partitions
  ec_line u_line0 (
    .clk_os     (clk_os),
    .rst_n      (line_reset_n),
    .div_load   (line_divider_load),
    .in_adc     (relay_adc[0]),
    .in_ref     (relay_reference[0]),
    .in_strobe  (relay_strobe[0]),
    .coef_valid (coef_valid[0]),
    .coef_addr  (coef_addr[0]),
    .coef_data  (coef_data[0]),
    .coef_last  (coef_last[0]),
    .out_data   (line_data[0]),
    .out_valid  (line_valid[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  ec_line u_line1 (
    .clk_os     (clk_os),
    .rst_n      (line_reset_n),
    .div_load   (line_divider_load),
    .in_adc     (relay_adc[1]),
    .in_ref     (relay_reference[1]),
    .in_strobe  (relay_strobe[1]),
    .coef_valid (coef_valid[1]),
    .coef_addr  (coef_addr[1]),
    .coef_data  (coef_data[1]),
    .coef_last  (coef_last[1]),
    .out_data   (line_data[1]),
    .out_valid  (line_valid[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  ec_line u_line2 (
    .clk_os     (clk_os),
    .rst_n      (line_reset_n),
    .div_load   (line_divider_load),
    .in_adc     (relay_adc[2]),
    .in_ref     (relay_reference[2]),
    .in_strobe  (relay_strobe[2]),
    .coef_valid (coef_valid[2]),
    .coef_addr  (coef_addr[2]),
    .coef_data  (coef_data[2]),
    .coef_last  (coef_last[2]),
    .out_data   (line_data[2]),
    .out_valid  (line_valid[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  ec_line u_line3 (
    .clk_os     (clk_os),
    .rst_n      (line_reset_n),
    .div_load   (line_divider_load),
    .in_adc     (relay_adc[3]),
    .in_ref     (relay_reference[3]),
    .in_strobe  (relay_strobe[3]),
    .coef_valid (coef_valid[3]),
    .coef_addr  (coef_addr[3]),
    .coef_data  (coef_data[3]),
    .coef_last  (coef_last[3]),
    .out_data   (line_data[3]),
    .out_valid  (line_valid[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // reference captures
  ram_reference_capture u_ref_ram0 (
    .clk_write    (clk_os),
    .write_enable (reference_write[0]),
    .write_row    (reference_write_row[0]),
    .write_slot   (reference_write_slot[0]),
    .write_sample (reference_write_sample[0]),
    .clk_read     (clk_h),
    .read_enable  (reference_read_enable[0]),
    .read_row     (reference_read_address[0]),
    .read_data    (reference_read_data[0])
  );

  ram_reference_capture u_ref_ram1 (
    .clk_write    (clk_os),
    .write_enable (reference_write[1]),
    .write_row    (reference_write_row[1]),
    .write_slot   (reference_write_slot[1]),
    .write_sample (reference_write_sample[1]),
    .clk_read     (clk_h),
    .read_enable  (reference_read_enable[1]),
    .read_row     (reference_read_address[1]),
    .read_data    (reference_read_data[1])
  );

  ram_reference_capture u_ref_ram2 (
    .clk_write    (clk_os),
    .write_enable (reference_write[2]),
    .write_row    (reference_write_row[2]),
    .write_slot   (reference_write_slot[2]),
    .write_sample (reference_write_sample[2]),
    .clk_read     (clk_h),
    .read_enable  (reference_read_enable[2]),
    .read_row     (reference_read_address[2]),
    .read_data    (reference_read_data[2])
  );

  ram_reference_capture u_ref_ram3 (
    .clk_write    (clk_os),
    .write_enable (reference_write[3]),
    .write_row    (reference_write_row[3]),
    .write_slot   (reference_write_slot[3]),
    .write_sample (reference_write_sample[3]),
    .clk_read     (clk_h),
    .read_enable  (reference_read_enable[3]),
    .read_row     (reference_read_address[3]),
    .read_data    (reference_read_data[3])
  );

  // output port registers
  top_output_registers u_outputs (
    .clk_q      (clk_q),
    .reset_q    (reset_q),
    .line_data  (line_data),
    .line_valid (line_valid),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  // error captures
  top_error_capture u_error_capture0 (
    .clk_q         (clk_q),
    .reset_q       (reset_q),
    .line_valid    (line_valid[0]),
    .line_data     (line_data[0]),
    .capture_write (error_write[0]),
    .capture_row   (error_write_row[0]),
    .capture_slot  (error_write_slot[0]),
    .capture_error (error_write_data[0]),
    .error_count   (error_count[0])
  );

  top_error_capture u_error_capture1 (
    .clk_q         (clk_q),
    .reset_q       (reset_q),
    .line_valid    (line_valid[1]),
    .line_data     (line_data[1]),
    .capture_write (error_write[1]),
    .capture_row   (error_write_row[1]),
    .capture_slot  (error_write_slot[1]),
    .capture_error (error_write_data[1]),
    .error_count   (error_count[1])
  );

  top_error_capture u_error_capture2 (
    .clk_q         (clk_q),
    .reset_q       (reset_q),
    .line_valid    (line_valid[2]),
    .line_data     (line_data[2]),
    .capture_write (error_write[2]),
    .capture_row   (error_write_row[2]),
    .capture_slot  (error_write_slot[2]),
    .capture_error (error_write_data[2]),
    .error_count   (error_count[2])
  );

  top_error_capture u_error_capture3 (
    .clk_q         (clk_q),
    .reset_q       (reset_q),
    .line_valid    (line_valid[3]),
    .line_data     (line_data[3]),
    .capture_write (error_write[3]),
    .capture_row   (error_write_row[3]),
    .capture_slot  (error_write_slot[3]),
    .capture_error (error_write_data[3]),
    .error_count   (error_count[3])
  );

  ram_error_capture u_err_ram0 (
    .clk_write    (clk_q),
    .write_enable (error_write[0]),
    .write_row    (error_write_row[0]),
    .write_slot   (error_write_slot[0]),
    .write_error  (error_write_data[0]),
    .clk_read     (clk_h),
    .read_enable  (error_read_enable[0]),
    .read_row     (error_read_address[0]),
    .read_data    (error_read_data[0])
  );

  ram_error_capture u_err_ram1 (
    .clk_write    (clk_q),
    .write_enable (error_write[1]),
    .write_row    (error_write_row[1]),
    .write_slot   (error_write_slot[1]),
    .write_error  (error_write_data[1]),
    .clk_read     (clk_h),
    .read_enable  (error_read_enable[1]),
    .read_row     (error_read_address[1]),
    .read_data    (error_read_data[1])
  );

  ram_error_capture u_err_ram2 (
    .clk_write    (clk_q),
    .write_enable (error_write[2]),
    .write_row    (error_write_row[2]),
    .write_slot   (error_write_slot[2]),
    .write_error  (error_write_data[2]),
    .clk_read     (clk_h),
    .read_enable  (error_read_enable[2]),
    .read_row     (error_read_address[2]),
    .read_data    (error_read_data[2])
  );

  ram_error_capture u_err_ram3 (
    .clk_write    (clk_q),
    .write_enable (error_write[3]),
    .write_row    (error_write_row[3]),
    .write_slot   (error_write_slot[3]),
    .write_error  (error_write_data[3]),
    .clk_read     (clk_h),
    .read_enable  (error_read_enable[3]),
    .read_row     (error_read_address[3]),
    .read_data    (error_read_data[3])
  );

  // master coefficients
  ram_master_coefficients u_coef_ram0 (
    .clk        (clk_h),
    .enable     (master_enable[0]),
    .write      (master_write[0]),
    .address    (master_address[0]),
    .write_data (master_write_data[0]),
    .read_data  (master_read_data[0])
  );

  ram_master_coefficients u_coef_ram1 (
    .clk        (clk_h),
    .enable     (master_enable[1]),
    .write      (master_write[1]),
    .address    (master_address[1]),
    .write_data (master_write_data[1]),
    .read_data  (master_read_data[1])
  );

  ram_master_coefficients u_coef_ram2 (
    .clk        (clk_h),
    .enable     (master_enable[2]),
    .write      (master_write[2]),
    .address    (master_address[2]),
    .write_data (master_write_data[2]),
    .read_data  (master_read_data[2])
  );

  ram_master_coefficients u_coef_ram3 (
    .clk        (clk_h),
    .enable     (master_enable[3]),
    .write      (master_write[3]),
    .address    (master_address[3]),
    .write_data (master_write_data[3]),
    .read_data  (master_read_data[3])
  );

  // engine
  lms_engine u_engine (
    .clk_h                  (clk_h),
    .reset                  (reset_h),
    .adapt_enable           (adapt_enable),
    .step_shift             (step_shift),
    .error_count            (error_count),
    .sample_count           (sample_count),
    .reference_position     (reference_position),
    .error_read_enable      (error_read_enable),
    .error_read_address     (error_read_address),
    .error_read_data        (error_read_data),
    .reference_read_enable  (reference_read_enable),
    .reference_read_address (reference_read_address),
    .reference_read_data    (reference_read_data),
    .master_enable          (master_enable),
    .master_write           (master_write),
    .master_address         (master_address),
    .master_write_data      (master_write_data),
    .master_read_data       (master_read_data),
    .coef_valid             (coef_valid),
    .coef_addr              (coef_addr),
    .coef_data              (coef_data),
    .coef_last              (coef_last),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_line            (access_line),
    .access_row             (access_row),
    .access_write_data      (access_write_data),
    .access_done            (access_done),
    .access_read_data       (access_read_data),
    .update_count           (update_count),
    .window_valid           (window_valid),
    .busy                   (busy)
  );

  // register port
  cfg_registers u_regs (
    .clk_cfg           (clk_cfg),
    .rst_cfg_n         (rst_cfg_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cross_request     (cross_request),
    .cross_copy        (cross_copy),
    .cross_status      (cross_status),
    .cross_write       (cross_write),
    .cross_line        (cross_line),
    .cross_row         (cross_row),
    .cross_write_data  (cross_write_data),
    .control           (cross_control),
    .step              (cross_step),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data)
  );

  cfg_server u_server (
    .clk_h             (clk_h),
    .engine_reset      (reset_h),
    .cross_request     (cross_request),
    .cross_copy        (cross_copy),
    .cross_status      (cross_status),
    .cross_write       (cross_write),
    .cross_line        (cross_line),
    .cross_row         (cross_row),
    .cross_write_data  (cross_write_data),
    .cross_control     (cross_control),
    .cross_step        (cross_step),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .adapt_enable      (adapt_enable),
    .step_shift        (step_shift),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_line       (access_line),
    .access_row        (access_row),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .update_count      (update_count),
    .window_valid      (window_valid),
    .busy              (busy)
  );

  // The top's own chains are added after synthesis.
  assign scan_out[18:16] = '0;

  // The checks start at the first reset, since the state before it is
  // arbitrary. The flag is for the checks only and has an initial value so
  // that a simulation from random register contents starts it low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_h) begin
    if (reset_h) begin
      reset_seen <= 1'b1;
    end
  end

  // coefficient load latency, per line
  for (genvar line = 0; line < 4; line++) begin : g_coef_latency
    logic [5:0] write_age;

    // clk_h edges since the line's last master write, for the check below only
    always_ff @(posedge clk_h) begin
      if (reset_h) begin
        write_age <= 6'(COEF_LATENCY_LIMIT);
      end else if (master_enable[line] && master_write[line]) begin
        write_age <= '0;
      end else if (write_age != 6'(COEF_LATENCY_LIMIT)) begin
        write_age <= write_age + 6'd1;
      end
    end

    coef_load_latency : assert property (
      @(posedge clk_h) disable iff (reset_h || !reset_seen)
      !(coef_valid[line] && coef_last[line]) || int'(write_age) + 2 <= COEF_LATENCY_LIMIT
    );
  end

endmodule
