// Handle table. Every packet handle has a used bit, a taken bit and an age mark.
// Free handles are picked lowest first from a snapshot of one 32-handle group at a time,
// moving on to the next group that has a free handle, so allocation runs round-robin
// from the last handle issued. The aging scrub visits every handle once a period, marks
// parked handles and reclaims those it marked on the pass before.
module pru_handle_table
  import pru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Allocation: the ingress writer takes the queue head when it accepts an SOP beat
  output logic [HANDLE_BITS-1:0] alloc_handle,
  input  logic                   alloc_take,
  output logic                   alloc_ready_next,
  output logic                   handles_spare_next,
  input  logic                   bind_valid,
  input  logic [HANDLE_BITS-1:0] bind_handle,
  output logic [9:0]             free_handles,

  // Handles whose payload is still being written
  input  logic                   open_valid,
  input  logic [HANDLE_BITS-1:0] open_handle,
  input  logic                   close_valid,
  input  logic [HANDLE_BITS-1:0] close_handle,
  input  logic                   head_sop,
  input  logic [HANDLE_BITS-1:0] head_handle,
  input  logic                   second_sop,
  input  logic [HANDLE_BITS-1:0] second_handle,

  // Header check and take from the aligner
  input  logic                   check_valid,
  input  logic [HANDLE_BITS-1:0] check_handle,
  output logic                   check_ok,
  input  logic                   take_valid,
  input  logic [HANDLE_BITS-1:0] take_handle,

  // Last cell of the handle freed by the scheduler
  input  logic                   release_valid,
  input  logic [HANDLE_BITS-1:0] release_handle,

  // Aging scrub
  input  logic                   aging_enable,
  input  logic                   aging_hold,
  input  logic [31:0]            aging_period,
  output logic                   reclaim_valid,
  output logic [HANDLE_BITS-1:0] reclaim_handle,
  input  logic                   reclaim_ready
);

  localparam int GROUP_BITS = 5;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam int GROUP_INDEX_BITS = HANDLE_BITS - GROUP_BITS;
  localparam int GROUPS = 1 << GROUP_INDEX_BITS;

  // A handle is free (not used), waiting for its header (used, not taken; writing while
  // the ingress writer holds it, parked after that) or taken
  logic [HANDLES-1:0]           used;
  logic [HANDLES-1:0]           taken;
  logic [HANDLES-1:0]           mark;

  logic [HANDLES-1:0]           bind_lines;
  logic [HANDLES-1:0]           release_lines;
  logic [HANDLES-1:0]           event_lines;
  logic                         event_valid;
  logic [HANDLE_BITS-1:0]       event_handle;

  logic [HANDLES-1:0]           waiting;
  logic                         taking;
  logic                         take_last;
  logic [HANDLE_BITS-1:0]       take_last_handle;
  logic                         release_last;
  logic [HANDLE_BITS-1:0]       release_last_handle;
  logic                         quiet;
  logic                         scrub_taking;
  logic                         scrub_checking;

  logic                         hold;
  logic                         pass_active;
  logic                         pass_end;
  logic                         period_done;
  logic                         visited;
  logic [HANDLE_BITS-1:0]       scrub_pointer;
  logic                         visit;
  logic                         sample_valid;
  logic                         sample_waiting;
  logic                         sample_mark;
  logic                         writing;
  logic                         parked;
  logic                         scrub_reclaim;
  logic                         scrub_mark;

  logic [GROUPS-1:0]            group_free;
  logic [GROUP_SIZE-1:0]        word;
  logic [GROUP_INDEX_BITS-1:0]  word_group;
  logic                         pick_found;
  logic [GROUP_BITS-1:0]        pick_index;
  logic [HANDLE_BITS-1:0]       pick_handle;
  logic                         push;
  logic [GROUP_SIZE-1:0]        word_left;
  logic [GROUPS-1:0]            group_above;
  logic                         above_found;
  logic [GROUP_INDEX_BITS-1:0]  above_index;
  logic                         any_found;
  logic [GROUP_INDEX_BITS-1:0]  any_index;
  logic [GROUP_INDEX_BITS-1:0]  next_group;
  logic                         next_found;
  logic [GROUP_SIZE-1:0]        reserved;
  logic [GROUP_SIZE-1:0]        next_word;

  logic [1:0]                   queue_count;
  logic [1:0]                   queue_count_next;
  logic [HANDLE_BITS-1:0]       queue_handle [2];
  logic [9:0]                   free_handles_next;

  // Takes and releases reach the table a cycle after they arrive, so the decoders start
  // from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last <= 1'b0;
      release_last <= 1'b0;
    end else begin
      take_last <= take_valid;
      release_last <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_last_handle <= take_handle;
    release_last_handle <= release_handle;
  end

  // Check. A handle taken in this cycle or the last is not yet marked taken, but a second
  // header for it must still be refused.
  assign waiting = used & ~taken;
  assign taking = (take_valid && take_handle == check_handle) || (take_last && take_last_handle == check_handle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_ok <= 1'b0;
    end else begin
      check_ok <= check_valid && waiting[check_handle] && !taking;
    end
  end

  // Scrub visit in three steps: the handle at the scrub pointer is sampled, marked or
  // reclaimed in the next cycle, and the pointer moves on in the cycle after. Neither of
  // the first two steps runs while a take of that handle is on its way to the table, so
  // the sample is still current, and the mark or reclaim also waits while that handle is
  // checked, so a handle under query is never reclaimed before the aligner's take
  // arrives. Takes of other handles only keep the mark or reclaim out of take_last
  // cycles, which own the event decoder.
  assign hold = aging_hold || !aging_enable;
  assign quiet = pass_active && !hold;
  assign scrub_taking = (take_valid && take_handle == scrub_pointer)
                     || (take_last && take_last_handle == scrub_pointer);
  assign scrub_checking = check_valid && check_handle == scrub_pointer;
  assign visit = quiet && sample_valid && !take_last && !scrub_taking && !scrub_checking && !reclaim_valid;
  assign writing = (open_valid && open_handle == scrub_pointer)
                || (close_valid && close_handle == scrub_pointer)
                || (head_sop && head_handle == scrub_pointer)
                || (second_sop && second_handle == scrub_pointer);
  assign parked = sample_waiting && !writing;
  assign scrub_reclaim = visit && parked && sample_mark;
  assign scrub_mark = visit && parked && !sample_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      visited <= 1'b0;
    end else begin
      sample_valid <= quiet && !scrub_taking && !visited && !visit;
      visited <= visit;
    end
  end

  always_ff @(posedge clk) begin
    sample_waiting <= waiting[scrub_pointer];
    sample_mark <= mark[scrub_pointer];
  end

  // Aging period and passes. The period runs from the end of one pass to the start of
  // the next, so a reclaimed handle was marked at least a whole period before.
  assign pass_end = visited && scrub_pointer == HANDLE_BITS'(HANDLES - 1);

  pru_down_counter #(
    .RESET_VALUE (32'(AGING_DEFAULT))
  ) u_period (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (hold || pass_end),
    .load_value (aging_period),
    .decrement  (!pass_active),
    .zero       (period_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      scrub_pointer <= '0;
    end else if (hold) begin
      pass_active <= 1'b0;
      scrub_pointer <= '0;
    end else if (pass_active) begin
      if (visited) begin
        scrub_pointer <= scrub_pointer + 1'b1;
      end
      if (pass_end) begin
        pass_active <= 1'b0;
      end
    end else if (period_done) begin
      pass_active <= 1'b1;
    end
  end

  // Reclaim handed to the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_valid <= 1'b0;
      reclaim_handle <= '0;
    end else if (scrub_reclaim) begin
      reclaim_valid <= 1'b1;
      reclaim_handle <= scrub_pointer;
    end else if (reclaim_ready) begin
      reclaim_valid <= 1'b0;
    end
  end

  // Takes, reclaims and marks share one decoder since they never meet in a cycle
  assign event_valid = take_last || scrub_reclaim || scrub_mark;
  assign event_handle = take_last ? take_last_handle : scrub_pointer;

  pru_decoder u_bind_decoder (
    .valid (bind_valid),
    .index (bind_handle),
    .lines (bind_lines)
  );

  pru_decoder u_release_decoder (
    .valid (release_last),
    .index (release_last_handle),
    .lines (release_lines)
  );

  pru_decoder u_event_decoder (
    .valid (event_valid),
    .index (event_handle),
    .lines (event_lines)
  );

  always_ff @(posedge clk) begin
    for (int h = 0; h < HANDLES; h++) begin
      if (!rst_n) begin
        used[h] <= 1'b0;
        taken[h] <= 1'b0;
      end else begin
        if (bind_lines[h]) begin
          used[h] <= 1'b1;
        end else if (release_lines[h]) begin
          used[h] <= 1'b0;
        end
        if (event_lines[h] && !scrub_mark) begin
          taken[h] <= 1'b1;
        end else if (release_lines[h]) begin
          taken[h] <= 1'b0;
        end
      end
    end
  end

  // A take or reclaim clears the mark, a scrub visit sets it
  always_ff @(posedge clk) begin
    for (int h = 0; h < HANDLES; h++) begin
      if (!rst_n || hold) begin
        mark[h] <= 1'b0;
      end else if (event_lines[h]) begin
        mark[h] <= scrub_mark;
      end
    end
  end

  // Summary of free handles per group, one cycle old
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_free[g] <= 1'b1;
      end else begin
        group_free[g] <= !(&used[g*GROUP_SIZE +: GROUP_SIZE]);
      end
    end
  end

  // Pick the lowest handle left in the current word
  pru_first_one #(
    .INDEX_BITS (GROUP_BITS)
  ) u_pick (
    .bits  (word),
    .found (pick_found),
    .index (pick_index)
  );

  assign pick_handle = {word_group, pick_index};
  assign push = pick_found && queue_count != 2'd2;

  always_comb begin
    word_left = word;
    if (push) begin
      word_left[pick_index] = 1'b0;
    end
  end

  // An empty word is reloaded from the next group in its own cycle, which keeps the
  // pick out of the reload path

  // Next group with a free handle, after the current one and wrapping round to it
  assign group_above = ~((GROUPS'(2) << word_group) - GROUPS'(1));

  pru_first_one #(
    .INDEX_BITS (GROUP_INDEX_BITS)
  ) u_next_above (
    .bits  (group_free & group_above),
    .found (above_found),
    .index (above_index)
  );

  pru_first_one #(
    .INDEX_BITS (GROUP_INDEX_BITS)
  ) u_next_any (
    .bits  (group_free),
    .found (any_found),
    .index (any_index)
  );

  // The next group is registered, so a reload right after another may look at the
  // group just loaded again and find it empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= '0;
      next_found <= 1'b0;
    end else begin
      next_group <= above_found ? above_index : any_index;
      next_found <= any_found;
    end
  end

  // Handles that look free but are queued or being bound
  always_comb begin
    reserved = '0;
    if (queue_count != 2'd0 && queue_handle[0][HANDLE_BITS-1:GROUP_BITS] == next_group) begin
      reserved[queue_handle[0][GROUP_BITS-1:0]] = 1'b1;
    end
    if (queue_count == 2'd2 && queue_handle[1][HANDLE_BITS-1:GROUP_BITS] == next_group) begin
      reserved[queue_handle[1][GROUP_BITS-1:0]] = 1'b1;
    end
    if (bind_valid && bind_handle[HANDLE_BITS-1:GROUP_BITS] == next_group) begin
      reserved[bind_handle[GROUP_BITS-1:0]] = 1'b1;
    end
  end

  assign next_word = ~used[next_group*GROUP_SIZE +: GROUP_SIZE] & ~reserved;

  // The word starts empty in the last group, so the first handle after reset is 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      word_group <= '1;
    end else if (!pick_found) begin
      if (next_found) begin
        word <= next_word;
        word_group <= next_group;
      end
    end else begin
      word <= word_left;
    end
  end

  // Queue of two ready handles
  assign queue_count_next = queue_count - {1'b0, alloc_take} + {1'b0, push};
  assign alloc_ready_next = queue_count == 2'd2 || push || (queue_count == 2'd1 && !alloc_take);
  assign alloc_handle = queue_handle[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      queue_handle[0] <= (queue_count == 2'd2) ? queue_handle[1] : pick_handle;
    end else if (push && queue_count == 2'd0) begin
      queue_handle[0] <= pick_handle;
    end
    if (push && queue_count_next == 2'd2) begin
      queue_handle[1] <= pick_handle;
    end
  end

  // Free count, and the spare handle that an accepted SOP must leave behind. The port's
  // take only selects among compares made on the old count.
  always_comb begin
    if (alloc_take && !release_last) begin
      free_handles_next = free_handles - 1'b1;
      handles_spare_next = free_handles >= 10'd3;
    end else if (release_last && !alloc_take) begin
      free_handles_next = free_handles + 1'b1;
      handles_spare_next = free_handles >= 10'd1;
    end else begin
      free_handles_next = free_handles;
      handles_spare_next = free_handles >= 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_handles <= 10'(HANDLES);
    end else begin
      free_handles <= free_handles_next;
    end
  end

  take_when_ready: assert property (@(posedge clk) disable iff (!rst_n) !(alloc_take && queue_count == 2'd0));

endmodule
