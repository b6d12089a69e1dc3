// Configuration ring node with the register file of the block.
module scmb_ring_node
  import scmb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CONFIGURATION CROSSING
  output cfg_t        ring_cfg,
  output logic        commit_req,
  input  logic        commit_ack_sync,
  output logic        snap_req,
  input  logic        snap_ack_sync,
  input  logic [63:0] status_snapshot
);

  // REGISTER MAP
  localparam logic [7:0] ID_VALUE      = 8'h5C;
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_CORESET  = 8'h02;
  localparam logic [7:0] ADDR_ILV      = 8'h03;
  localparam logic [7:0] ADDR_SHIFT    = 8'h04;
  localparam logic [7:0] ADDR_REP      = 8'h05;
  localparam logic [7:0] ADDR_REQUANT  = 8'h06;
  localparam logic [7:0] ADDR_COMMIT   = 8'h40;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h41;

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h02;

  // RESET DELAY
  // Requests drop at the first ring edge of a reset, but the configuration
  // only clears from the third edge on. A core load that saw the request
  // high therefore still copies stable registers.
  logic [1:0] reset_delay;
  logic       config_clear;

  always_ff @(posedge ring_clk) begin
    reset_delay <= {reset_delay[0], ring_rst};
  end

  assign config_clear = ring_rst && reset_delay[1];

  // FRAME POSITION
  logic [1:0] byte_index;  // 0 hop, 1 command, 2 address, 3 data
  logic       frame_mine;
  logic [7:0] command;
  logic [7:0] address;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      case (byte_index)
        2'd0: frame_mine <= ring_in_data == 8'h00;
        2'd1: command <= ring_in_data;
        2'd2: address <= ring_in_data;
        default: ;
      endcase
    end
  end

  // FRAME ACTIONS
  logic data_byte;
  logic reg_write;
  logic reg_read;

  assign data_byte = ring_in_valid && !ring_rst && byte_index == 2'd3 && frame_mine;
  assign reg_write = data_byte && command == CMD_WRITE;
  assign reg_read  = data_byte && command == CMD_READ;

  // CONFIGURATION REGISTERS
  cfg_t config_q;
  logic commit_busy;
  logic snap_busy;
  logic config_write;

  assign commit_busy  = commit_req || commit_ack_sync;
  assign snap_busy    = snap_req || snap_ack_sync;
  assign config_write = reg_write && !commit_busy;

  always_ff @(posedge ring_clk) begin
    if (config_clear) begin
      config_q <= '0;
    end else if (config_write) begin
      case (address)
        ADDR_CTRL: begin
          config_q.enable <= ring_in_data[0];
        end
        ADDR_CORESET: begin
          config_q.dur  <= ring_in_data[1:0];
          config_q.rb12 <= ring_in_data[6:4];
        end
        ADDR_ILV: begin
          config_q.interleaved <= ring_in_data[0];
          config_q.ilv_size    <= ring_in_data[2:1];
        end
        ADDR_SHIFT: begin
          config_q.n_shift <= ring_in_data[5:0];
        end
        ADDR_REP: begin
          config_q.reps   <= ring_in_data[3:0];
          config_q.period <= ring_in_data[7:4];
        end
        ADDR_REQUANT: begin
          config_q.rq_shift <= ring_in_data[1:0];
        end
        default: begin
          if (address >= 8'h08 && address <= 8'h11) begin
            if (address[0]) begin
              config_q.thr_step[3'((address - 8'h08) >> 1)][15:8] <= ring_in_data;
            end else begin
              config_q.thr_step[3'((address - 8'h08) >> 1)][7:0] <= ring_in_data;
            end
          end
          if (address[7:5] == 3'b001) begin
            if (address[0]) begin
              config_q.cand_al[address[4:1]] <= ring_in_data[2:0];
            end else begin
              config_q.cand_first[address[4:1]] <= ring_in_data[5:0];
              config_q.cand_en[address[4:1]]    <= ring_in_data[7];
            end
          end
        end
      endcase
    end
  end

  assign ring_cfg = config_q;

  // COMMIT REQUEST
  // A write of one raises the request unless a handshake is still running.
  // The request falls on the synchronized acknowledge, or at once in reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_req <= 1'b0;
    end else if (commit_ack_sync) begin
      commit_req <= 1'b0;
    end else if (reg_write && address == ADDR_COMMIT && ring_in_data[0] && !commit_busy) begin
      commit_req <= 1'b1;
    end
  end

  // SNAPSHOT REQUEST AND STATUS COPY
  // The core holds its snapshot register stable while its acknowledge is
  // high, so the copy is taken only once the acknowledge is seen here.
  logic [63:0] status;  // registers 0x50 to 0x57, one byte each

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
    end else if (snap_req && snap_ack_sync) begin
      snap_req <= 1'b0;
    end else if (reg_write && address == ADDR_SNAPSHOT && ring_in_data[0] && !snap_busy) begin
      snap_req <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_clear) begin
      status <= '0;
    end else if (snap_req && snap_ack_sync && !ring_rst) begin
      status <= status_snapshot;
    end
  end

  // REGISTER READ
  logic [7:0] read_data;

  always_comb begin
    read_data = 8'h00;
    case (address)
      ADDR_ID:       read_data = ID_VALUE;
      ADDR_CTRL:     read_data = {7'd0, config_q.enable};
      ADDR_CORESET:  read_data = {1'b0, config_q.rb12, 2'd0, config_q.dur};
      ADDR_ILV:      read_data = {5'd0, config_q.ilv_size, config_q.interleaved};
      ADDR_SHIFT:    read_data = {2'd0, config_q.n_shift};
      ADDR_REP:      read_data = {config_q.period, config_q.reps};
      ADDR_REQUANT:  read_data = {6'd0, config_q.rq_shift};
      ADDR_COMMIT:   read_data = {6'd0, commit_ack_sync, commit_req};
      ADDR_SNAPSHOT: read_data = {6'd0, snap_ack_sync, snap_req};
      default: begin
        if (address >= 8'h08 && address <= 8'h11) begin
          if (address[0]) begin
            read_data = config_q.thr_step[3'((address - 8'h08) >> 1)][15:8];
          end else begin
            read_data = config_q.thr_step[3'((address - 8'h08) >> 1)][7:0];
          end
        end
        if (address[7:5] == 3'b001) begin
          if (address[0]) begin
            read_data = {5'd0, config_q.cand_al[address[4:1]]};
          end else begin
            read_data = {config_q.cand_en[address[4:1]], 1'b0, config_q.cand_first[address[4:1]]};
          end
        end
        if (address[7:3] == 5'b01010) begin
          read_data = status[8 * address[2:0] +: 8];
        end
      end
    endcase
  end

  // FORWARDING
  // Hop counts down toward the addressed node, which marks the frame served.
  logic [7:0] forward_data;
  logic       out_valid_q;

  always_comb begin
    forward_data = ring_in_data;
    if (byte_index == 2'd0) begin
      if (ring_in_data == 8'h00 || ring_in_data == 8'hFF) begin
        forward_data = 8'hFF;
      end else begin
        forward_data = ring_in_data - 8'd1;
      end
    end else if (reg_read) begin
      forward_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= forward_data;
  end

  // The output register keeps its last value for one edge after the reset is
  // asserted, so the valid is also gated here to drop at once.
  assign ring_out_valid = out_valid_q && !ring_rst;

endmodule
