// ============================================================================
// lnk_if.sv
// Companion link DDR capture, deframing and serializer
// ============================================================================

module lnk_if
  import gorse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  output logic [7:0]  tx_data,
  output logic        tx_frame,
  output logic        tx_clk,
  output logic        rx_push,
  output lnk_word_t   rx_word,
  input  logic        rx_ready,
  input  logic        tx_valid,
  input  lnk_word_t   tx_word,
  output logic        tx_pop,
  output logic        rx_error
);

  // ==========================================================================
  // Receive capture
  // ==========================================================================
  logic [7:0]  rx_rise_data;
  logic        rx_rise_frame;
  logic [7:0]  rx_fall_data;
  logic        rx_fall_frame;

  logic [15:0] pair_data;
  logic        pair_rise_frame;
  logic        pair_fall_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_rise_data  <= '0;
      rx_rise_frame <= 1'b0;
    end else begin
      rx_rise_data  <= rx_data;
      rx_rise_frame <= rx_frame;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_fall_data  <= '0;
      rx_fall_frame <= 1'b0;
    end else begin
      rx_fall_data  <= rx_data;
      rx_fall_frame <= rx_frame;
    end
  end

  // rising byte first, then the falling byte of the same clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data       <= '0;
      pair_rise_frame <= 1'b0;
      pair_fall_frame <= 1'b0;
    end else begin
      pair_data       <= {rx_rise_data, rx_fall_data};
      pair_rise_frame <= rx_rise_frame;
      pair_fall_frame <= rx_fall_frame;
    end
  end

  // ==========================================================================
  // Deframing
  // ==========================================================================
  typedef enum logic [1:0] {
    RX_IDLE,
    RX_HIGH,
    RX_LOW,
    RX_DISCARD
  } rx_state_t;

  rx_state_t   rx_state;
  logic [1:0]  packet_kind;
  logic [1:0]  packet_flags;
  logic        packet_empty;
  logic [15:0] high_half;

  logic [31:0] held_data;
  logic [1:0]  held_kind;
  logic [1:0]  held_flags;
  logic        held_sop;
  logic        held_eop;
  logic        held_bad;
  logic        held_valid;

  logic        pair_full;
  logic        pair_empty;
  logic        pair_split;
  logic        type_known;
  logic [1:0]  type_kind;
  logic        high_load;
  logic        word_done;
  logic        overflow;
  logic        word_load;
  logic        packet_end;
  logic        packet_fault;
  logic        held_open;

  assign pair_full  = pair_rise_frame & pair_fall_frame;
  assign pair_empty = ~pair_rise_frame & ~pair_fall_frame;
  assign pair_split = pair_rise_frame ^ pair_fall_frame;

  // type byte
  always_comb begin
    type_known = 1'b1;
    type_kind  = LNK_KIND_TLP;
    case (pair_data[15:8])
      LNK_TYPE_TLP: type_kind = LNK_KIND_TLP;
      LNK_TYPE_FC:  type_kind = LNK_KIND_FC;
      default:      type_known = 1'b0;
    endcase
  end

  assign held_open  = held_valid & ~held_eop;
  assign high_load  = (rx_state == RX_HIGH) & pair_full;
  assign word_done  = (rx_state == RX_LOW) & pair_full;
  assign overflow   = word_done & held_valid & ~rx_ready;
  assign word_load  = word_done & ~overflow;
  assign packet_end = (rx_state == RX_HIGH) & pair_empty & ~packet_empty;

  // A fault after words have entered the FIFO cannot recall them, so the
  // packet is closed through its held word, marked with kind OTHER.
  always_comb begin
    packet_fault = 1'b0;
    case (rx_state)
      RX_IDLE:    packet_fault = pair_split | (pair_full & ~type_known);
      RX_HIGH:    packet_fault = pair_split | (pair_empty & packet_empty);
      RX_LOW:     packet_fault = ~pair_full | overflow;
      default:    packet_fault = 1'b0;
    endcase
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state     <= RX_IDLE;
      packet_kind  <= LNK_KIND_TLP;
      packet_flags <= '0;
      packet_empty <= 1'b1;
    end else begin
      case (rx_state)
        RX_IDLE: begin
          if (pair_split) begin
            rx_state <= RX_DISCARD;
          end else if (pair_full && !type_known) begin
            rx_state <= RX_DISCARD;
          end else if (pair_full) begin
            rx_state     <= RX_HIGH;
            packet_kind  <= type_kind;
            packet_flags <= pair_data[1:0];
            packet_empty <= 1'b1;
          end
        end

        RX_HIGH: begin
          if (pair_full) begin
            rx_state <= RX_LOW;
          end else if (pair_empty) begin
            rx_state <= RX_IDLE;
          end else begin
            rx_state <= RX_DISCARD;
          end
        end

        RX_LOW: begin
          if (pair_full && !overflow) begin
            rx_state     <= RX_HIGH;
            packet_empty <= 1'b0;
          end else if (pair_empty) begin
            rx_state <= RX_IDLE;
          end else begin
            rx_state <= RX_DISCARD;
          end
        end

        default: begin
          if (pair_empty) begin
            rx_state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // upper half of the DWORD
  logic high_clk;

  clk_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else begin
      high_half <= pair_data;
    end
  end

  // held word, pushed once its eop is known
  logic held_clk;

  clk_gate u_held_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= {high_half, pair_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_kind  <= LNK_KIND_TLP;
      held_flags <= '0;
      held_sop   <= 1'b0;
      held_eop   <= 1'b0;
      held_bad   <= 1'b0;
      held_valid <= 1'b0;
    end else if (word_load) begin
      held_kind  <= packet_kind;
      held_flags <= packet_flags;
      held_sop   <= packet_empty;
      held_eop   <= 1'b0;
      held_bad   <= 1'b0;
      held_valid <= 1'b1;
    end else if (packet_end) begin
      held_eop <= 1'b1;
    end else if (packet_fault && held_open) begin
      held_eop <= 1'b1;
      held_bad <= 1'b1;
    end else if (rx_push) begin
      held_valid <= 1'b0;
    end
  end

  assign rx_push = held_valid & rx_ready & (held_eop | word_done);

  always_comb begin
    rx_word       = '0;
    rx_word.kind  = held_bad ? LNK_KIND_OTHER : held_kind;
    rx_word.flags = held_flags;
    rx_word.sop   = held_sop;
    rx_word.eop   = held_eop;
    rx_word.data  = held_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_error <= 1'b0;
    end else begin
      rx_error <= packet_fault;
    end
  end

  // ==========================================================================
  // Transmit serializer
  // ==========================================================================
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_HIGH,
    TX_LOW,
    TX_GAP
  } tx_state_t;

  tx_state_t   tx_state;
  logic [15:0] low_half;
  logic        low_last;
  logic        low_load;

  logic [15:0] pair_next;
  logic        frame_next;

  logic [15:0] tx_pair;
  logic        tx_pair_frame;

  assign low_load = (tx_state == TX_HIGH) & tx_valid;

  // Words left over from a packet cut short are dropped up to the next sop.
  always_comb begin
    pair_next  = '0;
    frame_next = 1'b0;
    tx_pop     = 1'b0;
    case (tx_state)
      TX_IDLE: begin
        if (tx_valid && tx_word.sop) begin
          pair_next[15:8] = (tx_word.kind == LNK_KIND_FC) ? LNK_TYPE_FC : LNK_TYPE_TLP;
          pair_next[1:0]  = tx_word.flags;
          frame_next      = 1'b1;
        end else begin
          tx_pop = tx_valid;
        end
      end

      TX_HIGH: begin
        if (tx_valid) begin
          pair_next  = tx_word.data[31:16];
          frame_next = 1'b1;
          tx_pop     = 1'b1;
        end
      end

      TX_LOW: begin
        pair_next  = low_half;
        frame_next = 1'b1;
      end

      default: begin
        frame_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      low_last <= 1'b0;
    end else begin
      case (tx_state)
        TX_IDLE: begin
          if (tx_valid && tx_word.sop) begin
            tx_state <= TX_HIGH;
          end
        end

        // an empty FIFO here ends the packet early, and this clock is its gap
        TX_HIGH: begin
          if (tx_valid) begin
            tx_state <= TX_LOW;
            low_last <= tx_word.eop;
          end else begin
            tx_state <= TX_IDLE;
          end
        end

        TX_LOW: begin
          if (low_last) begin
            tx_state <= TX_GAP;
          end else begin
            tx_state <= TX_HIGH;
          end
        end

        default: begin
          tx_state <= TX_IDLE;
        end
      endcase
    end
  end

  logic low_clk;

  clk_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= tx_word.data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_pair       <= '0;
      tx_pair_frame <= 1'b0;
    end else begin
      tx_pair       <= pair_next;
      tx_pair_frame <= frame_next;
    end
  end

  // ==========================================================================
  // DDR launch
  // ==========================================================================
  // The first byte of a pair goes out while clk is high, from a falling-edge
  // flop; the second follows while clk is low, from a rising-edge flop.
  logic [7:0] tx_rise_data;
  logic       tx_rise_frame;
  logic [7:0] tx_fall_data;
  logic       tx_fall_frame;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_rise_data  <= '0;
      tx_rise_frame <= 1'b0;
    end else begin
      tx_rise_data  <= tx_pair[15:8];
      tx_rise_frame <= tx_pair_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_fall_data  <= '0;
      tx_fall_frame <= 1'b0;
    end else begin
      tx_fall_data  <= tx_pair[7:0];
      tx_fall_frame <= tx_pair_frame;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : gen_tx_data
    ddr_out u_ddr (
      .clk       (clk),
      .scan_en   (scan_en),
      .rise_data (tx_rise_data[i]),
      .fall_data (tx_fall_data[i]),
      .out       (tx_data[i])
    );
  end

  ddr_out u_ddr_frame (
    .clk       (clk),
    .scan_en   (scan_en),
    .rise_data (tx_rise_frame),
    .fall_data (tx_fall_frame),
    .out       (tx_frame)
  );

  // forwarded clock through the same cell and pad type as the data
  ddr_out u_ddr_clk (
    .clk       (clk),
    .scan_en   (scan_en),
    .rise_data (1'b1),
    .fall_data (1'b0),
    .out       (tx_clk)
  );

endmodule
