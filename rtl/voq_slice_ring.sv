// Slice ring node with the thresholds in the ring domain and the counters in the core domain.
module voq_slice_ring (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [41:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [41:0] ring_out_data,

  // core domain
  output logic [8:0]  page_limit,
  output logic [8:0]  page_reserve,
  output logic        thresholds_valid,
  input  logic        enqueued,
  input  logic        sent,
  input  logic        dropped,
  input  logic [8:0]  charged_pages
);

  // RING DOMAIN
  logic        ring_reset_n;
  logic        word_valid;
  logic [41:0] word;
  logic [8:0]  limit_register;
  logic [8:0]  reserve_register;
  logic [31:0] copy_in;
  logic [31:0] copy_out;
  logic [31:0] copy_dropped;
  logic [8:0]  copy_high;

  logic        request;
  logic        acknowledge_sync;
  logic        clear_wanted;
  logic [8:0]  publish_limit;
  logic [8:0]  publish_reserve;
  logic        publish_clear;

  // Snapshot registers, written in the core domain and read here when the handshake is idle
  logic [31:0] snapshot_in;
  logic [31:0] snapshot_out;
  logic [31:0] snapshot_dropped;
  logic [8:0]  snapshot_high;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      word_valid <= 1'b0;
    else
      word_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
  end

  // WORD SERVICE
  logic        word_write;
  logic        word_done;
  logic [3:0]  word_hop;
  logic [3:0]  word_address;
  logic        serve;
  logic        clear_write;
  logic [31:0] read_value;
  logic [41:0] word_next;

  assign word_write   = word[41];
  assign word_done    = word[40];
  assign word_hop     = word[39:36];
  assign word_address = word[35:32];
  assign serve        = word_valid && !word_done && word_hop == 4'd0;
  assign clear_write  = serve && word_write && word_address >= 4'd2 && word_address <= 4'd5;

  always_comb begin
    case (word_address)
      4'd0:    read_value = {23'd0, limit_register};
      4'd1:    read_value = {23'd0, reserve_register};
      4'd2:    read_value = copy_in;
      4'd3:    read_value = copy_out;
      4'd4:    read_value = copy_dropped;
      4'd5:    read_value = {23'd0, copy_high};
      default: read_value = 32'd0;
    endcase
  end

  always_comb begin
    word_next = word;
    if (serve) begin
      word_next[40] = 1'b1;
      if (!word_write)
        word_next[31:0] = read_value;
    end else if (!word_done && word_hop != 4'd0) begin
      word_next[39:36] = word_hop - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= word_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= word_next;
  end

  // THRESHOLDS AND HANDSHAKE
  logic pending;
  assign pending = request != acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      limit_register   <= 9'd256;
      reserve_register <= 9'd0;
      request          <= 1'b0;
      clear_wanted     <= 1'b0;
      publish_limit    <= 9'd256;
      publish_reserve  <= 9'd0;
      publish_clear    <= 1'b0;
      copy_in          <= 32'd0;
      copy_out         <= 32'd0;
      copy_dropped     <= 32'd0;
      copy_high        <= 9'd0;
    end else begin
      if (serve && word_write && word_address == 4'd0)
        limit_register <= word[8:0];
      if (serve && word_write && word_address == 4'd1)
        reserve_register <= word[8:0];

      if (!pending) begin
        request         <= !request;
        publish_limit   <= limit_register;
        publish_reserve <= reserve_register;
        publish_clear   <= clear_wanted || clear_write;
        clear_wanted    <= 1'b0;
      end else if (clear_write) begin
        clear_wanted <= 1'b1;
      end

      // A snapshot taken before a clear was carried across is stale and is skipped
      if (clear_write) begin
        copy_in      <= 32'd0;
        copy_out     <= 32'd0;
        copy_dropped <= 32'd0;
        copy_high    <= 9'd0;
      end else if (!pending && !clear_wanted) begin
        copy_in      <= snapshot_in;
        copy_out     <= snapshot_out;
        copy_dropped <= snapshot_dropped;
        copy_high    <= snapshot_high;
      end
    end
  end

  // CORE DOMAIN
  logic request_sync;
  logic acknowledge;
  logic ring_reset_sync;
  logic power_on;
  logic capture;

  voq_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  voq_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  voq_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_reset_sync)
  );

  assign power_on = !reset_n && !ring_reset_sync;
  assign capture  = request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (power_on)
      thresholds_valid <= 1'b0;
    else if (capture)
      thresholds_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      page_limit   <= publish_limit;
      page_reserve <= publish_reserve;
    end
  end

  // COUNTERS
  logic [31:0] count_in;
  logic [31:0] count_out;
  logic [31:0] count_dropped;
  logic [8:0]  count_high;
  logic        counter_clk;
  logic        counter_enable;
  logic        clear_now;

  logic       event_in;
  logic       event_out;
  logic       event_dropped;
  logic [8:0] event_charged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_in      <= 1'b0;
      event_out     <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_in      <= enqueued;
      event_out     <= sent;
      event_dropped <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    event_charged <= charged_pages;
  end

  assign clear_now      = power_on || (capture && publish_clear);
  assign counter_enable = clear_now || capture || event_in || event_out || event_dropped || event_charged > count_high;

  voq_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (clear_now) begin
      count_in      <= 32'd0;
      count_out     <= 32'd0;
      count_dropped <= 32'd0;
      count_high    <= 9'd0;
    end else begin
      count_in      <= count_in + 32'(event_in);
      count_out     <= count_out + 32'(event_out);
      count_dropped <= count_dropped + 32'(event_dropped);
      if (event_charged > count_high)
        count_high <= event_charged;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (power_on) begin
      snapshot_in      <= 32'd0;
      snapshot_out     <= 32'd0;
      snapshot_dropped <= 32'd0;
      snapshot_high    <= 9'd0;
    end else if (capture) begin
      snapshot_in      <= publish_clear ? 32'd0 : count_in;
      snapshot_out     <= publish_clear ? 32'd0 : count_out;
      snapshot_dropped <= publish_clear ? 32'd0 : count_dropped;
      snapshot_high    <= publish_clear ? 9'd0 : count_high;
    end
  end


endmodule
