// Header link: four cluster receivers cross their slices into the core domain, the aligner
// joins and checks each header word, the header buffer holds accepted words for the merge, and
// link control owns credits, restart, realignment, the quarantine after core reset and the
// aging hold.
module pru_link
  import pru_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // Clusters
  input  logic                   rx_fclk0,
  input  logic                   rx_fclk1,
  input  logic                   rx_fclk2,
  input  logic                   rx_fclk3,
  input  logic                   rx_rst_n0,
  input  logic                   rx_rst_n1,
  input  logic                   rx_rst_n2,
  input  logic                   rx_rst_n3,
  input  logic [SLICE_BITS-1:0]  hdr0_data,
  input  logic [SLICE_BITS-1:0]  hdr1_data,
  input  logic [SLICE_BITS-1:0]  hdr2_data,
  input  logic [SLICE_BITS-1:0]  hdr3_data,
  input  logic                   hdr0_frame,
  input  logic                   hdr1_frame,
  input  logic                   hdr2_frame,
  input  logic                   hdr3_frame,

  // Credits and restart toward the splitter
  output logic                   hnd_credit,
  output logic                   hnd_restart,

  // To the cell core
  output logic                   quarantine,
  output logic                   aging_hold,
  output logic                   desc_valid,
  output logic [HANDLE_BITS-1:0] desc_handle,
  output logic                   desc_drop,
  input  logic                   desc_ready,
  output logic                   check_valid,
  output logic [HANDLE_BITS-1:0] check_handle,
  input  logic                   check_ok,
  output logic                   take_valid,
  output logic [HANDLE_BITS-1:0] take_handle,

  // To the merge
  output logic                   hdr_valid,
  output logic [463:0]           hdr_word,
  input  logic                   hdr_ready,

  // Events and status
  output logic                   ev_hdr_word,
  output logic                   ev_hdr_bad,
  output logic                   ev_hdr_overflow,
  output logic                   ev_hdr_lost,
  output logic                   ev_realign,
  output logic [6:0]             credits_owed,
  output logic                   restart
);

  logic [CLUSTERS-1:0]                 rx_fclk;
  logic [CLUSTERS-1:0]                 rx_rst_n;
  logic [CLUSTERS-1:0][SLICE_BITS-1:0] hdr_data;
  logic [CLUSTERS-1:0]                 hdr_frame;

  assign rx_fclk = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign hdr_data = {hdr3_data, hdr2_data, hdr1_data, hdr0_data};
  assign hdr_frame = {hdr3_frame, hdr2_frame, hdr1_frame, hdr0_frame};

  // Cluster receivers
  logic [CLUSTERS-1:0]                 pop;
  logic [CLUSTERS-1:0]                 nonempty;
  logic [CLUSTERS-1:0]                 fault;
  logic [CLUSTERS-1:0]                 clear_ack;
  logic                                clear_request;
  logic                                clear_pointer;
  logic [CLUSTERS-1:0][SLICE_BITS-1:0] heads;

  for (genvar n = 0; n < CLUSTERS; n++) begin : g_cluster
    pru_cluster_rx u_cluster_rx (
      .rx_fclk       (rx_fclk[n]),
      .rx_rst_n      (rx_rst_n[n]),
      .hdr_data      (hdr_data[n]),
      .hdr_frame     (hdr_frame[n]),
      .core_clk      (core_clk),
      .pop           (pop[n]),
      .clear_request (clear_request),
      .clear_pointer (clear_pointer),
      .nonempty      (nonempty[n]),
      .head          (heads[n]),
      .fault         (fault[n]),
      .clear_ack     (clear_ack[n]),
      .scan_en       (scan_en)
    );
  end

  // Aligner
  logic         join_enable;
  logic         drain_enable;
  logic         buffer_full;
  logic         buffer_empty;
  logic         accept;
  logic [463:0] word;
  logic         desc_take;
  logic         desc_empty;
  logic         word_left;

  pru_aligner u_aligner (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .nonempty        (nonempty),
    .heads           (heads),
    .pop             (pop),
    .join_enable     (join_enable),
    .drain_enable    (drain_enable),
    .restart         (hnd_restart),
    .check_valid     (check_valid),
    .check_handle    (check_handle),
    .check_ok        (check_ok),
    .take_valid      (take_valid),
    .take_handle     (take_handle),
    .buffer_full     (buffer_full),
    .accept          (accept),
    .word            (word),
    .desc_valid      (desc_valid),
    .desc_handle     (desc_handle),
    .desc_drop       (desc_drop),
    .desc_ready      (desc_ready),
    .desc_take       (desc_take),
    .desc_empty      (desc_empty),
    .ev_hdr_word     (ev_hdr_word),
    .ev_hdr_bad      (ev_hdr_bad),
    .ev_hdr_overflow (ev_hdr_overflow),
    .ev_hdr_lost     (ev_hdr_lost)
  );

  // Header buffer
  pru_header_buffer u_header_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (accept),
    .write_word (word),
    .full       (buffer_full),
    .empty      (buffer_empty),
    .word_left  (word_left),
    .hdr_valid  (hdr_valid),
    .hdr_word   (hdr_word),
    .hdr_ready  (hdr_ready)
  );

  // Link control
  pru_link_control u_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .nonempty      (nonempty),
    .fault         (fault),
    .clear_ack     (clear_ack),
    .clear_request (clear_request),
    .clear_pointer (clear_pointer),
    .join_enable   (join_enable),
    .drain_enable  (drain_enable),
    .buffer_empty  (buffer_empty),
    .desc_empty    (desc_empty),
    .word_left     (word_left),
    .desc_take     (desc_take),
    .ev_hdr_word   (ev_hdr_word),
    .ev_hdr_bad    (ev_hdr_bad),
    .hnd_credit    (hnd_credit),
    .hnd_restart   (hnd_restart),
    .quarantine    (quarantine),
    .aging_hold    (aging_hold),
    .credits_owed  (credits_owed),
    .ev_realign    (ev_realign)
  );

  assign restart = hnd_restart;

endmodule
