// A data bank is two 128-bit macros side by side with the bank's output register.
// A read or write is sampled by the macros at the edge that ends its command cycle. After a read the
// output register captures the macros' row at the next edge and then holds it until the next read,
// so the crossbar can take it in the cycle after.
module sdc_data_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         macro_select;
  logic [255:0] macro_data;
  logic         read_issued;
  logic         output_clk;

  assign macro_select = read_enable | write_enable;

  // Macros
  sdc_sram_256x128 u_sram_lo (
    .clk          (clk),
    .chip_enable  (macro_select),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data[127:0]),
    .read_data    (macro_data[127:0])
  );

  sdc_sram_256x128 u_sram_hi (
    .clk          (clk),
    .chip_enable  (macro_select),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data[255:128]),
    .read_data    (macro_data[255:128])
  );

  // Output register
  // read_issued needs no reset because it reloads every cycle and only enables a data register.
  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  sdc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
