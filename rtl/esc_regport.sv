module esc_regport (
  input  logic        reg_clk,
  input  logic        request_clk,
  input  logic        rdata_clk,
  input  logic        reg_run,
  input  logic        core_run,

  // host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        host_ack,
  output logic [31:0] reg_rdata,

  // core side, address and data qualified by the request level
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,

  // clock gate enables
  output logic        request_load,
  output logic        rdata_load
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ABORT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   core_abort;
  logic   status_access;
  logic   abort_clear;
  logic   aborted;

  esc_sync u_ack_sync (
    .clk(reg_clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // a new request waits for the core to be out of reset and for the
  // acknowledge of the previous transfer to be seen low
  assign request_load = state == IDLE && reg_req && !acknowledge_seen && core_run;
  assign aborted = state == ABORT && core_run && !acknowledge_seen;
  assign rdata_load = (state == WAIT && acknowledge_seen) || aborted;

  assign status_access = request_address == 10'h001;
  assign abort_clear = request_write && status_access && request_wdata[4];

  always_ff @(posedge reg_clk) begin
    if (!reg_run) begin
      state <= IDLE;
      request <= 1'b0;
      host_ack <= 1'b0;
      core_abort <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (request_load) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        // a core reset wins over an acknowledge seen in the same cycle
        WAIT: begin
          if (!core_run) begin
            state <= ABORT;
            request <= 1'b0;
          end
          else if (acknowledge_seen) begin
            state <= DONE;
            request <= 1'b0;
            host_ack <= 1'b1;
            if (abort_clear) begin
              core_abort <= 1'b0;
            end
          end
        end
        ABORT: begin
          if (aborted) begin
            state <= DONE;
            host_ack <= 1'b1;
            core_abort <= 1'b1;
          end
        end
        DONE: begin
          if (!reg_req && !acknowledge_seen) begin
            state <= IDLE;
            host_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // held for the core while the request is high; these also load during
  // reset, by which time the core has already seen the reset and ignores them
  always_ff @(posedge request_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr[11:2];
    request_wdata <= reg_wdata;
  end

  always_ff @(posedge rdata_clk) begin
    if (state == ABORT) begin
      reg_rdata <= '0;
    end
    else begin
      reg_rdata <= read_data;
      reg_rdata[4] <= read_data[4] || (status_access && core_abort);
    end
  end

endmodule
