// elmira_dsm ports and instance, shared by the netlist testbenches
  logic clk_core;
  logic clk_dfe;
  logic pclk;
  logic scan_clk;
  logic rst_n;
  logic presetn;
  logic [319:0] dfe_data;
  logic dfe_valid;
  wire [31:0] dac_lane;
  wire dac_valid;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tx_on;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  elmira_dsm dut (
    .clk_core   (clk_core),
    .clk_dfe    (clk_dfe),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .dfe_data   (dfe_data),
    .dfe_valid  (dfe_valid),
    .dac_lane   (dac_lane),
    .dac_valid  (dac_valid),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .tx_on      (tx_on),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
