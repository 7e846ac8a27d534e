// Link-layer transmit driver

module khojak_tb_ll_tx
  import khojak_pkg::*;
  import khojak_bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         link_up,
  input  logic         ll_tx_ready,
  output logic [447:0] ll_tx_data,
  output logic [6:0]   ll_tx_start,
  output logic [6:0]   ll_tx_end,
  output logic [6:0]   ll_tx_pad,
  output logic         ll_tx_valid
);

  // Settings from the test
  bit enable;
  int length_min = 4;
  int length_max = MAX_PACKET_ROWS;
  int gap_percent;
  int pad_percent;
  int align_row = -1;

  Random random = new(64'd2);
  bit packet_open;
  int packet_rows;
  int row_index;
  int packet_number;
  bit presented;
  bit link_seen;
  longint accepted_rows;

  logic [447:0] data;
  logic [6:0] start;
  logic [6:0] finish;
  logic [6:0] pad;
  int row_packet [CHARS];

  initial begin
    ll_tx_data = '0;
    ll_tx_start = '0;
    ll_tx_end = '0;
    ll_tx_pad = '0;
    ll_tx_valid = 1'b0;
  end

  function automatic bit idle();
    return !packet_open && !presented;
  endfunction

  // Fill the seven rows of the next word
  function automatic void build_word();
    for (int row = 0; row < CHARS; row++) begin
      data[64*row +: 64] = random.next64();
      start[row] = 1'b0;
      finish[row] = 1'b0;
      pad[row] = 1'b0;
      row_packet[row] = packet_number;
      if (!packet_open) begin
        if (!enable || (align_row >= 0 && align_row != row) || random.chance(pad_percent)) begin
          pad[row] = 1'b1;
          continue;
        end
        align_row = -1;
        packet_open = 1'b1;
        packet_number++;
        packet_rows = random.range(length_min, length_max);
        row_index = 0;
        start[row] = 1'b1;
        row_packet[row] = packet_number;
      end
      row_index++;
      if (row_index == packet_rows) begin
        finish[row] = 1'b1;
        packet_open = 1'b0;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    tx_row_t row;

    // Record the rows of an accepted word
    if (judging && ll_tx_valid && ll_tx_ready) begin
      for (int r = 0; r < CHARS; r++)
        if (!ll_tx_pad[r]) begin
          row.data = ll_tx_data[64*r +: 64];
          row.start = ll_tx_start[r];
          row.finish = ll_tx_end[r];
          row.epoch = tx_epoch;
          row.packet = row_packet[r];
          row.accept_cycle = core_cycle;
          tx_expected.push_back(row);
          accepted_rows++;
        end
      presented = 1'b0;
    end

    // Give up the open packet when the link drops and start afresh once it is back
    if (link_up && !link_seen)
      tx_epoch++;
    link_seen = link_up;
    if (!link_up || !judging) begin
      presented = 1'b0;
      packet_open = 1'b0;
    end else if (!presented && (enable || packet_open) && !random.chance(gap_percent)) begin
      build_word();
      presented = 1'b1;
    end

    // Drive after the edge, inside the input budget
    #1ns;
    ll_tx_valid = presented;
    ll_tx_data = data;
    ll_tx_start = start;
    ll_tx_end = finish;
    ll_tx_pad = pad;
  end

endmodule
