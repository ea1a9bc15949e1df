// Link control: restart and realignment, the quarantine after core reset, header credits and
// the aging hold. A realignment raises hnd_restart, clears every crossing FIFO through a
// request and acknowledge with each cluster, then drains until the four FIFOs have been empty
// together for 16 cycles and the header buffer and descriptor queue are empty. A credit is
// returned once a word has both left the header buffer and had its descriptor taken, which
// keeps both stores within the partner's 64 credits.
module pru_link_control
  import pru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Clusters
  input  logic [CLUSTERS-1:0] nonempty,
  input  logic [CLUSTERS-1:0] fault,
  input  logic [CLUSTERS-1:0] clear_ack,
  output logic                clear_request,
  output logic                clear_pointer,
  output logic                join_enable,
  output logic                drain_enable,

  // Header buffer, descriptors and checks
  input  logic                buffer_empty,
  input  logic                desc_empty,
  input  logic                word_left,
  input  logic                desc_take,
  input  logic                ev_hdr_word,
  input  logic                ev_hdr_bad,

  // Outputs
  output logic                hnd_credit,
  output logic                hnd_restart,
  output logic                quarantine,
  output logic                aging_hold,
  output logic [6:0]          credits_owed,
  output logic                ev_realign
);

  // Twice the credit loop of 128 cycles, so that every word framed before the partner saw
  // the restart has arrived before it ends.
  localparam int RESTART_MIN_CYCLES = 256;
  localparam int RESTART_BITS = $clog2(RESTART_MIN_CYCLES) + 1;

  // Quiet time that ends a drain, and the stall of a partial FIFO set that starts a realignment
  localparam int SETTLE_CYCLES = 16;
  localparam int INTERVAL_BITS = $clog2(SETTLE_CYCLES) + 1;

  // The cleared read pointer must have passed both synchronizer stages of every cluster,
  // late resolution included, before the clear request falls.
  localparam int HOLD_CYCLES = 4;

  localparam int WINDOW_CYCLES = 128;

  typedef enum logic [2:0] {
    CLEAR_REQUEST,
    CLEAR_HOLD,
    CLEAR_RELEASE,
    DRAIN,
    JOIN
  } link_state_t;

  link_state_t state;
  link_state_t state_next;

  logic [INTERVAL_BITS-1:0] interval;
  logic [RESTART_BITS-1:0]  restart_cycles;
  logic                     trigger;
  logic                     partial;
  logic                     quiet;
  logic                     interval_reached;
  logic                     restart_long;

  assign trigger = |fault;
  assign partial = (|nonempty) && !(&nonempty);
  assign quiet = nonempty == '0;
  assign interval_reached = interval == INTERVAL_BITS'(SETTLE_CYCLES);
  assign restart_long = restart_cycles == RESTART_BITS'(RESTART_MIN_CYCLES);

  assign clear_pointer = state == CLEAR_HOLD;
  assign join_enable = state == JOIN;
  assign drain_enable = state == DRAIN;

  // Realignment sequence
  always_comb begin
    state_next = state;
    case (state)
      CLEAR_REQUEST: begin
        if (&clear_ack) begin
          state_next = CLEAR_HOLD;
        end
      end
      CLEAR_HOLD: begin
        if (interval == INTERVAL_BITS'(HOLD_CYCLES - 1)) begin
          state_next = CLEAR_RELEASE;
        end
      end
      CLEAR_RELEASE: begin
        if (clear_ack == '0) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (trigger) begin
          state_next = CLEAR_REQUEST;
        end else if (interval_reached && restart_long && buffer_empty && desc_empty) begin
          state_next = JOIN;
        end
      end
      JOIN: begin
        if (trigger || interval_reached) begin
          state_next = CLEAR_REQUEST;
        end
      end
      default: begin
        state_next = CLEAR_REQUEST;
      end
    endcase
  end

  // The interval counts the stall of a partial FIFO set in JOIN, the quiet cycles in DRAIN
  // and the pointer settling time in CLEAR_HOLD.
  logic counting;

  always_comb begin
    case (state)
      JOIN: counting = partial;
      DRAIN: counting = quiet;
      CLEAR_HOLD: counting = 1'b1;
      default: counting = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_REQUEST;
      interval <= '0;
      restart_cycles <= '0;
      hnd_restart <= 1'b1;
      clear_request <= 1'b1;
      ev_realign <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state || !counting) begin
        interval <= '0;
      end else if (!interval_reached) begin
        interval <= interval + 1'b1;
      end
      if (state == JOIN) begin
        restart_cycles <= '0;
      end else if (!restart_long) begin
        restart_cycles <= restart_cycles + 1'b1;
      end
      hnd_restart <= state_next != JOIN;
      clear_request <= state_next == CLEAR_REQUEST || state_next == CLEAR_HOLD;
      ev_realign <= (state == JOIN || state == DRAIN) && state_next == CLEAR_REQUEST;
    end
  end

  // Quarantine after core reset, counted from the end of the first restart
  logic [$clog2(QUARANTINE_CYCLES)-1:0] quarantine_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine <= 1'b1;
      quarantine_cycles <= '0;
    end else if (quarantine && (!hnd_restart || quarantine_cycles != '0)) begin
      quarantine_cycles <= quarantine_cycles + 1'b1;
      if (quarantine_cycles == '1) begin
        quarantine <= 1'b0;
      end
    end
  end

  // Credit events. The balance counts words that left the buffer less descriptors taken, and a
  // credit is due when the later of a word's two events happens.
  logic              left_event;
  logic              take_event;
  logic signed [7:0] balance;
  logic              credit_paired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_event <= 1'b0;
      take_event <= 1'b0;
      balance <= '0;
    end else begin
      left_event <= word_left;
      take_event <= desc_take;
      balance <= balance + 8'(left_event) - 8'(take_event);
    end
  end

  always_comb begin
    if (balance > 0) begin
      credit_paired = take_event;
    end else if (balance < 0) begin
      credit_paired = left_event;
    end else begin
      credit_paired = left_event && take_event;
    end
  end

  // Credit pulses. Credits due and owed are dropped while the link restarts, and no pulse is
  // given in the cycle after hnd_restart falls, so the partner's 64 are never exceeded.
  logic [6:0] credits_due;
  logic [7:0] credits_pending;
  logic       restarting;
  logic       pulse;
  logic [6:0] credits_owed_next;

  assign restarting = hnd_restart || state_next != JOIN;
  assign credits_pending = {1'b0, credits_due} + 8'(credit_paired) + 8'(ev_hdr_bad);
  assign pulse = !restarting && credits_pending != '0;
  assign credits_owed_next = restarting ? '0 : credits_owed + 7'(ev_hdr_word || ev_hdr_bad) - 7'(pulse);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due <= '0;
      credits_owed <= '0;
      hnd_credit <= 1'b0;
    end else begin
      credits_due <= restarting ? '0 : 7'(credits_pending - 8'(pulse));
      credits_owed <= credits_owed_next;
      hnd_credit <= pulse;
    end
  end

  // Credits returned in the last 128 cycles, and the aging hold
  logic [WINDOW_CYCLES-1:0] returned;
  logic [7:0]               returned_count;
  logic [7:0]               returned_count_next;

  assign returned_count_next = returned_count + 8'(pulse) - 8'(returned[WINDOW_CYCLES-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      returned_count <= '0;
      aging_hold <= 1'b0;
    end else begin
      returned <= {returned[WINDOW_CYCLES-2:0], pulse};
      returned_count <= returned_count_next;
      aging_hold <= {2'b00, credits_owed_next} + {1'b0, returned_count_next} >= 9'(CREDITS);
    end
  end

  assert property (@(posedge clk) !rst_n || !(hnd_credit && hnd_restart));
  assert property (@(posedge clk) !rst_n || credits_pending < 8'd128);

endmodule
