module gates_start_probe;

  // registered outputs before the first clock edge show the start state
  initial begin
    #0.1;
    $display("START %h %h %h %h", mgw_tb.noc_out_flit, mgw_tb.noc_out_valid, mgw_tb.axi_araddr, mgw_tb.axi_awaddr);
  end

endmodule

bind mgw_tb gates_start_probe u_start_probe ();
