module pcu_est_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,
  input  logic        scan_enable,

  input  logic        slot_strobe,
  input  logic [15:0] bind_target,
  input  logic [15:0] take_target,
  input  logic [8:0]  early_target,

  input  logic        push,
  input  logic [15:0] push_p,
  input  logic [1:0]  push_label,

  output logic        rd_req,
  output logic [8:0]  rd_word,
  input  logic        rd_grant,
  input  logic [47:0] rd_data,
  input  logic        rd_data_valid,

  output logic        bind_strobe,
  output logic [15:0] bind_p,
  output logic [1:0]  bind_label,
  output logic        bind_no_context,
  output logic        bind_unresolved,
  output logic [23:0] bind_freq,
  output logic [11:0] bind_amp,
  output logic [23:0] bind_phase,

  output logic        early_strobe
);

  logic        job_valid;
  logic [9:0]  job_p;
  logic [23:0] job_freq;
  logic        job_accept;
  logic        engine_active;
  logic        freq_write;
  logic        result_write;
  logic [23:0] est_angle;
  logic [11:0] est_amp;
  logic [11:0] square_factor;
  logic        verdict_write;
  logic        est_unresolved;

  pcu_est_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .path_clear      (path_clear),
    .scan_enable     (scan_enable),
    .slot_strobe     (slot_strobe),
    .bind_target     (bind_target),
    .take_target     (take_target),
    .early_target    (early_target),
    .push            (push),
    .push_p          (push_p),
    .push_label      (push_label),
    .job_accept      (job_accept),
    .freq_write      (freq_write),
    .result_write    (result_write),
    .est_angle       (est_angle),
    .est_amp         (est_amp),
    .square_factor   (square_factor),
    .verdict_write   (verdict_write),
    .est_unresolved  (est_unresolved),
    .job_valid       (job_valid),
    .job_p           (job_p),
    .job_freq        (job_freq),
    .bind_strobe     (bind_strobe),
    .bind_p          (bind_p),
    .bind_label      (bind_label),
    .bind_no_context (bind_no_context),
    .bind_unresolved (bind_unresolved),
    .bind_freq       (bind_freq),
    .bind_amp        (bind_amp),
    .bind_phase      (bind_phase),
    .early_strobe    (early_strobe)
  );

  // engine clock gate
  logic engine_clk;

  pcu_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (path_clear || engine_active || job_valid),
    .test_enable (scan_enable),
    .gated_clk   (engine_clk)
  );

  pcu_est_engine u_engine (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .path_clear    (path_clear),
    .job_valid     (job_valid),
    .job_p         (job_p),
    .job_freq      (job_freq),
    .job_accept    (job_accept),
    .active        (engine_active),
    .freq_write    (freq_write),
    .result_write  (result_write),
    .angle         (est_angle),
    .amplitude     (est_amp),
    .square_factor (square_factor),
    .verdict_write (verdict_write),
    .unresolved    (est_unresolved),
    .rd_req        (rd_req),
    .rd_word       (rd_word),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid)
  );

endmodule
