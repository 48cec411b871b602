// ============================================================================
// cfg_core.sv
// Core-side configuration, status and event counters
// ============================================================================

module cfg_core (
  input  logic        clk,
  input  logic        rst_n,

  // PCI-X domain registers, not yet synchronized
  input  logic        link_disable_in,
  input  logic        bme_in,
  input  logic        bist_req_in,
  input  logic [2:0]  gen_gray_in,
  output logic        bme,

  // link generation
  input  logic        link_up_in,
  output logic [2:0]  generation,

  // memory BIST
  input  logic        buf_idle,
  output logic        bist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [11:0] mbist_fail,

  // interrupt
  input  logic        link_down,
  input  logic        intx_assert,
  input  logic        intx_deassert,

  // counted events
  input  logic        pcix_down,
  input  logic        pwd_release,
  input  logic [4:0]  pwd_count,
  input  logic        read_release,
  input  logic [3:0]  read_count,
  input  logic        host_discard_rx,
  input  logic        host_discard_tx,
  input  logic        device_discard_rx,
  input  logic        device_discard_tx,
  input  logic [1:0]  error_rx,
  input  logic        error_link,

  // status to pcix_if
  output logic        core_up,
  output logic        link_up,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic        bist_refused,
  output logic [11:0] bist_fail,
  output logic        intx,
  output logic [4:0]  pwd_freed_gray,
  output logic [3:0]  read_freed_gray,
  output logic [15:0] disc_host_gray,
  output logic [15:0] disc_dev_gray,
  output logic [15:0] err_gray
);

  // ==========================================================================
  // Quasi-static bits from the PCI-X domain
  // ==========================================================================
  logic       link_disable;
  logic       bist_req;
  logic [2:0] gen_gray;

  sync_cell u_sync_link_disable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_disable_in),
    .q     (link_disable)
  );

  sync_cell u_sync_bme (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bme_in),
    .q     (bme)
  );

  sync_cell u_sync_bist_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req_in),
    .q     (bist_req)
  );

  for (genvar i = 0; i < 3; i++) begin : gen_sync_gen
    sync_cell u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gen_gray_in[i]),
      .q     (gen_gray[i])
    );
  end

  // ==========================================================================
  // Generation
  // ==========================================================================
  // The generation follows pcix_if while the link is down and is frozen
  // from the moment the link comes up, so every tag of one link session
  // carries the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= '0;
    end else if (!link_up_in) begin
      generation <= {gen_gray[2], gen_gray[2] ^ gen_gray[1], gen_gray[2] ^ gen_gray[1] ^ gen_gray[0]};
    end
  end

  // ==========================================================================
  // BIST start
  // ==========================================================================
  logic bist_req_last;
  logic bist_accept;
  logic bist_request;

  assign bist_request = bist_req & ~bist_req_last;
  assign bist_accept  = link_disable & buf_idle & ~mbist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req_last <= 1'b0;
      bist_start    <= 1'b0;
      bist_refused  <= 1'b0;
    end else begin
      bist_req_last <= bist_req;
      bist_start    <= bist_request & bist_accept;
      if (bist_request) begin
        bist_refused <= ~bist_accept;
      end
    end
  end

  // ==========================================================================
  // Status registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up   <= 1'b0;
      link_up   <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
      intx      <= 1'b0;
    end else begin
      core_up   <= 1'b1;
      link_up   <= link_up_in;
      bist_busy <= mbist_busy;
      bist_done <= mbist_done;
      bist_pass <= mbist_pass;
      bist_fail <= mbist_fail;
      if (link_down || intx_deassert) begin
        intx <= 1'b0;
      end else if (intx_assert) begin
        intx <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Gray-coded counters
  // ==========================================================================
  // A counter steps at most once a cycle, so pcix_if always samples a valid
  // code. Events that arrive together wait in a small backlog.
  logic [2:0]  events  [3];
  logic [15:0] gray    [3];

  assign events[0] = {2'b00, host_discard_rx} + {2'b00, host_discard_tx};
  assign events[1] = {2'b00, device_discard_rx} + {2'b00, device_discard_tx};
  assign events[2] = {1'b0, error_rx} + {2'b00, error_link};

  for (genvar n = 0; n < 3; n++) begin : gen_counter
    logic [15:0] count;
    logic [2:0]  backlog;
    logic [3:0]  total;
    logic        step;
    logic        step_q;
    logic [15:0] count_next;

    // The step is registered before the 16-bit increment, so event logic and
    // carry chain never share a cycle; a count shows one cycle later.
    assign total      = {1'b0, backlog} + {1'b0, events[n]};
    assign step       = (total != 4'd0);
    assign count_next = count + {15'd0, step_q};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count   <= '0;
        backlog <= '0;
        step_q  <= 1'b0;
        gray[n] <= '0;
      end else begin
        step_q  <= step;
        count   <= count_next;
        gray[n] <= count_next ^ (count_next >> 1);
        if (total > 4'd8) begin
          backlog <= 3'd7;
        end else begin
          backlog <= 3'(total - {3'd0, step});
        end
      end
    end
  end

  assign disc_host_gray = gray[0];
  assign disc_dev_gray  = gray[1];
  assign err_gray       = gray[2];

  // Posted slots for the device freed, mod 32. While pcix_if is in reset the
  // count is forced to minus the slots still held, because pcix_if restarts
  // its own count of written pieces from zero.
  logic [4:0] freed;
  logic [4:0] freed_next;

  assign freed_next = (pcix_down ? (5'd0 - pwd_count) : freed) + {4'd0, pwd_release};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed          <= '0;
      pwd_freed_gray <= '0;
    end else begin
      freed          <= freed_next;
      pwd_freed_gray <= freed_next ^ (freed_next >> 1);
    end
  end

  // Host reads that have left the downstream non-posted queue, mod 16, held
  // as the posted count is while pcix_if is in reset.
  logic [3:0] read_freed;
  logic [3:0] read_freed_next;

  assign read_freed_next = (pcix_down ? (4'd0 - read_count) : read_freed) + {3'd0, read_release};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_freed      <= '0;
      read_freed_gray <= '0;
    end else begin
      read_freed      <= read_freed_next;
      read_freed_gray <= read_freed_next ^ (read_freed_next >> 1);
    end
  end

endmodule
