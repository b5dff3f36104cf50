// Image stream ingress and lane split

module ingress
  import runoff_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic [127:0]                 img_tdata,
  input  logic                         img_tvalid,
  input  logic                         img_tuser,
  input  logic                         img_tlast,
  output logic                         img_tready,
  input  logic                         closed,
  output logic                         valid_seen,

  input  logic                         hold,
  output logic                         cfg_beat_valid,
  output logic [127:0]                 cfg_beat_data,
  output logic                         cfg_beat_last,
  output logic                         image_taken,
  output logic                         view_start,
  input  logic                         view_set,
  input  logic [LANES-1:0]             view_mask,

  input  logic [LANES-1:0]             lane_room,
  output logic [LANES-1:0]             beat_send,
  output logic [LANES-1:0]             pix_valid,
  output logic [LANES-1:0]             pix_sov,
  output logic [LANES-1:0]             pix_set,
  output logic [LANES-1:0][31:0]       pix_data,

  output logic                         queue_valid,
  output logic                         queue_set,
  input  logic                         queue_pop,
  output logic [1:0]                   set_busy,
  output logic                         empty
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0][129:0]           entry;
  logic [1:0]                  entry_write;
  logic [1:0]                  entry_clk;
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic                        push;
  logic                        pop;

  logic                        head_valid;
  logic [127:0]                head_data;
  logic                        head_user;
  logic                        head_last;

  logic                        expect_sov;
  logic [12:0]                 view_beat;
  logic                        beat_clk;
  logic [LANES-1:0]            current_mask;
  logic [LANES-1:0]            beat_mask;
  logic [LANES-1:0]            room;
  logic                        lanes_ready;
  logic                        take_config;
  logic                        take_image;
  logic [LANES-1:0]            lane_clk;

  logic [QUEUE_DEPTH-1:0]      queue_entry_valid;
  logic [QUEUE_DEPTH-1:0]      queue_entry_set;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic                        queue_full;
  logic                        queue_push;

  // capture beats straight from the pins into the skid entries
  assign push = img_tvalid && img_tready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_write[e] = push && (write_pointer == e);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[e] || !rst_n),
      .test_enable(test_enable),
      .gclk       (entry_clk[e])
    );

    logic [129:0] beat;

    always_ff @(posedge entry_clk[e]) begin
      beat <= {img_tlast, img_tuser, img_tdata};
    end

    assign entry[e] = beat;
  end

  // select the oldest beat
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer][127:0];
  assign head_user = entry[read_pointer][128];
  assign head_last = entry[read_pointer][129];

  // decide whether the head beat moves on this cycle
  assign beat_mask = expect_sov ? view_mask : current_mask;
  assign lanes_ready = &(room | ~beat_mask);
  assign queue_full = &queue_entry_valid;
  assign take_config = head_valid && head_user && !hold;
  assign take_image = head_valid && !head_user && !hold && lanes_ready && !(expect_sov && queue_full);
  assign pop = take_config || take_image;

  // hand configuration beats to the decoder
  assign cfg_beat_valid = take_config;
  assign cfg_beat_data = head_data;
  assign cfg_beat_last = head_last;
  assign image_taken = take_image;
  assign view_start = take_image && expect_sov;

  // Keep img_tready registered. Two entries cover the beat that arrives in
  // the cycle after the head stops moving.
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      valid_seen <= img_tvalid;
    end
  end

  // Clear the ready at once with the synchronized reset, so that no beat is
  // taken at an edge while rst_n is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      img_tready <= 1'b0;
    else
      img_tready <= (count_next != 2'd2) && !closed;
  end

  // Frame views by count and ignore img_tlast on image beats. The lanes count
  // their own 8,192 beats a view, so a misplaced tlast must not move a start.
  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (take_image || !rst_n),
    .test_enable(test_enable),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n)
      view_beat <= '0;
    else
      view_beat <= view_beat + 13'd1;
  end

  // track view starts and the lanes taking part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_sov <= 1'b1;
      current_mask <= '1;
      room <= '0;
    end else begin
      room <= lane_room;
      if (take_image)
        expect_sov <= &view_beat;
      if (view_start)
        current_mask <= view_mask;
    end
  end

  // split the beat over the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign beat_send[l] = take_image && beat_mask[l];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (beat_send[l] || !rst_n),
      .test_enable(test_enable),
      .gclk       (lane_clk[l])
    );

    logic        sov;
    logic        set;
    logic [31:0] data;

    always_ff @(posedge lane_clk[l]) begin
      if (!rst_n) begin
        sov <= 1'b0;
        set <= 1'b0;
      end else begin
        sov <= expect_sov;
        set <= view_set;
      end
    end

    always_ff @(posedge lane_clk[l]) begin
      data <= head_data[32*l +: 32];
    end

    assign pix_sov[l] = sov;
    assign pix_set[l] = set;
    assign pix_data[l] = data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pix_valid[l] <= 1'b0;
      else
        pix_valid[l] <= beat_send[l];
    end
  end

  // queue the set of every started view until the merge retires it
  assign queue_push = view_start;
  assign queue_valid = queue_entry_valid[queue_head];
  assign queue_set = queue_entry_set[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_entry_valid <= '0;
      queue_entry_set <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_entry_valid[queue_tail] <= 1'b1;
        queue_entry_set[queue_tail] <= view_set;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop && queue_valid) begin
        queue_entry_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  // report sets in use and an empty ingress
  for (genvar p = 0; p < 2; p++) begin : g_busy
    assign set_busy[p] = |(queue_entry_valid & ((p == 1) ? queue_entry_set : ~queue_entry_set));
  end

  assign empty = (count == 2'd0) && !valid_seen && !(|pix_valid) && !(|queue_entry_valid);

endmodule
