// Bit 0 of core 0's return data held at 1, which the testbench's data check must catch
module stuck_data_bit;
  initial force algedi_sdc_tb.ret_data[0][0] = 1'b1;
endmodule

bind algedi_sdc_tb stuck_data_bit stuck_data_bit();
