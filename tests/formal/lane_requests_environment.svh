  // the page manager answers each request once, after it has been taken
  logic request_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
    end else if (original_pm_valid & pm_ready) begin
      request_open <= 1'b1;
    end else if (pm_rsp_valid) begin
      request_open <= 1'b0;
    end
  end

  always_comb begin
    if (ports_checked) begin
      answered_request: assume (!pm_rsp_valid | request_open);
    end
  end
