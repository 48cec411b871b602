// ============================================================================
// pcix_config.sv
// Type 0 configuration space and bridge registers
// ============================================================================

module pcix_config
  import gorse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the target
  input  logic        write,
  input  logic [5:0]  write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  write_enable,
  input  logic [7:0]  capture_bus,
  input  logic [4:0]  capture_device,
  input  logic [5:0]  read_index,
  output logic [31:0] read_data,

  // status events
  input  logic        set_master_parity,
  input  logic        set_received_target_abort,
  input  logic        set_received_master_abort,
  input  logic        set_system_error,
  input  logic        set_parity_detected,
  input  logic        set_completion_discarded,
  input  logic        set_unexpected_completion,
  input  logic        set_completion_error_message,

  // synchronized core status
  input  logic        core_up,
  input  logic        link_up,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic [11:0] bist_fail,
  input  logic        interrupt,
  input  logic [15:0] discard_host_gray,
  input  logic [15:0] discard_device_gray,
  input  logic [15:0] error_gray,

  output logic        memory_enable,
  output logic        master_enable,
  output logic        parity_response,
  output logic        serr_enable,
  output logic        interrupt_disable,
  output logic [7:0]  bar0,
  output logic [7:0]  down_xlat,
  output logic [7:0]  bus_number,
  output logic [4:0]  device_number,
  output logic [2:0]  max_outstanding,
  output logic        link_disable,
  output logic        bist_req
);

  // ==========================================================================
  // Register map (DWORD index)
  // ==========================================================================
  localparam logic [5:0] REG_ID             = 6'd0;
  localparam logic [5:0] REG_COMMAND        = 6'd1;
  localparam logic [5:0] REG_CLASS          = 6'd2;
  localparam logic [5:0] REG_HEADER         = 6'd3;
  localparam logic [5:0] REG_BAR0           = 6'd4;
  localparam logic [5:0] REG_CAPABILITY     = 6'd13;
  localparam logic [5:0] REG_INTERRUPT      = 6'd15;
  localparam logic [5:0] REG_PCIX_COMMAND   = 6'd16;
  localparam logic [5:0] REG_PCIX_STATUS    = 6'd17;
  localparam logic [5:0] REG_BRIDGE_CONTROL = 6'd24;
  localparam logic [5:0] REG_BRIDGE_STATUS  = 6'd25;
  localparam logic [5:0] REG_DOWN_XLAT      = 6'd26;
  localparam logic [5:0] REG_DISCARD_COUNT  = 6'd27;
  localparam logic [5:0] REG_ERROR_COUNT    = 6'd28;

  localparam logic [7:0] CAPABILITY_OFFSET  = 8'h40;
  localparam logic [7:0] CAPABILITY_PCIX    = 8'h07;
  localparam logic [7:0] INTERRUPT_PIN_A    = 8'h01;
  localparam logic [2:0] SPLIT_CAPACITY_32  = 3'd7;

  // ==========================================================================
  // Write decode
  // ==========================================================================
  logic [3:0] byte_write;
  logic       write_command;
  logic       write_header;
  logic       write_bar0;
  logic       write_interrupt;
  logic       write_pcix_command;
  logic       write_pcix_status;
  logic       write_bridge_control;
  logic       write_down_xlat;

  assign byte_write           = write ? write_enable : 4'b0000;
  assign write_command        = write_index == REG_COMMAND;
  assign write_header         = write_index == REG_HEADER;
  assign write_bar0           = write_index == REG_BAR0;
  assign write_interrupt      = write_index == REG_INTERRUPT;
  assign write_pcix_command   = write_index == REG_PCIX_COMMAND;
  assign write_pcix_status    = write_index == REG_PCIX_STATUS;
  assign write_bridge_control = write_index == REG_BRIDGE_CONTROL;
  assign write_down_xlat      = write_index == REG_DOWN_XLAT;

  // ==========================================================================
  // Read-write fields
  // ==========================================================================
  logic [7:0] cache_line_size;
  logic [7:0] latency_timer;
  logic [7:0] interrupt_line;
  logic       parity_recovery_enable;
  logic       relaxed_ordering_enable;
  logic [1:0] max_read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable           <= 1'b0;
      master_enable           <= 1'b0;
      parity_response         <= 1'b0;
      serr_enable             <= 1'b0;
      interrupt_disable       <= 1'b0;
      parity_recovery_enable  <= 1'b0;
      relaxed_ordering_enable <= 1'b0;
      max_read_count          <= 2'd0;
      max_outstanding         <= 3'd0;
      link_disable            <= 1'b0;
    end else begin
      if (write_command && byte_write[0]) begin
        memory_enable   <= write_data[1];
        master_enable   <= write_data[2];
        parity_response <= write_data[6];
      end
      if (write_command && byte_write[1]) begin
        serr_enable       <= write_data[8];
        interrupt_disable <= write_data[10];
      end
      if (write_pcix_command && byte_write[2]) begin
        parity_recovery_enable  <= write_data[16];
        relaxed_ordering_enable <= write_data[17];
        max_read_count          <= write_data[19:18];
        max_outstanding         <= write_data[22:20];
      end
      if (write_bridge_control && byte_write[0]) begin
        link_disable <= write_data[0];
      end
    end
  end

  // Byte-wide fields, one gated register each
  localparam int BYTE_FIELDS = 5;

  logic [BYTE_FIELDS-1:0]      byte_field_write;
  logic [BYTE_FIELDS-1:0][7:0] byte_field_data;
  wire  [BYTE_FIELDS-1:0][7:0] byte_field;

  assign byte_field_write[0] = write_header && byte_write[0];
  assign byte_field_write[1] = write_header && byte_write[1];
  assign byte_field_write[2] = write_bar0 && byte_write[3];
  assign byte_field_write[3] = write_interrupt && byte_write[0];
  assign byte_field_write[4] = write_down_xlat && byte_write[3];

  assign byte_field_data[0] = write_data[7:0];
  assign byte_field_data[1] = write_data[15:8];
  assign byte_field_data[2] = write_data[31:24];
  assign byte_field_data[3] = write_data[7:0];
  assign byte_field_data[4] = write_data[31:24];

  for (genvar f = 0; f < BYTE_FIELDS; f++) begin : gen_byte_field
    logic       field_enable;
    logic       field_clk;
    logic [7:0] field_q;

    assign field_enable = byte_field_write[f];

    clk_gate u_gate (
      .clk         (clk),
      .enable      (field_enable),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        field_q <= 8'd0;
      end else begin
        field_q <= byte_field_data[f];
      end
    end

    assign byte_field[f] = field_q;
  end

  assign cache_line_size = byte_field[0];
  assign latency_timer   = byte_field[1];
  assign bar0            = byte_field[2];
  assign interrupt_line  = byte_field[3];
  assign down_xlat       = byte_field[4];

  // Bus and device numbers follow every claimed configuration write.
  logic capture_clk;

  clk_gate u_capture_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_number    <= 8'd0;
      device_number <= 5'd0;
    end else begin
      bus_number    <= capture_bus;
      device_number <= capture_device;
    end
  end

  // ==========================================================================
  // Write-one-to-clear status
  // ==========================================================================
  logic master_parity_error;
  logic received_target_abort;
  logic received_master_abort;
  logic signaled_system_error;
  logic detected_parity_error;
  logic completion_discarded;
  logic unexpected_completion;
  logic completion_error_message;

  logic clear_master_parity;
  logic clear_target_abort;
  logic clear_master_abort;
  logic clear_system_error;
  logic clear_parity_detected;
  logic clear_completion_discarded;
  logic clear_unexpected_completion;
  logic clear_completion_error_message;

  assign clear_master_parity            = write_command && byte_write[3] && write_data[24];
  assign clear_target_abort             = write_command && byte_write[3] && write_data[28];
  assign clear_master_abort             = write_command && byte_write[3] && write_data[29];
  assign clear_system_error             = write_command && byte_write[3] && write_data[30];
  assign clear_parity_detected          = write_command && byte_write[3] && write_data[31];
  assign clear_completion_discarded     = write_pcix_status && byte_write[2] && write_data[18];
  assign clear_unexpected_completion    = write_pcix_status && byte_write[2] && write_data[19];
  assign clear_completion_error_message = write_pcix_status && byte_write[3] && write_data[29];

  // An event in the clock of a clearing write wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_parity_error      <= 1'b0;
      received_target_abort    <= 1'b0;
      received_master_abort    <= 1'b0;
      signaled_system_error    <= 1'b0;
      detected_parity_error    <= 1'b0;
      completion_discarded     <= 1'b0;
      unexpected_completion    <= 1'b0;
      completion_error_message <= 1'b0;
    end else begin
      master_parity_error      <= set_master_parity            | (master_parity_error      & ~clear_master_parity);
      received_target_abort    <= set_received_target_abort    | (received_target_abort    & ~clear_target_abort);
      received_master_abort    <= set_received_master_abort    | (received_master_abort    & ~clear_master_abort);
      signaled_system_error    <= set_system_error             | (signaled_system_error    & ~clear_system_error);
      detected_parity_error    <= set_parity_detected          | (detected_parity_error    & ~clear_parity_detected);
      completion_discarded     <= set_completion_discarded     | (completion_discarded     & ~clear_completion_discarded);
      unexpected_completion    <= set_unexpected_completion    | (unexpected_completion    & ~clear_unexpected_completion);
      completion_error_message <= set_completion_error_message | (completion_error_message & ~clear_completion_error_message);
    end
  end

  // ==========================================================================
  // BIST request
  // ==========================================================================
  // The request is held until the core answers. A refusal left over from an
  // earlier request is ignored for the first clocks, until the core has seen
  // the new one.
  logic       bist_start;
  logic [2:0] bist_holdoff;

  assign bist_start = write_bridge_control && byte_write[0] && write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req     <= 1'b0;
      bist_holdoff <= 3'd0;
    end else if (!core_up || bist_busy) begin
      bist_req     <= 1'b0;
      bist_holdoff <= 3'd0;
    end else if (bist_start) begin
      bist_req     <= 1'b1;
      bist_holdoff <= 3'd7;
    end else if (bist_holdoff != 3'd0) begin
      bist_holdoff <= bist_holdoff - 3'd1;
    end else if (bist_refused) begin
      bist_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Core status as read
  // ==========================================================================
  // Each status bit has its own synchronizer, so bits that the core changes
  // together can arrive a clock apart. BRIDGE_STATUS takes them only once all
  // of them have held one value at three rising edges in a row, so that a
  // read never mixes bits of two core states. Link up stands alone and is
  // read directly.
  localparam int HELD_BITS = 17;

  logic [HELD_BITS-1:0] status_now;
  logic [HELD_BITS-1:0] status_last;
  logic [HELD_BITS-1:0] status_held;
  logic                 status_steady;

  assign status_now = {bist_fail, bist_refused, bist_pass, bist_done, bist_busy, core_up};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_last   <= '0;
      status_steady <= 1'b0;
      status_held   <= '0;
    end else begin
      status_last   <= status_now;
      status_steady <= status_now == status_last;
      if (status_steady && status_now == status_last) begin
        status_held <= status_now;
      end
    end
  end

  logic        held_core_up;
  logic        held_busy;
  logic        held_done;
  logic        held_pass;
  logic        held_refused;
  logic [11:0] held_fail;

  assign {held_fail, held_refused, held_pass, held_done, held_busy, held_core_up} = status_held;

  // ==========================================================================
  // Read mux
  // ==========================================================================
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [15:0] command_word;
  logic [15:0] status_word;
  logic        core_ready;

  assign core_ready = held_core_up & ~held_busy;

  always_comb begin
    command_word     = 16'd0;
    command_word[1]  = memory_enable;
    command_word[2]  = master_enable;
    command_word[6]  = parity_response;
    command_word[8]  = serr_enable;
    command_word[10] = interrupt_disable;

    status_word      = 16'd0;
    status_word[3]   = interrupt;
    status_word[4]   = 1'b1;
    status_word[8]   = master_parity_error;
    status_word[12]  = received_target_abort;
    status_word[13]  = received_master_abort;
    status_word[14]  = signaled_system_error;
    status_word[15]  = detected_parity_error;
  end

  always_comb begin
    read_data = 32'd0;
    unique case (read_index)
      REG_ID:             read_data = {DEVICE_ID, VENDOR_ID};
      REG_COMMAND:        read_data = {status_word, command_word};
      REG_CLASS:          read_data = {CLASS_CODE, REVISION};
      REG_HEADER:         read_data = {16'd0, latency_timer, cache_line_size};
      REG_BAR0:           read_data = {bar0, 20'd0, 4'b1000};
      REG_CAPABILITY:     read_data = {24'd0, CAPABILITY_OFFSET};
      REG_INTERRUPT:      read_data = {16'd0, INTERRUPT_PIN_A, interrupt_line};
      REG_PCIX_COMMAND:   read_data = {9'd0, max_outstanding, max_read_count, relaxed_ordering_enable,
                                       parity_recovery_enable, 8'h00, CAPABILITY_PCIX};
      REG_PCIX_STATUS:    read_data = {2'd0, completion_error_message, 3'd0, SPLIT_CAPACITY_32, 3'd0,
                                       unexpected_completion, completion_discarded, 2'd0,
                                       bus_number, device_number, 3'd0};
      REG_BRIDGE_CONTROL: read_data = {31'd0, link_disable};
      REG_BRIDGE_STATUS:  read_data = {4'd0, held_fail, 10'd0, held_refused, held_pass, held_done,
                                       held_busy, core_ready, link_up};
      REG_DOWN_XLAT:      read_data = {down_xlat, 24'd0};
      REG_DISCARD_COUNT:  read_data = {gray_to_binary(discard_device_gray), gray_to_binary(discard_host_gray)};
      REG_ERROR_COUNT:    read_data = {16'd0, gray_to_binary(error_gray)};
      default:            read_data = 32'd0;
    endcase
  end

endmodule
