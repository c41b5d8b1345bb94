module pcu_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,

  input  logic        insert,
  input  logic [14:0] decimated,
  input  logic [12:0] decimated_index,

  output logic        y_valid,
  output logic [15:0] y_value,
  output logic [12:0] y_index
);

  import pcu_tables_pkg::FIR_TAPS;

  localparam int RING = 31;

  logic [RING-1:0][14:0] ring;
  logic [4:0]            count;
  logic                  running;
  logic [12:0]           frame_index;
  logic [12:0]           result_index;
  logic [4:0]            inserted;
  logic                  stored;

  logic [14:0]           operand;
  logic [7:0]            tap;
  logic                  operand_first;
  logic                  operand_last;
  logic [22:0]           product;
  logic                  product_first;
  logic                  product_last;
  logic [26:0]           sum;
  logic                  sum_last;

  // rotating history
  // the ring holds 31 values and turns once a cycle. The oldest value is read in the cycle
  // before it is replaced, so one 32-cycle frame sees d[k-31] to d[k]. The ring is not cleared
  // by path_clear, values from before a restart are masked by the insertion count instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring[RING-2:0] <= ring[RING-1:1];
      ring[RING-1] <= insert ? decimated : ring[0];
    end
  end

  // frame position, 31 is the first product of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd31;
      running <= 1'b0;
      inserted <= 5'd0;
      frame_index <= 13'd0;
      result_index <= 13'd0;
    end else if (path_clear) begin
      count <= 5'd31;
      running <= 1'b0;
      inserted <= 5'd0;
      frame_index <= 13'd0;
      result_index <= 13'd0;
    end else begin
      if (insert) begin
        count <= 5'd0;
        running <= 1'b1;
        frame_index <= decimated_index;
        if (inserted != 5'd31) begin
          inserted <= inserted + 5'd1;
        end
      end else if (running) begin
        count <= count + 5'd1;
      end
      if (running && count == 5'd30) begin
        result_index <= frame_index;
      end
    end
  end

  // ring values from before the first insertion read as zero
  assign stored = (count == 5'd31) ? inserted == 5'd31 : 6'(count) + 6'(inserted) >= 6'd31;

  // multiply and accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= 15'd0;
      tap <= 8'd0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product <= 23'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum <= 27'd0;
      sum_last <= 1'b0;
    end else if (path_clear) begin
      operand <= 15'd0;
      tap <= 8'd0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product <= 23'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum <= 27'd0;
      sum_last <= 1'b0;
    end else begin
      operand <= stored ? ring[0] : 15'd0;
      tap <= FIR_TAPS[5'(5'd30 - count)];
      operand_first <= count == 5'd31;
      operand_last <= running && count == 5'd30;
      product <= operand * tap;
      product_first <= operand_first;
      product_last <= operand_last;
      sum <= product_first ? 27'(product) : sum + 27'(product);
      sum_last <= product_last;
    end
  end

  // the sum stays below 2^27, so the limit of 65535 never applies
  assign y_valid = sum_last;
  assign y_value = sum[26:11];
  assign y_index = result_index;

endmodule
