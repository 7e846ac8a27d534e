// Register block

module khojak_registers (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Only CONTROL and SKIP_INTERVAL take write data, in bits 15 to 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [7:0]  rx_error,
  input  logic [7:0]  sts_overflow,
  input  logic [63:0] sts_fill,
  input  logic [1:0]  state,
  input  logic        link_up,
  input  logic [7:0]  locked,
  input  logic        deskew_error,
  input  logic        fall_back,
  input  logic [1:0]  bad_packets,
  output logic        enable,
  output logic        retrain,
  output logic [15:0] skip_interval,
  output logic [7:0]  overflow
);

  localparam logic [31:0] DESIGN_ID = 32'h4B4A_5001;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_SKIP_INTERVAL = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_FILL_0 = 12'h004;
  localparam logic [11:0] ADDRESS_FILL_1 = 12'h005;
  localparam logic [11:0] ADDRESS_ERRORS_0 = 12'h010;

  // Counters from ERRORS_0 on, one address each
  localparam int COUNTERS = 12;
  localparam int DESKEW_COUNTER = 8;
  localparam int OVERFLOW_COUNTER = 9;
  localparam int RETRAIN_COUNTER = 10;
  localparam int BAD_PACKET_COUNTER = 11;

  // Register the request and the partition status
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [15:0] write_data;
  logic [7:0]  error;
  logic [63:0] fill;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
      error <= '0;
      overflow <= '0;
      fill <= '0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata[15:0];
      error <= rx_error;
      overflow <= sts_overflow;
      fill <= sts_fill;
    end
  end

  // Take a request once, two cycles after it was raised. The request register
  // still shows the served access in the two cycles after the decision.
  logic ack_before;
  logic take;
  logic take_write;

  assign take = request && !reg_ack && !ack_before;
  assign take_write = take && write;

  // Count events, saturating, and let an event win over a clearing write
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][1:0]  events;
  logic [COUNTERS-1:0]       clear;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      events[index] = {1'b0, error[index]};
    end
    events[DESKEW_COUNTER] = {1'b0, deskew_error};
    events[OVERFLOW_COUNTER] = {1'b0, |overflow};
    events[RETRAIN_COUNTER] = {1'b0, fall_back};
    events[BAD_PACKET_COUNTER] = bad_packets;
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = take_write && address == ADDRESS_ERRORS_0 + 12'(index);
    end
  end

  logic [COUNTERS-1:0][15:0] counter_next;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      logic [16:0] sum;
      sum = {1'b0, counter[index]} + {15'd0, events[index]};
      if (clear[index]) begin
        counter_next[index] = {14'd0, events[index]};
      end else if (sum[16]) begin
        counter_next[index] = 16'hFFFF;
      end else begin
        counter_next[index] = sum[15:0];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counter <= '0;
    end else begin
      counter <= counter_next;
    end
  end

  // Write the control registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b1;
      retrain <= 1'b0;
      skip_interval <= 16'h0400;
    end else begin
      retrain <= take_write && address == ADDRESS_CONTROL && write_data[1];
      if (take_write && address == ADDRESS_CONTROL) begin
        enable <= write_data[0];
      end
      if (take_write && address == ADDRESS_SKIP_INTERVAL) begin
        skip_interval <= write_data;
      end
    end
  end

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID:            read_value = DESIGN_ID;
      ADDRESS_CONTROL:       read_value = {31'd0, enable};
      ADDRESS_SKIP_INTERVAL: read_value = {16'd0, skip_interval};
      ADDRESS_STATUS:        read_value = {16'd0, locked, 3'd0, link_up, 2'd0, state};
      ADDRESS_FILL_0:        read_value = fill[31:0];
      ADDRESS_FILL_1:        read_value = fill[63:32];
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (address == ADDRESS_ERRORS_0 + 12'(index)) begin
            read_value = {16'd0, counter[index]};
          end
        end
      end
    endcase
  end

  // Answer with data only in the cycle of the ack
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      ack_before <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= take;
      ack_before <= reg_ack;
      reg_rdata <= take && !write ? read_value : 32'd0;
    end
  end

endmodule
