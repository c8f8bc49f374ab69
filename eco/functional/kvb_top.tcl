# kvb_top patch: register accesses on their handshake alone

# Port inputs after their entry buffers
proc port_input {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { fail "port $port has [llength $loads] loads, not its entry buffer alone" }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  fail "the entry buffer of $port drives nothing"
}

# Write handshake
# The write decode reads axil_awready from the ready's own flop, true for
# SCRATCH and inverted for COMMAND and the response.
set ready_flop {u_regs.axil_awready$_SDFFE_PP0P_}
set scratch_decode {u_regs._0921_}
set command_decode {u_regs._1313_}
set response_next {u_regs._1328_}
set ready_inverted [pin_net $command_decode E]
set ready [pin_net $scratch_decode D]
if {[pin_net $response_next B2] ne $ready_inverted} { fail "$response_next does not read the inverted axil_awready" }
foreach iterm [$ready_inverted getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
    if {[[[$buffer findITerm A] getNet] getName] ne [[pin_net $ready_flop QN] getName]} {
      fail "[$ready_inverted getName] is not the buffered QN of $ready_flop"
    }
  }
}
set write [add_cell AND3x1_ASAP7_75t_R u_regs.write_handshake Y \
    [list A $ready B [port_input axil_awvalid] C [port_input axil_wvalid]]]
set write_inverted [add_cell INVx1_ASAP7_75t_R u_regs.write_handshake_n Y [list A $write]]
hook [find_inst $scratch_decode] D $write
hook [find_inst $command_decode] E $write_inverted
hook [find_inst $response_next] B2 $write_inverted

# Read handshake
# axil_rvalid's next state reads axil_arready inverted where no response waits.
set read_next {u_regs._1326_}
set read_ready_inverted [pin_net $read_next B2]
set request_inverted [add_cell INVx1_ASAP7_75t_R u_regs.read_request_n Y [list A [port_input axil_arvalid]]]
set read_inverted [add_cell OR2x2_ASAP7_75t_R u_regs.read_handshake_n Y \
    [list A $read_ready_inverted B $request_inverted]]
hook [find_inst $read_next] B2 $read_inverted
