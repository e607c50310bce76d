# every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
# the kit's tables end at 320 ps
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# fakeregfile_64x64 and fakeram7_64x21 have a typical view only and take 10%,
# but they sit inside the partitions, whose own views carry that derate; the
# top has no instance of either

# port groups
set stream_inputs [get_ports {s_axis_iq_tdata[*] s_axis_iq_tvalid}]
set stream_outputs [get_ports {m_axis_iq_tdata[*] m_axis_iq_tvalid}]
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_oe}]
set resets [get_ports {rst_n aresetn trst_n}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

if {$clocking eq "functional"} {

  # core clock: stream in from the adjacent playback block
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max 400 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs

  # core clock: stream out to the DAC interface across the die
  set_output_delay {*}$core -max 500 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # core clock: test ports at half the scan period
  set_input_delay {*}$core -max 5000 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max 5000 $test_outputs
  set_output_delay {*}$core -min 0 $test_outputs

  # scan ports, over ten core cycles
  # With scan_en low no flop takes its scan input, yet the scan flops and the
  # partition views keep their scan input checks. Sign-off's equivalence
  # check proves that with scan_en low scan_in reaches no register (the
  # netlist against the synthesized one, which has no scan), and the tester
  # moves scan_in and samples scan_out only at the 10 ns scan clock.
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  # scan_out is tied low until the chains are stitched into the placed
  # netlist, and an exception that matches no path is an error
  set scan_out_sources [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -only_cells]
  if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" $scan_out_sources]] > 0} {
    set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
  }

  # register interface clock
  set axi [at_mean_arrival aclk]
  set_input_delay {*}$axi -max 900 $axi_inputs
  set_input_delay {*}$axi -min 0 $axi_inputs
  set_output_delay {*}$axi -max 900 $axi_outputs
  set_output_delay {*}$axi -min 0 $axi_outputs

  # TAP clock: inputs at half the period
  set tap [at_mean_arrival tck]
  set_input_delay {*}$tap -max 10000 $tap_inputs
  set_input_delay {*}$tap -min 0 $tap_inputs

  # TAP clock: TDO and tdo_oe change on the falling edge of TCK (IEEE 1149.1)
  # and are sampled on the next rising one, so their half period counts from
  # the falling edge
  set_output_delay {*}$tap -clock_fall -max 10000 $tap_outputs
  set_output_delay {*}$tap -clock_fall -min 0 $tap_outputs

  # crossings
  # each crossing holds its data still while a level or toggle passes a
  # two-flop synchronizer, so a wire across needs only to settle within the
  # shorter of the two periods; hold has no meaning between asynchronous clocks
  # register interface to core: request, address and data settle behind a toggle within one core period
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks aclk] -to [get_clocks clk]
  # register interface to core: asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
  # core to register interface: the response behind a toggle and the ready level settle within one core period
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks aclk]
  # core to register interface: asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
  # TAP to core: the MBIST start level settles within one core period
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to [get_clocks clk]
  # TAP to core: asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # core to TAP: acknowledge, ready and the status behind the done bits settle within one core period
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks tck]
  # core to TAP: asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

  # resets
  # each reset is asserted asynchronously and released through a synchronizer
  # in every domain that it reaches
  # reset ports: asynchronous, bounded so that an assertion reaches every synchronizer within one core period
  set_max_delay -ignore_clock_latency 1000 -from $resets
  # reset ports: asynchronous to every clock, so they have no hold relation
  set_false_path -hold -from $resets

} else {

  # scan clock: every port at half the period
  set scan [at_mean_arrival scan_clk]
  set inputs [concat $stream_inputs $axi_inputs $tap_inputs $resets $test_inputs]
  set outputs [concat $stream_outputs $axi_outputs $test_outputs]
  set_input_delay {*}$scan -max 5000 $inputs
  set_input_delay {*}$scan -min 0 $inputs
  set_output_delay {*}$scan -max 5000 $outputs
  set_output_delay {*}$scan -min 0 $outputs

  # scan clock: TDO and tdo_oe change on the falling edge, as in functional
  # use, so their half period counts from the falling edge
  set_output_delay {*}$scan -clock_fall -max 5000 $tap_outputs
  set_output_delay {*}$scan -clock_fall -min 0 $tap_outputs

}
