// word a of a bank lives in its sram a[1:0] at address a[9:2]
module niamey_chan_grid (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_request,
  input  logic [9:0]   write_address,
  input  logic [127:0] write_data,
  output logic         closed,
  input  logic         statistics_read,
  input  logic         statistics_bank,
  input  logic [9:0]   statistics_address,
  output logic [127:0] statistics_word,
  input  logic         subtraction_read,
  input  logic         subtraction_bank,
  input  logic [9:0]   subtraction_address,
  output logic [127:0] subtraction_word
);

  logic         write_bank;
  logic         write_held;
  logic         write_pending;
  logic [9:0]   pending_address;
  logic [7:0]   write_hit;
  logic [7:0]   statistics_hit;
  logic [7:0]   subtraction_hit;
  logic [127:0] read_data [8];

  assign write_pending = write_request | write_held;

  always_ff @(posedge clk) begin
    if (write_request)
      pending_address <= write_address;
  end

  // reads win; a held write goes in the next cycle
  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    logic       bank;
    logic [1:0] index;
    logic [9:0] address;
    logic [7:0] sram_address;

    assign bank = sram[2];
    assign index = sram[1:0];
    assign address = write_request ? write_address : pending_address;

    assign statistics_hit[sram] = statistics_read && statistics_bank == bank && statistics_address[1:0] == index;
    assign subtraction_hit[sram] = subtraction_read && subtraction_bank == bank && subtraction_address[1:0] == index;
    assign write_hit[sram] = write_pending && write_bank == bank && address[1:0] == index
                             && !statistics_hit[sram] && !subtraction_hit[sram];

    always_comb begin
      if (statistics_hit[sram])
        sram_address = statistics_address[9:2];
      else if (subtraction_hit[sram])
        sram_address = subtraction_address[9:2];
      else
        sram_address = address[9:2];
    end

    niamey_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (statistics_hit[sram] | subtraction_hit[sram] | write_hit[sram]),
      .write_enable (write_hit[sram]),
      .address      (sram_address),
      .write_data   (write_data),
      .read_data    (read_data[sram])
    );
  end

  // write bank and close
  logic       write_done;
  logic [9:0] done_address;

  assign write_done = |write_hit;
  assign done_address = write_request ? write_address : pending_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_held <= 1'b0;
      write_bank <= 1'b0;
      closed <= 1'b0;
    end else begin
      write_held <= write_pending & ~write_done;
      closed <= write_done && done_address == 10'd1023;
      if (write_done && done_address == 10'd1023)
        write_bank <= ~write_bank;
    end
  end

  // read return
  logic [2:0] statistics_select;
  logic       statistics_returned;
  logic [2:0] subtraction_select;
  logic       subtraction_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      statistics_returned <= 1'b0;
      subtraction_returned <= 1'b0;
    end else begin
      statistics_returned <= statistics_read;
      subtraction_returned <= subtraction_read;
    end
    statistics_select <= {statistics_bank, statistics_address[1:0]};
    subtraction_select <= {subtraction_bank, subtraction_address[1:0]};
    if (statistics_returned)
      statistics_word <= read_data[statistics_select];
    if (subtraction_returned)
      subtraction_word <= read_data[subtraction_select];
  end

  // a write waits at most one cycle, and the statistics never read the bank being written
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_request && write_held))
        else $error("grid write arrived while one was held");
      assert (!(statistics_read && subtraction_read && statistics_bank == subtraction_bank))
        else $error("statistics and subtraction read the same grid bank");
      assert (!(write_pending && statistics_read && statistics_bank == write_bank))
        else $error("statistics read the bank being written");
    end
  end

endmodule
