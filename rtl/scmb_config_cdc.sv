// Configuration and status crossing between the ring and the core clock.
module scmb_config_cdc
  import scmb_pkg::*;
(
  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst,
  input  logic        front_idle,
  input  logic        any_live,
  input  logic        rel_busy,
  input  logic        cnt_occasion,
  input  logic        cnt_released,
  input  logic [6:0]  cnt_pruned_n,
  input  logic        cnt_truncated,
  output cfg_t        cfg,
  output logic        cfg_load,
  output logic        commit_pending,
  output logic [63:0] status_snapshot,

  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  cfg_t        ring_cfg,
  input  logic        commit_req,
  input  logic        snap_req,
  output logic        commit_ack_sync,
  output logic        snap_ack_sync
);

  // REQUEST SYNCHRONIZERS
  logic commit_req_sync;
  logic snap_req_sync;
  logic ring_rst_sync;

  scmb_sync u_commit_req_sync (
    .clk      (clk),
    .data_in  (commit_req),
    .data_out (commit_req_sync)
  );

  scmb_sync u_snap_req_sync (
    .clk      (clk),
    .data_in  (snap_req),
    .data_out (snap_req_sync)
  );

  scmb_sync u_ring_rst_sync (
    .clk      (clk),
    .data_in  (ring_rst),
    .data_out (ring_rst_sync)
  );

  // COMMIT
  // The shadow copies the ring registers directly. They are locked while the
  // request is high and are not cleared by a ring reset until two ring edges
  // after the request falls, so the copy is stable whenever the load is taken.
  logic commit_ack;
  logic load;

  assign load = commit_req_sync && !commit_ack && !ring_rst_sync &&
                front_idle && !any_live && !rel_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= '0;
    end else if (load) begin
      cfg <= ring_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !commit_req_sync) begin
      commit_ack <= 1'b0;
    end else if (load) begin
      commit_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load;
    end
  end

  assign commit_pending = commit_req_sync && !commit_ack && !ring_rst_sync;

  // STATUS COUNTERS
  logic [15:0] occasions;
  logic [15:0] released;
  logic [15:0] pruned;
  logic [7:0]  truncated;
  logic [7:0]  commits;

  always_ff @(posedge clk) begin
    if (rst) begin
      occasions <= '0;
      released  <= '0;
      pruned    <= '0;
      truncated <= '0;
      commits   <= '0;
    end else begin
      occasions <= occasions + 16'(cnt_occasion);
      released  <= released + 16'(cnt_released);
      pruned    <= pruned + 16'(cnt_pruned_n);
      if (cnt_truncated && truncated != 8'hFF) begin
        truncated <= truncated + 8'd1;
      end
      commits <= commits + 8'(load);
    end
  end

  // SNAPSHOT
  // The acknowledge follows the synchronized request and neither it nor the
  // snapshot is reset by the core reset. A core reset in mid-handshake then
  // never changes the snapshot while the ring may be copying it.
  logic snap_ack;

  always_ff @(posedge clk) begin
    if (snap_req_sync && !snap_ack) begin
      status_snapshot <= {commits, truncated, pruned, released, occasions};
    end
    snap_ack <= snap_req_sync;
  end

  // ACKNOWLEDGE SYNCHRONIZERS
  scmb_sync u_commit_ack_sync (
    .clk      (ring_clk),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  scmb_sync u_snap_ack_sync (
    .clk      (ring_clk),
    .data_in  (snap_ack),
    .data_out (snap_ack_sync)
  );

endmodule
