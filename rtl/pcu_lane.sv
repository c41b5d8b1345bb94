module pcu_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               path_clear,
  input  logic               scan_enable,

  // slot timing
  input  logic               slot_valid,
  input  logic [1:0]         slot_channel,

  // lane slot binding
  input  logic               bind_write,
  input  logic [1:0]         bind_channel,
  input  logic [3:0]         bind_record,
  output logic [3:0]         slot_bound,

  // record file ports
  output logic [3:0]         read_index,
  input  logic [70:0]        read_data,
  output logic               write_enable,
  output logic [3:0]         write_index,
  output logic [23:0]        write_phase,
  output logic [10:0]        write_position,
  output logic               write_active,

  // replica sample
  output logic signed [15:0] replica_re,
  output logic signed [15:0] replica_im,
  // ECO 1: the lane's replica covers this slot's sample
  output logic               replica_active
);

  import pcu_tables_pkg::*;

  localparam logic [10:0] LAST_POSITION = 11'd639;

  // envelope table padded with zeros to a power of two
  typedef logic [11:0] envelope_rom_t [1024];

  function automatic envelope_rom_t padded_envelope();
    for (int j = 0; j < 1024; j++) begin
      padded_envelope[j] = (j < 640) ? ENV_TABLE[j] : 12'd0;
    end
  endfunction

  localparam envelope_rom_t ENVELOPE = padded_envelope();

  // lane slots
  logic [3:0] slot_record [4];
  logic       release_slot;
  logic [1:0] release_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        slot_bound[c] <= 1'b0;
        slot_record[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (path_clear) begin
          slot_bound[c] <= 1'b0;
        end else if (bind_write && bind_channel == 2'(c)) begin
          slot_bound[c] <= 1'b1;
          slot_record[c] <= bind_record;
        end else if (release_slot && release_channel == 2'(c)) begin
          slot_bound[c] <= 1'b0;
        end
      end
    end
  end

  // clock gate, open while a slot is bound or the pipeline still holds a sample
  logic read_valid;
  logic first_valid;
  logic table_valid;
  logic scale_valid;
  logic replica_valid;
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = (|slot_bound) || read_valid || first_valid || table_valid
                       || scale_valid || replica_valid || path_clear;

  pcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_enable),
    .gated_clk   (lane_clk)
  );

  // index select
  logic [1:0] read_channel;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_channel <= '0;
    end else begin
      read_valid <= slot_valid && slot_bound[slot_channel] && !path_clear;
      read_index <= slot_record[slot_channel];
      read_channel <= slot_channel;
    end
  end

  // first register, loaded from the record file
  logic [23:0] first_phase;
  logic [23:0] first_freq;
  logic [11:0] first_amp;
  logic [10:0] first_position;
  logic [3:0]  first_index;
  logic [1:0]  first_channel;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_phase <= '0;
      first_freq <= '0;
      first_amp <= '0;
      first_position <= '0;
      first_index <= '0;
      first_channel <= '0;
    end else begin
      first_valid <= read_valid && !path_clear;
      first_phase <= read_data[23:0];
      first_freq <= read_data[47:24];
      first_amp <= read_data[59:48];
      first_position <= read_data[70:60];
      first_index <= read_index;
      first_channel <= read_channel;
    end
  end

  // write-back of the advanced record
  assign release_slot = first_valid && first_position == LAST_POSITION;
  assign release_channel = first_channel;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_index <= '0;
      write_phase <= '0;
      write_position <= '0;
      write_active <= 1'b0;
    end else begin
      write_enable <= first_valid && !path_clear;
      write_index <= first_index;
      write_phase <= first_phase + first_freq;
      write_position <= first_position + 11'd1;
      write_active <= first_position != LAST_POSITION;
    end
  end

  // table lookups, sine and cosine from one quarter wave
  logic        in_range;
  logic        table_next;
  logic [1:0]  quadrant;
  logic [7:0]  step;
  logic [7:0]  mirror_step;
  logic [10:0] direct_value;
  logic [10:0] mirror_value;
  logic [11:0] env_value;
  logic [11:0] table_amp;
  logic [10:0] sin_magnitude;
  logic [10:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  assign in_range = !first_position[10] && first_position <= LAST_POSITION;
  assign table_next = first_valid && in_range && !path_clear;
  assign quadrant = first_phase[23:22];
  assign step = first_phase[21:14];
  assign mirror_step = 8'd0 - step;
  assign direct_value = SIN_TABLE[{2'b00, step}][10:0];

  // a quarter turn past the last entry is the peak value
  assign mirror_value = (step == 8'd0) ? SIN_TABLE[256][10:0]
                                       : SIN_TABLE[{2'b00, mirror_step}][10:0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      env_value <= '0;
      table_amp <= '0;
      sin_magnitude <= '0;
      cos_magnitude <= '0;
      sin_negative <= 1'b0;
      cos_negative <= 1'b0;
    end else begin
      table_valid <= table_next;
      env_value <= table_next ? ENVELOPE[first_position[9:0]] : '0;
      table_amp <= first_amp;
      sin_magnitude <= quadrant[0] ? mirror_value : direct_value;
      cos_magnitude <= quadrant[0] ? direct_value : mirror_value;
      sin_negative <= quadrant[1];
      cos_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  // envelope scaling, zero outside the replica so that the lane adds nothing
  logic [11:0] magnitude;
  logic [10:0] scale_cos;
  logic [10:0] scale_sin;
  logic        scale_cos_negative;
  logic        scale_sin_negative;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      magnitude <= '0;
      scale_cos <= '0;
      scale_sin <= '0;
      scale_cos_negative <= 1'b0;
      scale_sin_negative <= 1'b0;
    end else begin
      scale_valid <= table_valid && !path_clear;
      magnitude <= 12'((24'(table_amp) * 24'(env_value)) >> 12);
      scale_cos <= cos_magnitude;
      scale_sin <= sin_magnitude;
      scale_cos_negative <= cos_negative;
      scale_sin_negative <= sin_negative;
    end
  end

  // carrier scaling
  // the sign is applied after an unsigned multiply, because floor(-x / 256) equals the complement
  // of floor((x - 1) / 256), which keeps a signed correction off the end of the multiplier.
  logic [15:0] biased_re;
  logic [15:0] biased_im;

  assign biased_re = 16'((24'(magnitude) * 24'(scale_cos) - 24'(scale_cos_negative)) >> 8);
  assign biased_im = 16'((24'(magnitude) * 24'(scale_sin) - 24'(scale_sin_negative)) >> 8);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_valid <= 1'b0;
      replica_re <= '0;
      replica_im <= '0;
    end else begin
      replica_valid <= scale_valid && !path_clear;
      replica_re <= scale_cos_negative ? ~biased_re : biased_re;
      replica_im <= scale_sin_negative ? ~biased_im : biased_im;
    end
  end

  assign replica_active = replica_valid;

endmodule
