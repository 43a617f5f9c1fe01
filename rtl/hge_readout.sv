// Result banks, their fill and drain order, and the result stream buffer.
module hge_readout (
  input  logic        clk,
  input  logic        reset,

  input  logic        merge_valid,
  input  logic [7:0]  merge_bin,
  input  logic [31:0] merge_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,

  output logic [1:0]  bank_full,
  output logic        fill_bank_empty
);

  localparam logic [7:0] LAST_BIN = 8'd255;

  // MERGE CAPTURE
  logic write_valid;
  logic [7:0] write_bin;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bin <= merge_bin;
    write_data <= merge_data;
  end

  // BANK STATE
  logic [1:0] full;
  logic fill_bank;                // bank that the next flush fills
  logic read_bank;                // bank being read from the macro
  logic drain_bank;               // bank of the beat at the head of the stream
  logic [7:0] read_address;
  logic fill_done;
  logic drain_done;
  logic issue;

  logic out_valid;
  logic out_last;
  logic [31:0] out_data;

  assign fill_done = write_valid & (write_bin == LAST_BIN);
  assign drain_done = out_valid & res_ready & out_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
      fill_bank <= 1'b0;
      drain_bank <= 1'b0;
    end else begin
      if (fill_done) begin
        full[fill_bank] <= 1'b1;
        fill_bank <= ~fill_bank;
      end
      if (drain_done) begin
        full[drain_bank] <= 1'b0;
        drain_bank <= ~drain_bank;
      end
    end
  end

  assign bank_full = full;
  assign fill_bank_empty = ~full[fill_bank];

  // READ ISSUE
  // A read is issued only if its data will find a free buffer entry, counting
  // the pop of this cycle so that two entries sustain one beat a cycle. This
  // puts res_ready a few gates before the bank enables.
  logic pending;
  logic pending_last;
  logic pending_bank;
  logic skid_valid;
  logic skid_last;
  logic [31:0] skid_data;
  logic pop;
  logic [1:0] held;
  logic room;

  assign pop = out_valid & res_ready;
  assign held = 2'(out_valid) + 2'(skid_valid) + 2'(pending);
  assign room = (held <= 2'd1) | ((held == 2'd2) & pop);
  assign issue = full[read_bank] & room;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
      read_address <= 8'd0;
      pending <= 1'b0;
    end else begin
      pending <= issue;
      if (issue) begin
        read_address <= read_address + 8'd1;
      end
      if (issue & (read_address == LAST_BIN)) begin
        read_bank <= ~read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_last <= read_address == LAST_BIN;
    pending_bank <= read_bank;
  end

  // BANKS
  logic [31:0] read_data [2];
  logic [31:0] incoming;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write;
    logic read;

    assign write = write_valid & (fill_bank == 1'(bank));
    assign read = issue & (read_bank == 1'(bank));

    hge_bank u_bank (
      .clk,
      .enable(write | read),
      .write,
      .address(write ? write_bin : read_address),
      .write_data,
      .read_data(read_data[bank])
    );
  end

  assign incoming = pending_bank ? read_data[1] : read_data[0];

  // OUTPUT BUFFER
  logic advance;

  assign advance = ~out_valid | res_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_last <= skid_last;
          skid_valid <= pending;
        end else begin
          out_valid <= pending;
          out_last <= pending & pending_last;
        end
      end else if (pending) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & skid_valid) begin
      out_data <= skid_data;
    end else if (advance & pending) begin
      out_data <= incoming;
    end
    if (pending & (skid_valid | ~advance)) begin
      skid_data <= incoming;
      skid_last <= pending_last;
    end
  end

  // The synchronized reset gates res_valid directly, so that it is low from
  // the edge that asserts the reset.
  assign res_valid = out_valid & ~reset;
  assign res_data = out_data;
  assign res_last = out_last;

  // ASSERTIONS
  buffer_no_overflow: assert property (@(posedge clk) reset | (held != 2'd3));
  bank_single_port: assert property (@(posedge clk) reset | ~write_valid | ~issue | (fill_bank != read_bank));

endmodule
