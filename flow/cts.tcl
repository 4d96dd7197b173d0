# The port delays are set against the mean clock arrival at the registers, which is known
# only now that the tree stands, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The scan inputs had no load when the ports were buffered, and the scan stitch wires
# them straight to a flop. Each input port that meets logic gets a buffer.
set port_buffer [expr {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ne "NULL" ? "BUFx2_ASAP7_75t_R" : "sg13g2_buf_2"}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] eq "clk"} continue
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp -nocase {buf} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_net
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew -setup
report_clock_skew -hold
