module pcu_ahb #(
  parameter int LANES = 8
) (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             ahb_irq,

  input  logic             sample_down,

  output logic [1:0]       control,
  output logic [15:0]      threshold,
  output logic [7:0]       alpha,
  output logic [LANES-1:0] lane_mask,
  output logic [4:0]       record_limit,
  output logic             update_request,
  input  logic             update_busy,

  input  logic [61:0]      report_head,
  input  logic [4:0]       report_level,
  input  logic             report_pending,
  output logic             report_pop,

  output logic [3:0]       record_select,
  output logic             record_start,
  input  logic             record_busy,
  input  logic [95:0]      record,

  input  logic [15:0]      overflow_count,
  input  logic             overflow_changed,
  input  logic [15:0]      order_count,
  input  logic             order_changed,
  input  logic [7:0]       lost_count,
  input  logic             lost_changed
);

  localparam logic [9:0] A_ID             = 10'h000;
  localparam logic [9:0] A_CONTROL        = 10'h001;
  localparam logic [9:0] A_THRESHOLD      = 10'h002;
  localparam logic [9:0] A_ALPHA          = 10'h003;
  localparam logic [9:0] A_LANE_MASK      = 10'h004;
  localparam logic [9:0] A_RECORD_LIMIT   = 10'h005;
  localparam logic [9:0] A_UPDATE         = 10'h006;
  localparam logic [9:0] A_STATUS         = 10'h007;
  localparam logic [9:0] A_IRQ_STATUS     = 10'h008;
  localparam logic [9:0] A_IRQ_ENABLE     = 10'h009;
  localparam logic [9:0] A_OVERFLOW_COUNT = 10'h00A;
  localparam logic [9:0] A_ORDER_COUNT    = 10'h00B;
  localparam logic [9:0] A_LOST_COUNT     = 10'h00C;
  localparam logic [9:0] A_REPORT0        = 10'h00D;
  localparam logic [9:0] A_REPORT1        = 10'h00E;
  localparam logic [9:0] A_REPORT2        = 10'h00F;
  localparam logic [9:0] A_RECORD_SELECT  = 10'h010;
  localparam logic [9:0] A_RECORD0        = 10'h011;
  localparam logic [9:0] A_RECORD1        = 10'h012;
  localparam logic [9:0] A_RECORD2        = 10'h013;

  localparam logic [31:0] BLOCK_ID = 32'h5043_5501;

  // address phase and ready, reset from the pin
  logic       phase_valid;
  logic       phase_write;
  logic       phase_bad;
  logic [9:0] phase_addr;
  logic       ready;
  logic       error;

  // decision for the transfer at this edge
  logic       take;
  logic       pending;
  logic       decide_valid;
  logic       decide_write;
  logic       decide_bad;
  logic [9:0] decide_addr;
  logic       decide_sample;
  logic       decide_blocked;
  logic       ready_next;
  logic       error_next;
  logic       read_capture;
  logic       write_done;

  logic [1:0] settle;
  logic       slave_up;

  logic [31:0] read_data;
  logic [31:0] read_mux;
  logic        read_clk;
  logic        unresolved_read;

  logic [3:0] irq_enable;
  logic [3:1] irq_sticky;
  logic [3:0] irq_status;

  logic control_clk;
  logic irq_enable_clk;
  logic record_select_clk;

  function automatic logic is_sample_resource(input logic [9:0] addr);
    return addr == A_UPDATE || addr == A_REPORT0 || addr == A_REPORT1 || addr == A_REPORT2 ||
           addr == A_RECORD_SELECT || addr == A_RECORD0 || addr == A_RECORD1 || addr == A_RECORD2;
  endfunction

  // the sample-down synchronizer shows valid data two cycles after the
  // synchronized reset releases, so a transfer waits that long after reset
  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign slave_up = settle[1];

  // data phase control
  assign take    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign pending = phase_valid & ~ready;

  always_comb begin
    if (take) begin
      decide_valid = 1'b1;
      decide_write = ahb_hwrite;
      decide_bad   = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
      decide_addr  = ahb_haddr[11:2];
    end else begin
      decide_valid = pending;
      decide_write = phase_write;
      decide_bad   = phase_bad;
      decide_addr  = phase_addr;
    end
  end

  assign decide_sample  = is_sample_resource(decide_addr);
  // a write completing at this edge makes the resource busy from the next
  assign decide_blocked = (decide_addr == A_UPDATE && (update_busy || update_request)) ||
                          (decide_addr == A_RECORD_SELECT && (record_busy || record_start));

  always_comb begin
    ready_next   = 1'b1;
    error_next   = 1'b0;
    read_capture = 1'b0;
    if (pending && error) begin
      error_next = 1'b1;
    end else if (decide_valid) begin
      if (!slave_up) begin
        ready_next = 1'b0;
      end else if (decide_bad || (decide_sample && sample_down)) begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (!decide_write) begin
        ready_next   = !take;
        read_capture = !take;
      end else if (decide_blocked) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_bad   <= 1'b0;
      phase_addr  <= '0;
      ready       <= 1'b1;
      error       <= 1'b0;
    end else begin
      if (take) begin
        phase_valid <= 1'b1;
        phase_write <= ahb_hwrite;
        phase_bad   <= decide_bad;
        phase_addr  <= ahb_haddr[11:2];
      end else if (ready) begin
        phase_valid <= 1'b0;
      end
      ready <= ready_next;
      error <= error_next;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp     = error;

  assign write_done     = phase_valid & ready & phase_write & ~error;
  assign update_request = write_done && phase_addr == A_UPDATE;
  assign record_start   = write_done && phase_addr == A_RECORD_SELECT;
  assign report_pop     = read_capture && phase_addr == A_REPORT2;

  // configuration registers
  pcu_clock_gate u_control_gate (
    .clk         (fabric_clk),
    .enable      (write_done && phase_addr == A_CONTROL),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= ahb_hwdata[1:0];
    end
  end

  // registers with a non-zero reset value stay on the free clock, so that a
  // simulation that starts from zeros still loads their reset value
  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold    <= 16'hFFFF;
      alpha        <= 8'h40;
      lane_mask    <= '1;
      record_limit <= 5'd16;
    end else if (write_done) begin
      if (phase_addr == A_THRESHOLD) begin
        threshold <= ahb_hwdata[15:0];
      end
      if (phase_addr == A_ALPHA) begin
        alpha <= ahb_hwdata[7:0];
      end
      if (phase_addr == A_LANE_MASK) begin
        lane_mask <= ahb_hwdata[LANES-1:0];
      end
      if (phase_addr == A_RECORD_LIMIT) begin
        record_limit <= ahb_hwdata[4:0];
      end
    end
  end

  pcu_clock_gate u_record_select_gate (
    .clk         (fabric_clk),
    .enable      (record_start),
    .test_enable (scan_enable),
    .gated_clk   (record_select_clk)
  );

  always_ff @(posedge record_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_select <= '0;
    end else begin
      record_select <= ahb_hwdata[3:0];
    end
  end

  // interrupts
  pcu_clock_gate u_irq_enable_gate (
    .clk         (fabric_clk),
    .enable      (write_done && phase_addr == A_IRQ_ENABLE),
    .test_enable (scan_enable),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= ahb_hwdata[3:0];
    end
  end

  // an event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_sticky <= '0;
    end else begin
      if (write_done && phase_addr == A_IRQ_STATUS) begin
        irq_sticky <= (irq_sticky & ~ahb_hwdata[3:1]) | {lost_changed, order_changed, overflow_changed};
      end else begin
        irq_sticky <= irq_sticky | {lost_changed, order_changed, overflow_changed};
      end
    end
  end

  assign irq_status = {irq_sticky, report_pending};

  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    read_mux = '0;
    case (phase_addr)
      A_ID:             read_mux = BLOCK_ID;
      A_CONTROL:        read_mux[1:0] = control;
      A_THRESHOLD:      read_mux[15:0] = threshold;
      A_ALPHA:          read_mux[7:0] = alpha;
      A_LANE_MASK:      read_mux[LANES-1:0] = lane_mask;
      A_RECORD_LIMIT:   read_mux[4:0] = record_limit;
      A_STATUS:         read_mux[12:0] = {report_level, 5'd0, ~record_busy, sample_down, update_busy};
      A_IRQ_STATUS:     read_mux[3:0] = irq_status;
      A_IRQ_ENABLE:     read_mux[3:0] = irq_enable;
      A_OVERFLOW_COUNT: read_mux[15:0] = overflow_count;
      A_ORDER_COUNT:    read_mux[15:0] = order_count;
      A_LOST_COUNT:     read_mux[7:0] = lost_count;
      A_REPORT0:        read_mux[24:0] = report_head[24:0];
      A_REPORT1:        read_mux[23:0] = report_head[48:25];
      A_REPORT2:        read_mux[11:0] = report_head[60:49];
      A_RECORD_SELECT:  read_mux[3:0] = record_select;
      A_RECORD0:        read_mux = record[31:0];
      A_RECORD1:        read_mux = record[63:32];
      A_RECORD2:        read_mux = record[95:64];
      default:          read_mux = '0;
    endcase
  end

  pcu_clock_gate u_read_gate (
    .clk         (fabric_clk),
    .enable      (read_capture),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_mux;
    end
  end

  // UNRESOLVED (REPORT0 bit 25) is captured on its own and ORed into the read
  // data, so that the ECO leaves the read multiplexer as it was.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      unresolved_read <= 1'b0;
    end else begin
      unresolved_read <= (phase_addr == A_REPORT0) && report_head[61];
    end
  end

  assign ahb_hrdata = read_data | {6'd0, unresolved_read, 25'd0};

endmodule
