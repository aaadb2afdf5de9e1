module hsb_reset_sync #(
  parameter int CORE_RESETS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  output logic [CORE_RESETS-1:0] core_rst_n,
  output logic                   ahb_rst_n
);

  logic                   core_synced;
  logic                   core_root_q;
  logic [CORE_RESETS-1:0] core_leaf_q;
  logic                   ahb_synced;
  logic                   ahb_q;

  // core domain
  hsb_sync u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rst_n),
    .sync_out(core_synced)
  );

  // one leaf register for each destination, so that all leave reset in the same cycle
  always_ff @(posedge clk) begin
    core_root_q <= core_synced;
    core_leaf_q <= {CORE_RESETS{core_root_q}};
  end

  // ahb domain
  hsb_sync u_ahb_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(hresetn),
    .sync_out(ahb_synced)
  );

  always_ff @(posedge hclk) begin
    ahb_q <= ahb_synced;
  end

  assign core_rst_n = core_leaf_q;
  assign ahb_rst_n = ahb_q;

endmodule
