// Request pause bit in the RTL hierarchy of the four-state bench
module pause_probe (
  output logic pause
);

  assign pause = four_state_tb.dut.u_config.pause_q;

endmodule
