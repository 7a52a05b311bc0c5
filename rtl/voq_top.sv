// Top level of the virtual output queue buffer: eight slices and the spine.
module voq_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [255:0] ing0_data,
  input  logic [10:0]  ing0_queue,
  input  logic         ing0_sop,
  input  logic         ing0_eop,
  input  logic [13:0]  ing0_bytes,

  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [255:0] ing1_data,
  input  logic [10:0]  ing1_queue,
  input  logic         ing1_sop,
  input  logic         ing1_eop,
  input  logic [13:0]  ing1_bytes,

  output logic         egr0_valid,
  output logic [255:0] egr0_data,
  output logic [10:0]  egr0_queue,
  output logic         egr0_sop,
  output logic         egr0_eop,
  output logic [13:0]  egr0_bytes,
  input  logic         egr0_credit,

  output logic         egr1_valid,
  output logic [255:0] egr1_data,
  output logic [10:0]  egr1_queue,
  output logic         egr1_sop,
  output logic         egr1_eop,
  output logic [13:0]  egr1_bytes,
  input  logic         egr1_credit,

  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data
);

  // The slices' ring_clk chains are joined here in slice order, behind
  // scan_in[8]. The top's own flops are stitched after synthesis, behind the
  // slice chains, and each slice ends its chains on a lockup latch.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic core_level_n;
  logic ring_level_n;
  logic ring_reset_n;
  logic power_on;

  voq_reset_sync #(
    .HOLD_CYCLES (16)
  ) u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  voq_reset_sync u_core_level_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_level_n)
  );

  voq_reset_sync u_ring_level_sync (
    .clk         (clk),
    .reset_pin_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_level_n)
  );

  voq_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // POWER-ON
  // Power-on is a cycle in which both synchronized resets are low together,
  // and only then are the credit counters cleared. The two resets must not
  // overlap at any other time, or the credits held by the block are lost.
  always_ff @(posedge clk) begin
    power_on <= ~core_level_n & ~ring_level_n;
  end

  // One register per region and per slice carries each reset from the
  // south pins, so that every user sees it in the same cycle.
  logic       reset_west_n;
  logic       reset_middle_n;
  logic       reset_east_n;
  logic [3:0] reset_column_n;
  logic [7:0] slice_reset_n;
  logic       ring_node_reset_n;
  logic [7:0] slice_ring_reset_n;

  always_ff @(posedge clk) begin
    reset_west_n   <= core_reset_n;
    reset_middle_n <= core_reset_n;
    reset_east_n   <= core_reset_n;
    reset_column_n <= {4{core_reset_n}};
    slice_reset_n  <= {8{core_reset_n}};
  end

  always_ff @(posedge ring_clk) begin
    ring_node_reset_n  <= ring_reset_n;
    slice_ring_reset_n <= {8{ring_reset_n}};
  end

  // SLICE SIGNALS
  logic         slice_in_valid [8];
  logic [255:0] slice_in_data  [8];
  logic [7:0]   slice_in_queue [8];
  logic         slice_in_sop   [8];
  logic         slice_in_eop   [8];
  logic [13:0]  slice_in_bytes [8];
  logic         slice_ret_slot [8];
  logic [6:0]   slice_ret_pages [8];
  logic         slice_ready    [8];
  logic         slice_in_hold  [8];
  logic         slice_req_valid [8];
  logic         slice_req_port [8];
  logic [8:0]   slice_req_beats [8];
  logic [7:0][1:0] slice_send;             // bit p strobes port p
  logic         slice_out_valid [8];
  logic [255:0] slice_out_data  [8];
  logic [7:0]   slice_out_queue [8];
  logic         slice_out_sop   [8];
  logic         slice_out_eop   [8];
  logic [13:0]  slice_out_bytes [8];
  logic         ring_valid [9];           // ring_valid[k] enters u_slice_k
  logic [41:0]  ring_data  [9];
  logic [1:0]   slice_scan_out [8];

  // RETURNS AND REQUESTS
  // Returns and holds reach the west end through one register from columns
  // 0 and 1 and two from columns 2 and 3. Requests go straight into the
  // request FIFOs in the middle of the spine, which are within two columns
  // of every slice.
  logic [7:0]      admit_ready;
  logic [7:0]      admit_hold;
  logic [7:0]      admit_ret_slot;
  logic [7:0][6:0] admit_ret_pages;
  logic [7:0]      arb_ready;
  logic [7:0]      arb_req_valid;
  logic [7:0]      arb_req_port;
  logic [7:0][8:0] arb_req_beats;
  logic            all_ready;

  for (genvar s = 0; s < 8; s++) begin : g_return
    voq_pipe #(
      .WIDTH  (10),
      .STAGES (s % 4 < 2 ? 1 : 2)
    ) u_return_pipe (
      .clk     (clk),
      .reset_n (reset_west_n),
      .d       ({slice_in_hold[s], slice_ready[s], slice_ret_slot[s], slice_ret_pages[s]}),
      .q       ({admit_hold[s], admit_ready[s], admit_ret_slot[s], admit_ret_pages[s]})
    );

    voq_pipe #(
      .WIDTH  (1),
      .STAGES (1)
    ) u_ready_pipe (
      .clk     (clk),
      .reset_n (reset_middle_n),
      .d       (slice_ready[s]),
      .q       (arb_ready[s])
    );

    assign arb_req_valid[s] = slice_req_valid[s];
    assign arb_req_port[s]  = slice_req_port[s];
    assign arb_req_beats[s] = slice_req_beats[s];
  end

  always_ff @(posedge clk) begin
    if (!reset_west_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= &admit_ready;
    end
  end

  // INGRESS
  logic [1:0]        head_valid;
  logic [1:0]        head_sop;
  logic [1:0]        head_eop;
  logic [1:0][7:0]   head_target;
  logic [1:0][6:0]   head_pages;
  logic [1:0][255:0] head_data;
  logic [1:0][7:0]   head_queue;
  logic [1:0][13:0]  head_bytes;
  logic [1:0]        pop;

  voq_ingress u_ingress_0 (
    .clk         (clk),
    .reset_n     (reset_west_n),
    .scan_en     (scan_en),
    .all_ready   (all_ready),
    .pin_valid   (ing0_valid),
    .pin_ready   (ing0_ready),
    .pin_data    (ing0_data),
    .pin_queue   (ing0_queue),
    .pin_sop     (ing0_sop),
    .pin_eop     (ing0_eop),
    .pin_bytes   (ing0_bytes),
    .head_valid  (head_valid[0]),
    .head_sop    (head_sop[0]),
    .head_eop    (head_eop[0]),
    .head_target (head_target[0]),
    .head_pages  (head_pages[0]),
    .head_data   (head_data[0]),
    .head_queue  (head_queue[0]),
    .head_bytes  (head_bytes[0]),
    .pop         (pop[0])
  );

  voq_ingress u_ingress_1 (
    .clk         (clk),
    .reset_n     (reset_west_n),
    .scan_en     (scan_en),
    .all_ready   (all_ready),
    .pin_valid   (ing1_valid),
    .pin_ready   (ing1_ready),
    .pin_data    (ing1_data),
    .pin_queue   (ing1_queue),
    .pin_sop     (ing1_sop),
    .pin_eop     (ing1_eop),
    .pin_bytes   (ing1_bytes),
    .head_valid  (head_valid[1]),
    .head_sop    (head_sop[1]),
    .head_eop    (head_eop[1]),
    .head_target (head_target[1]),
    .head_pages  (head_pages[1]),
    .head_data   (head_data[1]),
    .head_queue  (head_queue[1]),
    .head_bytes  (head_bytes[1]),
    .pop         (pop[1])
  );

  voq_admit u_admit (
    .clk         (clk),
    .reset_n     (reset_west_n),
    .slice_ready (admit_ready),
    .slice_hold  (admit_hold),
    .ret_slot    (admit_ret_slot),
    .ret_pages   (admit_ret_pages),
    .head_valid  (head_valid),
    .head_sop    (head_sop),
    .head_eop    (head_eop),
    .head_target (head_target),
    .head_pages  (head_pages),
    .pop         (pop)
  );

  // SPINE
  // One register for both streams under every column, with the steer to the
  // column's two slices behind it. A beat launched in cycle t is at the
  // slice pins of column c in cycle t+1+c.
  logic [1:0]        column_enable  [5];
  logic [1:0][7:0]   column_target  [5];
  logic [1:0][279:0] column_payload [5];

  assign column_enable[0] = head_valid;

  for (genvar n = 0; n < 2; n++) begin : g_launch
    assign column_target[0][n]  = {8{pop[n]}} & head_target[n];
    assign column_payload[0][n] = {head_bytes[n], head_eop[n], head_sop[n], head_queue[n], head_data[n]};
  end

  for (genvar c = 0; c < 4; c++) begin : g_spine
    voq_spine_stage #(
      .COLUMN (c)
    ) u_spine (
      .clk         (clk),
      .reset_n     (reset_column_n[c]),
      .scan_en     (scan_en),
      .in_enable   (column_enable[c]),
      .in_target   (column_target[c]),
      .in_payload  (column_payload[c]),
      .out_target  (column_target[c + 1]),
      .out_payload (column_payload[c + 1]),
      .east_enable (column_enable[c + 1])
    );

    voq_steer u_steer_south (
      .take_0    (column_target[c + 1][0][c]),
      .take_1    (column_target[c + 1][1][c]),
      .payload_0 (column_payload[c + 1][0]),
      .payload_1 (column_payload[c + 1][1]),
      .in_valid  (slice_in_valid[c]),
      .in_data   (slice_in_data[c]),
      .in_queue  (slice_in_queue[c]),
      .in_sop    (slice_in_sop[c]),
      .in_eop    (slice_in_eop[c]),
      .in_bytes  (slice_in_bytes[c])
    );

    voq_steer u_steer_north (
      .take_0    (column_target[c + 1][0][c + 4]),
      .take_1    (column_target[c + 1][1][c + 4]),
      .payload_0 (column_payload[c + 1][0]),
      .payload_1 (column_payload[c + 1][1]),
      .in_valid  (slice_in_valid[c + 4]),
      .in_data   (slice_in_data[c + 4]),
      .in_queue  (slice_in_queue[c + 4]),
      .in_sop    (slice_in_sop[c + 4]),
      .in_eop    (slice_in_eop[c + 4]),
      .in_bytes  (slice_in_bytes[c + 4])
    );
  end

  // EGRESS SCHEDULING
  logic [1:0]       credit;
  logic [1:0]       beat_leaving;
  logic [1:0][11:0] credits_available;

  voq_port_arb u_port_arb (
    .clk               (clk),
    .reset_n           (reset_middle_n),
    .power_on          (power_on),
    .slice_ready       (arb_ready),
    .req_valid         (arb_req_valid),
    .req_port          (arb_req_port),
    .req_beats         (arb_req_beats),
    .credit            (credit),
    .beat_leaving      (beat_leaving),
    .send              (slice_send),
    .credits_available (credits_available)
  );

  // GATHER
  logic [1:0]        gather_valid [4];
  logic [1:0][282:0] gather_beat  [4];

  assign gather_valid[0] = '0;
  assign gather_beat[0]  = '0;

  for (genvar c = 0; c < 3; c++) begin : g_gather
    voq_gather #(
      .COLUMN (c)
    ) u_gather (
      .clk             (clk),
      .reset_n         (reset_column_n[c]),
      .scan_en         (scan_en),
      .west_valid      (gather_valid[c]),
      .west_beat       (gather_beat[c]),
      .south_send      (slice_send[c]),
      .south_out_valid (slice_out_valid[c]),
      .south_out_data  (slice_out_data[c]),
      .south_out_queue (slice_out_queue[c]),
      .south_out_sop   (slice_out_sop[c]),
      .south_out_eop   (slice_out_eop[c]),
      .south_out_bytes (slice_out_bytes[c]),
      .north_send      (slice_send[c + 4]),
      .north_out_valid (slice_out_valid[c + 4]),
      .north_out_data  (slice_out_data[c + 4]),
      .north_out_queue (slice_out_queue[c + 4]),
      .north_out_sop   (slice_out_sop[c + 4]),
      .north_out_eop   (slice_out_eop[c + 4]),
      .north_out_bytes (slice_out_bytes[c + 4]),
      .east_valid      (gather_valid[c + 1]),
      .east_beat       (gather_beat[c + 1])
    );
  end

  // EGRESS PINS
  logic [1:0]        egress_valid;
  logic [1:0][255:0] egress_data;
  logic [1:0][10:0]  egress_queue;
  logic [1:0]        egress_sop;
  logic [1:0]        egress_eop;
  logic [1:0][13:0]  egress_bytes;

  voq_egress u_egress (
    .clk             (clk),
    .reset_n         (reset_east_n),
    .scan_en         (scan_en),
    .west_valid      (gather_valid[3]),
    .west_beat       (gather_beat[3]),
    .south_send      (slice_send[3]),
    .south_out_valid (slice_out_valid[3]),
    .south_out_data  (slice_out_data[3]),
    .south_out_queue (slice_out_queue[3]),
    .south_out_sop   (slice_out_sop[3]),
    .south_out_eop   (slice_out_eop[3]),
    .south_out_bytes (slice_out_bytes[3]),
    .north_send      (slice_send[7]),
    .north_out_valid (slice_out_valid[7]),
    .north_out_data  (slice_out_data[7]),
    .north_out_queue (slice_out_queue[7]),
    .north_out_sop   (slice_out_sop[7]),
    .north_out_eop   (slice_out_eop[7]),
    .north_out_bytes (slice_out_bytes[7]),
    .pin_valid       (egress_valid),
    .pin_data        (egress_data),
    .pin_queue       (egress_queue),
    .pin_sop         (egress_sop),
    .pin_eop         (egress_eop),
    .pin_bytes       (egress_bytes),
    .pin_credit      ({egr1_credit, egr0_credit}),
    .credit          (credit)
  );

  assign beat_leaving = egress_valid;

  assign egr0_valid = egress_valid[0];
  assign egr0_data  = egress_data[0];
  assign egr0_queue = egress_queue[0];
  assign egr0_sop   = egress_sop[0];
  assign egr0_eop   = egress_eop[0];
  assign egr0_bytes = egress_bytes[0];

  assign egr1_valid = egress_valid[1];
  assign egr1_data  = egress_data[1];
  assign egr1_queue = egress_queue[1];
  assign egr1_sop   = egress_sop[1];
  assign egr1_eop   = egress_eop[1];
  assign egr1_bytes = egress_bytes[1];

  // RING
  voq_top_ring u_top_ring (
    .clk               (clk),
    .power_on          (power_on),
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_node_reset_n),
    .credits_available (credits_available),
    .slice_ready       (arb_ready),
    .pin_in_valid      (ring_in_valid),
    .pin_in_data       (ring_in_data),
    .node_out_valid    (ring_valid[0]),
    .node_out_data     (ring_data[0]),
    .tail_valid        (ring_valid[8]),
    .tail_data         (ring_data[8]),
    .pin_out_valid     (ring_out_valid),
    .pin_out_data      (ring_out_data)
  );

  // SLICES
  // South row u_slice_0 to u_slice_3 and north row u_slice_4 to u_slice_7,
  // west to east. Slices keep their default parameters.

  voq_slice u_slice_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[0]),
    .ring_rst_n     (slice_ring_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[8], scan_in[0]}),
    .scan_out       (slice_scan_out[0]),
    .in_valid       (slice_in_valid[0]),
    .in_data        (slice_in_data[0]),
    .in_queue       (slice_in_queue[0]),
    .in_sop         (slice_in_sop[0]),
    .in_eop         (slice_in_eop[0]),
    .in_bytes       (slice_in_bytes[0]),
    .ret_slot       (slice_ret_slot[0]),
    .ret_pages      (slice_ret_pages[0]),
    .ready          (slice_ready[0]),
    .in_hold        (slice_in_hold[0]),
    .req_valid      (slice_req_valid[0]),
    .req_port       (slice_req_port[0]),
    .req_beats      (slice_req_beats[0]),
    .send           (slice_send[0]),
    .out_valid      (slice_out_valid[0]),
    .out_data       (slice_out_data[0]),
    .out_queue      (slice_out_queue[0]),
    .out_sop        (slice_out_sop[0]),
    .out_eop        (slice_out_eop[0]),
    .out_bytes      (slice_out_bytes[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  voq_slice u_slice_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[1]),
    .ring_rst_n     (slice_ring_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[0][1], scan_in[1]}),
    .scan_out       (slice_scan_out[1]),
    .in_valid       (slice_in_valid[1]),
    .in_data        (slice_in_data[1]),
    .in_queue       (slice_in_queue[1]),
    .in_sop         (slice_in_sop[1]),
    .in_eop         (slice_in_eop[1]),
    .in_bytes       (slice_in_bytes[1]),
    .ret_slot       (slice_ret_slot[1]),
    .ret_pages      (slice_ret_pages[1]),
    .ready          (slice_ready[1]),
    .in_hold        (slice_in_hold[1]),
    .req_valid      (slice_req_valid[1]),
    .req_port       (slice_req_port[1]),
    .req_beats      (slice_req_beats[1]),
    .send           (slice_send[1]),
    .out_valid      (slice_out_valid[1]),
    .out_data       (slice_out_data[1]),
    .out_queue      (slice_out_queue[1]),
    .out_sop        (slice_out_sop[1]),
    .out_eop        (slice_out_eop[1]),
    .out_bytes      (slice_out_bytes[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  voq_slice u_slice_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[2]),
    .ring_rst_n     (slice_ring_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[1][1], scan_in[2]}),
    .scan_out       (slice_scan_out[2]),
    .in_valid       (slice_in_valid[2]),
    .in_data        (slice_in_data[2]),
    .in_queue       (slice_in_queue[2]),
    .in_sop         (slice_in_sop[2]),
    .in_eop         (slice_in_eop[2]),
    .in_bytes       (slice_in_bytes[2]),
    .ret_slot       (slice_ret_slot[2]),
    .ret_pages      (slice_ret_pages[2]),
    .ready          (slice_ready[2]),
    .in_hold        (slice_in_hold[2]),
    .req_valid      (slice_req_valid[2]),
    .req_port       (slice_req_port[2]),
    .req_beats      (slice_req_beats[2]),
    .send           (slice_send[2]),
    .out_valid      (slice_out_valid[2]),
    .out_data       (slice_out_data[2]),
    .out_queue      (slice_out_queue[2]),
    .out_sop        (slice_out_sop[2]),
    .out_eop        (slice_out_eop[2]),
    .out_bytes      (slice_out_bytes[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  voq_slice u_slice_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[3]),
    .ring_rst_n     (slice_ring_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[2][1], scan_in[3]}),
    .scan_out       (slice_scan_out[3]),
    .in_valid       (slice_in_valid[3]),
    .in_data        (slice_in_data[3]),
    .in_queue       (slice_in_queue[3]),
    .in_sop         (slice_in_sop[3]),
    .in_eop         (slice_in_eop[3]),
    .in_bytes       (slice_in_bytes[3]),
    .ret_slot       (slice_ret_slot[3]),
    .ret_pages      (slice_ret_pages[3]),
    .ready          (slice_ready[3]),
    .in_hold        (slice_in_hold[3]),
    .req_valid      (slice_req_valid[3]),
    .req_port       (slice_req_port[3]),
    .req_beats      (slice_req_beats[3]),
    .send           (slice_send[3]),
    .out_valid      (slice_out_valid[3]),
    .out_data       (slice_out_data[3]),
    .out_queue      (slice_out_queue[3]),
    .out_sop        (slice_out_sop[3]),
    .out_eop        (slice_out_eop[3]),
    .out_bytes      (slice_out_bytes[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  voq_slice u_slice_4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[4]),
    .ring_rst_n     (slice_ring_reset_n[4]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[3][1], scan_in[4]}),
    .scan_out       (slice_scan_out[4]),
    .in_valid       (slice_in_valid[4]),
    .in_data        (slice_in_data[4]),
    .in_queue       (slice_in_queue[4]),
    .in_sop         (slice_in_sop[4]),
    .in_eop         (slice_in_eop[4]),
    .in_bytes       (slice_in_bytes[4]),
    .ret_slot       (slice_ret_slot[4]),
    .ret_pages      (slice_ret_pages[4]),
    .ready          (slice_ready[4]),
    .in_hold        (slice_in_hold[4]),
    .req_valid      (slice_req_valid[4]),
    .req_port       (slice_req_port[4]),
    .req_beats      (slice_req_beats[4]),
    .send           (slice_send[4]),
    .out_valid      (slice_out_valid[4]),
    .out_data       (slice_out_data[4]),
    .out_queue      (slice_out_queue[4]),
    .out_sop        (slice_out_sop[4]),
    .out_eop        (slice_out_eop[4]),
    .out_bytes      (slice_out_bytes[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5])
  );

  voq_slice u_slice_5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[5]),
    .ring_rst_n     (slice_ring_reset_n[5]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[4][1], scan_in[5]}),
    .scan_out       (slice_scan_out[5]),
    .in_valid       (slice_in_valid[5]),
    .in_data        (slice_in_data[5]),
    .in_queue       (slice_in_queue[5]),
    .in_sop         (slice_in_sop[5]),
    .in_eop         (slice_in_eop[5]),
    .in_bytes       (slice_in_bytes[5]),
    .ret_slot       (slice_ret_slot[5]),
    .ret_pages      (slice_ret_pages[5]),
    .ready          (slice_ready[5]),
    .in_hold        (slice_in_hold[5]),
    .req_valid      (slice_req_valid[5]),
    .req_port       (slice_req_port[5]),
    .req_beats      (slice_req_beats[5]),
    .send           (slice_send[5]),
    .out_valid      (slice_out_valid[5]),
    .out_data       (slice_out_data[5]),
    .out_queue      (slice_out_queue[5]),
    .out_sop        (slice_out_sop[5]),
    .out_eop        (slice_out_eop[5]),
    .out_bytes      (slice_out_bytes[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6])
  );

  voq_slice u_slice_6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[6]),
    .ring_rst_n     (slice_ring_reset_n[6]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[5][1], scan_in[6]}),
    .scan_out       (slice_scan_out[6]),
    .in_valid       (slice_in_valid[6]),
    .in_data        (slice_in_data[6]),
    .in_queue       (slice_in_queue[6]),
    .in_sop         (slice_in_sop[6]),
    .in_eop         (slice_in_eop[6]),
    .in_bytes       (slice_in_bytes[6]),
    .ret_slot       (slice_ret_slot[6]),
    .ret_pages      (slice_ret_pages[6]),
    .ready          (slice_ready[6]),
    .in_hold        (slice_in_hold[6]),
    .req_valid      (slice_req_valid[6]),
    .req_port       (slice_req_port[6]),
    .req_beats      (slice_req_beats[6]),
    .send           (slice_send[6]),
    .out_valid      (slice_out_valid[6]),
    .out_data       (slice_out_data[6]),
    .out_queue      (slice_out_queue[6]),
    .out_sop        (slice_out_sop[6]),
    .out_eop        (slice_out_eop[6]),
    .out_bytes      (slice_out_bytes[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7])
  );

  voq_slice u_slice_7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_reset_n[7]),
    .ring_rst_n     (slice_ring_reset_n[7]),
    .scan_en        (scan_en),
    .scan_in        ({slice_scan_out[6][1], scan_in[7]}),
    .scan_out       (slice_scan_out[7]),
    .in_valid       (slice_in_valid[7]),
    .in_data        (slice_in_data[7]),
    .in_queue       (slice_in_queue[7]),
    .in_sop         (slice_in_sop[7]),
    .in_eop         (slice_in_eop[7]),
    .in_bytes       (slice_in_bytes[7]),
    .ret_slot       (slice_ret_slot[7]),
    .ret_pages      (slice_ret_pages[7]),
    .ready          (slice_ready[7]),
    .in_hold        (slice_in_hold[7]),
    .req_valid      (slice_req_valid[7]),
    .req_port       (slice_req_port[7]),
    .req_beats      (slice_req_beats[7]),
    .send           (slice_send[7]),
    .out_valid      (slice_out_valid[7]),
    .out_data       (slice_out_data[7]),
    .out_queue      (slice_out_queue[7]),
    .out_sop        (slice_out_sop[7]),
    .out_eop        (slice_out_eop[7]),
    .out_bytes      (slice_out_bytes[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8])
  );

endmodule
