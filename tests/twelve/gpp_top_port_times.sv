// Cycle of every source beat and result that moves at the ports of gpp_top inside gpp_top_tb
module gpp_top_port_times;
  int cycle = 0;

  always @(posedge gpp_top_tb.clk) begin
    cycle++;
    if (gpp_top_tb.rst_n === 1'b1 && gpp_top_tb.src_valid === 1'b1 && gpp_top_tb.src_ready === 1'b1)
      $display("PORT %0d src %h", cycle, gpp_top_tb.src_data);
    if (gpp_top_tb.rst_n === 1'b1 && gpp_top_tb.res_valid === 1'b1 && gpp_top_tb.res_ready === 1'b1)
      $display("PORT %0d res %h", cycle, gpp_top_tb.res_data);
  end
endmodule
