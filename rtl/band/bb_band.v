module bb_band #(
  parameter LANES = 3
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire [23:0] sample_data,
  input  wire        sample_valid,
  input  wire [63:0] cmd_data,
  input  wire        cmd_valid,
  output wire        cmd_ready,
  output wire [63:0] dump_data,
  output wire        dump_valid,
  input  wire        dump_ready,
  input  wire        epoch_tick,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // port registers
  reg        reset_n;
  reg        sample_valid_q;
  reg [23:0] sample_data_q;
  reg        epoch_tick_q;

  always @(posedge clk_core) begin
    reset_n <= rst_n;
    sample_data_q <= sample_data;
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      epoch_tick_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      epoch_tick_q <= epoch_tick;
    end
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // front end
  wire [12:0] blank_threshold;
  wire [7:0]  blank_hold;
  wire [4:0]  filter_control;
  wire [3:0]  requant_shift;
  wire        conditioned_valid;
  wire [7:0]  conditioned_sample;
  wire [31:0] blanked_count;
  wire        frontend_busy;

  bb_frontend u_frontend (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .sample_valid   (sample_valid_q),
    .sample_data    (sample_data_q),
    .blank_threshold(blank_threshold),
    .blank_hold     (blank_hold),
    .mu_shift       (filter_control[3:0]),
    .adapt          (filter_control[4]),
    .requant_shift  (requant_shift),
    .scan_en        (scan_en),
    .out_valid      (conditioned_valid),
    .out_sample     (conditioned_sample),
    .blanked_count  (blanked_count),
    .busy           (frontend_busy)
  );

  // history ring
  wire        ring_read;
  wire [7:0]  ring_address;
  wire        sample_take;
  wire [1:0]  sample_pick;
  wire [23:0] sample_i_multiples;
  wire [23:0] sample_q_multiples;
  wire [31:0] sample_count;
  wire        batch_ready;
  wire        batch_taken;

  bb_ring u_ring (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .in_valid          (conditioned_valid),
    .in_sample         (conditioned_sample),
    .read_request      (ring_read),
    .read_address      (ring_address),
    .sample_take       (sample_take),
    .sample_pick       (sample_pick),
    .sample_i_multiples(sample_i_multiples),
    .sample_q_multiples(sample_q_multiples),
    .sample_count      (sample_count),
    .batch_ready       (batch_ready),
    .batch_taken       (batch_taken)
  );

  // command link
  wire         sweeping;
  wire         command_valid;
  wire [3:0]   command_type;
  wire [5:0]   command_channel;
  wire [1:0]   command_generation;
  wire [45:0]  command_low;
  wire [191:0] command_payload;
  wire         command_taken;
  wire [15:0]  epoch_count;
  wire [15:0]  starved_dumps;
  wire [15:0]  refills_dropped;
  wire [15:0]  dumps_lost;
  wire [63:0]  channels_enabled;
  wire         response_valid;
  wire [63:0]  response_header;
  wire [63:0]  response_value;
  wire         response_clear;

  bb_command #(
    .CHANNELS(16 * LANES)
  ) u_command (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .hold              (sweeping | frontend_busy),
    .command_valid     (command_valid),
    .command_type      (command_type),
    .command_channel   (command_channel),
    .command_generation(command_generation),
    .command_low       (command_low),
    .command_payload   (command_payload),
    .command_taken     (command_taken),
    .epoch_tick        (epoch_tick_q),
    .epoch_count       (epoch_count),
    .blank_threshold   (blank_threshold),
    .blank_hold        (blank_hold),
    .filter_control    (filter_control),
    .requant_shift     (requant_shift),
    .sample_count      (sample_count),
    .blanked_count     (blanked_count),
    .starved_dumps     (starved_dumps),
    .refills_dropped   (refills_dropped),
    .dumps_lost        (dumps_lost),
    .channels_enabled  (channels_enabled),
    .response_valid    (response_valid),
    .response_header   (response_header),
    .response_value    (response_value),
    .response_clear    (response_clear)
  );

  // sequencer and lanes
  wire                 advance_low;
  wire                 advance_high;
  wire                 advance_index;
  wire                 lane_sample_valid;
  wire                 phase_valid;
  wire                 first_sample;
  wire [31:0]          end_index;
  wire                 prepare;
  wire                 swap_done;
  wire [LANES-1:0]     load_state;
  wire [LANES-1:0]     load_acc_low;
  wire [LANES-1:0]     load_acc_high;
  wire [LANES*6-1:0]   load_channel;
  wire [255:0]         state_rdata;
  wire [63:0]          acc_rdata;
  wire [LANES*256-1:0] store_state;
  wire [LANES*64-1:0]  store_acc_low;
  wire [LANES*64-1:0]  store_acc_high;
  wire [LANES*2-1:0]   store_drops;
  wire [LANES-1:0]     lane_resident;
  wire [LANES*6-1:0]   lane_channel;
  wire [LANES-1:0]     refill_write;
  wire [LANES-1:0]     start_write;
  wire [LANES-1:0]     stop_write;
  wire [175:0]         start_fields;
  wire [8:0]           start_late_half;
  wire [8:0]           start_next_half;
  wire                 start_behind;
  wire                 refill_current;
  wire [2:0]           load_tag;
  wire [LANES-1:0]     refill_dropped;
  wire [LANES-1:0]     dump_lost;
  wire [LANES-1:0]     dump_starved;
  wire [1:0]           start_request_valid;
  wire [39:0]          start_request_data;
  wire [1:0]           start_request_clear;

  bb_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .batch_ready       (batch_ready),
    .batch_taken       (batch_taken),
    .ring_read         (ring_read),
    .ring_address      (ring_address),
    .sample_take       (sample_take),
    .sample_pick       (sample_pick),
    .advance_low       (advance_low),
    .advance_high      (advance_high),
    .advance_index     (advance_index),
    .sample_valid      (lane_sample_valid),
    .phase_valid       (phase_valid),
    .first_sample      (first_sample),
    .end_index         (end_index),
    .prepare           (prepare),
    .swap_done         (swap_done),
    .load_state        (load_state),
    .load_acc_low      (load_acc_low),
    .load_acc_high     (load_acc_high),
    .load_channel      (load_channel),
    .state_rdata       (state_rdata),
    .acc_rdata         (acc_rdata),
    .store_state       (store_state),
    .store_acc_low     (store_acc_low),
    .store_acc_high    (store_acc_high),
    .store_drops       (store_drops),
    .lane_resident     (lane_resident),
    .lane_channel      (lane_channel),
    .refill_write      (refill_write),
    .start_write       (start_write),
    .stop_write        (stop_write),
    .start_fields      (start_fields),
    .start_late_half   (start_late_half),
    .start_next_half   (start_next_half),
    .start_behind      (start_behind),
    .refill_current    (refill_current),
    .load_tag          (load_tag),
    .refill_dropped    (refill_dropped),
    .dump_lost         (dump_lost),
    .dump_starved      (dump_starved),
    .command_valid     (command_valid),
    .command_type      (command_type),
    .command_channel   (command_channel),
    .command_generation(command_generation),
    .command_low       (command_low),
    .command_payload   (command_payload),
    .command_taken     (command_taken),
    .request_valid     (start_request_valid),
    .request_data      (start_request_data),
    .request_clear     (start_request_clear),
    .sweeping          (sweeping),
    .channels_enabled  (channels_enabled),
    .refills_dropped   (refills_dropped),
    .dumps_lost        (dumps_lost),
    .starved_dumps     (starved_dumps)
  );

  wire [LANES-1:0]     dump_full;
  wire [LANES*184-1:0] dump_fields;
  wire [LANES-1:0]     dump_clear;
  wire [LANES*2-1:0]   lane_request_valid;
  wire [LANES*40-1:0]  lane_request_data;
  wire [LANES*2-1:0]   lane_request_clear;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      bb_lane u_lane (
        .clk               (clk_core),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .advance_low       (advance_low),
        .advance_high      (advance_high),
        .advance_index     (advance_index),
        .sample_valid      (lane_sample_valid),
        .phase_valid       (phase_valid),
        .first_sample      (first_sample),
        .sample_i_multiples(sample_i_multiples),
        .sample_q_multiples(sample_q_multiples),
        .end_index         (end_index),
        .epoch_count       (epoch_count),
        .load_state        (load_state[lane]),
        .load_channel      (load_channel[6 * lane +: 6]),
        .load_tag          (load_tag),
        .state_rdata       (state_rdata),
        .load_acc_low      (load_acc_low[lane]),
        .load_acc_high     (load_acc_high[lane]),
        .acc_rdata         (acc_rdata),
        .prepare           (prepare),
        .swap_done         (swap_done),
        .store_state       (store_state[256 * lane +: 256]),
        .store_acc_low     (store_acc_low[64 * lane +: 64]),
        .store_acc_high    (store_acc_high[64 * lane +: 64]),
        .store_drops       (store_drops[2 * lane +: 2]),
        .resident          (lane_resident[lane]),
        .channel           (lane_channel[6 * lane +: 6]),
        .refill_write      (refill_write[lane]),
        .start_write       (start_write[lane]),
        .stop_write        (stop_write[lane]),
        .command_generation(command_generation),
        .refill_half       (command_low[40:32]),
        .refill_chips      (command_low[31:0]),
        .start_fields      (start_fields),
        .start_late_half   (start_late_half),
        .start_next_half   (start_next_half),
        .start_behind      (start_behind),
        .refill_current    (refill_current),
        .refill_dropped    (refill_dropped[lane]),
        .request_valid     (lane_request_valid[2 * lane +: 2]),
        .request_data      (lane_request_data[40 * lane +: 40]),
        .request_clear     (lane_request_clear[2 * lane +: 2]),
        .dump_full         (dump_full[lane]),
        .dump_fields       (dump_fields[184 * lane +: 184]),
        .dump_clear        (dump_clear[lane]),
        .dump_lost         (dump_lost[lane]),
        .dump_starved      (dump_starved[lane])
      );
    end
  endgenerate

  // dump link
  wire [2*LANES+1:0] request_clear;

  assign lane_request_clear = request_clear[2*LANES-1:0];
  assign start_request_clear = request_clear[2*LANES+1:2*LANES];

  bb_dump_link #(
    .LANES(LANES)
  ) u_dump_link (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .dump_data      (dump_data),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_full      (dump_full),
    .dump_fields    (dump_fields),
    .dump_clear     (dump_clear),
    .response_valid (response_valid),
    .response_header(response_header),
    .response_value (response_value),
    .response_clear (response_clear),
    .request_valid  ({start_request_valid, lane_request_valid}),
    .request_data   ({start_request_data, lane_request_data}),
    .request_clear  (request_clear)
  );

endmodule
