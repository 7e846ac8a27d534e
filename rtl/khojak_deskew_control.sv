// Deskew control

module khojak_deskew_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [7:0] sts_marker,
  input  logic [7:0] sts_locked,
  input  logic [7:0] sts_fill_low,
  input  logic [7:0] sts_fill_high,
  output logic       ctl_release,
  output logic       ctl_drop,
  output logic       ctl_restart,
  output logic [7:0] locked,
  output logic       released,
  output logic       timed_out,
  output logic       deskew_error
);

  // Rounds end at most this many cycles after their first report
  localparam logic [6:0] ROUND_LIMIT = 7'd96;

  // Register the partition status
  logic [7:0] marker;
  logic [7:0] fill_low;
  logic [7:0] fill_high;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      marker <= '0;
      locked <= '0;
      fill_low <= '0;
      fill_high <= '0;
    end else begin
      marker <= sts_marker;
      locked <= sts_locked;
      fill_low <= sts_fill_low;
      fill_high <= sts_fill_high;
    end
  end

  // Collect the MARKER reports of the locked lanes
  logic       round_active;
  logic [7:0] seen;
  logic [6:0] age;
  logic [2:0] countdown;
  logic       round_timeout;
  logic       round_restart;

  logic [7:0] reported;
  logic [7:0] seen_now;
  logic       complete;
  logic       expired;
  logic       starting;
  logic       any_low;

  assign reported = marker & locked;
  assign starting = !round_active && countdown == 3'd0 && |reported;
  assign seen_now = round_active ? seen | reported : reported;
  assign complete = (round_active || starting) && &(seen_now | ~locked);
  assign expired = round_active && !complete && age == ROUND_LIMIT;
  assign any_low = |(fill_low & locked);

  // Count down to the release slot, which is six cycles after the report at the
  // partition ports. The report took one cycle to reach this register and the
  // release takes one to leave, so four cycles remain, five for an insert.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      round_active <= 1'b0;
      seen <= '0;
      age <= '0;
      countdown <= '0;
      round_timeout <= 1'b0;
      round_restart <= 1'b0;
      ctl_release <= 1'b0;
      ctl_restart <= 1'b0;
      ctl_drop <= 1'b0;
      timed_out <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      seen <= seen_now;
      timed_out <= expired;
      deskew_error <= expired && &locked;
      if (complete || expired) begin
        round_active <= 1'b0;
        countdown <= complete && any_low ? 3'd5 : 3'd4;
        round_timeout <= expired;
        round_restart <= expired && &locked;
      end else if (starting) begin
        round_active <= 1'b1;
        age <= 7'd1;
      end else begin
        if (round_active) begin
          age <= age + 7'd1;
        end
        if (countdown != 3'd0) begin
          countdown <= countdown - 3'd1;
        end
      end
      ctl_release <= countdown == 3'd1;
      ctl_restart <= countdown == 3'd1 && round_restart;
      if (ctl_release) begin
        ctl_drop <= |(fill_high & locked);
      end
    end
  end

  assign released = ctl_release && !round_timeout;

endmodule
