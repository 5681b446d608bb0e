// Start-of-superframe acquisition subsystem: input broadcast, four correlator partitions, lock control and outputs.
module sfs_top
  import sfs_pkg::*;
(
  // SYMBOL CLOCK AND RESET
  input  logic         clk_sym,
  input  logic         rst_sym_n,

  // SYMBOLS IN
  input  logic         s_axis_tvalid,
  input  logic [31:0]  s_axis_tdata,
  output logic         s_axis_tready,

  // RECORDS OUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,

  // START STROBE
  output logic         sof_strobe,

  // APB3
  input  logic         clk_apb,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
