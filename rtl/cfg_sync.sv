module cfg_sync
  import dfb_pkg::*;
(
  input  logic      hclk,
  input  logic      hreset_n,
  input  logic      commit,
  input  settings_t settings_regs,
  output logic      commit_busy,
  output logic      configured_hclk,

  input  logic      sreset_n_hclk,

  input  logic      sclk,
  input  logic      sreset_n,
  output logic      load_request,
  output settings_t load_data,
  input  logic      load_grant,
  input  logic      configured
);

  logic      request;
  logic      acknowledge_hclk;
  logic      written;
  logic      open;
  logic      pending;
  logic      idle;
  logic      refresh;
  logic      start;
  settings_t snapshot;

  logic      request_sclk;
  logic      acknowledge;
  logic      open_sclk;

  // hclk side

  // resets to busy, so that after an hclk reset nothing starts before the sclk side has closed the last handshake
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk     (hclk),
    .reset_n (hreset_n),
    .d       (acknowledge),
    .q       (acknowledge_hclk)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_configured_sync (
    .clk     (hclk),
    .reset_n (hreset_n),
    .d       (configured),
    .q       (configured_hclk)
  );

  // every sclk reset clears written and open at once, however short it is, so the sclk side grants
  // nothing after it until the hclk side has seen its end and taken a new snapshot
  assign refresh = sreset_n_hclk && !written && !acknowledge_hclk;

  always_ff @(posedge hclk or negedge sreset_n_hclk) begin
    if (!sreset_n_hclk) begin
      written <= 1'b0;
      open <= 1'b0;
    end else begin
      if (refresh) begin
        written <= 1'b1;
      end
      open <= written;
    end
  end

  // an open request takes the new snapshot, and with none open a transfer starts; an unconfigured
  // sclk side gets the current registers without a commit
  assign idle = !request && !acknowledge_hclk;
  assign start = refresh || (idle && (commit || pending || !configured_hclk));

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_hclk) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      snapshot <= settings_regs;
    end
  end

  // commits during a transfer collapse into one more transfer
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (commit) begin
      pending <= 1'b1;
    end
  end

  assign commit_busy = request || acknowledge_hclk || !open || pending;

  // sclk side
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk     (sclk),
    .reset_n (sreset_n),
    .d       (request),
    .q       (request_sclk)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_open_sync (
    .clk     (sclk),
    .reset_n (sreset_n),
    .d       (open),
    .q       (open_sclk)
  );

  assign load_request = request_sclk && !acknowledge && open_sclk;
  assign load_data = snapshot;

  always_ff @(posedge sclk or negedge sreset_n) begin
    if (!sreset_n) begin
      acknowledge <= 1'b0;
    end else if (load_request && load_grant) begin
      acknowledge <= 1'b1;
    end else if (!request_sclk) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
