// ============================================================================
// core_pcix_rx.sv
// PCI-X header and data intake on the core clock
// ============================================================================

module core_pcix_rx
  import gorse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pcix_down,

  // PCI-X to core FIFOs
  input  logic                  hdr_valid,
  input  p2c_hdr_t              hdr,
  output logic                  hdr_pop,
  input  logic                  data_valid,
  input  p2c_data_t             data,
  output logic                  data_pop,

  // buffer writes
  output logic                  wr_valid,
  output logic                  wr_posted,
  output logic [4:0]            wr_slot,
  output logic [6:0]            wr_dword,
  output logic [31:0]           wr_data,
  output logic                  wr_flush,
  input  logic [3:0]            pwd_head,
  output logic                  pwd_commit,

  // downstream queue
  output logic                  p_push,
  output c2p_pw_t               p_data,
  output logic                  n_push,
  output logic [31:0]           n_addr,
  output logic [12:0]           n_bytes,
  output logic                  n_dword,
  output logic [3:0]            n_be,
  output logic [2:0]            n_hs,
  output logic                  n_ro,
  output logic                  n_ns,

  // sequence table
  output logic [ENTRY_BITS-1:0] read_entry,
  input  logic [6:0]            read_pointer,
  output logic                  update_valid,
  output logic [ENTRY_BITS-1:0] update_entry,
  output logic [6:0]            update_pointer,
  output logic                  done_valid,
  output logic [ENTRY_BITS-1:0] done_entry,
  output logic [1:0]            done_status,

  output logic                  discard_event
);

  // ==========================================================================
  // Header intake
  // ==========================================================================
  // A header is registered as it leaves the FIFO and decoded in the next
  // cycle, so neither the FIFO's read mux nor the table's pointer mux sits in
  // front of the arithmetic.
  typedef enum logic [1:0] {
    RX_IDLE,
    RX_HEAD,
    RX_WRITE,
    RX_SPLIT
  } rx_state_t;

  rx_state_t  state;
  p2c_hdr_t   head;
  logic       take_header;
  logic       head_clk;
  logic       end_write;
  logic       end_split;

  // A header waits one cycle after a data intake ends, so its own table
  // report cannot meet the one of the intake before.
  assign take_header = (state == RX_IDLE) & hdr_valid & ~pcix_down & ~end_write & ~end_split;
  assign hdr_pop     = take_header;

  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= hdr;
    end
  end

  logic head_write;
  logic head_read;
  logic head_split;
  logic head_error;

  assign head_write = (state == RX_HEAD) & (head.kind == P2C_MWR);
  assign head_read  = (state == RX_HEAD) & (head.kind == P2C_MRD);
  assign head_split = (state == RX_HEAD) & (head.kind == P2C_SCPL);
  assign head_error = (state == RX_HEAD) & (head.kind == P2C_SCERR);

  // posted record of a host write piece
  logic [9:0]  write_end;
  logic [7:0]  write_dwords;
  logic [3:0]  write_first;
  logic [3:0]  write_last;
  logic [3:0]  span_first;
  logic [3:0]  span_last;

  assign write_end    = {8'd0, head.addr[1:0]} + head.byte_count[9:0] - 10'd1;
  assign write_dwords = write_end[9:2] + 8'd1;
  assign span_first   = 4'hF << head.addr[1:0];
  assign span_last    = 4'hF >> (2'd3 - write_end[1:0]);

  always_comb begin
    if (head.dword) begin
      write_first = head.be;
      write_last  = 4'b0000;
    end else if (write_dwords == 8'd1) begin
      write_first = span_first & span_last;
      write_last  = 4'b0000;
    end else begin
      write_first = span_first;
      write_last  = span_last;
    end
  end

  logic record_clk;

  clk_gate u_record_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_data <= '0;
    end else begin
      p_data.addr     <= {head.addr[31:2], 2'b00};
      p_data.dw_count <= head.dword ? 8'd1 : write_dwords;
      p_data.first_be <= write_first;
      p_data.last_be  <= write_last;
      p_data.ro       <= head.ro;
      p_data.ns       <= head.ns;
    end
  end

  // Read request, straight to the queue. pcix_if counts the queue's entries,
  // so a read it has accepted always finds room.
  assign n_addr  = head.addr;
  assign n_bytes = head.byte_count;
  assign n_dword = head.dword;
  assign n_be    = head.be;
  assign n_hs    = head.hs;
  assign n_ro    = head.ro;
  assign n_ns    = head.ns;
  assign n_push  = head_read;

  // ==========================================================================
  // Data intake
  // ==========================================================================
  logic [4:0]            slot;
  logic [ENTRY_BITS-1:0] entry;
  logic [6:0]            pointer;
  logic                  take_data;
  logic                  final_word;

  // A split completion starts at the pointer its entry holds. The previous
  // intake's update reaches the table before the next header is decoded,
  // because a header waits out the intake's end.
  assign read_entry = head.entry;

  assign take_data  = ((state == RX_WRITE) | (state == RX_SPLIT)) & data_valid & ~pcix_down;
  assign data_pop   = take_data;
  assign final_word = take_data & data.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= RX_IDLE;
      slot    <= '0;
      entry   <= '0;
      pointer <= '0;
    end else if (pcix_down) begin
      state <= RX_IDLE;
    end else begin
      case (state)
        RX_IDLE: begin
          if (take_header) begin
            state <= RX_HEAD;
          end
        end

        RX_HEAD: begin
          if (head_write) begin
            state   <= RX_WRITE;
            slot    <= {1'b0, pwd_head};
            pointer <= head.addr[8:2];
          end else if (head_split) begin
            state   <= RX_SPLIT;
            slot    <= entry_slot(head.entry);
            entry   <= head.entry;
            pointer <= read_pointer;
          end else begin
            state <= RX_IDLE;
          end
        end

        default: begin
          if (take_data) begin
            pointer <= pointer + 7'd1;
            if (data.last) begin
              state <= RX_IDLE;
            end
          end
        end
      endcase
    end
  end

  // write request to the buffer manager
  logic wr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= take_data;
    end
  end

  clk_gate u_wr_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_posted <= 1'b0;
      wr_slot   <= '0;
      wr_dword  <= '0;
      wr_data   <= '0;
      wr_flush  <= 1'b0;
    end else begin
      wr_posted <= (state == RX_WRITE);
      wr_slot   <= slot;
      wr_dword  <= pointer;
      wr_data   <= data.data;
      wr_flush  <= data.last;
    end
  end

  // ==========================================================================
  // Completion of an intake
  // ==========================================================================
  // Queue entries and table updates follow the last word by two cycles, so
  // its bank write has left the spine register first.
  logic                  end_split_last;
  logic [6:0]            end_pointer;
  logic [ENTRY_BITS-1:0] end_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write      <= 1'b0;
      end_split      <= 1'b0;
      end_split_last <= 1'b0;
      end_pointer    <= '0;
      end_entry      <= '0;
    end else begin
      end_write      <= final_word & (state == RX_WRITE);
      end_split      <= final_word & (state == RX_SPLIT);
      end_split_last <= head.last;
      end_pointer    <= pointer + 7'd1;
      end_entry      <= entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_push         <= 1'b0;
      pwd_commit     <= 1'b0;
      update_valid   <= 1'b0;
      update_entry   <= '0;
      update_pointer <= '0;
      done_valid     <= 1'b0;
      done_entry     <= '0;
      done_status    <= '0;
      discard_event  <= 1'b0;
    end else begin
      p_push         <= end_write & ~pcix_down;
      pwd_commit     <= end_write & ~pcix_down;
      update_valid   <= end_split;
      update_entry   <= end_entry;
      update_pointer <= end_pointer;
      done_valid     <= (end_split & end_split_last) | head_error;
      done_entry     <= head_error ? head.entry : end_entry;
      done_status    <= head_error ? head.status : 2'd0;
      discard_event  <= (pcix_down & (state == RX_WRITE)) | (end_write & pcix_down);
    end
  end

endmodule
