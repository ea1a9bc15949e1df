// Register block of release 1.1, kept as the bad input of the regs-timing case
// Register block. The port side runs on reg_clk and passes each access to the
// core side through a four-phase handshake: the request level and the
// acknowledge level cross through synchronizers, while address, data and read
// data are held stable for as long as the level that qualifies them is high.
// Registers and counters live in the core domain. A core reset, which the port
// side sees at once through its own synchronizer, holds back an acknowledge
// not yet given, so the access is done after the reset, and withdraws the
// request of an acknowledged access, so it is never done again.
module pru_regs
  import pru_pkg::*;
(
  // Register port, reg_clk domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n_reg,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        ev_ing_packet,
  input  logic        ev_ing_error,
  input  logic        ev_egr_packet,
  input  logic        ev_hdr_word,
  input  logic        ev_hdr_bad,
  input  logic        ev_hdr_overflow,
  input  logic        ev_hdr_lost,
  input  logic        ev_realign,
  input  logic        ev_drop,
  input  logic [8:0]  drop_handle,
  input  logic [1:0]  drop_reason,

  // Status
  input  logic [10:0] free_cells,
  input  logic [9:0]  free_handles,
  input  logic [6:0]  credits_owed,
  input  logic        restart,
  input  logic        quarantine,
  input  logic        ing_ready,

  // Configuration
  output logic        aging_enable,
  output logic [31:0] aging_period
);

  localparam logic [31:0] BLOCK_ID = 32'h7072_7531;
  localparam logic [31:0] AGING_MIN = 32'd4096;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_AGING_PERIOD = 14'h0002;
  localparam logic [13:0] ADDR_STATUS = 14'h0003;
  localparam logic [13:0] ADDR_ERRORS = 14'h0004;
  localparam logic [13:0] ADDR_FREE_CELLS = 14'h0005;
  localparam logic [13:0] ADDR_FREE_HANDLES = 14'h0006;
  localparam logic [13:0] ADDR_CREDITS_OWED = 14'h0007;
  localparam logic [13:0] ADDR_DROP_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_COUNTERS = 14'h0010;
  localparam logic [13:0] ADDR_COUNTERS_END = 14'h001A;

  localparam int COUNTERS = 10;

  localparam int ERROR_OVERFLOW = 0;
  localparam int ERROR_REALIGN = 1;
  localparam int ERROR_INGRESS = 2;
  localparam int ERROR_HEADER = 3;
  localparam int ERROR_RECLAIM = 4;

  localparam logic [1:0] REASON_RECLAIM = 2'd3;

  // Port side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_ACKED,
    PORT_WAIT_DROP
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        request_write;
  logic [13:0] request_word;
  logic [31:0] request_data;
  logic        ack_seen;
  logic        ack_level;
  logic [31:0] core_read_data;

  pru_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          // A new access waits until the core has dropped the last acknowledge
          if (reg_req && !ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT_ACK;
          end
        end
        PORT_WAIT_ACK: begin
          if (ack_seen && core_rst_n_reg) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_read_data;
            port_state <= PORT_ACKED;
          end
        end
        PORT_ACKED: begin
          if (!reg_req || !core_rst_n_reg) begin
            request_level <= 1'b0;
          end
          if (!reg_req) begin
            port_state <= PORT_WAIT_DROP;
          end
        end
        default: begin
          if (!ack_seen) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, held while request_level is high
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && reg_req && !ack_seen) begin
      request_write <= reg_write;
      request_word <= reg_addr[15:2];
      request_data <= reg_wdata;
    end
  end

  // Core side
  logic        request_seen;
  logic        access;
  logic        write_access;

  pru_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign access = request_seen && !ack_level;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  // Configuration registers
  logic [31:0] period_written;

  assign period_written = (request_data < AGING_MIN) ? AGING_MIN : request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_enable <= 1'b1;
      aging_period <= AGING_DEFAULT;
    end else if (write_access && request_word == ADDR_CONTROL) begin
      aging_enable <= request_data[0];
    end else if (write_access && request_word == ADDR_AGING_PERIOD) begin
      aging_period <= period_written;
    end
  end

  // Sticky errors
  logic [4:0] errors;
  logic [4:0] error_events;
  logic [4:0] error_clear;

  assign error_events[ERROR_OVERFLOW] = ev_hdr_overflow;
  assign error_events[ERROR_REALIGN] = ev_realign;
  assign error_events[ERROR_INGRESS] = ev_ing_error;
  assign error_events[ERROR_HEADER] = ev_hdr_bad;
  assign error_events[ERROR_RECLAIM] = ev_drop && drop_reason == REASON_RECLAIM;
  assign error_clear = (write_access && request_word == ADDR_ERRORS) ? request_data[4:0] : 5'b0;

  // A new error wins over a clear of the same bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | error_events;
    end
  end

  // Last drop or reclaim
  logic [31:0] drop_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_status <= '0;
    end else if (ev_drop) begin
      drop_status <= {1'b1, 20'b0, drop_reason, drop_handle};
    end
  end

  // Counters
  logic [COUNTERS-1:0] counter_events;
  logic [31:0]         counters [COUNTERS];

  assign counter_events[0] = ev_ing_packet;
  assign counter_events[1] = ev_egr_packet;
  assign counter_events[2] = ev_hdr_word;
  assign counter_events[3] = ev_hdr_bad;
  assign counter_events[4] = ev_hdr_overflow;
  assign counter_events[5] = ev_hdr_lost;
  assign counter_events[6] = ev_drop && drop_reason != REASON_RECLAIM;
  assign counter_events[7] = ev_drop && drop_reason == REASON_RECLAIM;
  assign counter_events[8] = ev_ing_error;
  assign counter_events[9] = ev_realign;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[index] <= '0;
      end else if (counter_events[index]) begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

  // Read data, held while ack_level is high; zero for a write
  logic [31:0] read_value;
  logic [31:0] status_word;

  assign status_word = {29'b0, ing_ready, quarantine, restart};

  always_comb begin
    read_value = '0;
    case (request_word)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONTROL: read_value = {31'b0, aging_enable};
      ADDR_AGING_PERIOD: read_value = aging_period;
      ADDR_STATUS: read_value = status_word;
      ADDR_ERRORS: read_value = {27'b0, errors};
      ADDR_FREE_CELLS: read_value = {21'b0, free_cells};
      ADDR_FREE_HANDLES: read_value = {22'b0, free_handles};
      ADDR_CREDITS_OWED: read_value = {25'b0, credits_owed};
      ADDR_DROP_STATUS: read_value = drop_status;
      default: begin
        if (request_word >= ADDR_COUNTERS && request_word < ADDR_COUNTERS_END) begin
          read_value = counters[request_word[3:0]];
        end
      end
    endcase
  end

  // No reset here: a core reset can clear ack_level while the port side still
  // samples the acknowledge that it raised, so the data must outlive it.
  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= request_write ? 32'b0 : read_value;
    end
  end

endmodule
