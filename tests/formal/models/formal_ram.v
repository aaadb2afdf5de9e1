// the word read is a free value; the proof script gives both copies the same word when they access the same
// row in the same cycle, and finds the accesses from the toggle
module formal_ram #(
  parameter ADDR = 8,
  parameter DATA = 64
) (
  output reg [DATA-1:0] rd_out,
  input      [ADDR-1:0] addr_in,
  input                 we_in,
  input      [DATA-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  (* anyseq, keep *) wire [DATA-1:0] read_word;
  (* keep *) reg                    access_toggle = 1'b0;
  (* keep *) wire                   write = we_in;
  (* keep *) wire [ADDR-1:0]        row = addr_in;
  (* keep *) wire [DATA-1:0]        write_word = wd_in;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
      access_toggle <= !access_toggle;
    end
  end

endmodule

module fakeram7_256x34 (output [33:0] rd_out, input [7:0] addr_in, input we_in, input [33:0] wd_in,
                        input clk, input ce_in);
  formal_ram #(8, 34) u_ram (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
                        input clk, input ce_in);
  formal_ram #(6, 256) u_ram (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
  formal_ram #(8, 64) u_ram (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
  formal_ram #(8, 128) u_ram (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule
