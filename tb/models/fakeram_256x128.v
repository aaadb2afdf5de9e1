// writes logged for a testbench that turns the log on, each with the path of the instance that made it
package fakeram_256x128_writes;

  bit enabled = 0;
  string paths [$];
  logic [7:0] addresses [$];
  logic [127:0] words [$];

endpackage

// simulation model: read data one cycle after ce, writes replace the word
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    if (ce_in && we_in && fakeram_256x128_writes::enabled) begin
      fakeram_256x128_writes::paths.push_back($sformatf("%m"));
      fakeram_256x128_writes::addresses.push_back(addr_in);
      fakeram_256x128_writes::words.push_back(wd_in);
    end
  end

endmodule
