// Receive destriper

module khojak_rx_destriper
  import khojak_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         link_up_next,
  input  logic [503:0] rx_data,
  input  logic [7:0]   rx_valid,
  output logic [503:0] lane_data,
  output logic [7:0]   lane_valid,
  output logic [447:0] ll_rx_data,
  output logic [6:0]   ll_rx_start,
  output logic [6:0]   ll_rx_end,
  output logic [6:0]   ll_rx_pad,
  output logic         ll_rx_valid,
  output logic [1:0]   bad_packets
);

  localparam logic [2:0] ROW_DATA = 3'd0;
  localparam logic [2:0] ROW_FILLER = 3'd1;
  localparam logic [2:0] ROW_START = 3'd2;
  localparam logic [2:0] ROW_HELD = 3'd3;
  localparam logic [2:0] ROW_END = 3'd4;
  localparam logic [2:0] ROW_END_BAD = 3'd5;

  localparam logic [1:0] PACKET_CLOSED = 2'd0;
  localparam logic [1:0] PACKET_SHIFTED = 2'd1;
  localparam logic [1:0] PACKET_UNSHIFTED = 2'd2;

  // Stage 2: input register

  always_ff @(posedge clock) begin
    lane_data <= rx_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= rx_valid;
    end
  end

  // Classify the lane rows of the newest word
  logic [6:0][2:0] next_kind;
  logic [6:0][7:0][7:0] next_bytes;
  logic next_valid;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      logic [7:0][8:0] characters;
      logic [7:0]      pad;
      for (int lane = 0; lane < 8; lane++) begin
        characters[lane] = lane_data[63*lane + 9*row +: 9];
        pad[lane] = characters[lane] == CHAR_PAD;
        next_bytes[row][lane] = characters[lane][7:0];
      end
      if (&pad) begin
        next_kind[row] = ROW_FILLER;
      end else if (characters[0] == CHAR_SDP) begin
        next_kind[row] = ROW_START;
      end else if (!characters[0][8] && &pad[7:1]) begin
        next_kind[row] = ROW_HELD;
      end else if (!characters[0][8] && characters[1] == CHAR_EGP && &pad[7:2]) begin
        next_kind[row] = ROW_END;
      end else if (!characters[0][8] && characters[1] == CHAR_EBP && &pad[7:2]) begin
        next_kind[row] = ROW_END_BAD;
      end else if (characters[0] == CHAR_EGP && &pad[7:1]) begin
        next_kind[row] = ROW_END;
      end else if (characters[0] == CHAR_EBP && &pad[7:1]) begin
        next_kind[row] = ROW_END_BAD;
      end else begin
        next_kind[row] = ROW_DATA;
      end
    end
    // Take a word only when every lane popped one
    next_valid = &lane_valid;
  end

  // Stage 3: look-ahead register

  logic                 ahead_valid;
  logic [6:0][2:0]      ahead_kind;
  logic [6:0][7:0][7:0] ahead_bytes;

  always_ff @(posedge clock) begin
    ahead_bytes <= next_bytes;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ahead_valid <= 1'b0;
      ahead_kind <= '0;
    end else begin
      ahead_valid <= next_valid;
      ahead_kind <= next_kind;
    end
  end

  // Stage 4: destripe into the output register

  // Find the first row after each row that is not a filler, looking into the
  // next word for the last rows
  logic [6:0][2:0] follow_kind;
  logic [6:0][7:0] follow_byte;

  always_comb begin
    logic [2:0] kind;
    logic [7:0] first_byte;
    kind = ROW_FILLER;
    first_byte = next_bytes[6][0];
    for (int row = 6; row >= 0; row--) begin
      if (next_valid && next_kind[row] != ROW_FILLER) begin
        kind = next_kind[row];
        first_byte = next_bytes[row][0];
      end
    end
    for (int row = 6; row >= 0; row--) begin
      follow_kind[row] = kind;
      follow_byte[row] = first_byte;
      if (ahead_kind[row] != ROW_FILLER) begin
        kind = ahead_kind[row];
        first_byte = ahead_bytes[row][0];
      end
    end
  end

  // Follow the packet through the rows of the word
  logic [1:0]      packet_state;
  logic [1:0]      state_next;
  logic [6:0]      row_data;
  logic [6:0]      row_shifted;
  logic [6:0]      row_start;
  logic [6:0]      row_last;
  logic [1:0]      bad_count;
  logic [6:0][63:0] row_bytes;

  always_comb begin
    logic [1:0] state;
    state = packet_state;
    bad_count = '0;
    for (int row = 0; row < 7; row++) begin
      row_data[row] = 1'b0;
      row_shifted[row] = 1'b0;
      row_start[row] = 1'b0;
      if (ahead_valid) begin
        case (ahead_kind[row])
          ROW_START: begin
            row_data[row] = 1'b1;
            row_shifted[row] = 1'b1;
            row_start[row] = 1'b1;
            state = PACKET_SHIFTED;
          end
          ROW_DATA: begin
            row_data[row] = state != PACKET_CLOSED;
            row_shifted[row] = state == PACKET_SHIFTED;
          end
          ROW_HELD: begin
            if (state == PACKET_SHIFTED) begin
              state = PACKET_UNSHIFTED;
            end
          end
          ROW_END, ROW_END_BAD: begin
            if (state != PACKET_CLOSED && ahead_kind[row] == ROW_END_BAD) begin
              bad_count = bad_count == 2'd3 ? 2'd3 : bad_count + 2'd1;
            end
            state = PACKET_CLOSED;
          end
          default: ;
        endcase
      end
      row_last[row] = row_data[row]
                   && (follow_kind[row] == ROW_END || follow_kind[row] == ROW_END_BAD);
      if (row_shifted[row]) begin
        row_bytes[row] = {follow_byte[row], ahead_bytes[row][7:1]};
      end else begin
        row_bytes[row] = ahead_bytes[row];
      end
    end
    state_next = link_up_next ? state : PACKET_CLOSED;
  end

  always_ff @(posedge clock) begin
    ll_rx_data <= row_bytes;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_state <= PACKET_CLOSED;
      ll_rx_valid <= 1'b0;
      ll_rx_start <= '0;
      ll_rx_end <= '0;
      ll_rx_pad <= '0;
      bad_packets <= '0;
    end else begin
      packet_state <= state_next;
      ll_rx_valid <= link_up_next && |row_data;
      ll_rx_start <= row_start;
      ll_rx_end <= row_last;
      ll_rx_pad <= ~row_data;
      bad_packets <= link_up_next ? bad_count : 2'd0;
    end
  end

endmodule
