module niamey_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sns_iso_en,
  input  logic       sns_pgood,
  input  logic       drain_idle,
  output logic       clamp_request,
  output logic       clamps_closed,
  output logic       chan_rst_n,
  output logic       lockstep_rst,
  output logic       power_cycled,
  output logic       join_open,
  output logic       sns_iso_ack,
  output logic [2:0] state_code
);

  localparam int WAKE_CYCLES = 32;
  localparam int OPEN_CYCLES = 4;
  localparam int DRAIN_MIN_CYCLES = 8;

  typedef enum logic [2:0] {
    RUN   = 3'd0,
    DRAIN = 3'd1,
    CLAMP = 3'd2,
    OFF   = 3'd3,
    WAKE  = 3'd4,
    OPEN  = 3'd5
  } power_state_t;

  logic iso_request;
  logic power_good;

  niamey_sync u_iso_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(sns_iso_en),
    .q(iso_request)
  );

  niamey_sync u_pgood_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(sns_pgood),
    .q(power_good)
  );

  power_state_t state;
  logic [5:0]   count;
  logic         wake_allowed;
  logic         drained;

  assign wake_allowed = power_good && !iso_request;
  assign drained      = (count >= 6'(DRAIN_MIN_CYCLES)) && drain_idle;

  power_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      RUN:     state_next = iso_request ? DRAIN : RUN;
      DRAIN:   state_next = clamp_request ? CLAMP : DRAIN;
      CLAMP:   state_next = OFF;
      OFF:     state_next = wake_allowed ? WAKE : OFF;
      WAKE:    state_next = !wake_allowed ? OFF : ((count == 6'(WAKE_CYCLES - 1)) ? OPEN : WAKE);
      OPEN:    state_next = iso_request ? OFF : ((count == 6'(OPEN_CYCLES - 1)) ? RUN : OPEN);
      default: state_next = OFF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= WAKE;
      count        <= '0;
      power_cycled <= 1'b0;
    end else begin
      state        <= state_next;
      count        <= (state_next != state) ? '0 : ((count == 6'h3F) ? count : count + 6'd1);
      power_cycled <= power_cycled || ((state == RUN) && (state_next == DRAIN));
    end
  end

  // The clamp enable is copied into a register beside each partition, which lags the request by
  // one cycle. The request rises in the last DRAIN cycle, so the clamps close as CLAMP begins. It
  // falls only as RUN begins, so that a request seen in any OPEN cycle returns to OFF with the
  // clamps still closed, and the clamps open one cycle into RUN.
  logic clamp_request_next;

  always_comb begin
    case (state_next)
      RUN:     clamp_request_next = 1'b0;
      DRAIN:   clamp_request_next = (state == DRAIN) && drained;
      default: clamp_request_next = 1'b1;
    endcase
  end

  // outputs registered from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_request <= 1'b1;
      clamps_closed <= 1'b1;
      chan_rst_n    <= 1'b0;
      lockstep_rst  <= 1'b1;
      join_open     <= 1'b0;
      sns_iso_ack   <= 1'b1;
    end else begin
      clamp_request <= clamp_request_next;
      clamps_closed <= clamp_request;
      chan_rst_n    <= (state_next != OFF) && (state_next != WAKE);
      lockstep_rst  <= (state_next == OFF) || (state_next == WAKE);
      join_open     <= (state_next == RUN);
      sns_iso_ack   <= (state_next == OFF) || (state_next == WAKE) || (state_next == OPEN);
    end
  end

  assign state_code = state;

endmodule
