module pcu_record_read (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        sample_down,
  input  logic        scan_enable,
  input  logic        start,
  input  logic [3:0]  select,
  output logic        busy,
  output logic [95:0] record,

  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        fabric_down,
  output logic        rec_rd_req,
  output logic [3:0]  rec_rd_index,
  input  logic [95:0] rec_rd_data,
  input  logic        rec_rd_ack
);

  logic        request;
  logic        acknowledge_seen;
  logic        acknowledged;
  logic        copy;
  logic        record_clk;

  logic        request_seen;
  logic        pending;
  logic        acknowledge;
  logic        issue;
  logic        capture;
  logic [95:0] held;
  logic        held_clk;

  // fabric side
  pcu_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign acknowledged = acknowledge_seen & ~sample_down;
  assign busy         = request | acknowledged;
  assign copy         = request & acknowledged;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (sample_down) begin
      request <= 1'b0;
    end else if (start && !busy) begin
      request <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
    end
  end

  pcu_clock_gate u_record_gate (
    .clk         (fabric_clk),
    .enable      (copy),
    .test_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      record <= '0;
    end else begin
      record <= held;
    end
  end

  // sample side
  pcu_sync u_request_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign issue   = request_seen & ~pending & ~acknowledge & ~fabric_down;
  assign capture = pending & rec_rd_ack;

  // select is held by the fabric side while the request is up
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      rec_rd_req   <= 1'b0;
      rec_rd_index <= '0;
      pending      <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      rec_rd_req <= issue;
      if (issue) begin
        rec_rd_index <= select;
      end
      if (issue) begin
        pending <= 1'b1;
      end else if (rec_rd_ack) begin
        pending <= 1'b0;
      end
      if (fabric_down) begin
        acknowledge <= 1'b0;
      end else if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  pcu_clock_gate u_held_gate (
    .clk         (sample_clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      held <= '0;
    end else begin
      held <= rec_rd_data;
    end
  end

endmodule
