module esc_regfile (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        reg_run,

  // register-port domain, address and data qualified by the request level
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // clock gate enables
  output logic        request_seen,
  output logic        clock_hold,

  // status and counter events
  input  logic        busy,
  input  logic        index_error,
  input  logic        beat_sent,
  input  logic        pass_sent,

  // staging row and commit
  output logic        stage_write,
  output logic [4:0]  stage_index,
  output logic [31:0] stage_wdata,
  input  logic [31:0] stage_rdata,
  output logic        commit_valid,
  output logic [5:0]  commit_row,
  input  logic        commit_done,
  input  logic        table_in_use
);

  import esc_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ,
    COMMIT_WAIT,
    ACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        write;
  logic [9:0]  address;

  logic        index_error_flag;
  logic        reg_abort;
  logic [31:0] cell_count;
  logic [31:0] pass_count;

  logic        stage_access;
  logic        commit_access;
  logic        status_access;
  logic        write_dropped;
  logic        dropped;
  logic        serving;
  logic        abandon;
  logic        perform;
  logic        effect;
  logic        commit_start;
  logic        commit_next;
  logic [31:0] read_value;

  esc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // decode, word addresses
  assign stage_access = address >= 10'h040 && address < 10'h040 + 10'(MATERIAL_WORDS);
  assign commit_access = address == 10'h060;
  assign status_access = address == 10'h001;

  // The staging row is the pending row until it is committed. Writes to it
  // are acknowledged at once and dropped, because holding them would stall
  // the register port until the pass ends, which a host may wait on.
  assign dropped = write && (stage_access || commit_access) && commit_valid;
  assign serving = state == ACCESS || state == READ || state == COMMIT_WAIT;
  assign abandon = serving && !reg_run;
  assign perform = state == ACCESS && !abandon;
  assign effect = perform && !dropped;
  assign commit_start = effect && write && commit_access;
  assign commit_next = commit_start || (commit_valid && !commit_done);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen && reg_run) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (perform) begin
          if (!write) begin
            state_next = READ;
          end
          else if (commit_access && !dropped && !busy && !table_in_use) begin
            state_next = COMMIT_WAIT;
          end
          else begin
            state_next = ACK;
          end
        end
      end
      READ: begin
        state_next = ACK;
      end
      COMMIT_WAIT: begin
        if (commit_done) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (abandon) begin
      state_next = IDLE;
    end
  end

  // transfer control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      clock_hold <= 1'b0;
      stage_write <= 1'b0;
      commit_valid <= 1'b0;
    end
    else begin
      state <= state_next;
      acknowledge <= state_next == ACK;
      clock_hold <= state_next != IDLE || commit_next;
      stage_write <= effect && write && stage_access;
      commit_valid <= commit_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == IDLE && state_next == ACCESS) begin
      write <= request_write;
      address <= request_address;
      stage_wdata <= request_wdata;
    end
  end

  assign stage_index = address[4:0];

  always_ff @(posedge gated_clk) begin
    if (commit_start) begin
      commit_row <= stage_wdata[5:0];
    end
  end

  // status flags, a set wins over a clear in the same cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      index_error_flag <= 1'b0;
      reg_abort <= 1'b0;
      write_dropped <= 1'b0;
    end
    else begin
      if (index_error) begin
        index_error_flag <= 1'b1;
      end
      else if (effect && write && status_access && stage_wdata[1]) begin
        index_error_flag <= 1'b0;
      end
      if (abandon) begin
        reg_abort <= 1'b1;
      end
      else if (effect && write && status_access && stage_wdata[3]) begin
        reg_abort <= 1'b0;
      end
      if (perform && dropped) begin
        write_dropped <= 1'b1;
      end
      else if (effect && write && status_access && stage_wdata[5]) begin
        write_dropped <= 1'b0;
      end
    end
  end

  // counters
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cell_count <= '0;
      pass_count <= '0;
    end
    else begin
      if (beat_sent) begin
        cell_count <= cell_count + 1'b1;
      end
      if (pass_sent) begin
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (address)
      10'h000: read_value = CLUSTER_ID;
      10'h001: read_value = {26'd0, write_dropped, 1'b0, reg_abort, commit_valid, index_error_flag, busy};
      10'h002: read_value = cell_count;
      10'h003: read_value = pass_count;
      default: begin
        if (stage_access) begin
          read_value = stage_rdata;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (state == READ) begin
      read_data <= read_value;
    end
  end

endmodule
