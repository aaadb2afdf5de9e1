module hsb_writeback
  import hsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BASE_BITS-1:0]   cfg_base,

  input  logic                   line_valid,
  output logic                   line_ready,
  input  logic [LINE_BITS-1:0]   line_data,
  input  logic [HEADER_BITS-1:0] line_header,
  input  logic                   line_last,

  input  logic                   dec_valid,
  output logic                   dec_ready,
  input  logic                   dec_store,

  output logic                   done_valid,
  input  logic                   done_ready,
  output logic                   done_stored,
  output logic [PAGE_BITS-1:0]   done_head,
  output logic [PAGE_BITS-1:0]   done_tail,
  output logic [4:0]             done_tail_lines,
  output logic [3:0]             done_pages,

  output logic                   pm_valid,
  input  logic                   pm_ready,
  output logic [PM_OP_BITS-1:0]  pm_op,
  output logic [PM_REQ_BITS-1:0] pm_data,
  input  logic                   pm_rsp_valid,
  input  logic [PM_RSP_BITS-1:0] pm_rsp_data,

  output logic                   w_valid,
  input  logic                   w_ready,
  output logic [ADDR_BITS-1:0]   w_addr,
  output logic [HALF_LINE_BITS-1:0] w_data,
  output logic                   w_last,
  input  logic                   b_valid,

  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [5:0]             ram_addr,
  output logic [LINE_BITS-1:0]   ram_wdata,
  input  logic [LINE_BITS-1:0]   ram_rdata,

  output logic                   busy
);

  localparam int HEADER_LINE_BITS = 15 * HEADER_BITS;

  // fill side: data lines and header lines into the buffer
  logic [6:0]  write_ptr_q;
  logic [6:0]  read_ptr_q;
  logic [6:0]  buffer_count;
  logic [63:0] slot_header_q;
  logic [HEADER_LINE_BITS-1:0] header_q;
  logic [3:0]  entry_count_q;
  logic        header_pending_q;
  logic        room_q;
  logic        line_accept;
  logic        fill_write;

  assign buffer_count = write_ptr_q - read_ptr_q;
  // the room flag lags one fill write behind, so it keeps one slot spare
  assign line_ready = !header_pending_q & room_q;
  assign line_accept = line_valid & line_ready;
  assign fill_write = line_accept | header_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      entry_count_q <= '0;
      header_pending_q <= 1'b0;
      room_q <= 1'b1;
    end else begin
      room_q <= buffer_count <= 7'd61;
      if (line_accept) begin
        entry_count_q <= entry_count_q + 4'd1;
        header_pending_q <= line_last || entry_count_q == 4'd14;
      end
      if (header_pending_q) begin
        entry_count_q <= '0;
        header_pending_q <= 1'b0;
      end
      if (fill_write) begin
        write_ptr_q <= write_ptr_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_pending_q) begin
      header_q <= '0;
    end else if (line_accept) begin
      for (int entry = 0; entry < 15; entry++) begin
        if (entry_count_q == 4'(entry)) begin
          header_q[entry * HEADER_BITS +: HEADER_BITS] <= line_header;
        end
      end
    end
    if (fill_write) begin
      slot_header_q[write_ptr_q[5:0]] <= header_pending_q;
    end
  end

  // read side
  logic                 read_issue;
  logic                 read_pending_q;
  logic                 read_header_q;
  logic [LINE_BITS-1:0] line_q;
  logic                 line_valid_q;
  logic                 line_header_q;
  logic                 half_q;
  logic                 line_done;

  assign read_issue = !fill_write && buffer_count != 7'd0 && !read_pending_q && (!line_valid_q || line_done);

  assign ram_ce = fill_write | read_issue;
  assign ram_we = fill_write;
  assign ram_addr = fill_write ? write_ptr_q[5:0] : read_ptr_q[5:0];
  assign ram_wdata = header_pending_q ? {2'b00, header_q} : line_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      read_pending_q <= 1'b0;
      line_valid_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr_q <= read_ptr_q + 7'd1;
      end
      read_pending_q <= read_issue;
      if (read_pending_q) begin
        line_valid_q <= 1'b1;
      end else if (line_done) begin
        line_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_header_q <= slot_header_q[read_ptr_q[5:0]];
    end
    if (read_pending_q) begin
      line_q <= ram_rdata;
      line_header_q <= read_header_q;
    end
  end

  // block state
  logic                 block_active_q;
  logic                 block_store_q;
  logic [BASE_BITS-1:0] base_q;
  logic [4:0]           unit_q;
  logic [3:0]           data_index_q;
  logic [3:0]           pages_q;
  logic [PAGE_BITS-1:0] page_q;
  logic [PAGE_BITS-1:0] head_q;
  logic                 page_ok;
  logic                 block_end;
  logic [4:0]           line_number;
  logic                 send_ok;
  logic                 limit_ok_q;

  logic [7:0] writes_q;
  logic [7:0] responses_q;

  always_comb begin
    block_end = 1'b0;
    for (int j = 0; j < 15; j++) begin
      block_end = block_end | line_q[HEADER_BITS*j + HEADER_BITS - 1];
    end
  end

  assign page_ok = pages_q > unit_q[4:1];
  assign line_number = {unit_q[0], 4'd0} + (line_header_q ? 5'd0 : 5'(data_index_q) + 5'd1);
  assign send_ok = line_valid_q & block_active_q & block_store_q & page_ok & limit_ok_q;

  assign w_valid = send_ok;
  assign w_addr = {base_q, page_q, line_number, 6'd0};
  assign w_data = half_q ? line_q[LINE_BITS-1:HALF_LINE_BITS] : line_q[HALF_LINE_BITS-1:0];
  assign w_last = half_q;

  assign line_done = line_valid_q & block_active_q & (block_store_q ? (send_ok & w_ready & half_q) : 1'b1);

  // page requests
  logic request_sent_q;
  logic link_pending_q;
  logic alloc_needed;
  logic [PAGE_BITS-1:0] previous_page_q;

  assign alloc_needed = line_valid_q & block_active_q & block_store_q & !page_ok & !link_pending_q;
  assign pm_valid = !request_sent_q & (alloc_needed | link_pending_q);
  assign pm_op = link_pending_q ? PM_LINK_WRITE : PM_ALLOC;
  assign pm_data = link_pending_q ? {24'd0, page_q, previous_page_q} : '0;

  // completions wait for the last write response of their block
  logic [7:0]           done_target_q [2];
  logic [1:0]           done_stored_q;
  logic [1:0]           done_reached_q;
  logic [PAGE_BITS-1:0] done_head_q [2];
  logic [PAGE_BITS-1:0] done_tail_q [2];
  logic [4:0]           done_lines_q [2];
  logic [3:0]           done_pages_q [2];
  logic [1:0]           done_put_q;
  logic [1:0]           done_get_q;
  logic                 done_full;
  logic                 done_push;
  logic [7:0]           writes_next;

  assign done_full = (done_put_q - done_get_q) == 2'd2;
  assign dec_ready = line_valid_q & !block_active_q & !done_full;
  assign done_push = line_done & line_header_q & block_end;
  assign writes_next = writes_q + ((send_ok & w_ready & half_q) ? 8'd1 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active_q <= 1'b0;
      half_q <= 1'b0;
      unit_q <= '0;
      data_index_q <= '0;
      pages_q <= '0;
      request_sent_q <= 1'b0;
      link_pending_q <= 1'b0;
      writes_q <= '0;
      responses_q <= '0;
      limit_ok_q <= 1'b1;
      done_put_q <= '0;
      done_get_q <= '0;
      done_reached_q <= '0;
    end else begin
      if (dec_valid && dec_ready) begin
        block_active_q <= 1'b1;
      end

      if (send_ok && w_ready) begin
        half_q <= !half_q;
      end

      if (line_done) begin
        if (line_header_q) begin
          unit_q <= unit_q + 5'd1;
          data_index_q <= '0;
          if (block_end) begin
            block_active_q <= 1'b0;
            unit_q <= '0;
            pages_q <= '0;
          end
        end else begin
          data_index_q <= data_index_q + 4'd1;
        end
      end

      if (pm_valid && pm_ready) begin
        request_sent_q <= 1'b1;
      end
      if (pm_rsp_valid) begin
        request_sent_q <= 1'b0;
        if (link_pending_q) begin
          link_pending_q <= 1'b0;
        end else begin
          pages_q <= pages_q + 4'd1;
          link_pending_q <= pages_q != 4'd0;
        end
      end

      writes_q <= writes_next;
      limit_ok_q <= (writes_q - responses_q) < 8'd120;
      if (b_valid) begin
        responses_q <= responses_q + 8'd1;
      end

      for (int i = 0; i < 2; i++) begin
        if (responses_q == done_target_q[i]) begin
          done_reached_q[i] <= 1'b1;
        end
      end
      if (done_push) begin
        done_put_q <= done_put_q + 2'd1;
        done_reached_q[done_put_q[0]] <= 1'b0;
      end
      if (done_valid && done_ready) begin
        done_get_q <= done_get_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      block_store_q <= dec_store;
      base_q <= cfg_base;
    end
    if (pm_rsp_valid && !link_pending_q) begin
      previous_page_q <= page_q;
      page_q <= pm_rsp_data[PAGE_BITS-1:0];
      if (pages_q == 4'd0) begin
        head_q <= pm_rsp_data[PAGE_BITS-1:0];
      end
    end
    if (done_push) begin
      done_target_q[done_put_q[0]] <= writes_q + 8'(block_store_q);
      done_stored_q[done_put_q[0]] <= block_store_q;
      done_head_q[done_put_q[0]] <= head_q;
      done_tail_q[done_put_q[0]] <= page_q;
      done_lines_q[done_put_q[0]] <= {unit_q[0], data_index_q};
      done_pages_q[done_put_q[0]] <= pages_q;
    end
  end

  // responses pass a block's target one at a time, so the match is caught while it lasts
  assign done_valid = done_put_q != done_get_q && done_reached_q[done_get_q[0]]
                      && !link_pending_q && !request_sent_q;
  assign done_stored = done_stored_q[done_get_q[0]];
  assign done_head = done_head_q[done_get_q[0]];
  assign done_tail = done_tail_q[done_get_q[0]];
  assign done_tail_lines = done_lines_q[done_get_q[0]];
  assign done_pages = done_pages_q[done_get_q[0]];

  assign busy = buffer_count != 7'd0 || read_pending_q || line_valid_q || entry_count_q != 4'd0
                || header_pending_q || done_put_q != done_get_q || writes_q != responses_q
                || request_sent_q || link_pending_q || block_active_q;

endmodule
