module pcu #(
  parameter int LANES = 8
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
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
