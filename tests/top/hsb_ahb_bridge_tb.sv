`timescale 1ps / 1ps

module hsb_ahb_bridge_tb;

  import hsb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4853_4201;
  localparam int INIT_CYCLES = 300;

  typedef struct packed {
    logic        write;
    logic [31:0] addr;
    logic [31:0] wdata;
    int          tag;
  } transfer_t;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic master_rst_n = 1'b0;
  int   errors = 0;

  // asynchronous clocks
  always #1000 hclk = ~hclk;
  initial begin
    #113;
    forever #339 clk = ~clk;
  end

  // ahb signals
  logic        ahb_hsel = 1'b1;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  // core side
  logic [7:0]  core_rst_n;
  logic        ahb_rst_n;
  logic        bridge_req;
  logic        bridge_commit;
  logic        bridge_write;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        core_ready;
  logic        core_irq;
  logic        pm_ready = 1'b0;
  logic [12:0] pm_free_pages = '0;
  logic [12:0] pm_reserved_pages = '0;
  logic        pm_unknown_msg = 1'b0;
  logic        pm_dup_ack = 1'b0;
  logic [LANES-1:0] lane_block_done = '0;
  logic [LANES-1:0] lane_unstored = '0;
  logic [LANES-1:0] lane_axi_error = '0;
  logic [LANES-1:0] lane_idle = '0;
  logic [LANES-1:0] lane_cfg_enable;
  logic [LANES-1:0][2:0] lane_cfg_width_max;
  logic [LANES-1:0][BASE_BITS-1:0] lane_cfg_base;

  hsb_reset_sync #(
    .CORE_RESETS(8)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .core_rst_n(core_rst_n),
    .ahb_rst_n(ahb_rst_n)
  );

  hsb_ahb_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .core_req(bridge_req),
    .core_commit(bridge_commit),
    .core_write(bridge_write),
    .core_addr(bridge_addr),
    .core_wdata(bridge_wdata),
    .core_ack(bridge_ack),
    .core_rdata(bridge_rdata),
    .core_ready(core_ready),
    .core_irq(core_irq)
  );

  hsb_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n[6]),
    .bridge_req(bridge_req),
    .bridge_commit(bridge_commit),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata),
    .core_ready(core_ready),
    .irq(core_irq),
    .pm_ready(pm_ready),
    .pm_free_pages(pm_free_pages),
    .pm_reserved_pages(pm_reserved_pages),
    .pm_unknown_msg(pm_unknown_msg),
    .pm_dup_ack(pm_dup_ack),
    .lane_block_done(lane_block_done),
    .lane_unstored(lane_unstored),
    .lane_axi_error(lane_axi_error),
    .lane_idle(lane_idle),
    .lane_cfg_enable(lane_cfg_enable),
    .lane_cfg_width_max(lane_cfg_width_max),
    .lane_cfg_base(lane_cfg_base)
  );

  // page manager stand-in: tables initialised some cycles after reset
  int init_count = 0;
  always @(posedge clk) begin
    if (!core_rst_n[4]) begin
      init_count <= 0;
      pm_ready <= 1'b0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1;
    end else begin
      pm_ready <= 1'b1;
    end
  end

  // ahb-lite master, pipelined
  transfer_t queue[$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit        address_valid = 1'b0;
  bit        data_valid = 1'b0;
  int        data_waits = 0;
  bit        done[int];
  bit        dropped[int];
  logic [31:0] result_data[int];
  logic      result_error[int];
  int        result_waits[int];
  int        next_tag = 0;
  int        waits_min = 1000;
  int        waits_max = 0;

  always @(posedge hclk) begin
    if (!master_rst_n) begin
      if (address_valid) begin
        dropped[address_transfer.tag] = 1'b1;
      end
      if (data_valid) begin
        dropped[data_transfer.tag] = 1'b1;
      end
      address_valid = 1'b0;
      data_valid = 1'b0;
      ahb_htrans <= IDLE;
    end else if (ahb_hreadyout) begin
      if (data_valid) begin
        done[data_transfer.tag] = 1'b1;
        result_data[data_transfer.tag] = ahb_hrdata;
        result_error[data_transfer.tag] = ahb_hresp;
        result_waits[data_transfer.tag] = data_waits;
        if (!ahb_hresp && data_waits < waits_min) begin
          waits_min = data_waits;
        end
        if (!ahb_hresp && data_waits > waits_max) begin
          waits_max = data_waits;
        end
      end
      data_valid = address_valid;
      data_transfer = address_transfer;
      data_waits = 0;
      if (address_valid) begin
        ahb_hwdata <= address_transfer.wdata;
      end
      if (queue.size() != 0) begin
        address_transfer = queue.pop_front();
        address_valid = 1'b1;
        ahb_htrans <= NONSEQ;
        ahb_haddr <= address_transfer.addr;
        ahb_hwrite <= address_transfer.write;
      end else begin
        address_valid = 1'b0;
        ahb_htrans <= IDLE;
        ahb_haddr <= 32'($urandom);
        ahb_hwrite <= 1'($urandom);
      end
    end else if (data_valid) begin
      data_waits++;
    end
  end

  // protocol checks
  logic hresp_first_q = 1'b0;
  always @(posedge hclk or negedge hclk) begin
    if (!hresetn && (!ahb_hreadyout || ahb_hresp)) begin
      $display("ERROR %0t: ready low or error while hresetn is low", $time);
      errors++;
    end
  end

  always @(posedge hclk) begin
    if (hresetn) begin
      if (ahb_hresp && ahb_hreadyout && !hresp_first_q) begin
        $display("ERROR %0t: one-cycle error response", $time);
        errors++;
      end
      if (hresp_first_q && !(ahb_hresp && ahb_hreadyout)) begin
        $display("ERROR %0t: error response not completed", $time);
        errors++;
      end
      hresp_first_q <= ahb_hresp && !ahb_hreadyout;
    end else begin
      hresp_first_q <= 1'b0;
    end
  end

  function automatic int post(input bit write, input logic [31:0] addr, input logic [31:0] wdata);
    transfer_t transfer;
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    transfer.tag = next_tag;
    next_tag++;
    queue.push_back(transfer);
    return transfer.tag;
  endfunction

  task automatic wait_done(input int tag);
    while (!done.exists(tag) && !dropped.exists(tag)) begin
      @(posedge hclk);
    end
  endtask

  task automatic write_register(input logic [31:0] addr, input logic [31:0] wdata, input bit expect_error = 1'b0);
    int tag;
    tag = post(1'b1, addr, wdata);
    wait_done(tag);
    if (!done.exists(tag) || result_error[tag] != expect_error) begin
      $display("ERROR %0t: write %h response %0d, expected %0d", $time, addr, result_error[tag], expect_error);
      errors++;
    end
  endtask

  task automatic read_register(input logic [31:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    int tag;
    tag = post(1'b0, addr, '0);
    wait_done(tag);
    data = result_data[tag];
    if (!done.exists(tag) || result_error[tag] != expect_error) begin
      $display("ERROR %0t: read %h response %0d, expected %0d", $time, addr, result_error[tag], expect_error);
      errors++;
    end
  endtask

  task automatic check_register(input logic [31:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected) begin
      $display("ERROR %0t: %s reads %h, expected %h", $time, name, data, expected);
      errors++;
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int tag;
    int polls;
    polls = 0;
    forever begin
      tag = post(1'b0, 32'h010, '0);
      wait_done(tag);
      if (!result_error[tag] && result_data[tag][0]) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        $display("ERROR: core never ready");
        errors++;
        break;
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // hresetn asserted at a random point inside an hclk cycle, released on a rising edge
  task automatic pulse_hresetn(input int low_cycles);
    #($urandom_range(1900) + 50);
    hresetn = 1'b0;
    master_rst_n = 1'b0;
    #1;
    if (!ahb_hreadyout || ahb_hresp) begin
      $display("ERROR %0t: ready not high right after hresetn fell", $time);
      errors++;
    end
    repeat (low_cycles) @(posedge hclk);
    @(negedge hclk);
    master_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  logic [31:0] data;
  logic [31:0] control_model;
  logic [31:0] base_model;
  logic [31:0] enable_model;
  int          tags[$];
  int          tested;
  int          last_base_tag;

  initial begin
    // both resets, released apart
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    master_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // core initialising: error, no effect
    write_register(32'h004, 32'h0000_0031, 1'b1);
    read_register(32'h000, data, 1'b1);
    wait_core_ready();
    check_register(32'h004, 32'h0000_0060, "CONTROL after reset");

    // register map
    check_register(32'h000, ID_VALUE, "ID");
    check_register(32'hABCD_E000, ID_VALUE, "ID, upper address bits");
    check_register(32'h008, 32'h0, "BASE");
    check_register(32'h018, 32'h0, "UNSTORED");
    check_register(32'h01C, 32'h0, "MSG_ERRORS");
    check_register(32'h020, 32'h0, "IRQ_STATUS");
    check_register(32'h024, 32'h0, "IRQ_ENABLE");
    for (int lane = 0; lane < LANES; lane++) begin
      check_register(32'h030 + 32'(4 * lane), 32'h0, "LANE_BLOCKS");
    end
    write_register(32'h00C, 32'hFFFF_FFFF);
    check_register(32'h00C, 32'h0, "no register at 0x00C");
    check_register(32'h040, 32'h0, "no register at 0x040");
    check_register(32'hFFC, 32'h0, "no register at 0xFFC");
    write_register(32'h004, 32'hFFFF_FFFF);
    check_register(32'h004, 32'h0000_0071, "CONTROL mask");
    write_register(32'h008, 32'hFFFF_FFFF);
    check_register(32'h008, 32'h0001_FFFF, "BASE mask");
    write_register(32'h024, 32'hFFFF_FFFF);
    check_register(32'h024, 32'h0000_0007, "IRQ_ENABLE mask");
    write_register(32'h024, 32'h0);
    write_register(32'h004, 32'h0000_0051);
    write_register(32'h008, 32'h0001_2345);
    core_cycles(8);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_cfg_enable[lane] !== 1'b1 || lane_cfg_width_max[lane] !== 3'd5
          || lane_cfg_base[lane] !== 17'h1_2345) begin
        $display("ERROR: configuration of lane %0d not delivered", lane);
        errors++;
      end
    end

    // pipelined random accesses against a model
    control_model = 32'h51;
    base_model = 32'h1_2345;
    enable_model = 32'h0;
    repeat (200) begin
      int kind;
      logic [31:0] value;
      kind = $urandom_range(5);
      value = $urandom;
      case (kind)
        0: begin
          tags.push_back(post(1'b1, 32'h004, value));
          control_model = value & 32'h71;
        end
        1: begin
          tags.push_back(post(1'b1, 32'h008, value));
          base_model = value & 32'h1_FFFF;
        end
        2: begin
          tags.push_back(post(1'b1, 32'h024, value));
          enable_model = value & 32'h7;
        end
        default: begin
          int tag;
          logic [31:0] expected;
          int which;
          which = $urandom_range(2);
          tag = post(1'b0, which == 0 ? 32'h004 : which == 1 ? 32'h008 : 32'h024, '0);
          expected = which == 0 ? control_model : which == 1 ? base_model : enable_model;
          wait_done(tag);
          if (result_error[tag] || result_data[tag] !== expected) begin
            $display("ERROR %0t: pipelined read %0d gave %h, expected %h", $time, which, result_data[tag], expected);
            errors++;
          end
        end
      endcase
    end
    while (queue.size() != 0 || address_valid || data_valid) begin
      @(posedge hclk);
    end

    // status and counters
    @(posedge clk);
    pm_free_pages <= 13'd4096;
    pm_reserved_pages <= 13'd30;
    lane_idle <= 4'hF;
    core_cycles(6);
    check_register(32'h010, 32'h1000_0003, "STATUS");
    check_register(32'h014, 32'd30, "RESERVED_PAGES");
    @(posedge clk);
    lane_idle <= 4'b1011;
    core_cycles(6);
    check_register(32'h010, 32'h1000_0001, "STATUS, one lane busy");

    for (int lane = 0; lane < LANES; lane++) begin
      repeat (lane + 3) begin
        @(posedge clk);
        lane_block_done[lane] <= 1'b1;
        @(posedge clk);
        lane_block_done[lane] <= 1'b0;
      end
    end
    @(posedge clk);
    lane_unstored <= 4'b1101;
    @(posedge clk);
    lane_unstored <= 4'b0000;
    pm_unknown_msg <= 1'b1;
    @(posedge clk);
    pm_unknown_msg <= 1'b0;
    pm_dup_ack <= 1'b1;
    repeat (2) @(posedge clk);
    pm_dup_ack <= 1'b0;
    core_cycles(8);
    for (int lane = 0; lane < LANES; lane++) begin
      check_register(32'h030 + 32'(4 * lane), 32'(lane + 3), "LANE_BLOCKS");
    end
    check_register(32'h018, 32'd3, "UNSTORED");
    check_register(32'h01C, 32'h0002_0001, "MSG_ERRORS");
    check_register(32'h020, 32'h3, "IRQ_STATUS");

    // interrupt, and a clear in the cycle of a new event
    write_register(32'h024, 32'h0);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b0) begin
      $display("ERROR: interrupt while disabled");
      errors++;
    end
    write_register(32'h024, 32'h2);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b1) begin
      $display("ERROR: interrupt not raised");
      errors++;
    end
    write_register(32'h020, 32'h2);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b0) begin
      $display("ERROR: interrupt not cleared");
      errors++;
    end
    check_register(32'h020, 32'h1, "IRQ_STATUS after clear");
    @(posedge clk);
    lane_axi_error[3] <= 1'b1;
    write_register(32'h024, 32'h4);
    write_register(32'h020, 32'h7);
    check_register(32'h020, 32'h4, "IRQ_STATUS, clear during events");
    if (ahb_irq !== 1'b1) begin
      $display("ERROR: interrupt lost by a clear during events");
      errors++;
    end
    @(posedge clk);
    lane_axi_error[3] <= 1'b0;
    core_cycles(4);
    write_register(32'h020, 32'h4);
    check_register(32'h020, 32'h0, "IRQ_STATUS cleared");

    // saturation and wrapping
    @(posedge clk);
    lane_unstored <= 4'hF;
    pm_unknown_msg <= 1'b1;
    pm_dup_ack <= 1'b1;
    lane_block_done[2] <= 1'b1;
    core_cycles(65535);
    @(posedge clk);
    lane_unstored <= 4'h0;
    pm_unknown_msg <= 1'b0;
    pm_dup_ack <= 1'b0;
    lane_block_done[2] <= 1'b0;
    core_cycles(8);
    check_register(32'h018, 32'h0000_FFFF, "UNSTORED saturated");
    check_register(32'h01C, 32'hFFFF_FFFF, "MSG_ERRORS saturated");
    check_register(32'h038, 32'd5, "LANE_BLOCKS wrapped");

    // a message error in exactly the cycle of its clear
    write_register(32'h020, 32'h7);
    check_register(32'h020, 32'h0, "IRQ_STATUS before the same-cycle case");
    fork
      write_register(32'h020, 32'h2);
      begin
        // The core writes when the falling request of the write has passed its synchronizer, in the
        // cycle that a message error sampled at the first clk edge after the fall reaches.
        @(posedge bridge_req);
        @(negedge bridge_req);
        pm_unknown_msg = 1'b1;
        @(posedge clk);
        #1 pm_unknown_msg = 1'b0;
      end
    join
    check_register(32'h020, 32'h2, "IRQ_STATUS, clear and event in one cycle");

    // hresetn while a write waits: dropped, never executed
    write_register(32'h008, 32'h0000_0AAA);
    tested = 0;
    for (int delay = 0; delay < 6; delay++) begin
      int tag;
      tag = post(1'b1, 32'h008, 32'h0000_0555 + delay);
      while (!(data_valid && data_transfer.tag == tag)) begin
        @(posedge hclk);
        #1;
      end
      repeat (delay) @(posedge hclk);
      #1;
      if (!ahb_hreadyout) begin
        pulse_hresetn(3);
        tested++;
      end
      wait_done(tag);
      check_register(32'h008, done.exists(tag) ? 32'h0000_0555 + delay : 32'h0000_0AAA, "BASE after hresetn");
      write_register(32'h008, 32'h0000_0AAA);
    end
    $display("hresetn during a waiting write: %0d cases", tested);
    if (tested < 4) begin
      $display("ERROR: too few waiting writes interrupted");
      errors++;
    end

    // a write then a read in the first cycles after hresetn rises
    repeat (5) begin
      int first;
      int second;
      logic [31:0] value;
      value = 32'($urandom_range(16'hFFFF));
      #($urandom_range(1900) + 50);
      hresetn = 1'b0;
      master_rst_n = 1'b0;
      repeat (3) @(posedge hclk);
      @(negedge hclk);
      master_rst_n = 1'b1;
      first = post(1'b1, 32'h008, value);
      second = post(1'b0, 32'h008, '0);
      @(posedge hclk);
      hresetn <= 1'b1;
      #1;
      if (ahb_htrans != NONSEQ) begin
        $display("ERROR: bench did not start a transfer with the release");
        errors++;
      end
      wait_done(second);
      if (!done.exists(first) || result_error[first] || result_error[second] || result_data[second] !== value) begin
        $display("ERROR %0t: transfer in the first cycle after hresetn lost", $time);
        errors++;
      end
      base_model = value;
    end

    // hresetn alone in mid-traffic: the core keeps its registers
    last_base_tag = -1;
    repeat (50) begin
      tags.delete();
      for (int i = 0; i < 12; i++) begin
        tags.push_back(post(i % 3 != 2, 32'h008, 32'(i * 17 + 3)));
      end
      repeat ($urandom_range(40)) @(posedge hclk);
      pulse_hresetn($urandom_range(4) + 1);
      foreach (tags[i]) begin
        if (done.exists(tags[i]) && i % 3 != 2 && !result_error[tags[i]]) begin
          last_base_tag = tags[i];
          base_model = 32'(i * 17 + 3);
        end
      end
      queue.delete();
      repeat (2) @(posedge hclk);
      check_register(32'h008, base_model, "BASE after hresetn in mid-traffic");
    end
    check_register(32'h004, control_model, "CONTROL kept through hresetn");

    // core reset alone in mid-traffic: errors while in reset, then reset values
    tags.delete();
    for (int i = 0; i < 60; i++) begin
      tags.push_back(post(1'b1, 32'h024, 32'h7));
    end
    repeat (20) @(posedge hclk);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (50) @(posedge clk);
    rst_n = 1'b1;
    wait_done(tags[$]);
    begin
      int errored;
      errored = 0;
      foreach (tags[i]) begin
        errored += result_error[tags[i]];
      end
      if (errored == 0) begin
        $display("ERROR: no access saw the core reset");
        errors++;
      end
      $display("core reset in mid-traffic: %0d of %0d accesses had an error response", errored, tags.size());
    end
    wait_core_ready();
    check_register(32'h004, 32'h0000_0060, "CONTROL after core reset");
    check_register(32'h024, result_error[tags[$]] ? 32'h0 : 32'h7, "IRQ_ENABLE after core reset");
    check_register(32'h018, 32'h0, "UNSTORED after core reset");
    write_register(32'h024, 32'h5);
    check_register(32'h024, 32'h5, "IRQ_ENABLE after core reset");

    $display("wait states: min %0d max %0d", waits_min, waits_max);
    if (waits_min < 4) begin
      $display("ERROR: fewer than 4 wait states");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
