# Chip-level constraints for an instance of the gsch_top timing model

# instance is the hierarchical name of the model's instance and clock the
# chip's clock at its clk pin. Returns the name of the forwarded clock.
proc gsch_top_model_context {instance clock} {
  set clock_pin [get_pins $instance/clk]
  set forwarded_pin [get_pins $instance/s_axil_aclk]
  if {[llength $clock_pin] != 1 || [llength $forwarded_pin] != 1} {
    error "gsch_top_model_context: $instance has no clk or s_axil_aclk pin"
  }

  # Forwarded clock
  # Its edges at the pin come from the model's own arc from clk, so it is
  # propagated whatever the chip does with its other clocks.
  set forwarded [string map {/ _} $instance]_s_axil_aclk
  create_generated_clock -name $forwarded -source $clock_pin -master_clock [get_clocks $clock] \
    -divide_by 2 $forwarded_pin
  set_propagated_clock [get_clocks $forwarded]
  if {[llength [get_timing_edges -from $clock_pin -to $forwarded_pin]] == 0} {
    puts "WARNING gsch_top_model_context: the model has no arc from clk to s_axil_aclk,\
      so $forwarded leaves $instance with no delay and the AXI4-Lite link is timed against early edges"
  }

  # AXI4-Lite link
  # The model relates these ports to clk, its one clock pin, and so hides
  # that the registers behind them are clocked by clk_axi and take only every
  # second clk edge. Without a two-cycle relation each path would be checked
  # against the next clk edge, a whole clk period before the clk_axi edge
  # that the block uses. The relation holds by construction: clk_axi comes
  # from a divide-by-two register that toggles at every rising edge of clk,
  # and the block's four-state reset check sees s_axil_aclk change in every
  # clk cycle.
  #
  # Inputs: s_axil_aresetn, s_axil_awvalid, s_axil_awaddr, s_axil_wvalid,
  # s_axil_wdata, s_axil_wstrb, s_axil_bready, s_axil_arvalid,
  # s_axil_araddr and s_axil_rready. Outputs: s_axil_awready,
  # s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
  # s_axil_rvalid, s_axil_rdata and s_axil_rresp. The scan ports and
  # s_axil_aclk keep their relation to clk. Bits without an arc in the model
  # (unused address, data and strobe bits and the constant responses) are
  # left out, because no path can end at them.
  #
  # s_axil_aresetn is an AXI4-Lite input like the others in the block's own
  # constraints. Its path into the divider's reset synchronizer is bounded
  # there by one clk_axi period, which is the same two clk periods, so it
  # takes this relation and no exception of its own.
  set inputs {}
  foreach pin [get_pins $instance/s_axil_* -filter "direction == input"] {
    if {[llength [get_timing_edges -from $clock_pin -to $pin]] > 0} {
      lappend inputs $pin
    }
  }
  set outputs {}
  foreach pin [get_pins [list $instance/s_axil_a*ready $instance/s_axil_w* $instance/s_axil_b* $instance/s_axil_r*] \
      -filter "direction == output"] {
    if {[llength [get_timing_edges -from $clock_pin -to $pin]] > 0} {
      lappend outputs $pin
    }
  }

  # Into the inputs, launched on the forwarded clock: setup at the second
  # clk edge and hold back at the launch edge, counted at the end
  set_multicycle_path 2 -setup -end -from [get_clocks $forwarded] -to $inputs
  set_multicycle_path 1 -hold -end -from [get_clocks $forwarded] -to $inputs

  # From the outputs, captured on the forwarded clock: the launch moves back
  # one clk edge, counted at the start
  set_multicycle_path 2 -setup -start -from [get_clocks $clock] -through $outputs -to [get_clocks $forwarded]
  set_multicycle_path 1 -hold -start -from [get_clocks $clock] -through $outputs -to [get_clocks $forwarded]

  return $forwarded
}
