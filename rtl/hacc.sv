// Motion-compensated histogram accumulator: top level.
module hacc #(
  parameter int SAD_ELEMENTS = 13
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [383:0] hist_in_data,
  input  logic         hist_in_valid,
  output logic [511:0] hist_out_data,
  output logic         hist_out_valid,
  input  logic [63:0]  intensity_data,
  input  logic         intensity_first,
  input  logic         intensity_valid,
  output logic         intensity_ready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // Resets and enables
  logic         rst_n_core;
  logic         core_ready_hclk;
  logic         clock_enable;
  logic         enable;
  logic         run;

  // Register bridge
  logic         request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_wdata;
  logic         access_error;
  logic [31:0]  access_rdata;
  logic         irq_core;

  // Events
  logic         late_pulse;
  logic         noset_pulse;
  logic         short_burst_pulse;
  logic         overrun_pulse;
  logic         short_frame_pulse;
  logic         frame_pulse;
  logic         burst_pulse;
  logic         matching_busy;

  // BIST
  logic         bist_request;
  logic         bist_busy;
  logic         bist_finished;
  logic [19:0]  bist_done;
  logic [19:0]  bist_fail;
  logic         partition_start;
  logic [3:0]   partition_done;
  logic [15:0]  partition_fail;
  logic         frame_bist_en;
  logic         frame_bist_men;
  logic         frame_bist_wen;
  logic         frame_bist_ren;
  logic [7:0]   frame_bist_addr;
  logic [63:0]  frame_bist_din;
  logic [191:0] frame_rdata;
  logic         motion_bist_en;
  logic         motion_bist_men;
  logic         motion_bist_wen;
  logic         motion_bist_ren;
  logic [5:0]   motion_bist_addr;
  logic [63:0]  motion_bist_din;

  // Sets, weights and the motion store
  logic         set_ready;
  logic         set_half;
  logic         set_zero;
  logic         form_hold;
  logic         burst_first;
  logic         burst_took_set;
  logic         burst_half;
  logic         burst_active;
  logic [3:0]   weight_index;
  logic [7:0]   weight;
  logic         rd_en;
  logic [5:0]   rd_addr;
  logic [63:0]  rd_data;
  logic         wr_req;
  logic [5:0]   wr_addr;
  logic [63:0]  wr_data;
  logic [63:0]  wr_mask;
  logic         wr_ack;

  // Histogram path
  logic         hist_valid;
  logic [6:0]   zone_index;
  logic [6:0]   zone_source;
  logic         zone_source_valid;
  logic [7:0]   zone_weight;
  logic         zone_bank;
  logic [7:0]   partition_scan_out;
  logic [4:0]   unused_scan_in;

  // SETTINGS CHECK
  // Elaboration stops on a missing module when SAD_ELEMENTS gives no distinct matching rate.
  if (!(SAD_ELEMENTS inside {7, 9, 10, 13})) begin : g_sad_elements_check
    hacc_sad_elements_must_be_7_9_10_or_13 u_unsupported ();
  end

  // CLOCKS AND RESETS
  assign run = enable & ~bist_busy;

  hacc_clock_reset u_clock_reset (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .enable          (enable),
    .bist_busy       (bist_busy),
    .drain           (burst_active),
    .rst_n_core      (rst_n_core),
    .core_ready_hclk (core_ready_hclk),
    .clock_enable    (clock_enable)
  );

  // REGISTER BRIDGE
  hacc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_ready      (core_ready_hclk),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .irq_core        (irq_core),
    .irq             (irq)
  );

  hacc_bridge_core u_bridge_core (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  hacc_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .enable            (enable),
    .bist_request      (bist_request),
    .bist_busy         (bist_busy),
    .bist_finished     (bist_finished),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .matching_busy     (matching_busy),
    .burst_active      (burst_active),
    .late_pulse        (late_pulse),
    .noset_pulse       (noset_pulse),
    .short_burst_pulse (short_burst_pulse),
    .overrun_pulse     (overrun_pulse),
    .short_frame_pulse (short_frame_pulse),
    .frame_pulse       (frame_pulse),
    .burst_pulse       (burst_pulse),
    .weight_index      (weight_index),
    .weight            (weight),
    .irq_core          (irq_core)
  );

  // BIST
  hacc_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .scan_en          (scan_en),
    .bist_request     (bist_request),
    .drain            (burst_active),
    .bist_busy        (bist_busy),
    .bist_finished    (bist_finished),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .partition_start  (partition_start),
    .partition_done   (partition_done),
    .partition_fail   (partition_fail),
    .frame_bist_en    (frame_bist_en),
    .frame_bist_men   (frame_bist_men),
    .frame_bist_wen   (frame_bist_wen),
    .frame_bist_ren   (frame_bist_ren),
    .frame_bist_addr  (frame_bist_addr),
    .frame_bist_din   (frame_bist_din),
    .frame_rdata      (frame_rdata),
    .motion_bist_en   (motion_bist_en),
    .motion_bist_men  (motion_bist_men),
    .motion_bist_wen  (motion_bist_wen),
    .motion_bist_ren  (motion_bist_ren),
    .motion_bist_addr (motion_bist_addr),
    .motion_bist_din  (motion_bist_din),
    .motion_rdata     (rd_data)
  );

  // MATCHING
  hacc_matcher #(
    .SAD_ELEMENTS (SAD_ELEMENTS)
  ) u_matcher (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .enable            (enable),
    .bist_running      (bist_busy),
    .intensity_data    (intensity_data),
    .intensity_first   (intensity_first),
    .intensity_valid   (intensity_valid),
    .intensity_ready   (intensity_ready),
    .set_ready         (set_ready),
    .set_half          (set_half),
    .set_zero          (set_zero),
    .burst_first       (burst_first),
    .burst_took_set    (burst_took_set),
    .burst_half        (burst_half),
    .burst_active      (burst_active),
    .wr_req            (wr_req),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_mask           (wr_mask),
    .wr_ack            (wr_ack),
    .weight_index      (weight_index),
    .weight            (weight),
    .frame_pulse       (frame_pulse),
    .short_frame_pulse (short_frame_pulse),
    .form_hold         (form_hold),
    .late_pulse        (late_pulse),
    .noset_pulse       (noset_pulse),
    .matching_busy     (matching_busy),
    .frame0_bist_en    (frame_bist_en),
    .frame0_bist_men   (frame_bist_men),
    .frame0_bist_wen   (frame_bist_wen),
    .frame0_bist_ren   (frame_bist_ren),
    .frame0_bist_addr  (frame_bist_addr),
    .frame0_bist_din   (frame_bist_din),
    .frame0_rdata      (frame_rdata[63:0]),
    .frame1_bist_en    (frame_bist_en),
    .frame1_bist_men   (frame_bist_men),
    .frame1_bist_wen   (frame_bist_wen),
    .frame1_bist_ren   (frame_bist_ren),
    .frame1_bist_addr  (frame_bist_addr),
    .frame1_bist_din   (frame_bist_din),
    .frame1_rdata      (frame_rdata[127:64]),
    .frame2_bist_en    (frame_bist_en),
    .frame2_bist_men   (frame_bist_men),
    .frame2_bist_wen   (frame_bist_wen),
    .frame2_bist_ren   (frame_bist_ren),
    .frame2_bist_addr  (frame_bist_addr),
    .frame2_bist_din   (frame_bist_din),
    .frame2_rdata      (frame_rdata[191:128])
  );

  // MOTION STORE
  hacc_motion_store u_motion_store (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_busy (bist_busy),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask),
    .wr_ack    (wr_ack),
    .bist_en   (motion_bist_en),
    .bist_men  (motion_bist_men),
    .bist_wen  (motion_bist_wen),
    .bist_ren  (motion_bist_ren),
    .bist_addr (motion_bist_addr),
    .bist_din  (motion_bist_din)
  );

  // SEQUENCER
  hacc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .run               (run),
    .hist_in_valid     (hist_in_valid),
    .hist_valid        (hist_valid),
    .hist_out_valid    (hist_out_valid),
    .zone_index        (zone_index),
    .zone_source       (zone_source),
    .zone_source_valid (zone_source_valid),
    .zone_weight       (zone_weight),
    .zone_bank         (zone_bank),
    .set_ready         (set_ready),
    .set_half          (set_half),
    .set_zero          (set_zero),
    .form_hold         (form_hold),
    .burst_first       (burst_first),
    .burst_took_set    (burst_took_set),
    .burst_half        (burst_half),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .burst_active      (burst_active),
    .burst_pulse       (burst_pulse),
    .short_burst_pulse (short_burst_pulse),
    .overrun_pulse     (overrun_pulse)
  );

  // PARTITIONS
  hacc_partition u_partition0 (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .clock_enable      (clock_enable),
    .hist_in_data      (hist_in_data[95:0]),
    .hist_in_valid     (hist_valid),
    .hist_out_data     (hist_out_data[127:0]),
    .zone_index        (zone_index),
    .zone_source       (zone_source),
    .zone_source_valid (zone_source_valid),
    .zone_weight       (zone_weight),
    .zone_bank         (zone_bank),
    .bist_start        (partition_start),
    .bist_done         (partition_done[0]),
    .bist_fail         (partition_fail[3:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[6:5]),
    .scan_out          (partition_scan_out[1:0])
  );

  hacc_partition u_partition1 (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .clock_enable      (clock_enable),
    .hist_in_data      (hist_in_data[191:96]),
    .hist_in_valid     (hist_valid),
    .hist_out_data     (hist_out_data[255:128]),
    .zone_index        (zone_index),
    .zone_source       (zone_source),
    .zone_source_valid (zone_source_valid),
    .zone_weight       (zone_weight),
    .zone_bank         (zone_bank),
    .bist_start        (partition_start),
    .bist_done         (partition_done[1]),
    .bist_fail         (partition_fail[7:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[8:7]),
    .scan_out          (partition_scan_out[3:2])
  );

  hacc_partition u_partition2 (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .clock_enable      (clock_enable),
    .hist_in_data      (hist_in_data[287:192]),
    .hist_in_valid     (hist_valid),
    .hist_out_data     (hist_out_data[383:256]),
    .zone_index        (zone_index),
    .zone_source       (zone_source),
    .zone_source_valid (zone_source_valid),
    .zone_weight       (zone_weight),
    .zone_bank         (zone_bank),
    .bist_start        (partition_start),
    .bist_done         (partition_done[2]),
    .bist_fail         (partition_fail[11:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[10:9]),
    .scan_out          (partition_scan_out[5:4])
  );

  hacc_partition u_partition3 (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .clock_enable      (clock_enable),
    .hist_in_data      (hist_in_data[383:288]),
    .hist_in_valid     (hist_valid),
    .hist_out_data     (hist_out_data[511:384]),
    .zone_index        (zone_index),
    .zone_source       (zone_source),
    .zone_source_valid (zone_source_valid),
    .zone_weight       (zone_weight),
    .zone_bank         (zone_bank),
    .bist_start        (partition_start),
    .bist_done         (partition_done[3]),
    .bist_fail         (partition_fail[15:12]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[12:11]),
    .scan_out          (partition_scan_out[7:6])
  );

  // SCAN
  // Top chains are stitched after placement; the partitions' outputs are already gated inside them.
  assign scan_out       = {partition_scan_out, 5'b00000};
  assign unused_scan_in = scan_in[4:0];

endmodule
