// Return path of one core: crossbar, dword rotator, return port register and the core's wave counters.
// At the crossbar edge the beat's bank output is selected into a line-half register with the beat's
// descriptor. At the next edge that half is rotated into the port register, and the counter of the
// beat's wave counts down on the load's last beat in the same cycle as it counts up for loads that the
// core port accepts, with ret_pending taken from the counter's new value.
module sdc_return_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_enable,
  input  logic         scan_en,
  input  logic [255:0] bank_data_0,
  input  logic [255:0] bank_data_1,
  input  logic [255:0] bank_data_2,
  input  logic [255:0] bank_data_3,
  input  logic         beat_valid,
  input  logic [1:0]   beat_bank,
  input  logic [2:0]   beat_offset,
  input  logic [3:0]   beat_count,
  input  logic [7:0]   beat_dest,
  input  logic [5:0]   beat_wave,
  input  logic         beat_last,
  input  logic         accept_valid,
  input  logic [5:0]   accept_wave,
  output logic         ret_valid,
  output logic [255:0] ret_data,
  output logic [7:0]   ret_dest,
  output logic [3:0]   ret_count,
  output logic [5:0]   ret_wave,
  output logic [4:0]   ret_pending
);

  localparam int Waves = 64;
  localparam int GroupWaves = 8;
  localparam int WaveGroups = Waves / GroupWaves;

  logic                  crossbar_clk;
  logic                  port_clk;
  logic [255:0]          line_half;
  logic                  stage_valid;
  logic [2:0]            stage_offset;
  logic [3:0]            stage_count;
  logic [7:0]            stage_dest;
  logic [5:0]            stage_wave;
  logic                  stage_last;
  logic [255:0]          rotated;
  logic [Waves-1:0][4:0] wave_count;
  logic [Waves-1:0][4:0] wave_count_next;
  logic [Waves-1:0]      release_load;
  logic [Waves-1:0]      acquire_load;
  logic [Waves-1:0][4:0] count_if_accepted;
  logic [Waves-1:0][4:0] count_if_not;
  logic [4:0]            beat_wave_count;
  logic [4:0]            pending_held;
  logic [4:0]            pending_raised;
  logic                  accept_same_wave;

  // Crossbar
  sdc_clock_gate u_crossbar_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (crossbar_clk)
  );

  always_ff @(posedge crossbar_clk) begin
    case (beat_bank)
      2'd0: line_half <= bank_data_0;
      2'd1: line_half <= bank_data_1;
      2'd2: line_half <= bank_data_2;
      default: line_half <= bank_data_3;
    endcase
  end

  // Beat descriptor
  always_ff @(posedge clk) begin
    stage_offset <= beat_offset;
    stage_count <= beat_count;
    stage_dest <= beat_dest;
    stage_wave <= beat_wave;
    stage_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  // Rotator
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (3'(stage_offset + k))
        3'd0: rotated[32*k +: 32] = line_half[0 +: 32];
        3'd1: rotated[32*k +: 32] = line_half[32 +: 32];
        3'd2: rotated[32*k +: 32] = line_half[64 +: 32];
        3'd3: rotated[32*k +: 32] = line_half[96 +: 32];
        3'd4: rotated[32*k +: 32] = line_half[128 +: 32];
        3'd5: rotated[32*k +: 32] = line_half[160 +: 32];
        3'd6: rotated[32*k +: 32] = line_half[192 +: 32];
        default: rotated[32*k +: 32] = line_half[224 +: 32];
      endcase
    end
  end

  // Wave counters
  // Both candidates of every counter are formed from early signals, so the late accept port only
  // decodes its wave and picks one of them.
  always_comb begin
    for (int w = 0; w < Waves; w++) begin
      release_load[w] = stage_valid && stage_last && (stage_wave == 6'(w));
      acquire_load[w] = accept_valid && (accept_wave == 6'(w));
      count_if_accepted[w] = release_load[w] ? wave_count[w] : wave_count[w] + 5'd1;
      count_if_not[w] = release_load[w] ? wave_count[w] - 5'd1 : wave_count[w];
      wave_count_next[w] = acquire_load[w] ? count_if_accepted[w] : count_if_not[w];
    end
  end

  // Wave groups
  // Each group of eight waves has a clock gate, open on reset and on an acquire or release in the group. The
  // acquire term decodes the accept port, which makes it the only gate enable fed from an input port, so keep
  // it to the valid and three wave bits.
  for (genvar g = 0; g < WaveGroups; g++) begin : g_wave_group
    logic                       gated_clk;
    logic                       group_enable;
    logic [GroupWaves-1:0][4:0] count;

    assign group_enable = !rst_n
                       || accept_valid && accept_wave[5:3] == 3'(g)
                       || stage_valid && stage_last && stage_wave[5:3] == 3'(g);

    sdc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(group_enable),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= wave_count_next[GroupWaves * g +: GroupWaves];
      end
    end

    assign wave_count[GroupWaves * g +: GroupWaves] = count;
  end

  // Pending count of the beat's wave
  assign beat_wave_count = wave_count[stage_wave];
  assign pending_held = stage_last ? beat_wave_count - 5'd1 : beat_wave_count;
  assign pending_raised = stage_last ? beat_wave_count : beat_wave_count + 5'd1;
  assign accept_same_wave = accept_valid && (accept_wave == stage_wave);

  // Port register
  sdc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    ret_data <= rotated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_dest <= '0;
      ret_count <= '0;
      ret_wave <= '0;
      ret_pending <= '0;
    end else begin
      ret_valid <= stage_valid;
      if (stage_valid) begin
        ret_dest <= stage_dest;
        ret_count <= stage_count;
        ret_wave <= stage_wave;
        ret_pending <= accept_same_wave ? pending_raised : pending_held;
      end
    end
  end

  // Counter range
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(stage_valid && stage_last && beat_wave_count == 5'd0));
      assert (!(accept_valid && wave_count[accept_wave] == 5'd31 && wave_count_next[accept_wave] == 5'd0));
    end
  end

endmodule
