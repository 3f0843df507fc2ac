// This block carries the register port into core_clk and holds the registers and counters behind it.
// The reg_clk side holds an access and raises a request, which the core side synchronizes, runs and
// answers with an acknowledge. The reg_clk side synchronizes that acknowledge before it samples the
// held result. An access that starts while the core domain is in reset fails at once with reg_error.
module sdc_register_block (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        merge_enable,
  output logic        inject_error,
  output logic        command_valid,
  output logic        command_all,
  output logic [41:0] command_line,
  input  logic        command_ready,
  input  logic        command_done,
  input  logic [3:0]  hit_add,
  input  logic        miss_add,
  input  logic [3:0]  tag_error_add
);

  localparam logic [31:0] BlockId = 32'h5DC0_0100;
  localparam logic [31:0] InvalidateAll = 32'd1;
  localparam logic [31:0] InvalidateLine = 32'd2;
  localparam logic [31:0] ClearCounters = 32'd4;

  typedef enum logic [1:0] {
    PortIdle,
    PortWait,
    PortAck
  } port_state_t;

  typedef enum logic [2:0] {
    AccessIdle,
    AccessExecute,
    AccessIssue,
    AccessBusy,
    AccessDone
  } access_state_t;

  // reg_clk side
  port_state_t   port_state;
  logic          access_start;
  logic          port_open;
  logic          forward_request;
  logic          hold_clk;
  logic          hold_write;
  logic [7:0]    hold_address;
  logic [31:0]   hold_write_data;
  logic          acknowledge_sync;
  logic          core_running_sync;

  // core_clk side
  access_state_t access_state;
  logic          request_sync;
  logic          access_capture;
  logic          capture_clk;
  logic          access_write;
  logic [7:0]    access_address;
  logic [31:0]   access_write_data;
  logic          execute;
  logic          result_clk;
  logic [31:0]   result_data;
  logic          result_error;
  logic          core_acknowledge;
  logic          abandoned;
  logic          address_known;
  logic [2:0]    register_index;
  logic [31:0]   read_value;
  logic          write_ctrl;
  logic          write_line_low;
  logic          write_line_high;
  logic          write_command;
  logic          start_invalidate;
  logic          clear_counters;
  logic [41:0]   invalidate_line;
  logic [31:0]   hit_count;
  logic [31:0]   miss_count;
  logic [15:0]   miss_count_low;
  logic [15:0]   miss_count_high;
  logic          miss_carry;
  logic [31:0]   tag_error_count;

  // Synchronizers
  sdc_sync2 u_sync_request (
    .clk (core_clk),
    .d   (forward_request),
    .q   (request_sync)
  );

  sdc_sync2 u_sync_acknowledge (
    .clk (reg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  sdc_sync2 u_sync_core_reset (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_running_sync)
  );

  // Access hold on reg_clk
  // An access starts only once the acknowledge of the one before has fallen, which also covers an
  // access abandoned by a reset of the register port. The hold registers follow the port while it is
  // open and freeze when the access starts, so reg_req stays off the clock gate's enable.
  assign port_open = (port_state == PortIdle) && !acknowledge_sync;
  assign access_start = port_open && reg_req;

  sdc_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (port_open),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_address <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  // Port handshake on reg_clk
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PortIdle;
      forward_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PortIdle: begin
          if (access_start && core_running_sync) begin
            forward_request <= 1'b1;
            port_state <= PortWait;
          end else if (access_start) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
            reg_rdata <= '0;
            port_state <= PortAck;
          end
        end
        PortWait: begin
          if (acknowledge_sync) begin
            forward_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_error <= result_error;
            reg_rdata <= result_data;
            port_state <= PortAck;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PortIdle;
          end
        end
      endcase
    end
  end

  // Access capture on core_clk
  assign access_capture = (access_state == AccessIdle) && request_sync;

  sdc_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (access_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_write_data <= hold_write_data;
  end

  // Address decode
  assign address_known = (access_address[7:5] == 3'd0) && (access_address[1:0] == 2'd0);
  assign register_index = access_address[4:2];
  assign execute = (access_state == AccessExecute) && request_sync;
  assign write_ctrl = execute && access_write && address_known && (register_index == 3'd1);
  assign write_line_low = execute && access_write && address_known && (register_index == 3'd2);
  assign write_line_high = execute && access_write && address_known && (register_index == 3'd3);
  assign write_command = execute && access_write && address_known && (register_index == 3'd4);
  assign start_invalidate = write_command && ((access_write_data == InvalidateAll) || (access_write_data == InvalidateLine));
  assign clear_counters = write_command && (access_write_data == ClearCounters);

  always_comb begin
    case (register_index)
      3'd0: read_value = BlockId;
      3'd1: read_value = {30'd0, inject_error, merge_enable};
      3'd2: read_value = {invalidate_line[25:0], 6'd0};
      3'd3: read_value = {16'd0, invalidate_line[41:26]};
      3'd4: read_value = '0;
      3'd5: read_value = hit_count;
      3'd6: read_value = miss_count;
      default: read_value = tag_error_count;
    endcase
  end

  // Result held for the reg_clk side
  sdc_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (execute),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= (access_write || !address_known) ? 32'd0 : read_value;
    result_error <= !address_known;
  end

  // Access sequence on core_clk
  // A request that falls before the acknowledge is abandoned. A command already handed to the
  // lookup side is still waited for, so that the next access cannot take its completion.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_state <= AccessIdle;
      core_acknowledge <= 1'b0;
      command_valid <= 1'b0;
      command_all <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (access_state)
        AccessIdle: begin
          if (request_sync) begin
            abandoned <= 1'b0;
            access_state <= AccessExecute;
          end
        end
        AccessExecute: begin
          if (!request_sync) begin
            access_state <= AccessIdle;
          end else if (start_invalidate) begin
            command_valid <= 1'b1;
            command_all <= (access_write_data == InvalidateAll);
            access_state <= AccessIssue;
          end else begin
            core_acknowledge <= 1'b1;
            access_state <= AccessDone;
          end
        end
        AccessIssue: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (command_ready) begin
            command_valid <= 1'b0;
            access_state <= AccessBusy;
          end
        end
        AccessBusy: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (command_done && (abandoned || !request_sync)) begin
            access_state <= AccessIdle;
          end else if (command_done) begin
            core_acknowledge <= 1'b1;
            access_state <= AccessDone;
          end
        end
        default: begin
          if (!request_sync) begin
            core_acknowledge <= 1'b0;
            access_state <= AccessIdle;
          end
        end
      endcase
    end
  end

  // Control registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_enable <= 1'b1;
      inject_error <= 1'b0;
      invalidate_line <= '0;
    end else begin
      if (write_ctrl) begin
        merge_enable <= access_write_data[0];
        inject_error <= access_write_data[1];
      end
      if (write_line_low) begin
        invalidate_line[25:0] <= access_write_data[31:6];
      end
      if (write_line_high) begin
        invalidate_line[41:26] <= access_write_data[15:0];
      end
    end
  end

  assign command_line = invalidate_line;

  // Event counters
  // Events in the cycle of a clear are dropped with the old counts. MISS_COUNT is kept in two halves with the
  // carry between them registered, because its increment otherwise ripples through all 32 bits. A read adds
  // the carry that is still pending, so it sees the full count.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_counters) begin
      hit_count <= '0;
      miss_count_low <= '0;
      miss_count_high <= '0;
      miss_carry <= 1'b0;
      tag_error_count <= '0;
    end else begin
      hit_count <= hit_count + 32'(hit_add);
      miss_count_low <= miss_count_low + 16'(miss_add);
      miss_carry <= miss_add & (&miss_count_low);
      miss_count_high <= miss_count_high + 16'(miss_carry);
      tag_error_count <= tag_error_count + 32'(tag_error_add);
    end
  end

  assign miss_count = {miss_count_high + 16'(miss_carry), miss_count_low};

endmodule
