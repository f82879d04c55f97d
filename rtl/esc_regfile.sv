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
    LOAD,
    ACCESS,
    READ,
    COMMIT_WAIT,
    ACK
  } state_t;

  // A staging read takes four cycles from the address to stage_rdata: the copy
  // beside the staging row, the word select, the group and the result.
  localparam logic [1:0] READ_WAIT = 2'd2;

  state_t      state;
  state_t      state_next;
  logic        write;
  logic [9:0]  address;

  logic        index_error_flag;
  logic        reg_abort;
  logic [31:0] cell_count;
  logic [31:0] pass_count;

  logic        id_access;
  logic        status_access;
  logic        cell_access;
  logic        pass_access;
  logic        stage_access;
  logic        commit_access;
  logic        write_dropped;
  logic        dropped;
  logic        serving;
  logic        waiting;
  logic        abandon;
  logic [1:0]  read_wait;
  logic [31:0] status_value;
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

  // decode of word addresses, registered during LOAD
  always_ff @(posedge gated_clk) begin
    id_access <= address == 10'h000;
    status_access <= address == 10'h001;
    cell_access <= address == 10'h002;
    pass_access <= address == 10'h003;
    stage_access <= address >= 10'h040 && address < 10'h040 + 10'(MATERIAL_WORDS);
    commit_access <= address == 10'h060;
  end

  // The staging row is the pending row until it is committed. Writes to it
  // are acknowledged at once and dropped, because holding them would stall
  // the register port until the pass ends, which a host may wait on.
  assign dropped = write && (stage_access || commit_access) && commit_valid;

  // A register-port reset seen in LOAD or in the read wait ends the transfer
  // without REG_ABORT, since nothing has been performed that the host could miss.
  // ACCESS falls within the time that the reset takes to reach the core after a
  // request, so only a commit can still be caught.
  assign serving = state == ACCESS || state == COMMIT_WAIT;
  assign waiting = state == LOAD || state == READ;
  assign abandon = (serving || waiting) && !reg_run;
  assign perform = state == ACCESS && !abandon;
  assign effect = perform && !dropped;
  assign commit_start = effect && write && commit_access;
  assign commit_next = commit_start || (commit_valid && !commit_done);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen && reg_run) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = ACCESS;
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
        if (read_wait == 2'd0) begin
          state_next = ACK;
        end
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
    if (state == IDLE && state_next == LOAD) begin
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
      if (serving && abandon) begin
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

  // read data, taken when the staging read has come through
  assign status_value = {26'd0, write_dropped, 1'b0, reg_abort, commit_valid, index_error_flag, busy};
  assign read_value = ({32{id_access}} & CLUSTER_ID) | ({32{status_access}} & status_value)
                    | ({32{cell_access}} & cell_count) | ({32{pass_access}} & pass_count)
                    | ({32{stage_access}} & stage_rdata);

  always_ff @(posedge gated_clk) begin
    if (state == ACCESS) begin
      read_wait <= READ_WAIT;
    end
    else if (read_wait != 2'd0) begin
      read_wait <= read_wait - 2'd1;
    end
    if (state == READ && read_wait == 2'd0) begin
      read_data <= read_value;
    end
  end

endmodule
