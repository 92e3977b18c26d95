module niamey_chan_input (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] cell_tdata,
  input  logic        cell_tvalid,
  input  logic        cell_tlast,
  input  logic        cell_tuser,
  output logic        cell_tready,
  output logic        take_valid,
  output logic        take_last,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic        head_user
);

  // input register: the top passes only transfers made at its port, which registers cell_tready
  // once more, so a cell can arrive in the cycle after cell_tready falls
  logic        take;
  logic [31:0] take_data;
  logic        take_user;

  assign take = cell_tvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_valid <= 1'b0;
      take_last <= 1'b0;
    end else begin
      take_valid <= take;
      take_last <= take & cell_tlast;
    end
    take_data <= cell_tdata;
    take_user <= cell_tuser;
  end

  // occupancy counts the cell in the input register as well as the stored ones; cell_tready
  // leaves room for the cell that the port may still pass while it is high
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;

  assign occupancy_next = occupancy + {3'd0, take} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 4'd0;
      cell_tready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      cell_tready <= (occupancy_next + {3'd0, cell_tready}) < 4'd8;
    end
  end

  // storage
  logic [32:0] storage [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (take_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
    if (take_valid)
      storage[write_pointer] <= {take_user, take_data};
  end

  assign {head_user, head_data} = storage[read_pointer];

  // the top pops only cells it holds a credit for, and no cell arrives at a full FIFO
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || occupancy != 4'd0)
        else $error("pop from an empty cell FIFO");
      assert (occupancy_next <= 4'd8)
        else $error("cell FIFO overflow");
    end
  end

endmodule
