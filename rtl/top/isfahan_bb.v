module isfahan_bb #(
  parameter LANES = 3
) (
  input  wire        clk_core,
  input  wire        clk_adc,
  input  wire        rst_core_n,
  input  wire        rst_adc_n,
  input  wire [23:0] sample0_data,
  input  wire [23:0] sample1_data,
  input  wire [23:0] sample2_data,
  input  wire [23:0] sample3_data,
  input  wire        sample0_valid,
  input  wire        sample1_valid,
  input  wire        sample2_valid,
  input  wire        sample3_valid,
  input  wire [63:0] host_in_data,
  input  wire        host_in_valid,
  output wire        host_in_ready,
  output wire [63:0] host_out_data,
  output wire        host_out_valid,
  input  wire        host_out_ready,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [36:0] scan_in,
  output wire [36:0] scan_out
);

  // resets
  wire       core_request;
  wire       adc_request;
  wire       core_reset;
  wire       core_fifo_reset;
  wire       adc_fifo_reset;
  wire [3:0] band_reset_n;

  reset_control u_reset (
    .clk_core       (clk_core),
    .clk_adc        (clk_adc),
    .rst_core_n     (rst_core_n),
    .rst_adc_n      (rst_adc_n),
    .core_request   (core_request),
    .adc_request    (adc_request),
    .core_reset     (core_reset),
    .core_fifo_reset(core_fifo_reset),
    .adc_fifo_reset (adc_fifo_reset),
    .band_reset_n   (band_reset_n)
  );

  // sample fifos
  wire [4*24-1:0] adc_data = {sample3_data, sample2_data, sample1_data, sample0_data};
  wire [3:0]      adc_valid = {sample3_valid, sample2_valid, sample1_valid, sample0_valid};
  wire [4*24-1:0] band_sample_data;
  wire [3:0]      band_sample_valid;
  wire [3:0]      fifo_drop_event;
  wire [3:0]      gap_event;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : fifo
      wire [3:0]  write_gray;
      wire [3:0]  read_gray;
      wire [2:0]  read_address;
      wire [23:0] read_data;
      wire        drop_toggle;

      sample_fifo_write u_fifo_write (
        .clk_adc     (clk_adc),
        .reset       (adc_fifo_reset),
        .reset_request(adc_request),
        .scan_en     (scan_en),
        .sample_data (adc_data[i*24 +: 24]),
        .sample_valid(adc_valid[i]),
        .read_gray   (read_gray),
        .read_address(read_address),
        .read_data   (read_data),
        .write_gray  (write_gray),
        .drop_toggle (drop_toggle)
      );

      sample_fifo_read u_fifo_read (
        .clk_core    (clk_core),
        .reset       (core_fifo_reset),
        .scan_en     (scan_en),
        .write_gray  (write_gray),
        .read_data   (read_data),
        .drop_toggle (drop_toggle),
        .read_gray   (read_gray),
        .read_address(read_address),
        .sample_data (band_sample_data[i*24 +: 24]),
        .sample_valid(band_sample_valid[i]),
        .drop_event  (fifo_drop_event[i]),
        .gap_event   (gap_event[i])
      );
    end
  endgenerate

  // configuration decoder
  wire [4*64-1:0] cmd_data;
  wire [3:0]      cmd_valid;
  wire [3:0]      cmd_ready;
  wire            refill_valid;
  wire [63:0]     refill_word;
  wire [3:0]      refill_sent;
  wire            register_write;
  wire            register_read;
  wire [7:0]      register_address;
  wire [63:0]     register_data;
  wire            read_done;
  wire            read_reserve;
  wire            reserve_ok;
  wire            lfsr_write_valid;
  wire            code_write_valid;
  wire [9:0]      write_address;
  wire [63:0]     code_write_low;
  wire            lfsr_write_taken;
  wire            code_write_taken;
  wire            decoder_error;

  config_decoder #(.LANES(LANES)) u_decoder (
    .clk_core          (clk_core),
    .reset             (core_reset),
    .reset_request     (core_request),
    .scan_en           (scan_en),
    .host_in_data      (host_in_data),
    .host_in_valid     (host_in_valid),
    .host_in_ready     (host_in_ready),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .refill_valid      (refill_valid),
    .refill_word       (refill_word),
    .refill_sent       (refill_sent),
    .register_write    (register_write),
    .register_read     (register_read),
    .register_address  (register_address),
    .register_data     (register_data),
    .read_done         (read_done),
    .reserve_ok        (reserve_ok),
    .read_reserve      (read_reserve),
    .lfsr_write_valid  (lfsr_write_valid),
    .code_write_valid  (code_write_valid),
    .write_address     (write_address),
    .code_write_low    (code_write_low),
    .lfsr_write_taken  (lfsr_write_taken),
    .code_write_taken  (code_write_taken),
    .decoder_error     (decoder_error)
  );

  // code server
  wire [3:0]      request_valid;
  wire [4*20-1:0] request;
  wire            profile_read_valid;
  wire [7:0]      profile_read_address;
  wire [63:0]     profile_read_value;
  wire [2:0]      code_dropped;
  wire            code_served;

  code_server u_code_server (
    .clk_core          (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request           (request),
    .refill_valid      (refill_valid),
    .refill_word       (refill_word),
    .refill_sent       (refill_sent),
    .register_write    (register_write),
    .register_read     (register_read),
    .register_address  (register_address),
    .register_data     (register_data),
    .profile_read_valid(profile_read_valid),
    .profile_read_address(profile_read_address),
    .profile_read_value(profile_read_value),
    .lfsr_write_valid  (lfsr_write_valid),
    .code_write_valid  (code_write_valid),
    .write_address     (write_address),
    .code_write_low    (code_write_low),
    .lfsr_write_taken  (lfsr_write_taken),
    .code_write_taken  (code_write_taken),
    .dropped           (code_dropped),
    .served            (code_served)
  );

  // time base and registers
  wire [19:0] epoch_period;
  wire [31:0] epoch_count;
  wire [3:0]  epoch_tick;
  wire        read_valid;
  wire [7:0]  read_address;
  wire [63:0] read_value;
  wire        dump_dropped;

  epoch_timer u_epoch (
    .clk_core        (clk_core),
    .reset           (core_reset),
    .register_write  (register_write),
    .register_address(register_address),
    .register_data   (register_data),
    .epoch_period    (epoch_period),
    .epoch_count     (epoch_count),
    .epoch_tick      (epoch_tick)
  );

  top_registers #(.LANES(LANES)) u_registers (
    .clk_core        (clk_core),
    .reset           (core_reset),
    .register_write  (register_write),
    .register_read   (register_read),
    .register_address(register_address),
    .register_data   (register_data),
    .epoch_period    (epoch_period),
    .epoch_count     (epoch_count),
    .gap_event       (gap_event),
    .fifo_drop_event (fifo_drop_event),
    .dump_dropped    (dump_dropped),
    .decoder_error   (decoder_error),
    .code_dropped    (code_dropped),
    .code_served     (code_served),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_value      (read_value)
  );

  // dump merger
  wire [4*64-1:0] dump_data;
  wire [3:0]      dump_valid;
  wire [3:0]      dump_ready;

  dump_merger u_merger (
    .clk_core        (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .dump_data       (dump_data),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .request_valid   (request_valid),
    .request         (request),
    .register_response_valid  (read_valid),
    .register_response_address(read_address),
    .register_response_value  (read_value),
    .profile_response_valid   (profile_read_valid),
    .profile_response_address (profile_read_address),
    .profile_response_value   (profile_read_value),
    .read_reserve    (read_reserve),
    .reserve_ok      (reserve_ok),
    .read_done       (read_done),
    .dump_dropped    (dump_dropped),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready)
  );

  // band partitions in band order
  bb_band u_band_l1 (
    .clk_core    (clk_core),
    .rst_n       (band_reset_n[0]),
    .sample_data (band_sample_data[0*24 +: 24]),
    .sample_valid(band_sample_valid[0]),
    .cmd_data    (cmd_data[0*64 +: 64]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_ready   (cmd_ready[0]),
    .dump_data   (dump_data[0*64 +: 64]),
    .dump_valid  (dump_valid[0]),
    .dump_ready  (dump_ready[0]),
    .epoch_tick  (epoch_tick[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[0*8 +: 8]),
    .scan_out    (scan_out[0*8 +: 8])
  );

  bb_band u_band_l2 (
    .clk_core    (clk_core),
    .rst_n       (band_reset_n[1]),
    .sample_data (band_sample_data[1*24 +: 24]),
    .sample_valid(band_sample_valid[1]),
    .cmd_data    (cmd_data[1*64 +: 64]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_ready   (cmd_ready[1]),
    .dump_data   (dump_data[1*64 +: 64]),
    .dump_valid  (dump_valid[1]),
    .dump_ready  (dump_ready[1]),
    .epoch_tick  (epoch_tick[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[1*8 +: 8]),
    .scan_out    (scan_out[1*8 +: 8])
  );

  bb_band u_band_l5 (
    .clk_core    (clk_core),
    .rst_n       (band_reset_n[2]),
    .sample_data (band_sample_data[2*24 +: 24]),
    .sample_valid(band_sample_valid[2]),
    .cmd_data    (cmd_data[2*64 +: 64]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_ready   (cmd_ready[2]),
    .dump_data   (dump_data[2*64 +: 64]),
    .dump_valid  (dump_valid[2]),
    .dump_ready  (dump_ready[2]),
    .epoch_tick  (epoch_tick[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[2*8 +: 8]),
    .scan_out    (scan_out[2*8 +: 8])
  );

  bb_band u_band_e6 (
    .clk_core    (clk_core),
    .rst_n       (band_reset_n[3]),
    .sample_data (band_sample_data[3*24 +: 24]),
    .sample_valid(band_sample_valid[3]),
    .cmd_data    (cmd_data[3*64 +: 64]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_ready   (cmd_ready[3]),
    .dump_data   (dump_data[3*64 +: 64]),
    .dump_valid  (dump_valid[3]),
    .dump_ready  (dump_ready[3]),
    .epoch_tick  (epoch_tick[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3*8 +: 8]),
    .scan_out    (scan_out[3*8 +: 8])
  );

  // top chains are stitched after placement
  assign scan_out[36:32] = 5'd0;

endmodule
