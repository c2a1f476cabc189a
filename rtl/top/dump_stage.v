module dump_stage (
  input  wire        clk_core,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [63:0] dump_data,
  input  wire        dump_valid,
  output reg         dump_ready,
  output reg         packet_full,
  output reg  [1:0]  packet_length,
  input  wire        grant,
  input  wire [1:0]  read_index,
  output wire [63:0] read_word
);

  // framing
  reg        receiving;
  reg  [1:0] fill_index;
  reg  [1:0] fill_last;

  wire       accept = dump_valid & dump_ready;
  wire       header = accept & ~receiving;
  wire       start_packet = header;
  wire [1:0] header_length = (dump_data[59:58] != 2'd0) ? 2'd3 : dump_data[57:56];
  wire       payload = accept & receiving;
  wire       complete = (start_packet & (header_length == 2'd0)) | (payload & (fill_index == fill_last));

  // packet words
  wire [4*64-1:0] words;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : packet_word
      wire       word_clk;
      reg [63:0] word;

      clock_gate u_gate (
        .clk        (clk_core),
        .enable     ((i == 0) ? start_packet : (payload & (fill_index == i))),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always @(posedge word_clk)
        word <= dump_data;

      assign words[i*64 +: 64] = word;
    end
  endgenerate

  // the mover reads one word ahead of any new packet, so the words are free once granted
  assign read_word = words[read_index*64 +: 64];

  always @(posedge clk_core) begin
    if (reset) begin
      receiving <= 1'b0;
      fill_index <= 2'd0;
      fill_last <= 2'd0;
      packet_full <= 1'b0;
      packet_length <= 2'd0;
      dump_ready <= 1'b0;
    end else begin
      if (start_packet) begin
        packet_length <= header_length;
        fill_last <= header_length;
        fill_index <= 2'd1;
        if (header_length != 2'd0)
          receiving <= 1'b1;
      end

      if (payload) begin
        fill_index <= fill_index + 2'd1;
        if (fill_index == fill_last)
          receiving <= 1'b0;
      end

      if (complete)
        packet_full <= 1'b1;
      else if (grant)
        packet_full <= 1'b0;

      dump_ready <= ~complete & ~(packet_full & ~grant);
    end
  end

endmodule
