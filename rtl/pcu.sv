module pcu #(
  parameter int LANES = 7
) (
  // sample domain
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_in_valid,
  input  logic [1:0]  sample_in_channel,
  input  logic [11:0] sample_in_i,
  input  logic [11:0] sample_in_q,
  output logic        sample_out_valid,
  output logic [1:0]  sample_out_channel,
  output logic [11:0] sample_out_i,
  output logic [11:0] sample_out_q,
  output logic        sample_out_blank,

  // fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // sram bist
  input  logic        bist_enable,
  input  logic [3:0]  bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask,
  output logic [63:0] bist_dout,
  output logic        bist_ready,

  // scan
  input  logic        scan_enable,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // resets
  logic rst_n;
  logic fabric_reset_n;
  logic sample_released;
  logic fabric_released;
  logic sample_up;
  logic fabric_up;
  logic sample_down;
  logic fabric_down;

  pcu_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_in_n  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .released  (sample_released)
  );

  pcu_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_reset_n),
    .released  (fabric_released)
  );

  // each domain sees the other's reset through its own synchronizer
  pcu_sync u_sample_up_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_reset_n),
    .d     (sample_released),
    .q     (sample_up)
  );

  pcu_sync u_fabric_up_sync (
    .clk   (sample_clk),
    .rst_n (rst_n),
    .d     (fabric_released),
    .q     (fabric_up)
  );

  assign sample_down = ~sample_up;
  assign fabric_down = ~fabric_up;

  // bist
  logic                  path_clear;
  logic                  func_hold;
  logic                  sram_bist_en;
  logic [8:0]            sram_bist_men;
  logic                  sram_bist_wen;
  logic                  sram_bist_ren;
  logic [7:0]            sram_bist_addr;
  logic [63:0]           sram_bist_din;
  logic [63:0]           sram_bist_bm;
  logic [7:0][47:0]      bank_dout;
  logic [63:0]           history_dout;

  pcu_bist u_bist (
    .clk            (sample_clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .reset_released (sample_released),
    .bist_enable    (bist_enable),
    .bist_select    (bist_select),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_mask      (bist_mask),
    .bist_dout      (bist_dout),
    .bist_ready     (bist_ready),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .func_hold      (func_hold),
    .path_clear     (path_clear),
    .bank_dout      (bank_dout),
    .history_dout   (history_dout)
  );

  // configuration
  logic             cfg_detect;
  logic             cfg_cancel;
  logic [15:0]      cfg_threshold;
  logic [7:0]       cfg_alpha;
  logic [LANES-1:0] cfg_lane_mask;
  logic [4:0]       cfg_record_limit;

  // input stage
  logic        slot_valid;
  logic [1:0]  slot_channel;
  logic [15:0] slot_index;
  logic        slot_sample;
  logic [11:0] slot_i;
  logic [11:0] slot_q;
  logic        order_error;

  pcu_input u_input (
    .clk               (sample_clk),
    .rst_n             (rst_n),
    .path_clear        (path_clear),
    .sample_in_valid   (sample_in_valid),
    .sample_in_channel (sample_in_channel),
    .sample_in_i       (sample_in_i),
    .sample_in_q       (sample_in_q),
    .slot_valid        (slot_valid),
    .slot_channel      (slot_channel),
    .slot_index        (slot_index),
    .slot_sample       (slot_sample),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .order_error       (order_error)
  );

  // delay line
  logic             dl_valid;
  logic             dl_sample;
  logic [1:0]       dl_channel;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      dl_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]      dl_i;
  logic [11:0]      dl_q;
  logic [3:0]       est_rd_req;
  logic [3:0][8:0]  est_rd_word;
  logic [3:0]       est_rd_grant;
  logic [3:0][47:0] est_rd_data;
  logic [3:0]       est_rd_data_valid;

  pcu_delay_line u_delay_line (
    .clk               (sample_clk),
    .rst_n             (rst_n),
    .path_clear        (path_clear),
    .slot_valid        (slot_valid),
    .slot_channel      (slot_channel),
    .slot_index        (slot_index),
    .slot_sample       (slot_sample),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .dl_valid          (dl_valid),
    .dl_sample         (dl_sample),
    .dl_channel        (dl_channel),
    .dl_index          (dl_index),
    .dl_i              (dl_i),
    .dl_q              (dl_q),
    .est_rd_req        (est_rd_req),
    .est_rd_word       (est_rd_word),
    .est_rd_grant      (est_rd_grant),
    .est_rd_data       (est_rd_data),
    .est_rd_data_valid (est_rd_data_valid),
    .func_hold         (func_hold),
    .bist_en           (sram_bist_en),
    .bist_men          (sram_bist_men[7:0]),
    .bist_wen          (sram_bist_wen),
    .bist_ren          (sram_bist_ren),
    .bist_addr         (sram_bist_addr),
    .bist_din          (sram_bist_din[47:0]),
    .bist_bm           (sram_bist_bm[47:0]),
    .bank_dout         (bank_dout)
  );

  // detection front end and pair test
  logic        y_valid;
  logic [1:0]  y_channel;
  logic [15:0] y_value;
  logic [7:0]  y_index;
  logic        peak_valid;
  logic [1:0]  peak_channel;
  logic [7:0]  peak_q;
  logic [15:0] peak_y;
  logic [2:0]  peak_history;
  logic        label_valid;
  logic [1:0]  label_channel;
  logic [1:0]  label_value;
  logic        det_valid;
  logic [1:0]  det_channel;
  logic [15:0] det_p;
  logic [1:0]  det_label;
  logic        crowd_blank;

  pcu_front u_front (
    .clk           (sample_clk),
    .rst_n         (rst_n),
    .path_clear    (path_clear),
    .slot_valid    (slot_valid),
    .slot_channel  (slot_channel),
    .slot_index    (slot_index),
    .slot_i        (slot_i),
    .slot_q        (slot_q),
    .cfg_detect    (cfg_detect),
    .cfg_threshold (cfg_threshold),
    .y_valid       (y_valid),
    .y_channel     (y_channel),
    .y_value       (y_value),
    .y_index       (y_index),
    .peak_valid    (peak_valid),
    .peak_channel  (peak_channel),
    .peak_q        (peak_q),
    .peak_y        (peak_y),
    .peak_history  (peak_history),
    .label_valid   (label_valid),
    .label_channel (label_channel),
    .label_value   (label_value),
    .det_valid     (det_valid),
    .det_channel   (det_channel),
    .det_p         (det_p),
    .det_label     (det_label),
    .crowd_blank   (crowd_blank)
  );

  pcu_pair_test u_pair_test (
    .clk           (sample_clk),
    .rst_n         (rst_n),
    .path_clear    (path_clear),
    .y_valid       (y_valid),
    .y_channel     (y_channel),
    .y_value       (y_value),
    .y_index       (y_index),
    .peak_valid    (peak_valid),
    .peak_channel  (peak_channel),
    .peak_q        (peak_q),
    .peak_y        (peak_y),
    .peak_history  (peak_history),
    .cfg_threshold (cfg_threshold),
    .cfg_alpha     (cfg_alpha),
    .label_valid   (label_valid),
    .label_channel (label_channel),
    .label_value   (label_value),
    .func_hold     (func_hold),
    .bist_en       (sram_bist_en),
    .bist_men      (sram_bist_men[8]),
    .bist_wen      (sram_bist_wen),
    .bist_ren      (sram_bist_ren),
    .bist_addr     (sram_bist_addr),
    .bist_din      (sram_bist_din),
    .bist_bm       (sram_bist_bm),
    .history_dout  (history_dout)
  );

  // estimator
  logic        bind_valid;
  logic [1:0]  bind_channel;
  logic [15:0] bind_p;
  logic [1:0]  bind_label;
  logic        bind_no_context;
  logic        bind_unresolved;
  logic [23:0] bind_freq;
  logic [11:0] bind_amp;
  logic [23:0] bind_phase;
  logic        early_valid;

  pcu_estimator u_estimator (
    .clk               (sample_clk),
    .rst_n             (rst_n),
    .path_clear        (path_clear),
    .scan_enable       (scan_enable),
    .slot_valid        (slot_valid),
    .slot_channel      (slot_channel),
    .slot_index        (slot_index),
    .det_valid         (det_valid),
    .det_channel       (det_channel),
    .det_p             (det_p),
    .det_label         (det_label),
    .est_rd_req        (est_rd_req),
    .est_rd_word       (est_rd_word),
    .est_rd_grant      (est_rd_grant),
    .est_rd_data       (est_rd_data),
    .est_rd_data_valid (est_rd_data_valid),
    .bind_valid        (bind_valid),
    .bind_channel      (bind_channel),
    .bind_p            (bind_p),
    .bind_label        (bind_label),
    .bind_no_context   (bind_no_context),
    .bind_unresolved   (bind_unresolved),
    .bind_freq         (bind_freq),
    .bind_amp          (bind_amp),
    .bind_phase        (bind_phase),
    .early_valid       (early_valid)
  );

  // binder and record file
  logic [15:0]            record_active;
  logic [LANES-1:0][3:0]  lane_slot_bound;
  logic                   est_write;
  logic [3:0]             est_index;
  logic [91:0]            est_record;
  logic [LANES-1:0]       lane_bind_write;
  logic [1:0]             lane_bind_channel;
  logic [3:0]             lane_bind_record;
  logic                   report_valid;
  logic [61:0]            report_data;
  logic                   ovf_event;
  logic                   window_blank;
  logic [LANES-1:0][3:0]  lane_read_index;
  logic [LANES-1:0][70:0] lane_read_data;
  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0][3:0]  lane_write_index;
  logic [LANES-1:0][23:0] lane_write_phase;
  logic [LANES-1:0][10:0] lane_write_position;
  logic [LANES-1:0]       lane_write_active;
  logic                   rec_rd_req;
  logic [3:0]             rec_rd_index;
  logic [95:0]            rec_rd_data;
  logic                   rec_rd_ack;

  pcu_binder #(
    .LANES (LANES)
  ) u_binder (
    .clk               (sample_clk),
    .rst_n             (rst_n),
    .path_clear        (path_clear),
    .slot_valid        (slot_valid),
    .slot_channel      (slot_channel),
    .slot_index        (slot_index),
    .bind_valid        (bind_valid),
    .bind_channel      (bind_channel),
    .bind_p            (bind_p),
    .bind_label        (bind_label),
    .bind_no_context   (bind_no_context),
    .bind_unresolved   (bind_unresolved),
    .bind_freq         (bind_freq),
    .bind_amp          (bind_amp),
    .bind_phase        (bind_phase),
    .early_valid       (early_valid),
    .crowd_blank       (crowd_blank),
    .cfg_lane_mask     (cfg_lane_mask),
    .cfg_record_limit  (cfg_record_limit),
    .record_active     (record_active),
    .lane_slot_bound   (lane_slot_bound),
    .est_write         (est_write),
    .est_index         (est_index),
    .est_record        (est_record),
    .lane_bind_write   (lane_bind_write),
    .lane_bind_channel (lane_bind_channel),
    .lane_bind_record  (lane_bind_record),
    .report_valid      (report_valid),
    .report_data       (report_data),
    .ovf_event         (ovf_event),
    .window_blank      (window_blank)
  );

  pcu_records #(
    .LANES (LANES)
  ) u_records (
    .clk                 (sample_clk),
    .rst_n               (rst_n),
    .path_clear          (path_clear),
    .scan_enable         (scan_enable),
    .est_write           (est_write),
    .est_index           (est_index),
    .est_record          (est_record),
    .lane_read_index     (lane_read_index),
    .lane_read_data      (lane_read_data),
    .lane_write          (lane_write),
    .lane_write_index    (lane_write_index),
    .lane_write_phase    (lane_write_phase),
    .lane_write_position (lane_write_position),
    .lane_write_active   (lane_write_active),
    .record_active       (record_active),
    .rec_rd_req          (rec_rd_req),
    .rec_rd_index        (rec_rd_index),
    .rec_rd_data         (rec_rd_data),
    .rec_rd_ack          (rec_rd_ack)
  );

  // lanes and sum
  logic signed [LANES-1:0][15:0] replica_re;
  logic signed [LANES-1:0][15:0] replica_im;
  logic [LANES-1:0]              replica_active;
  logic                          sum_active;
  logic signed [17:0]            sum_i;
  logic signed [17:0]            sum_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pcu_lane u_lane (
      .clk            (sample_clk),
      .rst_n          (rst_n),
      .path_clear     (path_clear),
      .scan_enable    (scan_enable),
      .slot_valid     (slot_valid),
      .slot_channel   (slot_channel),
      .bind_write     (lane_bind_write[lane]),
      .bind_channel   (lane_bind_channel),
      .bind_record    (lane_bind_record),
      .slot_bound     (lane_slot_bound[lane]),
      .read_index     (lane_read_index[lane]),
      .read_data      (lane_read_data[lane]),
      .write_enable   (lane_write[lane]),
      .write_index    (lane_write_index[lane]),
      .write_phase    (lane_write_phase[lane]),
      .write_position (lane_write_position[lane]),
      .write_active   (lane_write_active[lane]),
      .replica_re     (replica_re[lane]),
      .replica_im     (replica_im[lane]),
      .replica_active (replica_active[lane])
    );
  end

  pcu_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk        (sample_clk),
    .rst_n      (rst_n),
    .replica_re (replica_re),
    .replica_im (replica_im),
    .replica_active (replica_active),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sum_active (sum_active)
  );

  // output stage
  pcu_output u_output (
    .clk                (sample_clk),
    .rst_n              (rst_n),
    .path_clear         (path_clear),
    .cfg_cancel         (cfg_cancel),
    .window_blank       (window_blank),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .sum_active         (sum_active),
    .dl_valid           (dl_valid),
    .dl_sample          (dl_sample),
    .dl_channel         (dl_channel),
    .dl_i               (dl_i),
    .dl_q               (dl_q),
    .sample_out_valid   (sample_out_valid),
    .sample_out_channel (sample_out_channel),
    .sample_out_i       (sample_out_i),
    .sample_out_q       (sample_out_q),
    .sample_out_blank   (sample_out_blank)
  );

  // bus slave and crossings
  logic [1:0]       control;
  logic [15:0]      threshold;
  logic [7:0]       alpha;
  logic [LANES-1:0] lane_mask;
  logic [4:0]       record_limit;
  logic             update_request;
  logic             update_busy;
  logic [61:0]      report_head;
  logic [4:0]       report_level;
  logic             report_pending;
  logic             report_pop;
  logic             lost_event;
  logic [3:0]       record_select;
  logic             record_start;
  logic             record_busy;
  logic [95:0]      record;
  logic [15:0]      overflow_count;
  logic             overflow_changed;
  logic [15:0]      order_count;
  logic             order_changed;
  logic [7:0]       lost_count;
  logic             lost_changed;

  pcu_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .rst_n            (fabric_reset_n),
    .scan_enable      (scan_enable),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .sample_down      (sample_down),
    .control          (control),
    .threshold        (threshold),
    .alpha            (alpha),
    .lane_mask        (lane_mask),
    .record_limit     (record_limit),
    .update_request   (update_request),
    .update_busy      (update_busy),
    .report_head      (report_head),
    .report_level     (report_level),
    .report_pending   (report_pending),
    .report_pop       (report_pop),
    .record_select    (record_select),
    .record_start     (record_start),
    .record_busy      (record_busy),
    .record           (record),
    .overflow_count   (overflow_count),
    .overflow_changed (overflow_changed),
    .order_count      (order_count),
    .order_changed    (order_changed),
    .lost_count       (lost_count),
    .lost_changed     (lost_changed)
  );

  pcu_cdc_config #(
    .LANES (LANES)
  ) u_cdc_config (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_reset_n),
    .sample_down      (sample_down),
    .scan_enable      (scan_enable),
    .update_request   (update_request),
    .control          (control),
    .threshold        (threshold),
    .alpha            (alpha),
    .lane_mask        (lane_mask),
    .record_limit     (record_limit),
    .update_busy      (update_busy),
    .sample_clk       (sample_clk),
    .sample_rst_n     (rst_n),
    .fabric_down      (fabric_down),
    .cfg_detect       (cfg_detect),
    .cfg_cancel       (cfg_cancel),
    .cfg_threshold    (cfg_threshold),
    .cfg_alpha        (cfg_alpha),
    .cfg_lane_mask    (cfg_lane_mask),
    .cfg_record_limit (cfg_record_limit)
  );

  pcu_report_fifo u_report_fifo (
    .sample_clk   (sample_clk),
    .sample_rst_n (rst_n),
    .fabric_down  (fabric_down),
    .scan_enable  (scan_enable),
    .report_valid (report_valid),
    .report_data  (report_data),
    .lost_event   (lost_event),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_reset_n),
    .sample_down  (sample_down),
    .pop          (report_pop),
    .head         (report_head),
    .level        (report_level),
    .not_empty    (report_pending)
  );

  pcu_record_read u_record_read (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_reset_n),
    .sample_down  (sample_down),
    .scan_enable  (scan_enable),
    .start        (record_start),
    .select       (record_select),
    .busy         (record_busy),
    .record       (record),
    .sample_clk   (sample_clk),
    .sample_rst_n (rst_n),
    .fabric_down  (fabric_down),
    .rec_rd_req   (rec_rd_req),
    .rec_rd_index (rec_rd_index),
    .rec_rd_data  (rec_rd_data),
    .rec_rd_ack   (rec_rd_ack)
  );

  // event counters
  pcu_event_counter #(
    .WIDTH (16)
  ) u_overflow_count (
    .sample_clk   (sample_clk),
    .sample_rst_n (rst_n),
    .fabric_down  (fabric_down),
    .event_pulse  (ovf_event),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_reset_n),
    .sample_down  (sample_down),
    .count        (overflow_count),
    .changed      (overflow_changed)
  );

  pcu_event_counter #(
    .WIDTH (16)
  ) u_order_count (
    .sample_clk   (sample_clk),
    .sample_rst_n (rst_n),
    .fabric_down  (fabric_down),
    .event_pulse  (order_error),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_reset_n),
    .sample_down  (sample_down),
    .count        (order_count),
    .changed      (order_changed)
  );

  pcu_event_counter #(
    .WIDTH (8)
  ) u_lost_count (
    .sample_clk   (sample_clk),
    .sample_rst_n (rst_n),
    .fabric_down  (fabric_down),
    .event_pulse  (lost_event),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_reset_n),
    .sample_down  (sample_down),
    .count        (lost_count),
    .changed      (lost_changed)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
