module code_request_queue (
  input  wire        clk_core,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        push,
  input  wire [19:0] push_data,
  input  wire        pop,
  output wire [19:0] head,
  output wire        empty,
  output wire        overflow
);

  reg  [2:0] write_slot;
  reg  [2:0] read_slot;
  reg  [3:0] count;
  wire       full = count == 4'd8;
  wire       write = push & ~full;

  assign empty = count == 4'd0;
  assign overflow = push & full;

  // entries
  wire [8*20-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : entry
      wire       entry_clk;
      reg [19:0] word;

      clock_gate u_gate (
        .clk        (clk_core),
        .enable     (write & (write_slot == i)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk)
        word <= push_data;

      assign entries[i*20 +: 20] = word;
    end
  endgenerate

  assign head = entries[read_slot*20 +: 20];

  always @(posedge clk_core) begin
    if (reset) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      count <= 4'd0;
    end else begin
      if (write)
        write_slot <= write_slot + 3'd1;
      if (pop)
        read_slot <= read_slot + 3'd1;
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

endmodule
