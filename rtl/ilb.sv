// Interleave buffer top

module ilb #(
  parameter int WQ_DEPTH    = 2,
  parameter int SCAN_CHAINS = 8
) (
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // detector LLR input
  input  logic                   det_llr_valid,
  output logic                   det_llr_ready,
  input  logic [15:0]            det_llr_data,
  input  logic                   det_llr_first,
  input  logic [15:0]            det_llr_tag,
  input  logic                   det_new_avail,

  // detector extrinsic output
  output logic                   det_ext_valid,
  input  logic                   det_ext_ready,
  output logic [15:0]            det_ext_data,
  output logic                   det_ext_first,
  output logic                   det_ext_new,
  output logic [15:0]            det_ext_tag,

  // decoder read
  output logic                   dec_rd_valid,
  input  logic                   dec_rd_ready,
  output logic [255:0]           dec_rd_data,
  output logic                   dec_rd_first,
  output logic                   dec_rd_last,
  output logic [2:0]             dec_rd_slot,
  output logic [15:0]            dec_rd_tag,
  output logic [1:0]             dec_rd_cw,

  // decoder write
  input  logic                   dec_wr_valid,
  output logic                   dec_wr_ready,
  input  logic [255:0]           dec_wr_data,
  input  logic [2:0]             dec_wr_slot,
  input  logic                   dec_wr_last,
  input  logic                   dec_wr_converged,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // status
  output logic                   sts_irq,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
