`timescale 1ps / 1ps

module hsb_bus_station_tb;

  localparam int WIDTH = 16;
  localparam int BEATS = 20000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic             holding;

  logic [WIDTH-1:0] expected[$];
  int               sent = 0;
  int               received = 0;
  int               errors = 0;
  int               in_rate = 100;
  int               out_rate = 100;
  logic             stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data;
  int               start;
  logic             rst_n_q = 1'b0;

  always #339 clk = ~clk;

  hsb_bus_station #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .holding(holding)
  );

  // producer: a valid is held with its data until it is taken
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      expected.push_back(in_data);
      sent++;
    end
    if (!in_valid || in_ready) begin
      in_valid <= rst_n && ($urandom_range(99) < in_rate) && (sent < BEATS);
      in_data <= WIDTH'($urandom);
    end
    out_ready <= $urandom_range(99) < out_rate;
  end

  // consumer and checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected data %h", out_data);
          errors++;
        end else if (expected[0] != out_data) begin
          $display("ERROR data %h, expected %h", out_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        received++;
      end
      if (stalled && (!out_valid || out_data != stalled_data)) begin
        $display("ERROR output changed while stalled");
        errors++;
      end
      stalled <= out_valid && !out_ready;
      stalled_data <= out_data;
      if (!holding && (out_valid || !in_ready)) begin
        $display("ERROR holding low with data held");
        errors++;
      end
    end else begin
      stalled <= 1'b0;
      if (!rst_n_q && (in_ready || out_valid)) begin
        $display("ERROR ready or valid during reset");
        errors++;
      end
    end
    rst_n_q <= rst_n;
  end

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    // full rate: one transfer a cycle
    repeat (4) @(posedge clk);
    start = received;
    repeat (1000) @(posedge clk);
    if (received - start != 1000) begin
      $display("ERROR throughput %0d in 1000 cycles", received - start);
      errors++;
    end

    // random stalls on both sides
    in_rate = 60;
    out_rate = 50;
    repeat (10000) @(posedge clk);
    in_rate = 90;
    out_rate = 20;
    repeat (5000) @(posedge clk);

    // reset with data held
    #1 rst_n = 1'b0;
    expected.delete();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    in_rate = 100;
    out_rate = 100;
    wait (sent == BEATS);
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d beats lost", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("%0d transfers", received);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
