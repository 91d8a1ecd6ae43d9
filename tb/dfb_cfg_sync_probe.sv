// bound into cfg_sync for the crossing bench on the RTL only, because a routed netlist has no cfg_sync
module dfb_cfg_sync_probe
  import dfb_pkg::*;
(
  input logic      sclk,
  input logic      load_request,
  input logic      load_grant,
  input settings_t load_data
);

  initial dfb_crossing_tb.probe_attached();

  // an event wait, because under Verilator an always @(load_data) block missed every change
  initial forever begin
    @(load_data);
    dfb_crossing_tb.snapshot_changed();
  end

  always @(posedge sclk)
    if (load_request === 1'b1 && load_grant === 1'b1) dfb_crossing_tb.settings_loaded(load_data.alpha);

endmodule

bind cfg_sync dfb_cfg_sync_probe u_probe (.sclk, .load_request, .load_grant, .load_data);
