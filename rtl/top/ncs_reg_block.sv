// Core-side register block and configuration master
// The request level from the register front end is synchronized, and the held address and data are
// captured once it is seen. The access is carried out on the top's own registers or forwarded as one
// cfg_ transfer to the walker or a lane, and answered with an acknowledge level that falls after the
// request does. A request that falls before the access is done (register reset) raises the acknowledge
// early and keeps it up until the access is finished, so the front end cannot start another one meanwhile.
module ncs_reg_block
  import ncs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,

  // Register front end
  input  logic                   request_level,
  input  logic                   request_we,
  input  logic [11:0]            request_addr,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge_level,
  output logic [31:0]            response_data,

  // Status, counters and control
  input  logic                   idle,
  input  logic                   in_record,
  input  logic                   flush_ready,
  input  logic                   page_sent,
  input  logic [31:0]            records_accepted,
  input  logic [31:0]            records_committed,
  input  logic [31:0]            commit_latency,
  output logic                   enable,
  output logic                   flush_pending,
  output logic                   commit_latency_clear,

  // Configuration master
  output logic                   walker_cfg_req,
  output logic [LANES-1:0]       lane_cfg_req,
  output logic                   cfg_we,
  output logic [9:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  output logic                   cfg_flush,
  input  logic                   walker_cfg_ack,
  input  logic [31:0]            walker_cfg_rdata,
  input  logic [LANES-1:0]       lane_cfg_ack,
  input  logic [LANES-1:0][31:0] lane_cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4E43_5301;
  localparam int TARGETS = LANES + 1;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_CONFIG,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  access_state_t access_state_next;

  logic                     request_seen;
  logic                     access_start;
  logic                     access_we;
  logic [11:0]              access_addr;
  logic [31:0]              access_wdata;

  logic                     top_access;
  logic                     walker_access;
  logic                     lane_access;
  logic                     top_register;
  logic                     schema_write;
  logic                     column_write;
  logic                     refused;
  logic                     forward;
  logic                     execute;
  logic [TARGETS-1:0]       target_next;
  logic [TARGETS-1:0]       config_target;

  logic [TARGETS-1:0]       target_ack;
  logic [TARGETS-1:0][31:0] target_rdata;
  logic                     config_done;
  logic [31:0]              config_rdata;
  logic [31:0]              top_rdata;

  logic                     error_refused;
  logic [31:0]              pages_sent;
  logic                     top_write;
  logic                     flush_write;
  logic                     flush_fire;

  // Request synchronizer
  ncs_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (request_level),
    .q  (request_seen)
  );

  // Settled after a core reset
  // The idle monitor and the partitions' idle flags come out of reset low and take some cycles to
  // rise. An access that waited through the reset starts only once idle has been seen, so that a
  // schema or column write is not refused and STATUS reads the state that the reset left.
  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else if (idle) begin
      settled <= 1'b1;
    end
  end

  assign access_start = access_state == ACCESS_IDLE && request_seen && run && settled;

  // Captured request; the front end holds it stable until the acknowledge returns
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_we <= request_we;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Address decode
  assign top_access = access_addr[11:10] == 2'd0;
  assign walker_access = access_addr[11:10] == 2'd1;
  assign lane_access = access_addr[11:10] == 2'd2;
  assign top_register = top_access && access_addr[9:3] == 7'd0;
  assign schema_write = access_we && walker_access && access_addr[9:6] == 4'd0;
  assign column_write = access_we && lane_access && access_addr[7:6] == 2'd0 && access_addr[5:0] < 6'(COLUMNS);
  assign refused = (schema_write || column_write) && !idle;
  assign forward = (walker_access || lane_access) && !refused;
  assign execute = access_state == ACCESS_EXECUTE;

  always_comb begin
    target_next = '0;
    target_next[0] = walker_access;
    for (int l = 0; l < LANES; l++) begin
      target_next[l + 1] = lane_access && access_addr[9:8] == 2'(l);
    end
  end

  // Access sequence
  always_comb begin
    access_state_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (access_start) begin
          access_state_next = ACCESS_EXECUTE;
        end
      end
      ACCESS_EXECUTE: begin
        access_state_next = forward ? ACCESS_CONFIG : ACCESS_DONE;
      end
      ACCESS_CONFIG: begin
        if (config_done) begin
          access_state_next = ACCESS_DONE;
        end
      end
      default: begin
        if (!request_seen) begin
          access_state_next = ACCESS_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      access_state <= access_state_next;
      acknowledge_level <= access_state_next == ACCESS_DONE || (access_state_next != ACCESS_IDLE && !request_seen);
    end
  end

  // Configuration transfer, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_cfg_req <= 1'b0;
      lane_cfg_req <= '0;
      config_target <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
    end else begin
      walker_cfg_req <= execute && forward && target_next[0];
      lane_cfg_req <= execute && forward ? target_next[TARGETS-1:1] : '0;
      if (execute && forward) begin
        config_target <= target_next;
        cfg_we <= access_we;
        cfg_addr <= walker_access ? access_addr[9:0] : {2'd0, access_addr[7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute && forward) begin
      cfg_wdata <= access_wdata;
    end
  end

  // Partition answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_ack <= '0;
    end else begin
      target_ack <= {lane_cfg_ack, walker_cfg_ack};
    end
  end

  always_ff @(posedge clk) begin
    target_rdata <= {lane_cfg_rdata, walker_cfg_rdata};
  end

  assign config_done = access_state == ACCESS_CONFIG && (target_ack & config_target) != '0;

  always_comb begin
    config_rdata = '0;
    for (int t = 0; t < TARGETS; t++) begin
      config_rdata = config_rdata | (target_rdata[t] & {32{config_target[t]}});
    end
  end

  // Own registers, read
  always_comb begin
    top_rdata = '0;
    if (top_register) begin
      case (access_addr[2:0])
        3'd0: top_rdata = ID_VALUE;
        3'd1: top_rdata = {30'd0, flush_pending, enable};
        3'd2: top_rdata = {29'd0, flush_pending, in_record, idle};
        3'd3: top_rdata = {31'd0, error_refused};
        3'd4: top_rdata = records_accepted;
        3'd5: top_rdata = records_committed;
        3'd6: top_rdata = pages_sent;
        default: top_rdata = commit_latency;
      endcase
    end
  end

  // Response, held for the front end until the next access
  always_ff @(posedge clk) begin
    if (execute && !forward) begin
      response_data <= top_rdata;
    end else if (config_done) begin
      response_data <= config_rdata;
    end
  end

  // Own registers, write
  assign top_write = execute && access_we && top_register;
  assign flush_write = top_write && access_addr[2:0] == 3'd1 && access_wdata[1];
  assign commit_latency_clear = top_write && access_addr[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      error_refused <= 1'b0;
    end else begin
      if (top_write && access_addr[2:0] == 3'd1) begin
        enable <= access_wdata[0];
      end
      if (top_write && access_addr[2:0] == 3'd3 && access_wdata[0]) begin
        error_refused <= 1'b0;
      end
      if (execute && refused) begin
        error_refused <= 1'b1;
      end
    end
  end

  // Flush; a request written in the cycle of the pulse is merged with it
  assign flush_fire = flush_pending && flush_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      cfg_flush <= 1'b0;
    end else begin
      flush_pending <= !flush_fire && (flush_pending || flush_write);
      cfg_flush <= flush_fire;
    end
  end

  // Pages sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_sent <= '0;
    end else if (page_sent) begin
      pages_sent <= pages_sent + 32'd1;
    end
  end

  // One configuration transfer at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({lane_cfg_req, walker_cfg_req}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (walker_cfg_req || lane_cfg_req != '0) |-> access_state == ACCESS_CONFIG);

endmodule
