module status_sync (
  input  logic sclk,
  input  logic sreset_n,
  input  logic fft_overflow,

  input  logic hclk,
  input  logic hreset_n,
  output logic status_overflow,
  output logic status_sclk_reset
);

  logic       request;
  logic       acknowledge_sclk;
  logic       closing;
  logic       cleared_sclk;
  logic       idle;
  logic       send;
  logic [1:0] events;
  logic [1:0] snapshot;

  logic       request_hclk;
  logic       acknowledge;
  logic       closing_hclk;
  logic       cleared;
  logic       deliver;

  // sclk side

  // resets to busy, so that a handshake left open by an sclk reset is closed before the next one
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk     (sclk),
    .reset_n (sreset_n),
    .d       (acknowledge),
    .q       (acknowledge_sclk)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_cleared_sync (
    .clk     (sclk),
    .reset_n (sreset_n),
    .d       (cleared),
    .q       (cleared_sclk)
  );

  // a reset may cut a request that the hclk side has not answered yet, so nothing is sent until that
  // side has seen the request and its own acknowledge low after the reset
  always_ff @(posedge sclk or negedge sreset_n) begin
    if (!sreset_n) begin
      closing <= 1'b1;
    end else if (cleared_sclk) begin
      closing <= 1'b0;
    end
  end

  assign idle = !request && !acknowledge_sclk && !closing && !cleared_sclk;
  assign send = idle && events != 2'b00;

  // bit 1 records the sclk reset itself
  always_ff @(posedge sclk or negedge sreset_n) begin
    if (!sreset_n) begin
      events <= 2'b10;
    end else if (send) begin
      events <= {1'b0, fft_overflow};
    end else begin
      events <= events | {1'b0, fft_overflow};
    end
  end

  always_ff @(posedge sclk) begin
    if (send) begin
      snapshot <= events;
    end
  end

  always_ff @(posedge sclk or negedge sreset_n) begin
    if (!sreset_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_sclk) begin
      request <= 1'b0;
    end
  end

  // hclk side
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk     (hclk),
    .reset_n (hreset_n),
    .d       (request),
    .q       (request_hclk)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_closing_sync (
    .clk     (hclk),
    .reset_n (hreset_n),
    .d       (closing),
    .q       (closing_hclk)
  );

  assign deliver = request_hclk && !acknowledge;

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      acknowledge <= 1'b0;
      cleared <= 1'b0;
      status_overflow <= 1'b0;
      status_sclk_reset <= 1'b0;
    end else begin
      acknowledge <= request_hclk;
      cleared <= closing_hclk && !request_hclk && !acknowledge;
      status_overflow <= deliver && snapshot[0];
      status_sclk_reset <= deliver && snapshot[1];
    end
  end

endmodule
